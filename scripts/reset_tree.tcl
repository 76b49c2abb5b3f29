set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set corner $::env(RESET_TREE_CORNER)
set mode $::env(SIGNOFF_MODE)
set source $::env(RESET_TREE_PARASITICS)
set out $::env(RESET_TREE_OUT)
set name "$level $corner $mode $source"
file mkdir [file dirname $out]
file delete -force $out

proc fail {message} {
  puts "reset tree $::name: FAIL $message"
  exit 1
}

# inputs
switch -- $source {
  flow {
    set spef $results/6_final_$corner.spef
  }
  signoff {
    set spef $::env(RESET_TREE_SIGNOFF_SPEF)
  }
  default {
    fail "no parasitics named $source"
  }
}
set missing {}
foreach file [list $results/6_final.odb $spef $::env(SDC_FILE) $::env(SETRC_TCL) {*}$::env(LEF_FILES) {*}$::env(LIB_FILES)] {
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

# sign-off reads its SPEF ahead of the constraints, whose port budgets count
# from the registers' clock arrival, and again after them
if {$source eq "signoff"} {
  read_spef $spef
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "constraints: $message"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
read_spef $spef

set block [ord::get_db_block]

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# antenna diodes on the nets are neither loads nor stages
proc is_diode {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return 0
    }
  }
  return 1
}

proc pin_of {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  if {[llength $pin] != 1} {
    fail "no single timing pin for [$iterm getName]"
  }
  return $pin
}

set table [open $out w]
puts $table [join [list session $level $corner $mode $source] \t]

foreach sync $::env(RESET_SYNCS) {
  set stage2 ""
  foreach inst [$block getInsts] {
    if {[string match "$sync.stage2\$*" [$inst getName]]} {
      set stage2 $inst
    }
  }
  if {$stage2 eq ""} {
    fail "no synchronizer $sync"
  }

  # from the synchronizer's output through repeaters to the test bypass;
  # flops on this side are scan links, not clear pins
  set bypass ""
  set front {}
  set queue [list [list [output_net $stage2] {}]]
  while {[llength $queue] && $bypass eq ""} {
    lassign [lindex $queue 0] net path
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [is_diode $inst]} {
        continue
      }
      if {[is_repeater $inst]} {
        lappend queue [list [output_net $inst] [concat $path [list $inst]]]
      } elseif {$bypass eq ""} {
        set bypass $inst
        set front $path
      }
    }
  }
  if {$bypass eq ""} {
    fail "no test bypass behind $sync"
  }

  # the tree below the bypass, with the depth of every clear pin counted in
  # cells from the synchronizer's output
  set cells [concat $front [list $bypass]]
  set nets {}
  set sinks {}
  set depths {}
  set fanout 0
  set root [output_net $bypass]
  set queue [list [list $root [llength $cells]]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_diode $inst]} {
        continue
      }
      incr loads
      if {[is_repeater $inst]} {
        lappend cells $inst
        lappend queue [list [output_net $inst] [expr {$depth + 1}]]
      } else {
        lappend sinks [pin_of $iterm]
        lappend depths $depth
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  if {[llength $sinks] == 0} {
    fail "$sync reaches no clear pin"
  }
  set masters [dict create]
  foreach inst $cells {
    dict incr masters [[$inst getMaster] getName]
  }
  set masters [lmap {master count} [lsort -stride 2 -index 0 $masters] {string cat $master = $count}]

  # worst slew on any pin of the tree's nets
  set slew 0.0
  set slew_pin ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin_slew [get_property [pin_of $iterm] slew_max]
      if {$pin_slew > $slew} {
        set slew $pin_slew
        set slew_pin [$iterm getName]
      }
    }
  }
  puts "reset tree $name: $sync worst slew [format %.4f $slew] ns at $slew_pin"


  # recovery and removal at the clear pins, each with the count of pins checked
  set line [list reset $sync [$root getName] sinks [llength $sinks] depth [tcl::mathfunc::max {*}$depths] \
    least_depth [tcl::mathfunc::min {*}$depths] fanout $fanout cells [join $masters ,] \
    slew [format %.4f $slew]]
  foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -path_delay $delay -to $sinks -group_path_count 100000000 -endpoint_path_count 1]
    set worst ""
    set start ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
      }
    }
    if {$worst eq ""} {
      lappend line $check none 0 -
    } else {
      lappend line $check [format %.4f $worst] [llength $paths] $start
    }
  }
  puts $table [join $line \t]
  puts "reset tree $name: [join $line { }]"
}
puts $table end
close $table
exit 0
