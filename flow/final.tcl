set ::clock_tree_built 1
set stage_input 6_4_eco.odb
source flow/load.tcl

global_connect
check_placement -verbose
check_power_grid -net VDD -error_file $results/6_final_VDD.rpt
check_power_grid -net VSS -error_file $results/6_final_VSS.rpt
check_antennas -report_file $results/6_final.antenna.rpt

# written ahead of extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
write_sdc $results/6_final.sdc

source flow/rc_corners.tcl
restore_cut_resistances
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
write_corner_spefs $results/6_final.spef
read_corner_spefs $results/6_final.spef

source flow/report.tcl
file delete $results/6_final.latency.rpt
write_reports 6_final
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 3 >> $results/6_final.latency.rpt
}
