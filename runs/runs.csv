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
chan-route-3,chan,routed (growth 0.109 and strip 1030),0.306,0.000,0.032,,,394262
chan-route-4,chan,routed (strip 1230),0.721,0.000,0.067,516,0,388706
chan-route-5,chan,routed (strip 1200 and channels 40),0.504,0.000,0.068,570,0,389840
chan-route-6,chan,routed (slew repair after hold repair),0.502,0.000,0.067,570,0,389856
spol-route-1,spol,global route failed (strip 1230),,,,1596,,
spol-route-2,spol,global route failed (no rows in channels),,,,11784,,
spol-route-3,spol,routed (channels 40),-0.239,-0.637,0.042,5965,0,680342
spol-route-4,spol,global route failed (channels snapped within 40),,,,6740,,
spol-route-5,spol,routed (Metal3 adjustment 0.3),-1.898,-149.784,-0.047,4144,0,688180
signoff-chan-1,chan,sign-off PASS,0.493,0.000,0.062,,0,389856
signoff-spol-1,spol,sign-off (rtl fails; mutants open; drc not recorded),0.251,0.000,0.049,,0,688180
spol-route-6,spol,global route failed (packed solve pipes),,,,4319,,
chan-route-7,chan,routed (diodes at the partition's inputs),0.395,0.000,0.076,,0,388042
spol-route-7,spol,routed (top diodes only at top gates),-1.422,-79.103,0.038,43,0,691341
spol-route-8,spol,routed (scan_en and test_mode bounded in flow mode),0.392,0.000,0.024,,0,679126
chan-route-8,chan,routed (ECO stage),0.395,0.000,0.076,,0,388044
spol-route-9,spol,routed (ECO stage),0.338,0.000,0.046,,0,686645
chan-route-9,chan,routed (ECO stage at sign-off's RC corners),0.153,0.000,0.066,,0,388068
spol-route-10,spol,routed (ECO stage at sign-off's RC corners),0.121,0.000,0.040,260,0,678165
chan-route-10,chan,routed (extraction with the LEF's cut resistances),0.167,0.000,0.076,549,0,388097
spol-route-11,spol,routed (extraction with the LEF's cut resistances),0.061,0.000,0.035,630,0,684842
signoff-chan-2,chan,sign-off PASS (chan-route-10 rebuilt from empty),0.259,0.000,0.072,,0,388097
signoff-spol-2,spol,sign-off OPEN (spol-route-11 rebuilt from empty; mutants open),0.197,0.000,0.051,,0,684842
signoff-chan-3,chan,sign-off PASS (record compared),0.259,0.000,0.072,,0,388097
signoff-spol-3,spol,sign-off OPEN (record compared; mutants open),0.197,0.000,0.051,,0,684842
spol-route-12-trial-1,spol,routed (budget -0.15 ns between copies; partition pins from one net; leg registers fixed),0.034,0.000,0.063,651,0,683719
spol-route-12-trial-3,spol,routed (hold repaired on global-route parasitics; sign-off clocks check failed on port skew),0.356,0.000,0.049,1102,0,700932
chan-route-11-trial-4,chan,routed (budget -0.2 ns; sign-off hold -0.032 ns at fast),0.105,0.000,0.070,,0,396249
chan-route-11,chan,routed (budget -0.2 ns; ECO passes again and at the fast corner),0.105,0.000,0.091,405,0,396849
spol-route-12,spol,routed (partition pins from one net; leg registers fixed; ECO passes),0.374,0.000,0.102,51,0,703033
signoff-chan-4,chan,sign-off PASS (release run from an empty build folder),0.750,0.000,0.084,,0,396849
signoff-spol-4,spol,sign-off OPEN (release run from an empty build folder; mutants open),0.459,0.000,0.103,,0,703033
chan-route-12,chan,routed (clock trees to the plan; derived hold margins; scan by clock branch),0.484,0.000,0.048,,0,386413
spol-route-13,spol,routed (clock trees to the plan; partition clock trunk; derived hold margins),0.235,0.000,0.017,,0,661285
signoff-chan-5,chan,sign-off PASS (release 1.1 run from an empty build folder),0.610,0.000,0.070,,0,386413
signoff-spol-5,spol,sign-off OPEN (release 1.1 run from an empty build folder; mutants open),0.409,0.000,0.018,,0,661285
chan-route-13,chan,routed (SRAM wrappers padded at their registers; SRAM gates outside the macros; sg13g2_buf_1 leaves),0.409,0.000,0.025,,0,384814
spol-route-14,spol,routed (as chan-route-13; partition views of chan-route-13),0.269,0.000,0.043,,0,653427
signoff-chan-6,chan,sign-off PASS (release 1.1 second record from an empty build folder),0.496,0.000,0.032,,0,384814
signoff-spol-6,spol,sign-off OPEN (release 1.1 second record from an empty build folder; mutants open),0.426,0.000,0.062,,0,653427
spol-route-15,spol,routed (hold buffers between partition pins taken out at the tree stage; SRAM pin buffer at the ECO stage; partition views of chan-route-13),0.280,0.000,0.021,,0,653271
signoff-chan-7,chan,sign-off PASS (run of s5 from an empty build folder; layout of chan-route-13),0.496,0.000,0.032,,0,384814
signoff-spol-7,spol,sign-off OPEN (run of s5 from an empty build folder; mutants open),0.293,0.000,0.049,,0,653271
chan-route-14,chan,routed (clock gates on register enables from synthesis),0.546,0.000,0.043,,0,385671
spol-route-16,spol,routed (as spol-route-15; partition views of chan-route-14),0.391,0.000,0.013,,0,657243
signoff-chan-8,chan,sign-off PASS (release 1.1 third record from an empty build folder),0.658,0.000,0.057,,0,385671
signoff-spol-8,spol,sign-off OPEN (release 1.1 third record from an empty build folder; mutants open),0.400,0.000,0.044,,0,657243
spol-ring-1,spol,routed (spol-route-16's placement with the ring node's trunk; sign-off timing and clocks only),0.231,0.000,0.043,,0,654828
chan-lead-1,chan,routed (SRAM wrappers padded to the lead floor; flow's extraction; sign-off not run),,,0.044,,,
spol-lead-1,spol,routed (SRAM wrappers padded to the lead floor on chan-lead-1's views; flow's extraction; sign-off not run),0.229,0.000,0.002,,0,655666
chan-route-15,chan,routed (reset trees built after the last global placement; sign-off power 16.076 mW over its limit),0.420,0.000,0.032,,0,389258
chan-route-16,chan,routed (reset trees built to the plan before the last global placement),0.525,0.000,0.031,,0,391344
spol-route-17,spol,routed (reset trees built to the plan; partition views of chan-route-16),0.240,0.000,0.045,,0,662029
chan-route-17,chan,routed (partition outline from the measured area: 997.44 x 1001.70 um; utilization 62.1%; sign-off power 16.039 mW over its limit),0.587,0.000,0.003,,0,386161
spol-route-18,spol,routed (new floorplan: wider strip and the leakage memory on the hub's south edge; partition views of chan-route-17; sign-off skew 0.451 ns over its target),0.384,0.000,0.055,207,0,655904
synth-2,chan,synthesis (reset pins bounded into the other domain; reset bypass cell),0.010,,,,,302246
synth-2,spol,synthesis (reset bypass cell; partition views of synth-2),0.030,,,,,517524
chan-route-18,chan,routed (all release 1.2 changes but the ECO clock pin rule; sign-off timing and power only: power 15.936 mW; latency 1.437 ns; skew 0.276 ns; utilization 62.6%),0.546,0.000,0.048,,0,389200
spol-route-19,spol,routed (as chan-route-18; partition views of chan-route-18; sign-off timing and power only: own power 16.875 mW; latency 2.103 ns; skew 0.375 ns),0.313,0.000,0.001,,0,662004
chan-lead-2,chan,routed (SRAM gates beside their macros after the tree builder; wrappers padded to the lead floor; sign-off timing and power only: power 15.931 mW; latency 1.472 ns; skew 0.450 ns; least SRAM lead 0.960 ns at slow),0.707,0.000,0.029,,0,385631
spol-lead-2,spol,routed (as chan-lead-2; partition views of chan-lead-2; sign-off timing and power only: own power 16.728 mW; latency 1.849 ns; skew 0.592 ns; least SRAM lead 0.981 ns at slow),0.470,0.000,0.006,,0,661296
spol-lead-3,spol,routed (spol-lead-2 with the SRAM branches on a root of their own and three balancing stages below the root; sign-off timing and power only: own power 16.901 mW; latency 2.057 ns; skew 0.316 ns; least SRAM lead 0.979 ns at slow),0.471,0.000,0.065,,0,658533
chan-lead-3,chan,routed (trial: chan-lead-2 with two balancing stages past the insertion aim; sign-off timing and power only: power 15.965 mW; latency 1.617 ns; skew 0.239 ns; least SRAM lead 0.964 ns at slow),0.521,0.000,0.050,,0,383468
spol-lead-4,spol,routed (as spol-lead-3; partition views of chan-lead-3; one balancing stage; sign-off timing and power only: own power 16.749 mW; latency 1.992 ns; skew 0.376 ns; least SRAM lead 0.976 ns at slow),0.227,0.000,0.069,,0,657363
spol-route-20,spol,routed (first record attempt of release 1.2 from commit d6954df; the partition came out as chan-route-18; sign-off electrical check failed on the clock pins of g_band[1].u_accum.u_yy at 0.854 ns of slew at slow, whose gate the tree builder had moved 530 um; stopped during the DRC check),0.212,0.000,0.035,,0,661966
chan-gate-1,chan,routed (trial on branch sram-gate-hold: SRAM gates held in place while the tree builder runs; sign-off timing and power only: power 15.869 mW; latency 1.443 ns; skew 0.249 ns),0.654,0.000,0.052,,,
spol-gate-1,spol,routed (trial on branch sram-gate-hold; partition views of chan-gate-1; sign-off timing and power only: own power 16.751 mW; latency 1.804 ns; skew 0.479 ns over its target; one net without parasitics),0.320,0.000,0.052,,,
chan-route-20,chan,routed (release 1.2 record; SRAM gates back beside their macros; wrappers padded to the lead floor at both corners; utilization 62.5%),0.602,0.000,0.013,,0,385631
spol-route-21,spol,routed (release 1.2 record; partition views of chan-route-20; SRAM branches on a root of their own and balancing stages below the root),0.304,0.000,0.064,1024,0,658533
signoff-chan-9,chan,sign-off PASS (release 1.2 record from an empty build folder),0.707,0.000,0.029,,0,385631
signoff-spol-9,spol,sign-off OPEN (release 1.2 record from an empty build folder; mutants open at 22 of 30),0.471,0.000,0.065,,0,658533
chan-route-21,chan,routed (release 1.2 second record from commit 8a68be3; design inputs as chan-route-20; routed DEF byte-identical to a build of commit 10da3a0 on the same machine),0.602,0.000,0.013,,0,385631
spol-route-22,spol,routed (release 1.2 second record from commit 8a68be3; partition views of chan-route-21; design inputs as spol-route-21),0.304,0.000,0.064,1024,0,658533
signoff-chan-10,chan,sign-off PASS (release 1.2 second record from an empty build folder; sign-off command 1.6d),0.707,0.000,0.029,,0,385631
signoff-spol-10,spol,sign-off OPEN (release 1.2 second record from an empty build folder; sign-off command 1.6d; mutants open at 23 of 30),0.471,0.000,0.065,,0,658533
chan-spares-1a,chan,routed (spare clusters of 2,431 um2; utilization 63.1% over the band; ECO stage stopped on two open nets of a resized buffer),,,,,,389345
chan-spares-1,chan,routed (spare clusters of 1,495 um2; utilization 62.8%; runs/spares_1.rst),0.456,0.000,0.036,,0,387630
spol-spares-1,spol,routed (spare clusters of 12,871 um2 on the views of chan-spares-1; runs/spares_1.rst),0.526,0.000,0.058,,0,673269
chan-route-22,chan,routed (release 1.3 record from commit 71b7584; spare cells; routed DEF byte-identical to chan-spares-1),0.456,0.000,0.036,,0,387630
spol-route-23,spol,routed (release 1.3 record from commit 71b7584; spare cells; base of the change; routed DEF byte-identical to spol-spares-1),0.526,0.000,0.058,,0,673269
spol-eco-1,spol_eco,metal-only change on spol-route-23 (12 spares; 33 nets changed; 34 rerouted on Metal1 to Metal4; runs/eco_1.rst),0.526,0.000,0.058,,0,673269
signoff-chan-11,chan,sign-off PASS (release 1.3 record from an empty build folder; sign-off command 1.6d),0.548,0.000,0.061,,0,387630
signoff-spol-11,spol,sign-off OPEN (release 1.3 record; the base top; mutants open at 23 of 30),0.648,0.000,0.062,,0,673269
signoff-spol_eco-1,spol_eco,sign-off OPEN (release 1.3 record; the changed top that ships; mutants open at 23 of 30 and equiv open on 21 undecided product_leak registers),0.648,0.000,0.062,,0,673269
chan-route-23,chan,routed (release 1.4 record from commit 9dec509; the mends of the leakage and reset faults; tie cells of its own for each constant pin; spare pitch 180 um; routed DEF byte-identical to a build of the same commit in the developers' folder),0.289,0.000,0.077,994,0,388409
spol-route-24,spol,routed (release 1.4 record from commit 9dec509; partition views of chan-route-23; the ECO stage repaired the fast corner's hold from 0.038 to 0.051 ns against its margin of 0.05 ns),0.475,0.000,0.070,280,0,674752
signoff-chan-12,chan,sign-off PASS (release 1.4 record from an empty build folder; sign-off command 1.6d),0.521,0.000,0.083,,0,388409
signoff-spol-12,spol,sign-off OPEN (release 1.4 record; mutants open at 23 of 30),0.618,0.000,0.066,,0,674752
