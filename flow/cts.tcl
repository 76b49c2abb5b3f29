set stage_input 5_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The read leaves little of the cycle, so every read data pin's capture flop,
# with any buffer that repair put ahead of it, is moved to the pin and
# legalized there. Placement had pulled some of them 200 um towards the
# filter, which broke the pins' load limit once the wires were extracted.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  return ""
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm A_CLK] eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set chain {}
    set load [single_load $net]
    while {$load ne "" && [is_buffer [$load getInst]]} {
      lappend chain [$load getInst]
      set load [single_load [output_net [$load getInst]]]
    }
    if {$load eq "" || ![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    lappend chain [$load getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell $chain {
      $cell setLocation $x $y
    }
    incr captured
  }
}
puts "read capture: $captured flops moved to their pins"
detailed_placement

# The SRAM clock pins leave their gate's net while the tree is built and are
# hung back on the gate's output, through a buffer of their own, afterwards.
# They are then clocked ahead of the request and capture registers by the
# depth of the gate's subtree, which the read path and the macros' hold on
# address and data both need.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}

# the kit's fanout limit of 8 holds on clock nets too
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  {*}$::env(CTS_TOOL_ARGS)

# sram branches
foreach pair $macro_clocks {
  lassign $pair iterm net
  $iterm connect $net
}
set macro_buffers {}
foreach inst [lsort -unique [lmap pair $macro_clocks {[lindex $pair 0] getInst}]] {
  set pins {}
  set x 0.0
  set y 0.0
  foreach pair $macro_clocks {
    set iterm [lindex $pair 0]
    if {[$iterm getInst] ne $inst} {
      continue
    }
    lappend pins [get_pins [$iterm getName]]
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength $pins]
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pins \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] \
    -buffer_name sram_clock_buf -net_name sram_clock]
  lappend macro_buffers $buffer
}
set_dont_touch $macro_buffers
detailed_placement

# Partition clock pins. The tree builder takes the wire to a far copy's pin,
# 1,580 um across the near copy, at the signal RC and hangs the far copies two
# buffers higher to make up for it. Routed on the upper metals that wire is
# short in time, and the far copies led the near ones by 0.27 ns at slow. Each
# pin keeps its own buffer, and all of them hang from the parent of the deepest.
proc tree_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "partition clocks: [$net getName] has no driver"
    }
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $depth
}

proc leaf_driver {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set inst [$candidate getInst]
      if {![is_buffer $inst] || [llength [[$iterm getNet] getITerms]] != 2} {
        error "partition clocks: [$iterm getName] is not driven by a buffer of its own"
      }
      return $inst
    }
  }
  error "partition clocks: [$iterm getName] has no driver"
}

proc remove_unloaded {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm A_CLK] eq "NULL"} {
    lappend partitions $inst
  }
}
foreach clock_pin {clk ring_clk} {
  set pins {}
  foreach inst $partitions {
    lappend pins [$inst findITerm $clock_pin]
  }
  if {[llength $pins] < 2} {
    continue
  }
  set deepest [lindex [lsort -integer -decreasing -index 1 [lmap pin $pins {list $pin [tree_depth $pin]}]] 0 0]
  set parent [[[leaf_driver $deepest] findITerm A] getNet]
  foreach pin $pins {
    set input [[leaf_driver $pin] findITerm A]
    set old [$input getNet]
    if {$old ne $parent} {
      $input disconnect
      $input connect $parent
      remove_unloaded $old
    }
  }
  puts "partition clocks: [llength $pins] $clock_pin pins hang from [$parent getName], [tree_depth $deepest] buffers deep"
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
repair_clock_nets
repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint
if {$::env(CTS_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
file delete $results/6_1_cts.latency.rpt
write_reports 6_1_cts
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 3 >> $results/6_1_cts.latency.rpt
}
save_stage 6_1_cts
