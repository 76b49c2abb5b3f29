# mode flow is for the layout alone: the func clocks with scan_en and test_mode free, so that shift paths get repaired too
# mode synth is flow for synthesis, with the resets timed as inputs (see resets)
set sdc_mode func
if {[info exists ::env(MODE)]} {
  set sdc_mode $::env(MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift flow synth}} {
  error "constraints/chan.sdc has no mode $sdc_mode"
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
} elseif {$sdc_mode eq "flow"} {
  # test_mode is static in both sign-off modes, so its paths exist only in the
  # layout's own mode, where repair chased them through the reset bypass
  set_false_path -from [get_ports test_mode]
}

# port groups
set clk_inputs [get_ports {s_* ft_s_in* ft_b_in*}]
set clk_outputs [get_ports {b_* ft_s_out* ft_b_out*}]
set ring_inputs [get_ports {ring_rx_*}]
set ring_outputs [get_ports {ring_tx_*}]
set clk_scan_in {}
set clk_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 7} {incr bit} {
  if {$bit == 6} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
  }
}

# drivers and loads
# the timing views are written without a driver, which would otherwise be counted into every arc
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in*}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clk_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ring_inputs
}
set_load 0.020 $clk_outputs
set_load 0.020 $ring_outputs
set_load 0.020 [get_ports scan_out*]

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]
if {$sdc_mode eq "shift"} {
  set clk_budget [expr {0.5 * $clk_period}]
  set ring_budget [expr {0.5 * $ring_period}]
} else {
  set clk_budget 5.0
  set ring_budget 29.0
}
set_input_delay {*}$clk_reference -max $clk_budget $clk_inputs
# The stream and feedthrough inputs come from another copy's registers, whose
# clock pin may lead this copy's by the top's skew between copies. Their data
# may therefore change 0.2 ns ahead of the mean arrival, so that any hold
# delay is built here, beside the input registers, in every copy alike.
set_input_delay {*}$clk_reference -min -0.2 $clk_inputs
set_output_delay {*}$clk_reference -max $clk_budget $clk_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_outputs
set_input_delay {*}$ring_reference -max $ring_budget $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_budget $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# scan ports, half the period in every mode
set_input_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] [get_ports $clk_scan_in]
set_input_delay {*}$clk_reference -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] [get_ports $clk_scan_out]
set_output_delay {*}$clk_reference -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_reference -max [expr {0.5 * $ring_period}] [get_ports $ring_scan_in]
set_input_delay {*}$ring_reference -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_reference -max [expr {0.5 * $ring_period}] [get_ports $ring_scan_out]
set_output_delay {*}$ring_reference -min 0.0 [get_ports $ring_scan_out]
if {$sdc_mode in {flow synth}} {
  set_input_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_reference -min 0.0 [get_ports {scan_en test_mode}]
}

# resets
# both resets assert asynchronously and are released through synchronizers, so their
# pins are bounded rather than timed to a clock. 4.0 ns is the partition's half of
# one clk period, the top's wiring to the partition pins takes the other half.
if {$sdc_mode eq "synth"} {
  # Synthesis turns register enables into clock gates only where the registers'
  # clears are timed to their clock without exceptions. In operation the clears
  # come from the reset synchronizers, so the pins get the same 4.0 ns as inputs.
  set_input_delay {*}$clk_reference -max [expr {$clk_period - 4.0}] [get_ports rst_n]
  set_input_delay {*}$ring_reference -max [expr {$ring_period - 4.0}] [get_ports ring_rst_n]
  # Each pin also reaches the other domain's sync_2ff, where the bound between the
  # clocks would count from the same edge as the input delay. The bound there is
  # the input delay plus the same 4.0 ns, so that ring_rst_n is not read as 20 ns late.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
  set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
  # The memory wrappers take the core reset at the falling edge of clk. Through the
  # test bypass the pins reach those flip-flops too, but in operation their half
  # cycle starts at the synchronizer's clock edge, which stays timed.
  set_false_path -from [get_ports {rst_n test_mode}] -fall_to [get_clocks clk]
} else {
  set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# clock crossings
# clk and ring_clk are asynchronous. The ring node passes a request and an acknowledge
# through two-flop synchronizers and holds its data stable while they cross, so every
# path between the clocks is bounded to one clk period instead of being timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
