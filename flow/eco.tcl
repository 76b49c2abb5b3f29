set ::clock_tree_built 1
set stage_input 6_3_route.odb
source flow/load.tcl
source flow/report.tcl

# timing on the extracted wires, read back as the final stage reads them
source flow/rc_corners.tcl
restore_cut_resistances
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_4_eco_before.spef
write_corner_spefs $results/6_4_eco_before.spef
read_corner_spefs $results/6_4_eco_before.spef
write_reports 6_4_eco_before

# pins and places of every net, to find the wires that the repair leaves stale
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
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
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0.0
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose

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
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 6_4_eco
