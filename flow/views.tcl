# the timing views are written without the ports' driving cells
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
set stage_input 6_final.odb
source flow/load.tcl

set corner $::env(VIEW_CORNER)
read_spef $results/6_final_$corner.spef
write_timing_model -library_name chan_$corner -cell_name chan $results/chan_$corner.lib
report_clock_latency -digits 3 > $results/chan_$corner.latency.rpt

# the outline blocked on every layer in use, and each shape alone, to be merged
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/chan_blocked.lef
  write_abstract_lef $results/chan_shapes.lef
}
