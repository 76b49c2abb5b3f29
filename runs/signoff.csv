name,figure,value
chan,bench_cycles,19429
chan,cell_area_um2,389856
chan,core_area_um2,980739
chan,die_area_um2,1.01116e+06
chan,excepted_endpoints,6906
chan,exceptions,8
chan,hold_slack_ns,0.061622
chan,max_delays_ns,12
chan,period_ns,8
chan,power_mw,16.6634
chan,setup_slack_ns,0.493059
chan,synth_cells,18205
chan,timed_endpoints,19727
chan,wire_length_um,1.00118e+06
