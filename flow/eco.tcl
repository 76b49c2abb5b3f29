# The stage runs three passes. The second repeats the first on the wires that
# the first routed, since a long reroute can leave a slew limit broken.
# Sign-off times one corner a session and so counts the port budgets from the
# register nearest that corner's mean clock arrival. With both corners loaded
# the flow takes one register for both, which in the partition was clocked
# 0.1 ns later at the fast corner than sign-off's, so the third pass repairs
# hold alone in a session of the fast corner.
set pass $::env(ECO_PASS)
set hold_pass [expr {$pass eq "hold"}]

set ::clock_tree_built 1
set stage_input [expr {$pass eq "first" ? "6_3_route.odb" : "6_4_eco.odb"}]
source flow/load.tcl
source flow/report.tcl

# timing on the extracted wires, read back as the final stage reads them
source flow/rc_corners.tcl
restore_cut_resistances
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_4_eco_$pass.spef
write_corner_spefs $results/6_4_eco_$pass.spef
if {$hold_pass} {
  read_spef $results/6_4_eco_${pass}_fast.spef
} else {
  read_corner_spefs $results/6_4_eco_$pass.spef
  write_reports 6_4_eco_$pass
}

# pins, masters and places of every net, to find the wires that the repair
# leaves stale. A resized cell has pins of other shapes.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "eco: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns before the repair"

remove_fillers
set before [net_pins]

# Detailed routing lengthens a few nets past what the global route showed, mostly
# around the SRAMs, so slew, setup and hold are repaired once more on real wires.
global_route -start_incremental
if {!$hold_pass} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  # An SRAM's pins all lie on one edge, and a port register placed across the
  # macro from them drives a wire that runs round it. repair_design buffers
  # such a net at its driver and can leave the pin near its slew limit, so the
  # pin gets a buffer of its own just outside the macro edge.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master findMTerm A_CLK] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # a buffer on a macro clock pin would delay the macro behind its registers
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin slew_max] <= $::env(ECO_SRAM_PIN_SLEW)} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      set offset [expr {[lindex $gaps $edge] + $::env(SRAM_GATE_OFFSET) * $dbu}]
      switch $edge {
        0 { set x [expr {$x - $offset}] }
        1 { set x [expr {$x + $offset}] }
        2 { set y [expr {$y - $offset}] }
        3 { set y [expr {$y + $offset}] }
      }
      set name sram_pin_${pass}_$pin_buffers
      insert_buffer -buffer_cell $::env(ECO_SRAM_PIN_BUFFER) -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
      puts "eco: [get_full_name $pin] gets $name"
      incr pin_buffers
    }
  }

  if {$setup_slack < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
}
# an endpoint that passes here is not repaired again before sign-off, whose reading
# can lie up to the margin lower
if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_TOOL_ARGS)
}
detailed_placement
check_placement -verbose
puts "eco: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns after the repair"

set after [net_pins]
set changed 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets rerouted"
global_route -end_incremental

# a layout with nothing to mend keeps its wires
if {$changed > 0} {
  detailed_route -droute_end_iter $::env(DRT_END_ITER) -or_seed $::env(DRT_SEED) -verbose 1 \
    -output_drc $results/6_4_eco.drc.rpt

  # The router stops once its count stops falling. Where the rerouted nets
  # crowd the upper layers over the leakage SRAM it stopped with shorts and
  # spacing faults between signal nets, which it did not clear from its own
  # wires. The nets in the faults are routed again from scratch, up to twice.
  for {set round 1} {$round <= 2} {incr round} {
    set report [open $results/6_4_eco.drc.rpt]
    set faulty [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
    close $report
    if {[llength $faulty] == 0} {
      break
    }
    global_route -start_incremental
    foreach name $faulty {
      set name [string range $name 4 end]
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "eco: round $round, [llength $faulty] nets in router faults routed again"
    detailed_route -droute_end_iter $::env(DRT_END_ITER) -or_seed $::env(DRT_SEED) -verbose 1 \
      -output_drc $results/6_4_eco.drc.rpt
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 6_4_eco
