# mode flow is for the layout alone: the func clocks with scan_en and test_mode free, so that shift paths get repaired too
set sdc_mode func
if {[info exists ::env(MODE)]} {
  set sdc_mode $::env(MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "constraints/spol.sdc has no mode $sdc_mode"
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
  set ring_period 40.0
} else {
  set clk_period 8.0
  set ring_period 32.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
if {$sdc_mode eq "func"} {
  # both are tied low in operation, which closes the scan muxes and the reset bypass
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # the tester holds both high for the whole shift
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # test_mode is static in both sign-off modes, so its paths exist only in the
  # layout's own mode, where repair chased them through the reset bypass
  set_false_path -from [get_ports test_mode]
}

# port groups
set adc_inputs [get_ports {adc*}]
set stokes_inputs [get_ports {stokes_ready}]
set stokes_outputs [get_ports {stokes_data* stokes_valid}]
set fe_outputs [get_ports {fe_*}]
set ring_inputs [get_ports {ring_rx_*}]
set ring_outputs [get_ports {ring_tx_*}]
set clk_scan_in {}
set clk_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 35} {incr bit} {
  if {$bit % 7 == 6} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
  }
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $adc_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $stokes_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ring_inputs
set_load 0.020 $stokes_outputs
set_load 0.020 $fe_outputs
set_load 0.020 $ring_outputs
set_load 0.020 [get_ports scan_out*]

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]
if {$sdc_mode eq "shift"} {
  set adc_budget [expr {0.4 * $clk_period}]
  set stokes_budget [expr {0.4 * $clk_period}]
  set fe_budget [expr {0.4 * $clk_period}]
  set ring_budget [expr {0.4 * $ring_period}]
} else {
  set adc_budget 2.8
  set stokes_budget 3.6
  set fe_budget 4.4
  set ring_budget 12.8
}
set_input_delay {*}$clk_reference -max $adc_budget $adc_inputs
set_input_delay {*}$clk_reference -min 0.0 $adc_inputs
set_input_delay {*}$clk_reference -max $stokes_budget $stokes_inputs
set_input_delay {*}$clk_reference -min 0.0 $stokes_inputs
set_output_delay {*}$clk_reference -max $stokes_budget $stokes_outputs
set_output_delay {*}$clk_reference -min 0.0 $stokes_outputs
set_output_delay {*}$clk_reference -max $fe_budget $fe_outputs
set_output_delay {*}$clk_reference -min 0.0 $fe_outputs
set_input_delay {*}$ring_reference -max $ring_budget $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_budget $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# scan ports, 40% of the period in every mode
set_input_delay {*}$clk_reference -max [expr {0.4 * $clk_period}] [get_ports $clk_scan_in]
set_input_delay {*}$clk_reference -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_reference -max [expr {0.4 * $clk_period}] [get_ports $clk_scan_out]
set_output_delay {*}$clk_reference -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_in]
set_input_delay {*}$ring_reference -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_out]
set_output_delay {*}$ring_reference -min 0.0 [get_ports $ring_scan_out]
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$clk_reference -max [expr {0.4 * $clk_period}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_reference -min 0.0 [get_ports {scan_en test_mode}]

  # Both are constant in each sign-off mode. The tester changes scan_en only between
  # shift and capture, and test_mode never within a test, both at the 40 ns shift period,
  # so their paths are bounded to that period here. At 8 ns the paths into the far
  # partitions missed by 1.2 ns, and the repair gave up on the functional paths behind them.
  set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
}

# resets
# both resets assert asynchronously and are released through synchronizers, so their
# pins are bounded rather than timed to a clock. The bound is one clk period from the
# pin to the synchronizers of the top and of every partition.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# clk and ring_clk are asynchronous. The ring node passes a request and an acknowledge
# through two-flop synchronizers and holds its data stable while they cross, so every
# path between the clocks is bounded to one clk period instead of being timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
