name,figure,value
chan,bench_cycles,19429
chan,cell_area_um2,387940
chan,core_area_um2,1.0198e+06
chan,die_area_um2,1.05083e+06
chan,excepted_endpoints,6906
chan,exceptions,8
chan,hold_slack_ns,0.065119
chan,max_delays_ns,12
chan,period_ns,8
chan,power_mw,16.6448
chan,setup_slack_ns,0.586421
chan,synth_cells,18205
chan,timed_endpoints,19727
chan,wire_length_um,1.00928e+06
