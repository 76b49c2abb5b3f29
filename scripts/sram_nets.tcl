set stage_input $::env(SRAM_NETS_STAGE).odb
source flow/load.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# which edge of the placed outline holds a macro's signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set low_x $x1
  set low_y $y1
  set high_x $x0
  set high_y $y0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set low_x [expr {min($low_x, [$pin xMin])}]
    set low_y [expr {min($low_y, [$pin yMin])}]
    set high_x [expr {max($high_x, [$pin xMax])}]
    set high_y [expr {max($high_y, [$pin yMax])}]
  }
  set margin [expr {2 * $::unit}]
  if {$high_y <= $y0 + $margin} { return S }
  if {$low_y >= $y1 - $margin} { return N }
  if {$high_x <= $x0 + $margin} { return W }
  if {$low_x >= $x1 - $margin} { return E }
  error "sram nets: [$inst getName] has signal pins on more than one edge"
}

# a terminal lies behind the macro when it stands beside the macro's far half, seen from the pin edge
proc behind {edge box x y} {
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along_x [expr {$x >= [$box xMin] && $x <= [$box xMax]}]
  set along_y [expr {$y >= [$box yMin] && $y <= [$box yMax]}]
  switch $edge {
    S { return [expr {$along_x && $y > $middle_y}] }
    N { return [expr {$along_x && $y < $middle_y}] }
    W { return [expr {$along_y && $x > $middle_x}] }
    E { return [expr {$along_y && $x < $middle_x}] }
  }
}

set rows {}
set total_round 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set edge [pin_edge $inst]
  set box [$inst getBBox]
  set longest 0
  set longest_pin ""
  set round 0
  set buffers 0
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "sram nets: [$net getName] at [$inst getName]/[[$iterm getMTerm] getName] has no routed wire"
    }
    incr nets
    set length [expr {[$wire getLength] / double($unit)}]
    if {$length > $longest} {
      set longest $length
      set longest_pin [[$iterm getMTerm] getName]
    }
    set is_round 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[string match sram_pin_* [$other_inst getName]]} {
        incr buffers
      }
      set location [$other_inst getLocation]
      if {[behind $edge $box [lindex $location 0] [lindex $location 1]]} {
        set is_round 1
      }
    }
    incr round $is_round
  }
  if {$nets == 0} {
    error "sram nets: [$inst getName] has no signal net"
  }
  incr total_round $round
  lappend rows [list [$inst getName] [$inst getOrient] $edge $nets $longest $longest_pin $round $buffers]
}
if {[llength $rows] == 0} {
  error "sram nets: no SRAM in [$block getName]"
}

set out [open $::env(SRAM_NETS_OUT) w]
foreach row [lsort -index 0 $rows] {
  puts $out [join [lreplace $row 4 4 [format %.1f [lindex $row 4]]] "\t"]
}
close $out
puts "sram nets: [llength $rows] SRAMs, $total_round nets reach a terminal behind their macro"
