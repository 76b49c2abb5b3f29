set ::clock_tree_built 1
set stage_input 6_final.odb
source flow/load.tcl
read_spef $::env(SPEF_FILE)

set corner $::env(CORNER)
set floor $::env(SRAM_LEAD_FLOOR)
set slew_limit $::env(SRAM_CLOCK_SLEW)

# The lead of a request register is its early clock arrival less the late
# arrival at the macro's clock pin, both counted from the clock gate's output,
# because the timer removes the derate on the path that they share.
set leads {}
set least_leads {}
set misses 0
foreach pin [get_pins -hierarchical */*_CLK] {
  set name [get_full_name $pin]
  if {![regexp {^(.*)\.u_mem/[AB]_CLK$} $name match wrapper]} {
    continue
  }
  set registers [get_pins -hierarchical "${wrapper}.u_port_*/CLK"]
  if {[llength $registers] == 0} {
    error "sram clock lead: no port registers beside $name"
  }
  set gate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  while {[llength $gate] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $gate]] is_buffer]} {
    set input [get_pins -of_objects [get_cells -of_objects $gate] -filter "direction == input"]
    set gate [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  if {[llength $gate] != 1 || ![string match *lgcp* [get_property [get_cells -of_objects $gate] ref_name]]} {
    error "sram clock lead: $name does not hang on a clock gate"
  }
  set gate_early [get_property $gate arrival_min_rise]
  set gate_late [get_property $gate arrival_max_rise]
  set pin_late [expr {[get_property $pin arrival_max_rise] - $gate_late}]
  set slew [get_property $pin slew_max_rise]

  set sum 0.0
  set least ""
  foreach register $registers {
    set sum [expr {$sum + [get_property $register arrival_max_rise] - $gate_late}]
    if {[string match *dout* [get_full_name $register]]} {
      continue
    }
    set early [expr {[get_property $register arrival_min_rise] - $gate_early - $pin_late}]
    if {$least eq "" || $early < $least} {
      set least $early
    }
  }
  if {$least eq ""} {
    error "sram clock lead: no request register beside $name"
  }
  set lead [expr {$sum / [llength $registers] - $pin_late}]
  set verdict ""
  if {$least < $floor} {
    set verdict " below the floor"
    incr misses
  }
  if {$slew > $slew_limit} {
    set verdict "$verdict, clock slew over [format %.3f $slew_limit] ns"
    incr misses
  }
  puts [format "sram clock lead %-60s %.3f ns, least %.3f ns, clock slew %.3f ns%s" $name $lead $least $slew $verdict]
  lappend leads $lead
  lappend least_leads $least
}
if {[llength $leads] == 0} {
  error "sram clock lead: no SRAM clock pin found"
}

set leads [lsort -real $leads]
set least_leads [lsort -real $least_leads]
set result [format "sram clock lead: %s corner, %d pins, mean from %.3f to %.3f ns, least of a request register %.3f ns, floor %.3f ns" \
  $corner [llength $leads] [lindex $leads 0] [lindex $leads end] [lindex $least_leads 0] $floor]
if {$misses > 0} {
  puts "$result: FAIL, $misses misses"
  exit 1
}
puts "$result: PASS"
