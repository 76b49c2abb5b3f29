# The routed base is read from its own folder, one level up from this stage's.
set ::clock_tree_built 1
set stage_input ../$::env(ECO_BASE)/6_final.odb
source flow/load.tcl

set block [ord::get_db_block]

# instances and nets by their names as the netlist writes them
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}

# pin edits from the spare assignment
set touched [dict create]
global_route -start_incremental

set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  lassign [split $line \t] verb first second third
  switch -- $verb {
    create {
      dict set nets $first [odb::dbNet_create $block $first]
      dict set touched $first "new"
    }
    connect {
      set inst [dict get $insts $first]
      set net [dict get $nets $third]
      set iterm [$inst findITerm $second]
      # spares and tie nets are dont_touch, which also bars odb from rewiring them
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [string map {\\ {}} [$old getName]] "lost a pin"
        $iterm disconnect
      }
      $net setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $kept
      if {![dict exists $touched $third]} {
        dict set touched $third "gained a pin"
      }
      puts "eco: $first/$second to $third"
    }
    default {
      error "eco: unknown edit '$line'"
    }
  }
}
close $edits

# A net that lost a pin is routed anew, since its old wire still reaches that pin. A
# net that only gained pins keeps its wire, which may run on Metal5 and above, and the
# router adds the branches. The new routes stay below Via4, so that Via4 and every
# layer above it keep the base's masks.
foreach name [dict keys $touched] {
  set wire [[dict get $nets $name] getWire]
  if {$wire ne "NULL" && [dict get $touched $name] eq "lost a pin"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -end_incremental
detailed_route -droute_end_iter $::env(DRT_END_ITER) -or_seed $::env(DRT_SEED) -verbose 1 \
  -output_drc $results/6_final.drc.rpt
global_connect
check_placement -verbose
check_antennas -report_file $results/6_final.antenna.rpt

# written ahead of extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
write_sdc $results/6_final.sdc

source flow/rc_corners.tcl
restore_cut_resistances
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
write_corner_spefs $results/6_final.spef
read_corner_spefs $results/6_final.spef

source flow/report.tcl
write_reports 6_final

# timing through the used spares, setup at slow and hold at fast
set spares {}
set spare_lines {}
set listed [open $::env(ECO_SPARES)]
while {[gets $listed line] >= 0} {
  lappend spares [lindex [split $line \t] 0]
  lappend spare_lines $line
}
close $listed
set timing [open $results/6_final.eco_timing.rpt w]
foreach spare $spares {
  set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -through $output -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      puts $timing "$spare $corner $delay unconstrained"
      continue
    }
    puts $timing "$spare $corner $delay [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
  }
}
close $timing
file delete $results/6_final.eco_paths.rpt
foreach spare $spares {
  report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells $spare] -filter "direction == output"] \
    -digits 3 >> $results/6_final.eco_paths.rpt
  report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells $spare] -filter "direction == output"] \
    -digits 3 >> $results/6_final.eco_paths.rpt
}

set record [open $results/change.rpt w]
puts $record "spares used: [llength $spares]"
foreach line $spare_lines {
  puts $record "spare [join [split $line \t] { }]"
}
puts $record "nets rerouted: [dict size $touched]"
dict for {name reason} $touched {
  puts $record "net $name $reason"
}
close $record
