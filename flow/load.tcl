set results $::env(RESULTS_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
# from the clock tree on, hold is repaired at the fast corner beside setup at the slow one
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

if {$stage_input eq "netlist"} {
  read_verilog $results/1_synth.v
  link_design $level
} else {
  read_db $results/$stage_input
}

if {$::env(PNR_SETUP) ne ""} {
  source $::env(PNR_SETUP)
}
read_sdc $::env(SDC_FILE)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $::env(SETRC_TCL)

# kept off as the kit's flow does; the clock gates come from the RTL
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
if {$stage_input ne "netlist"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
