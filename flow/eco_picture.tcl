foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# used spares in yellow, the nets whose pins changed in red
set spares {}
set listed [open $::env(ECO_SPARES)]
while {[gets $listed line] >= 0} {
  lappend spares [lindex [split $line \t] 0]
}
close $listed
set nets {}
set record [open $::env(ECO_RECORD)]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    lappend nets [lindex $line 1]
  }
}
close $record

# the region round the used spares and the registers that they feed
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  select -type Inst -name $name -highlight 2
}
foreach name $nets {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco picture: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[string match spare_*_low_* $name] || [string match spare_*_high_* $name]} {
      continue
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  select -type Net -name $name -highlight 0
}
set margin [expr {20 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "eco picture: area $area um"

set pixels 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set pixels $::env(IMAGE_WIDTH)
}
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Reset false} $::env(IMAGE)
