set ::clock_tree_built 1
set stage_input 6_final.odb
source flow/load.tcl
read_spef $results/6_final_slow.spef

# clock arrival at each SRAM clock pin against the mean arrival at its port registers
set leads {}
foreach pin [get_pins -hierarchical */*_CLK] {
  set name [get_full_name $pin]
  if {![regexp {^(.*)\.u_mem/[AB]_CLK$} $name match wrapper]} {
    continue
  }
  set registers [get_pins -hierarchical "${wrapper}.u_port_*/CLK"]
  if {[llength $registers] == 0} {
    error "sram clock lead: no port registers beside $name"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property $register arrival_max_rise]}]
  }
  set lead [expr {$sum / [llength $registers] - [get_property $pin arrival_max_rise]}]
  puts [format "sram clock lead %-60s %.3f ns" $name $lead]
  lappend leads $lead
}
if {[llength $leads] == 0} {
  error "sram clock lead: no SRAM clock pin found"
}
set leads [lsort -real $leads]
puts [format "sram clock lead: %d pins, slow corner, from %.3f to %.3f ns" [llength $leads] [lindex $leads 0] [lindex $leads end]]
