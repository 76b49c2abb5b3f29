set ::clock_tree_built 1
set stage_input 6_2_grt.odb
source flow/load.tcl

# fill before routing: the kit's decap cells break Metal1 spacing, so only plain fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose

detailed_route -output_drc $results/6_3_route.drc.rpt -droute_end_iter $::env(DRT_END_ITER) \
  -or_seed $::env(DRT_SEED) -verbose 1
global_connect
check_placement -verbose

save_stage 6_3_route
