# The views are timed on the layout extracted as sign-off extracts it. The
# router's own extraction reads 7 to 10% more wire capacitance from the same
# rules, which put the top's clock up to 3.3% later than sign-off's and moved
# port slacks by up to 0.1 ns at slow.
set results $::env(RESULTS_DIR)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $results/6_final.def

source flow/rc_corners.tcl
restore_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/views.spef
write_corner_spefs $results/views.spef
