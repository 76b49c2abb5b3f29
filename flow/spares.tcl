set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix spare_

# free rows, and what no cluster may overlap
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 $rows]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set site_width [lindex $rows 0 5]

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# cluster kinds, each a list of masters, separated by /
set kinds {}
foreach kind [split $::env(SPARE_KINDS) /] {
  set masters {}
  foreach name $kind {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters $master
  }
  lappend kinds $masters
}
set tie_low [[ord::get_db] findMaster $::env(SPARE_TIE_LOW)]
set tie_high [[ord::get_db] findMaster $::env(SPARE_TIE_HIGH)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set cluster_rows $::env(SPARE_CLUSTER_ROWS)

# Cells of a cluster are dealt to a few stacked rows, widest first, each into
# the row with the least width used so far.
proc stack {masters} {
  set widths [lrepeat $::cluster_rows 0]
  set cells {}
  foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lappend cells [list $master $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
  }
  list $cells [tcl::mathfunc::max {*}$widths]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# the row that holds x0 to x1 at height y, or nothing
proc row_at {y x0 x1} {
  foreach row $::rows {
    lassign $row rx0 ry0 rx1
    if {$ry0 == $y && $rx0 <= $x0 && $x1 <= $rx1} {
      return $row
    }
  }
  return ""
}

# The nearest legal spot for a footprint of width by height rows, searched in
# rings of growing distance around x y up to reach, as the lower left corner.
proc find_spot {x y width reach} {
  set base_row [lindex $::rows 0]
  set origin_x [lindex $base_row 0]
  set origin_y [lindex $base_row 1]
  set height [expr {$::cluster_rows * $::row_height}]
  set x [expr {$x - $width / 2}]
  set y [expr {$y - $height / 2}]
  for {set distance 0} {$distance <= $reach} {incr distance $::row_height} {
    for {set dy -$distance} {$dy <= $distance} {incr dy $::row_height} {
      set left [expr {$distance - abs($dy)}]
      foreach dx [lsort -unique -integer [list -$left $left]] {
        set cx [expr {$origin_x + round(($x + $dx - $origin_x) / double($::site_width)) * $::site_width}]
        set cy [expr {$origin_y + round(($y + $dy - $origin_y) / double($::row_height)) * $::row_height}]
        set box [list $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]
        lassign $::core_box c0 c1 c2 c3
        if {$cx < $c0 || $cy < $c1 || $cx + $width > $c2 || $cy + $height > $c3} {
          continue
        }
        if {[overlaps $box $::blocked]} {
          continue
        }
        set fits 1
        for {set row 0} {$row < $::cluster_rows} {incr row} {
          if {[row_at [expr {$cy + $row * $::row_height}] $cx [expr {$cx + $width}]] eq ""} {
            set fits 0
            break
          }
        }
        if {$fits} {
          return [list $cx $cy]
        }
      }
    }
  }
  return ""
}

# Staggered grid from edge to edge. Alternate rows are offset by half a
# column and the rows are at most sqrt(3)/2 of a pitch apart, so no point of
# the box is farther than pitch / sqrt(3) from a grid point.
proc grid_points {box pitch} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / ($pitch * sqrt(3) / 2))))}]
  set column_step [expr {($x1 - $x0) / double($columns)}]
  set row_step [expr {($y1 - $y0) / double($rows)}]
  set points {}
  for {set j 0} {$j <= $rows} {incr j} {
    set y [expr {round($y0 + $j * $row_step)}]
    if {$j % 2} {
      for {set i 0} {$i < $columns} {incr i} {
        lappend points [list [expr {round($x0 + ($i + 0.5) * $column_step)}] $y]
      }
    } else {
      for {set i 0} {$i <= $columns} {incr i} {
        lappend points [list [expr {round($x0 + $i * $column_step)}] $y]
      }
    }
  }
  return $points
}

# main grid over the core
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set points [grid_points $core_box $pitch]

# The control units' registers, where a late change is most likely, get a
# finer grid over the middle 80% of their spread from the first placement.
set control_points {}
if {$::env(SPARE_CONTROL) ne ""} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $::env(SPARE_CONTROL) {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register matches $::env(SPARE_CONTROL)"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.1 * [llength $xs])}]
  set high [expr {int(0.9 * [llength $xs])}]
  set control_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  set control_pitch [expr {$::env(SPARE_CONTROL_PITCH) * $dbu}]
  foreach point [grid_points $control_box $control_pitch] {
    lassign $point x y
    set near 0
    foreach other $points {
      if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < $control_pitch / 2.0} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend control_points $point
    }
  }
  puts [format "spares: control registers span %.0f to %.0f by %.0f to %.0f um" \
    [expr {[lindex $control_box 0] / double($dbu)}] [expr {[lindex $control_box 2] / double($dbu)}] \
    [expr {[lindex $control_box 1] / double($dbu)}] [expr {[lindex $control_box 3] / double($dbu)}]]
}

# place the clusters, kinds in turn along each grid row
set kept_cells {}
set kept_nets {}
set plan [open $results/5_place.spares.tsv w]
puts $plan "instance\tmaster\tcluster\tx_um\ty_um"
set cluster 0
set skipped 0
set index 0
foreach point [concat $points $control_points] {
  lassign $point gx gy
  set masters [lindex $kinds [expr {$index % [llength $kinds]}]]
  incr index

  # ties: every input low but those named for the high tie
  set low_pins {}
  set high_pins {}
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] in $::env(SPARE_HIGH_PINS)} {
        lappend high_pins [$mterm getName]
      } else {
        lappend low_pins [$mterm getName]
      }
    }
  }
  set low_ties [expr {([llength $low_pins] + $tie_fanout - 1) / $tie_fanout}]
  set high_ties [expr {([llength $high_pins] + $tie_fanout - 1) / $tie_fanout}]
  set all [concat $masters [lrepeat $low_ties $tie_low] [lrepeat $high_ties $tie_high]]

  lassign [stack $all] cells width
  set spot [find_spot $gx $gy $width [expr {round($pitch / 2)}]]
  if {$spot eq ""} {
    incr skipped
    continue
  }
  lassign $spot sx sy
  set tag [format "%sc%03d" $prefix $cluster]
  lappend blocked [list $sx $sy [expr {$sx + $width}] [expr {$sy + $cluster_rows * $row_height}]]

  set counts [dict create]
  set low_nets {}
  set high_nets {}
  set created {}
  foreach cell $cells {
    lassign $cell master row offset
    set short [regsub {^sg13g2_} [$master getName] {}]
    dict incr counts $short
    set name "${tag}_${short}_[expr {[dict get $counts $short] - 1}]"
    set inst [odb::dbInst_create $block $master $name]
    set y [expr {$sy + $row * $row_height}]
    $inst setOrient [lindex [row_at $y $sx [expr {$sx + $width}]] 4]
    $inst setLocation [expr {$sx + $offset}] $y
    $inst setPlacementStatus FIRM
    lappend kept_cells $name
    puts $plan [format "%s\t%s\t%s\t%.3f\t%.3f" $name [$master getName] $tag \
      [expr {($sx + $offset) / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$master eq $tie_low || $master eq $tie_high} {
      set net [odb::dbNet_create $block "${tag}_[expr {$master eq $tie_low ? "low" : "high"}]_[llength $kept_nets]"]
      lappend kept_nets [$net getName]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      if {$master eq $tie_low} {
        lappend low_nets $net
      } else {
        lappend high_nets $net
      }
    } else {
      lappend created $inst
    }
  }

  # inputs onto the ties, at most the fanout limit on each
  set low_count 0
  set high_count 0
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] in $::env(SPARE_HIGH_PINS)} {
        $iterm connect [lindex $high_nets [expr {$high_count / $tie_fanout}]]
        incr high_count
      } else {
        $iterm connect [lindex $low_nets [expr {$low_count / $tie_fanout}]]
        incr low_count
      }
    }
  }
  incr cluster
}
close $plan

# The clusters stand FIRM, so that placement works around them, and no later
# repair, hold or ECO step may size, buffer or remove them.
set_dont_touch [concat $kept_cells $kept_nets]
puts "spares: $cluster clusters ([llength $points] on the grid, [llength $control_points] over the control registers, $skipped without room), [llength $kept_cells] cells"
