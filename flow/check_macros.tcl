# every macro's signal pins face a pair channel that no macro enters
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(2.0 * $dbu)}]
set side_name {S south N north W west E east}

set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_macros $inst
  }
}

proc signal_pin_box {inst} {
  set pin_box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {$pin_box eq ""} {
      set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $pin_box x0 y0 x1 y1
      set pin_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  return $pin_box
}

set faults 0
foreach macro $macros {
  lassign $macro name orientation x y facing
  if {$facing eq "-"} {
    continue
  }
  set inst [$block findInst $name]
  set outline [$inst getBBox]
  lassign [signal_pin_box $inst] px0 py0 px1 py1
  set ox0 [$outline xMin]
  set oy0 [$outline yMin]
  set ox1 [$outline xMax]
  set oy1 [$outline yMax]
  set pins_ok [dict get [dict create \
    S [expr {$py1 - $oy0 <= $reach}] N [expr {$oy1 - $py0 <= $reach}] \
    W [expr {$px1 - $ox0 <= $reach}] E [expr {$ox1 - $px0 <= $reach}]] $facing]

  # the planned channel that starts at the pin edge
  set channel {}
  foreach candidate $pair_channels {
    lassign [lmap value $candidate {expr {round($value * $dbu)}}] cx0 cy0 cx1 cy1
    set across_x [expr {$cx0 < $ox1 && $cx1 > $ox0}]
    set across_y [expr {$cy0 < $oy1 && $cy1 > $oy0}]
    set touches [dict get [dict create \
      S [expr {$across_x && abs($cy1 - $oy0) <= $reach}] N [expr {$across_x && abs($cy0 - $oy1) <= $reach}] \
      W [expr {$across_y && abs($cx1 - $ox0) <= $reach}] E [expr {$across_y && abs($cx0 - $ox1) <= $reach}]] $facing]
    if {$touches} {
      set channel [list $cx0 $cy0 $cx1 $cy1]
    }
  }

  set intruders {}
  if {$channel ne ""} {
    lassign $channel cx0 cy0 cx1 cy1
    foreach other $placed_macros {
      set box [$other getBBox]
      if {[$box xMin] < $cx1 && [$box xMax] > $cx0 && [$box yMin] < $cy1 && [$box yMax] > $cy0} {
        lappend intruders [$other getName]
      }
    }
  }

  set side [dict get $side_name $facing]
  if {!$pins_ok} {
    puts "macro check: $name ($orientation) has its pins away from the $side"
    incr faults
  } elseif {$channel eq ""} {
    puts "macro check: $name ($orientation) has no planned channel on its $side side"
    incr faults
  } elseif {[llength $intruders] > 0} {
    puts "macro check: the channel on the $side of $name holds $intruders"
    incr faults
  } else {
    set width [expr {($facing in {S N} ? $cy1 - $cy0 : $cx1 - $cx0) / double($dbu)}]
    puts [format "macro check: %s %s pins face a clear channel of %.1f um to the %s" \
      $name $orientation $width $side]
  }
}
if {$faults > 0} {
  error "macro check: $faults macros fail"
}
