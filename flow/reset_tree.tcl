# Each synchronized reset is built as a balanced tree from the first
# placement, ahead of the last global placement, which then places the
# tree's buffers with their loads (doc/plan.rst, Reset distribution). The
# nets are kept as they are, so that no later repair strings buffers on them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Groups of at most size points by recursive bisection across the wider
# span, each half taking a share of points in proportion to its groups.
proc cluster {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set lower_groups [expr {$groups / 2}]
  set lower [expr {int(round(double($count) * $lower_groups / $groups))}]
  set lower [expr {max($lower, $count - ($groups - $lower_groups) * $size)}]
  set lower [expr {min($lower, $lower_groups * $size)}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$x_span >= $y_span ? 0 : 1}] $points]
  concat [cluster [lrange $sorted 0 [expr {$lower - 1}]] $size] [cluster [lrange $sorted $lower end] $size]
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc is_inverter {inst} {
  get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_inverter
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc find_stage {sync stage} {
  foreach inst [$::block getInsts] {
    if {[string match "$sync.$stage\$*" [$inst getName]]} {
      return $inst
    }
  }
  error "reset tree: no $stage in synchronizer $sync"
}

# Any buffers and inverter pairs on the reset nets are taken out and every load goes back on the net itself; a load
# behind an odd number of inverters would need the other polarity and stops
# the flow. Port buffers are kept.
proc flatten_net {net} {
  set loads {}
  set cells {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
        lappend cells $inst
        lappend queue [list [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
      } elseif {$inverted} {
        error "reset tree: [$iterm getName] sits behind an odd number of inverters on [$net getName]"
      } elseif {$current ne $net} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  foreach inst $cells {
    set inner [output_net $inst]
    odb::dbInst_destroy $inst
    if {$inner ne "NULL" && [llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0} {
      odb::dbNet_destroy $inner
    }
  }
  llength $cells
}

foreach sync $::env(RESET_SYNCS) {
  set stage2 [find_stage $sync stage2]
  set removed [flatten_net [output_net $stage2]]
  set bypass ""
  foreach iterm [[output_net $stage2] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] && ![is_repeater $inst]} {
      if {$bypass ne ""} {
        error "reset tree: $sync drives both [$bypass getName] and [$inst getName]"
      }
      set bypass $inst
    }
  }
  if {$bypass eq ""} {
    error "reset tree: no test bypass behind $sync"
  }
  set net [output_net $bypass]
  incr removed [flatten_net $net]
  set net_name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  puts "reset tree: $sync, $removed buffers and inverters taken out"
  set tag [string map {u_ ""} $sync]

  # synchronizer and bypass at the centre of the clear pins
  lassign [centre [lmap iterm $loads {iterm_xy $iterm}]] x y
  foreach inst [list [find_stage $sync stage1] $stage2 $bypass] {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }

  # levels from the clear pins up, each buffer at the centre of what it drives
  set points {}
  foreach iterm $loads {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] != 1} {
      error "reset tree: no single timing pin for [$iterm getName]"
    }
    lappend points [list {*}[iterm_xy $iterm] $pin]
  }
  set level 1
  set tree_nets [list $net_name]
  set tree_cells {}
  while {1} {
    if {$level == 1} {
      set size $::env(RESET_LEAF_FANOUT)
      set cell $::env(RESET_LEAF_BUFFER)
    } elseif {$level == 2} {
      set size $::env(RESET_LEAF_FANOUT)
      set cell $::env(RESET_BUFFER)
    } else {
      set size $::env(RESET_TRUNK_FANOUT)
      set cell $::env(RESET_TRUNK_BUFFER)
    }
    if {[llength $points] <= $size} {
      break
    }
    set next {}
    set index 0
    foreach group [cluster $points $size] {
      lassign [centre $group] gx gy
      set name ${tag}_${level}_$index
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap point $group {lindex $point 2}] \
        -location [list [expr {$gx / $dbu}] [expr {$gy / $dbu}]] -buffer_name $name -net_name $name]
      set inst [$block findInst [get_full_name $buffer]]
      lappend tree_cells [$inst getName]
      lappend tree_nets [[[$inst findITerm X] getNet] getName]
      lappend next [list $gx $gy [get_pins [get_full_name $buffer]/A]]
      incr index
    }
    puts "reset tree: $sync level $level, [llength $next] $cell for [llength $points] loads"
    set points $next
    incr level
  }

  set root [insert_buffer -buffer_cell $::env(RESET_ROOT_BUFFER) -load_pins [lmap point $points {lindex $point 2}] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name ${tag}_root -net_name ${tag}_root]
  set inst [$block findInst [get_full_name $root]]
  lappend tree_cells [$inst getName]
  lappend tree_nets [[[$inst findITerm X] getNet] getName]
  puts "reset tree: $sync, [llength $loads] clear pins, $level buffer levels with the root, [llength $tree_cells] buffers"

  set_dont_touch [concat $tree_cells $tree_nets]
}
