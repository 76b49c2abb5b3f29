run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-fft64,chan,synthesis,0.007,,,,,227967
synth-fft128,chan,synthesis,0.020,,,,,305485
synth-fft256,chan,synthesis,0.010,,,,,395980
synth-1,spol,synthesis,0.030,,,,,519601
spol-floorplan-1,spol,floorplan (power grid failed),,,,,,
spol-floorplan-2,spol,floorplan (power grid failed),,,,,,
chan-place-1,chan,placement,0.895,0.000,-0.741,,,496335
spol-place-1,spol,placement,0.081,0.000,-0.690,,,641505
chan-route-1,chan,routed,0.735,0.000,0.053,299,0,389114
chan-route-2,chan,routed,0.604,0.000,0.065,541,0,387940
spol-strip-1250,spol,floorplan (power grid failed),,,,,,
spol-strip-1250-grid,spol,routed (trial grid script),0.015,0.000,0.020,862,0,688677
