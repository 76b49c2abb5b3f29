set stage_input 4_stitch.odb
source flow/load.tcl

source flow/reset_tree.tcl
source flow/spares.tcl

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# A buffer stands between every port and the logic behind it. Repair would
# take the resets' buffers out again, so every port buffer is kept as it is.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set neighbours {}
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "INPUT") == [$iterm isInputSignal]} {
      lappend neighbours [$iterm getInst]
    }
  }
  if {[llength $neighbours] == 0} {
    continue
  }
  if {[llength $neighbours] == 1 && [is_buffer [lindex $neighbours 0]]} {
    lappend port_buffers [lindex $neighbours 0]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name port_buf -net_name port]
  } else {
    puts "port buffers: [$bterm getName] has no buffer"
  }
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers] kept"

estimate_parasitics -placement
# margins leave room for the partition's ports, whose loads the top adds later
repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
write_reports 5_place
save_stage 5_place
