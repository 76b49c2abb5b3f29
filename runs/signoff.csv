name,figure,value
chan,bench_cycles,19941
chan,cell_area_um2,388409
chan,core_area_um2,964165
chan,die_area_um2,994327
chan,excepted_endpoints,6352
chan,exceptions,8
chan,hold_slack_ns,0.083363
chan,max_delays_ns,12
chan,period_ns,8
chan,power_mw,15.9656
chan,setup_slack_ns,0.520815
chan,synth_cells,18264
chan,timed_endpoints,19203
chan,wire_length_um,1.05514e+06
spol,bench_bins_per_cycle,1
spol,bench_cycles,123784
spol,bench_dump_cycles_per_word,4.016
spol,bench_dump_pause_cycles,1280
spol,bench_workload_end_ns,986064
spol,bench_workload_start_ns,933344
spol,cell_area_um2,674752
spol,core_area_um2,2.52563e+06
spol,die_area_um2,6.78943e+06
spol,excepted_endpoints,9516
spol,exceptions,8
spol,hold_slack_ns,0.065937
spol,max_delays_ns,8
spol,period_ns,8
spol,power_mw,80.6229
spol,setup_slack_ns,0.618455
spol,synth_cells,34147
spol,timed_endpoints,29518
spol,wire_length_um,2.89936e+06
spol_eco,bench_bins_per_cycle,1
spol_eco,bench_cycles,120712
spol_eco,bench_dump_cycles_per_word,4.016
spol_eco,bench_dump_pause_cycles,1280
spol_eco,bench_workload_end_ns,961488
spol_eco,bench_workload_start_ns,908768
spol_eco,cell_area_um2,673269
spol_eco,core_area_um2,2.52563e+06
spol_eco,die_area_um2,6.78943e+06
spol_eco,excepted_endpoints,10996
spol_eco,exceptions,8
spol_eco,hold_slack_ns,0.062258
spol_eco,max_delays_ns,8
spol_eco,period_ns,8
spol_eco,power_mw,80.773
spol_eco,setup_slack_ns,0.64793
spol_eco,synth_cells,33681
spol_eco,timed_endpoints,30800
spol_eco,wire_length_um,2.87181e+06
