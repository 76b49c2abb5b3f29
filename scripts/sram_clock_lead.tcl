set ::clock_tree_built 1
set stage_input 6_final.odb
source flow/load.tcl
read_spef $results/6_final_slow.spef

# clock arrival at each SRAM clock pin against the mean arrival at its port
# registers, and the least lead of a request register, whose early arrival
# bounds the macro's input hold
set leads {}
set least_leads {}
foreach pin [get_pins -hierarchical */*_CLK] {
  set name [get_full_name $pin]
  if {![regexp {^(.*)\.u_mem/[AB]_CLK$} $name match wrapper]} {
    continue
  }
  set registers [get_pins -hierarchical "${wrapper}.u_port_*/CLK"]
  if {[llength $registers] == 0} {
    error "sram clock lead: no port registers beside $name"
  }
  set pin_arrival [get_property $pin arrival_max_rise]
  set sum 0.0
  set least ""
  foreach register $registers {
    set sum [expr {$sum + [get_property $register arrival_max_rise]}]
    if {[string match *dout* [get_full_name $register]]} {
      continue
    }
    set early [expr {[get_property $register arrival_min_rise] - $pin_arrival}]
    if {$least eq "" || $early < $least} {
      set least $early
    }
  }
  if {$least eq ""} {
    error "sram clock lead: no request register beside $name"
  }
  set lead [expr {$sum / [llength $registers] - $pin_arrival}]
  puts [format "sram clock lead %-60s %.3f ns, least %.3f ns" $name $lead $least]
  lappend leads $lead
  lappend least_leads $least
}
if {[llength $leads] == 0} {
  error "sram clock lead: no SRAM clock pin found"
}
set leads [lsort -real $leads]
set least_leads [lsort -real $least_leads]
puts [format "sram clock lead: %d pins, slow corner, from %.3f to %.3f ns, least of a request register %.3f ns" \
  [llength $leads] [lindex $leads 0] [lindex $leads end] [lindex $least_leads 0]]
