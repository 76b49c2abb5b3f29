name,figure,value
chan,bench_cycles,19429
chan,cell_area_um2,385671
chan,core_area_um2,980739
chan,die_area_um2,1.01116e+06
chan,excepted_endpoints,6916
chan,exceptions,8
chan,hold_slack_ns,0.057043
chan,max_delays_ns,12
chan,period_ns,8
chan,power_mw,15.9676
chan,setup_slack_ns,0.657528
chan,synth_cells,18566
chan,timed_endpoints,19761
chan,wire_length_um,1.02706e+06
spol,bench_bins_per_cycle,1
spol,bench_cycles,120712
spol,bench_dump_cycles_per_word,4.016
spol,bench_dump_pause_cycles,1280
spol,bench_workload_end_ns,961488
spol,bench_workload_start_ns,908768
spol,cell_area_um2,657243
spol,core_area_um2,2.45692e+06
spol,die_area_um2,6.78943e+06
spol,excepted_endpoints,10996
spol,exceptions,8
spol,hold_slack_ns,0.043821
spol,max_delays_ns,8
spol,period_ns,8
spol,power_mw,80.519
spol,setup_slack_ns,0.400355
spol,synth_cells,33611
spol,timed_endpoints,30800
spol,wire_length_um,2.81922e+06
