set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# slow corner first, since the first library sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
# trial builds of the partition at another frame length
if {$::env(SYNTH_FFT_LEN) ne ""} {
  read_rtl -parameter FFT_LEN=$::env(SYNTH_FFT_LEN)
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SDC_DIR) $::env(SYNTH_SDC)

# clock gates on register enables, for the levels that ask for them
if {$::env(SYNTH_CLOCK_GATING) ne ""} {
  set_clock_gating {*}$::env(SYNTH_CLOCK_GATING)
}

# A later change of the text is built as this run built its operators, so that
# the changed netlist can be proved against this one and its layout.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high -seed 0 -stages $out_dir/stages {*}$like

write_netlist $out_dir/1_synth.v
report_cell_usage -flat > $out_dir/1_synth_cells.rpt
report_design_area > $out_dir/1_synth_area.rpt
report_results > $out_dir/1_synth_results.rpt
report_checks -path_count 5 > $out_dir/1_synth_paths.rpt
report_choices > $out_dir/1_synth_choices.txt
