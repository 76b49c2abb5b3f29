set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set corner $::env(HOLD_CORNER)
set mode $::env(SIGNOFF_MODE)
set source $::env(HOLD_PARASITICS)
set out $::env(HOLD_OUT)
set name "$level $corner $mode $source"
file mkdir [file dirname $out]
file delete -force $out.tsv $out.json {*}[glob -nocomplain $out.*.json]

proc fail {message} {
  puts "hold causes $::name: FAIL $message"
  exit 1
}

# inputs
switch -- $source {
  placement - global_route {
    set spef ""
  }
  flow {
    set spef $results/6_final_$corner.spef
  }
  signoff {
    set spef $::env(HOLD_SIGNOFF_SPEF)
  }
  default {
    fail "no parasitics named $source"
  }
}
set missing {}
foreach file [list $results/6_final.odb $::env(SDC_FILE) $::env(SETRC_TCL) {*}$::env(LEF_FILES) {*}$::env(LIB_FILES) {*}$spef] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
source $::env(SETRC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc load_parasitics {} {
  switch -- $::source {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      estimate_parasitics -global_routing
    }
    default {
      read_spef $::spef
    }
  }
}

# Sign-off reads its SPEF ahead of the constraints, whose port budgets count from
# the registers' clock arrival, and again after them. The flow's stages read the
# constraints first, and so does every other session here.
if {$source eq "signoff"} {
  load_parasitics
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "constraints: $message"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
source scripts/port_references.tcl
if {[catch {restate_output_references $out.outputs.sdc} message]} {
  fail $message
}

# A scratch global route of the final netlist with the global route stage's layer
# adjustments. The router keeps the detailed wires and routes nothing while they
# are there, so they are removed first. The database is not written back.
if {$source eq "global_route"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
  global_route
}
load_parasitics

# Every driver with a load must be annotated from a SPEF. The placement estimate
# leaves some nets without wires, which is part of what it gives, so they are counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  }
  lappend unannotated $pin_name
}
if {$spef ne "" && [llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
}

set table [open $out.tsv w]
puts $table [join [list session $level $corner $mode $source] \t]
puts $table [join [list unannotated [llength $unannotated]] \t]
puts $table [join [list worst [format %.6f [sta::worst_slack -min]]] \t]

# worst hold slack of every endpoint
set count 0
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  puts $table [join [list endpoint [get_full_name [get_property $end endpoint]] \
    [format %.6f [get_property $end slack]] [get_full_name [get_property $end startpoint]]] \t]
  incr count
}
if {$count == 0} {
  fail "no hold endpoint"
}

if {!$::env(HOLD_PATHS)} {
  puts $table end
  close $table
  puts "hold causes $name: $count endpoints"
  exit 0
}

# Hold buffers, each followed forward through buffers to the endpoints that it
# serves. A register or macro pin with a timing check ends the walk, any other
# cell is logic.
set checked {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  dict set checked [get_full_name $pin] 1
}
set buffer_cells {}
proc is_buffer {cell {kinds is_buffer}} {
  set master [get_property $cell ref_name]
  if {![dict exists $::buffer_cells $master $kinds]} {
    set lib_cell [lindex [get_lib_cells -quiet $master] 0]
    set found 0
    foreach kind $kinds {
      if {$lib_cell ne "" && [get_property $lib_cell $kind]} {
        set found 1
      }
    }
    dict set ::buffer_cells $master $kinds $found
  }
  dict get $::buffer_cells $master $kinds
}

set served {}
set through_logic {}
set holds [get_cells -quiet hold*]
if {[llength $holds] == 0} {
  fail "no hold buffer in the design"
}
foreach hold $holds {
  set ends {}
  set logic {}
  set queue [list $hold]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {$net eq ""} continue
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend ends [get_full_name $port]
      dict set served [get_full_name $port] $port
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      set load_name [get_full_name $load]
      if {[get_property $load_cell is_macro] || [dict exists $checked $load_name]} {
        lappend ends $load_name
        dict set served $load_name $load
      } elseif {[is_buffer $load_cell]} {
        lappend queue $load_cell
      } else {
        lappend logic $load_name
      }
    }
  }
  if {[llength $logic]} {
    lappend through_logic $hold
  }
  puts $table [join [list buffer [get_full_name $hold] [get_property $hold ref_name] [join $ends ,] [join $logic ,]] \t]
}

# the worst path to each served endpoint, with the hold buffers on it
proc path_line {end} {
  set buffers {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_name [get_full_name $pin]
    if {[regexp {^(hold[0-9]+)/} $pin_name -> cell] && [get_property $pin direction] eq "output" && $previous ne ""} {
      lappend buffers "$cell:[format %.6f [expr {$arrival - $previous}]]"
    }
    set previous $arrival
  }
  join [list path [get_full_name [get_property $end endpoint]] [format %.6f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [join $buffers ,]] \t
}

set targets [dict values $served]
foreach end [find_timing_paths -path_delay min -to $targets -group_path_count 100000000 -endpoint_path_count 1] {
  puts $table [path_line $end]
}
report_checks -path_delay min -to $targets -group_path_count 100000000 -endpoint_path_count 1 \
  -format json > $out.json

# buffers that reach logic: their own worst path, whatever it ends on
foreach hold $through_logic {
  set output [get_pins -of_objects $hold -filter "direction == output"]
  foreach end [find_timing_paths -path_delay min -through $output] {
    puts $table "through\t[get_full_name $hold]\t[path_line $end]"
  }
  report_checks -path_delay min -through $output -format json > $out.[get_full_name $hold].json
}

# Scan links: every scan flop with the flop or port that drives its scan input
# through buffers and inverters, and the leaf buffer and clock gate above each flop.
proc driver_of {pin} {
  if {[llength $pin] != 1} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $driver
  }
  return ""
}

proc driving_port {pin} {
  foreach port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    return [get_full_name $port]
  }
  return "-"
}

set gates {}
proc clock_branch {flop} {
  set leaf_pin [driver_of [get_pins -quiet -of_objects $flop -filter "lib_pin_name == CLK"]]
  if {$leaf_pin eq "" || [get_cells -quiet -of_objects $leaf_pin] eq ""} {
    return [list - -]
  }
  set leaf [get_cells -of_objects $leaf_pin]
  set leaf_name [get_full_name $leaf]
  if {![dict exists $::gates $leaf_name]} {
    set gate none
    set cell $leaf
    while {$cell ne ""} {
      if {[string match sg13g2_slgcp_* [get_property $cell ref_name]]} {
        set gate [get_full_name $cell]
        break
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        set gate "[get_full_name $cell] ([get_property $cell ref_name])"
        break
      }
      set driver [driver_of $inputs]
      set cell [expr {$driver eq "" ? "" : [get_cells -quiet -of_objects $driver]}]
    }
    dict set ::gates $leaf_name $gate
  }
  list $leaf_name [dict get $::gates $leaf_name]
}

set block [ord::get_db_block]
proc place_of {cell} {
  lassign [[$::block findInst [get_full_name $cell]] getLocation] x y
  list $x $y
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach flop [all_registers -cells] {
  if {[get_property $flop is_macro]} continue
  set scan_pin [get_pins -quiet -of_objects $flop -filter "lib_pin_name == SCD"]
  if {$scan_pin eq ""} continue
  set holds_on_link {}
  set load $scan_pin
  set driver [driver_of $load]
  while {$driver ne "" && [is_buffer [get_cells -of_objects $driver] {is_buffer is_inverter}]} {
    set cell [get_cells -of_objects $driver]
    if {[string match hold* [get_full_name $cell]]} {
      lappend holds_on_link [get_full_name $cell]
    }
    set load [get_pins -of_objects $cell -filter "direction == input"]
    set driver [driver_of $load]
  }
  if {$driver eq ""} {
    set source [driving_port $load]
    set source_branch [list - -]
    set distance -
  } else {
    set source_cell [get_cells -of_objects $driver]
    set source [get_full_name $source_cell]
    set source_branch [clock_branch $source_cell]
    lassign [place_of $flop] x0 y0
    lassign [place_of $source_cell] x1 y1
    set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
  }
  puts $table [join [list link [get_full_name $flop] $source [join $holds_on_link ,] {*}[clock_branch $flop] \
    {*}$source_branch $distance] \t]
}

puts $table end
close $table
puts "hold causes $name: $count endpoints, [llength $holds] hold buffers, [dict size $served] served endpoints"
