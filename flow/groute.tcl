set ::clock_tree_built 1
set stage_input 6_1_cts.odb
source flow/load.tcl

source flow/block_antennas.tcl

# Metal2 and Metal3 carry most pin access, so their capacity is cut hardest
# to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
# clock nets above the leaves run on Metal4 and up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file $results/6_2_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/report.tcl
write_reports 6_2_grt_before_repair

repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -match_cell_footprint {*}$::env(HOLD_TOOL_ARGS)

# Hold repair puts its smallest buffers in front of SRAM data pins, and one
# sg13g2_buf_1 left A_DIN over the macro's slew limit, so slew is repaired
# again behind it.
repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/6_2_grt.congestion.rpt

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $results/6_2_grt.antenna.rpt

estimate_parasitics -global_routing
write_reports 6_2_grt
save_stage 6_2_grt
