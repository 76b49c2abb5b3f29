set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set top_dir $::env(FLAT_TOP)
set chan_dir $::env(FLAT_CHAN)
set out_dir $::env(FLAT_OUT)
set instances {u_chan0 u_chan1 u_chan2 u_chan3}
set spef_instances $instances
if {[info exists ::env(FLAT_SPEF_INSTANCES)]} {
  set spef_instances $::env(FLAT_SPEF_INSTANCES)
}
set name ${corner}_$mode
set constraints $out_dir/$name.sdc
set report $out_dir/$name.rpt
set figures_file $out_dir/$name.figures
file mkdir $out_dir
file delete -force $report $figures_file

proc fail {message} {
  puts "flat timing $::name: FAIL $message"
  exit 1
}

# inputs
set missing {}
foreach file [list $top_dir/6_final.v $top_dir/6_final_$corner.spef $chan_dir/6_final.v $chan_dir/6_final_$corner.spef \
    $constraints {*}$::env(FLAT_LIBS)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# netlists of both levels, linked flat from the Liberty views
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $chan_dir/6_final.v
read_verilog $top_dir/6_final.v
if {[catch {link_design spol} message]} {
  fail "link: $message"
}
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in the top netlist"
  }
}

# parasitics, the partition's own at each copy
if {[catch {read_spef $top_dir/6_final_$corner.spef} message]} {
  fail "top SPEF: $message"
}
foreach instance $spef_instances {
  if {[catch {read_spef -path $instance $chan_dir/6_final_$corner.spef} message]} {
    fail "SPEF of $instance: $message"
  }
}

# the constraints as resolved against the top alone, so that port budgets keep their reference register
read_sdc $constraints

# every driver with a load must be annotated; unconnected macro outputs have nothing to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {Found ([0-9]+) partially unannotated} $line -> partial]} continue
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  }
  lappend unannotated $pin_name
}

# registers by name, without bit index and synthesis suffix
foreach {kind pins} [list clock [all_registers -clock_pins] data [all_registers -data_pins]] {
  foreach pin $pins {
    set full [get_full_name $pin]
    set split [string last / $full]
    if {$kind eq "data" && [string range $full $split+1 end] ne "D"} continue
    set base [regsub {(\[[0-9]+\])*(\$.*)?$} [string range $full 0 $split-1] {}]
    dict lappend registers_$kind $base $pin
  }
}

proc register_pins {kind bases width} {
  upvar #0 registers_$kind table
  set pins {}
  foreach base $bases {
    if {[dict exists $table $base]} {
      lappend pins {*}[dict get $table $base]
    }
  }
  if {[llength $pins] != $width} {
    fail "found [llength $pins] of $width registers in $bases"
  }
  return $pins
}

set results {}

# worst setup and hold of one segment, empty where nothing is timed
proc segment {bus label from to} {
  set limits {}
  if {$from ne ""} {
    lappend limits -from $from
  }
  if {$to ne ""} {
    lappend limits -to $to
  }
  foreach delay {max min} {
    set worst ""
    foreach end [find_timing_paths {*}$limits -path_delay $delay -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set ::results $bus $label $delay $worst
    set out [open $::report a]
    puts $out "== $bus $label [expr {$delay eq "max" ? "setup" : "hold"}]"
    close $out
    if {$worst ne ""} {
      report_checks {*}$limits -path_delay $delay -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::report
    }
  }
}

# stream legs: adc pins, adc_port, station or the near copy's feedthrough, partition input
set near {u_chan0 u_chan0 u_chan2 u_chan2}
for {set k 0} {$k < 4} {incr k} {
  set chan u_chan$k
  set bus stream$k
  set adc_registers [register_pins data u_adc_port.stream$k 17]
  set launch [concat [register_pins clock u_adc_port.stream$k 17] [register_pins clock u_frame_ctrl.sync 1]]
  set inputs [register_pins data [list $chan/s_data_q $chan/s_valid_q $chan/s_sync_q] 18]
  segment $bus pin [get_ports [list adc${k}_data* adc${k}_valid]] $adc_registers
  if {$k % 2 == 0} {
    set station u_stream${k}_station.q
    segment $bus station $launch [register_pins data $station 18]
  } else {
    set station [lindex $near $k]/u_feedthrough.ft_s_out
    segment $bus feedthrough $launch [register_pins data $station 18]
  }
  segment $bus partition [register_pins clock $station 18] $inputs
}

# bin legs: partition output, station or the near copy's feedthrough, station, correlator input
for {set k 0} {$k < 4} {incr k} {
  set chan u_chan$k
  set bus bin$k
  set outputs [register_pins clock [list $chan/u_requant.out_data $chan/u_ctrl.b_valid $chan/u_ctrl.b_first] 18]
  if {$k % 2 == 0} {
    set first u_bin${k}_station1.q
    segment $bus station1 $outputs [register_pins data $first 18]
  } else {
    set first [lindex $near $k]/u_feedthrough.ft_b_out
    segment $bus feedthrough $outputs [register_pins data $first 18]
  }
  set second u_bin${k}_station2.q
  segment $bus station2 [register_pins clock $first 18] [register_pins data $second 18]
  segment $bus correlator [register_pins clock $second 18] [register_pins data u_correlator_input$k.q 18]
}

# ring: pins, top node, u_chan0, u_chan1, u_chan3, u_chan2, top output register, pins
set ring_rx {u_ring.u_link.rx_data_q u_ring.u_link.rx_frame_q}
set ring_tx {u_ring.u_link.tx_data u_ring.u_link.tx_frame}
set nodes {top u_chan0 u_chan1 u_chan3 u_chan2}
proc ring_registers {kind node bases} {
  set prefix [expr {$node eq "top" ? "" : "$node/"}]
  register_pins $kind [lmap base $bases {string cat $prefix $base}] 9
}
segment ring pin [get_ports {ring_rx_data* ring_rx_frame}] [ring_registers data top $ring_rx]
for {set hop 1} {$hop < 5} {incr hop} {
  set from [lindex $nodes $hop-1]
  set to [lindex $nodes $hop]
  segment ring $from-$to [ring_registers clock $from $ring_tx] [ring_registers data $to $ring_rx]
}
segment ring u_chan2-top [ring_registers clock u_chan2 $ring_tx] [register_pins data {ring_tx_data ring_tx_frame} 9]
segment ring output [register_pins clock {ring_tx_data ring_tx_frame} 9] [get_ports {ring_tx_data* ring_tx_frame}]

# scan ports of each level, seven chains apiece
set levels [concat top $instances]
for {set level 0} {$level < 5} {incr level} {
  set in_ports {}
  set out_ports {}
  for {set bit [expr {7 * $level}]} {$bit < 7 * $level + 7} {incr bit} {
    lappend in_ports [get_ports "scan_in\[$bit\]"]
    lappend out_ports [get_ports "scan_out\[$bit\]"]
  }
  segment scan [lindex $levels $level]-in $in_ports {}
  segment scan [lindex $levels $level]-out {} $out_ports
}

# reset trunks, worst endpoint of each level
foreach port {rst_n ring_rst_n} {
  foreach delay {max min} {
    set worst [dict create]
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $delay \
        -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $end endpoint]]
      set level top
      if {[regexp {^(u_chan[0-3])/} $endpoint -> instance]} {
        set level $instance
      }
      set slack [get_property $end slack]
      if {![dict exists $worst $level] || $slack < [dict get $worst $level]} {
        dict set worst $level $slack
      }
    }
    foreach level $levels {
      dict set results reset $port-$level $delay [expr {[dict exists $worst $level] ? [dict get $worst $level] : ""}]
    }
  }
  set out [open $report a]
  puts $out "== reset $port"
  close $out
  report_checks -from [get_ports $port] -path_delay min_max -digits 3 >> $report
}

# clock trunks, the spread of clk at the leg registers of each level
proc clock_arrival {pins} {
  set early ""
  set late ""
  foreach pin $pins {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> pin_early pin_late]} {
      fail "no clk arrival at [get_full_name $pin]"
    }
    if {$early eq "" || $pin_early < $early} {
      set early $pin_early
    }
    if {$late eq "" || $pin_late > $late} {
      set late $pin_late
    }
  }
  return [list $early $late]
}

set top_legs {u_stream0_station.q u_stream2_station.q u_bin0_station1.q u_bin2_station1.q}
for {set k 0} {$k < 4} {incr k} {
  lappend top_legs u_bin${k}_station2.q u_correlator_input$k.q
}
set clock_spread [dict create top [clock_arrival [register_pins clock $top_legs 216]]]
foreach instance $instances {
  set bases [lmap base {s_data_q s_valid_q s_sync_q u_requant.out_data u_ctrl.b_valid u_ctrl.b_first
    u_feedthrough.ft_s_out u_feedthrough.ft_b_out} {string cat $instance/ $base}]
  dict set clock_spread $instance [clock_arrival [register_pins clock $bases 72]]
}

set out [open $report a]
puts $out "== clock latency"
close $out
report_clock_latency -digits 3 >> $report

set out [open $report a]
puts $out "== worst paths"
close $out
report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

# figures
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $figures_file w]
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "top [file normalize $top_dir]"
puts $out "chan [file normalize $chan_dir]"
puts $out [format "setup_wns %.3f" $setup]
puts $out [format "hold_wns %.3f" $hold]
puts $out "unannotated [llength $unannotated]"
puts $out "partially_annotated $partial"
dict for {level arrival} $clock_spread {
  puts $out [format "clock %s %.3f %.3f" $level {*}$arrival]
}
dict for {bus labels} $results {
  set bus_worst {max "" min ""}
  dict for {label slacks} $labels {
    set line "$bus $label"
    foreach delay {max min} {
      set slack [dict get $slacks $delay]
      if {$slack eq ""} {
        append line " untimed"
        continue
      }
      append line [format " %.3f" $slack]
      set previous [dict get $bus_worst $delay]
      if {$previous eq "" || $slack < $previous} {
        dict set bus_worst $delay $slack
      }
    }
    puts $out $line
  }
  set line "$bus worst"
  foreach delay {max min} {
    set slack [dict get $bus_worst $delay]
    if {$slack eq ""} {
      append line " untimed"
    } else {
      append line [format " %.3f" $slack]
    }
  }
  puts $out $line
}
close $out
puts [format "flat timing %s: setup %.3f ns, hold %.3f ns" $name $setup $hold]

# verdict
set failures {}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] connected drivers without parasitics, first [lindex $unannotated 0]"
}
if {$partial > 0} {
  lappend failures "$partial drivers with parasitics in part"
}
if {$setup < 0} {
  lappend failures [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.3f ns" $hold]
}
if {[llength $failures]} {
  fail [join $failures {; }]
}
puts "flat timing $name: PASS"
