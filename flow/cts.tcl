set stage_input 5_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The read leaves little of the cycle, so every read data pin's capture flop,
# with any buffer that repair put ahead of it, is moved to the pin and
# legalized there. Placement had pulled some of them 200 um towards the
# filter, which broke the pins' load limit once the wires were extracted.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  return ""
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm A_CLK] eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set chain {}
    set load [single_load $net]
    while {$load ne "" && [is_buffer [$load getInst]]} {
      lappend chain [$load getInst]
      set load [single_load [output_net [$load getInst]]]
    }
    if {$load eq "" || ![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    lappend chain [$load getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell $chain {
      $cell setLocation $x $y
    }
    incr captured
  }
}
puts "read capture: $captured flops moved to their pins"
detailed_placement

# The SRAM clock pins and the partition clock pins leave the tree while it is
# built, and are hung back by the plan of doc/plan.rst (Clocking) afterwards.
set macro_clocks {}
array set partition_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[regexp {^[AB]_CLK$} $pin]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    } elseif {$pin in {clk ring_clk}} {
      lappend partition_clocks($pin) $iterm
      $iterm disconnect
    }
  }
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# The macro's pins lie on its edge, inside its halo, where a cell legalized
# from the pin itself can land far away, so the point is taken out of the
# macro across the edge that the pin is on.
proc outside_macro {iterm x y} {
  set box [[$iterm getInst] getBBox]
  set edges [list \
    [expr {$x - [$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu) - $x}] \
    [expr {$y - [$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu) - $y}]]
  set nearest [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
  set offset [expr {[lindex $edges $nearest] + $::env(SRAM_GATE_OFFSET)}]
  switch $nearest {
    0 { set x [expr {$x - $offset}] }
    1 { set x [expr {$x + $offset}] }
    2 { set y [expr {$y - $offset}] }
    3 { set y [expr {$y + $offset}] }
  }
  list $x $y
}

# A gate that clocks a macro stands beside the macro's clock pin, so that the pin
# sees a sharp edge, which keeps the macro's hold time short. Every other gate
# stands at the centre of its registers and drives one short net.
set macro_gates [dict create]
foreach pair $macro_clocks {
  lassign $pair iterm net
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      dict lappend macro_gates [[$candidate getInst] getName] $iterm
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $macro_gates [$inst getName]]} {
    set sinks [dict get $macro_gates [$inst getName]]
  } else {
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [pin_xy $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $sinks]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  if {[dict exists $macro_gates [$inst getName]]} {
    lassign [outside_macro [lindex $sinks 0] $x $y] x y
  }
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
}
detailed_placement

set gate_spots [dict create]
foreach name [dict keys $macro_gates] {
  dict set gate_spots $name [[$block findInst $name] getLocation]
}

# the kit's fanout limit of 8 holds on clock nets too
clock_tree_synthesis -sink_clustering_size 8 -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) {*}$::env(CTS_TOOL_ARGS)

# trunk repeaters from a clock port to the input of an end cell at x1 y1
proc trunk {port load x1 y1 name} {
  lassign [[$::block findBTerm $port] getFirstPinLocation] found px py
  set x0 [expr {$px / double($::dbu)}]
  set y0 [expr {$py / double($::dbu)}]
  set count [expr {int(floor((abs($x1 - $x0) + abs($y1 - $y0)) / $::env(CLOCK_TRUNK_SPAN)))}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($count + 1)}]
    set repeater [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins [get_pins [$load getName]] \
      -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] \
      -buffer_name ${name}_$step -net_name ${name}_$step]
    set load [[$::block findInst [get_full_name $repeater]] findITerm A]
  }
  return $count
}

# The root buffer stands at the centre of the loads that it drives and takes a
# trunk from the pin. The builder can leave it by the pin: at the top it once
# stood 600 um from its loads, and repair then put two more buffer levels on
# that wire ahead of every gate.
set clock_port [$block findBTerm clk]
set root_input [single_load [$clock_port getNet]]
if {$root_input ne "" && [[[$root_input getInst] getMaster] getName] eq $::env(CTS_ROOT_BUFFER)} {
  set root [$root_input getInst]
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [[output_net $root] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_xy $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr loads
    }
  }
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]
  lassign [$root getLocation] rx ry
  set away [expr {abs($x - $rx / double($dbu)) + abs($y - $ry / double($dbu))}]
  if {$away > $::env(CLOCK_TRUNK_SPAN) / 2.0} {
    $root setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    set count [trunk clk $root_input $x $y clk_root_trunk]
    puts [format "clock root: %s moved %.0f um to the centre of its %d loads, fed by %d trunk cells" \
      [$root getName] $away $loads $count]
  }
  detailed_placement
}

# SRAM branches. Each macro clock pin goes back on its gate's output, and the
# gate is taken up towards the root buffer's net as far as the fanout limit
# lets it, so that the macro is clocked as early as the tree allows. Its request
# and capture registers are padded further below (doc/plan.rst, SRAM clock lead).
proc buffer_input {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    return "NULL"
  }
  $inst findITerm A
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

foreach pair $macro_clocks {
  lassign $pair iterm net
  $iterm connect $net
}

# The tree builder moves each SRAM gate to the centre of its registers, which
# put two of the top's gates 250 and 500 um from their macros and the clock pin
# 0.4 ns later. The gates go back beside the pins.
dict for {name spot} $gate_spots {
  [$block findInst $name] setLocation {*}$spot
}
detailed_placement

set wrapper_loads [dict create]
set wrapper_centres [dict create]
foreach name [dict keys $macro_gates] {
  set gate [$block findInst $name]
  set x 0.0
  set y 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend wrapper_loads $name [get_pins [$iterm getName]]
      lassign [pin_xy $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
  }
  set count [llength [dict get $wrapper_loads $name]]
  dict set wrapper_centres $name [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Where the root's net has no room for every SRAM gate, the gates that climbed
# first took it and the rest hung a level or two lower, which at the top put the
# south block's macros 0.48 ns after the north block's, and their padded
# registers at the far end of the skew. The gates then share branch buffers on
# the root's net instead, split by height, so that every macro is clocked at
# the same depth.
set root_net [output_net [[single_load [$clock_port getNet]] getInst]]
set root_loads [expr {[llength [$root_net getITerms]] - 1}]
set gate_names [dict keys $macro_gates]
set gate_count [llength $gate_names]
set branches [expr {($gate_count + $::env(CLOCK_FANOUT) - 1) / $::env(CLOCK_FANOUT)}]
set gates_on_root 0
foreach name $gate_names {
  if {[[[$block findInst $name] findITerm CLK] getNet] eq $root_net} {
    incr gates_on_root
  }
}
set share_branches [expr {$root_loads - $gates_on_root + $gate_count > $::env(CLOCK_FANOUT)}]
if {$share_branches} {
  set by_height [lsort -real -index 1 [lmap name $gate_names {
    lassign [[$block findInst $name] getLocation] gx gy
    list $name $gy $gx
  }]]
  set per_branch [expr {($gate_count + $branches - 1) / $branches}]
  set branch_inputs {}
  for {set index 0} {$index < $branches} {incr index} {
    set group [lrange $by_height [expr {$index * $per_branch}] [expr {($index + 1) * $per_branch - 1}]]
    set pins {}
    set x 0.0
    set y 0.0
    foreach entry $group {
      set clock_input [[$block findInst [lindex $entry 0]] findITerm CLK]
      lappend pins [get_pins [$clock_input getName]]
      set x [expr {$x + [lindex $entry 2] / double($dbu)}]
      set y [expr {$y + [lindex $entry 1] / double($dbu)}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    foreach entry $group {
      set clock_input [[$block findInst [lindex $entry 0]] findITerm CLK]
      set lower [$clock_input getNet]
      $clock_input disconnect
      $clock_input connect $root_net
      while {$lower ne $root_net && [llength [$lower getITerms]] == 1} {
        set driver [driver_inst $lower]
        if {$driver eq "" || [buffer_input $driver] eq "NULL"} {
          break
        }
        set upper [[buffer_input $driver] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $lower
        set lower $upper
      }
    }
    set branch [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name sram_gate_branch_$index -net_name sram_gate_branch_$index]
    lappend branch_inputs [get_pins [get_full_name $branch]/A]
  }
  puts "sram clocks: $gate_count gates on $branches branch buffers"

  # The root's net is full and slow, so the branches take a root buffer of their
  # own beside it, on its input.
  set root [driver_inst $root_net]
  lassign [$root getLocation] rx ry
  set gate_root [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $branch_inputs \
    -location [list [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]] \
    -buffer_name sram_gate_root -net_name sram_gate_root]
  set gate_root_input [[$block findInst [get_full_name $gate_root]] findITerm A]
  $gate_root_input disconnect
  $gate_root_input connect [[buffer_input $root] getNet]
}

foreach name $gate_names {
  if {$share_branches} {
    break
  }
  set gate [$block findInst $name]

  # up to the net of the buffer that the port drives
  set clock_input [$gate findITerm CLK]
  while {1} {
    set driver [driver_inst [$clock_input getNet]]
    if {$driver eq "" || [buffer_input $driver] eq "NULL"} {
      break
    }
    set upper [[buffer_input $driver] getNet]
    if {[llength [$upper getBTerms]] > 0 || [llength [$upper getITerms]] > $::env(CLOCK_FANOUT)} {
      break
    }
    set lower [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $upper
    if {[llength [$lower getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $lower
    }
  }
}

# Each SRAM gate drives its macro's clock pins and one small buffer beside it,
# which feeds the wrapper's registers. With the registers' buffer on its net as
# well, the gate took 0.4 to 0.5 ns in the partition.
set wrapper_heads [dict create]
dict for {name loads} $wrapper_loads {
  lassign [[$block findInst $name] getLocation] gx gy
  set head [insert_buffer -buffer_cell $::env(SRAM_GATE_BUFFER) -load_pins $loads \
    -location [list [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]] \
    -buffer_name sram_register_head -net_name sram_register_head]
  dict set wrapper_heads $name [get_full_name $head]
}

# ring_clk registers. Where placement leaves the ring node far from its pin, the
# builder reaches it through a chain of single buffers, which can detour round
# the macros (at the top once by 1 mm, with a fifth level). The chain is taken
# out, the first branch becomes the root and a trunk from the pin feeds it.
set ring_port [$block findBTerm ring_clk]
if {$ring_port ne "NULL"} {
  set ring_net [$ring_port getNet]
  set chain {}
  set branch ""
  set load [single_load $ring_net]
  while {$load ne "" && [buffer_input [$load getInst]] ne "NULL"} {
    if {$branch ne ""} {
      lappend chain $branch
    }
    set branch [$load getInst]
    set load [single_load [output_net $branch]]
  }
  if {[llength $chain] > 0} {
    set root_input [buffer_input $branch]
    $root_input disconnect
    $root_input connect $ring_net
    foreach cell $chain {
      set lower [output_net $cell]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $lower
    }
    $branch swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
    lassign [pin_xy $root_input] x y
    set count [trunk ring_clk $root_input $x $y ring_clk_registers_trunk]
    puts "ring clock: [llength $chain] chained buffers taken out, [$branch getName] fed by $count trunk cells"
  }
}

# Partition clock pins. The channel between the copies has no rows, so the trunk
# runs from the clock pin to the strip's east edge at the pins' height and ends
# there in one buffer for each column of copies.
set strip_east 0
foreach row [$block getRows] {
  set strip_east [expr {max($strip_east, [[$row getBBox] xMax])}]
}
set strip_east [expr {$strip_east / double($dbu) - 20.0}]

foreach {port iterms} [array get partition_clocks] {
  set net [[$block findBTerm $port] getNet]
  set columns [dict create]
  foreach iterm $iterms {
    $iterm connect $net
    dict lappend columns [expr {int(round([lindex [pin_xy $iterm] 0] / 100.0))}] $iterm
  }
  set ends {}
  foreach column [lsort -integer [dict keys $columns]] {
    set pins {}
    set height 0.0
    foreach iterm [dict get $columns $column] {
      lappend pins [get_pins [$iterm getName]]
      set height [expr {$height + [lindex [pin_xy $iterm] 1]}]
    }
    set height [expr {$height / [llength $pins]}]
    set end [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $pins -location [list $strip_east $height] \
      -buffer_name ${port}_column_$column -net_name ${port}_column_$column]
    lappend ends [get_pins [get_full_name $end]/A]
  }

  set x1 [expr {$strip_east - 10.0}]
  set head [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $ends -location [list $x1 $height] \
    -buffer_name ${port}_columns -net_name ${port}_columns]
  set count [trunk $port [[$block findInst [get_full_name $head]] findITerm A] $x1 $height ${port}_trunk]
  puts "partition clocks: $port reaches [llength $iterms] pins in [dict size $columns] columns through [expr {$count + 1}] trunk cells"
}
detailed_placement

# The wrappers' registers sit below the tree that the builder made for the
# gate's net, so their arrival is read at the registers themselves. Each
# wrapper's registers are padded until they reach the other registers' mean and
# each request register leads the macro's clock pin by the floor.
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[buffer_input [$iterm getInst]] ne "NULL"} {
      lappend leaves {*}[clock_leaves [output_net [$iterm getInst]]]
    } else {
      lappend leaves [get_pins [$iterm getName]]
    }
  }
  return $leaves
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# The lead is counted from the gate's output, whose shared path the timer takes
# out of the derate. The session times both corners, so its late arrival is the
# slow corner's and its early one the fast corner's, and the other edge of each
# is scaled by the derates of flow/load.tcl.
set derate_ratio [expr {0.95 / 1.05}]
proc least_leads {requests gate macro_pins} {
  set gate_late [get_property $gate arrival_max_rise]
  set gate_early [get_property $gate arrival_min_rise]
  set pin_slow 0.0
  set pin_fast 0.0
  foreach pin $macro_pins {
    set pin_slow [expr {max($pin_slow, [get_property $pin arrival_max_rise] - $gate_late)}]
    set pin_fast [expr {max($pin_fast, ([get_property $pin arrival_min_rise] - $gate_early) / $::derate_ratio)}]
  }
  set slow ""
  set fast ""
  foreach register $requests {
    set lead [expr {$::derate_ratio * ([get_property $register arrival_max_rise] - $gate_late) - $pin_slow}]
    if {$slow eq "" || $lead < $slow} {
      set slow $lead
    }
    set lead [expr {[get_property $register arrival_min_rise] - $gate_early - $pin_fast}]
    if {$fast eq "" || $lead < $fast} {
      set fast $lead
    }
  }
  list $slow $fast
}

set wrapper_registers [dict create]
set wrapper_requests [dict create]
set wrapper_names {}
dict for {name loads} $wrapper_loads {
  set gate [$block findInst $name]
  set leaves [clock_leaves [[$gate findITerm GCLK] getNet]]
  dict set wrapper_registers $name $leaves
  set requests {}
  foreach pin $leaves {
    dict set wrapper_names [get_full_name $pin] 1
    if {[string match *.u_port_* [get_full_name $pin]] && ![string match *dout* [get_full_name $pin]]} {
      lappend requests $pin
    }
  }
  if {[llength $requests] == 0} {
    error "sram clocks: no request register below $name"
  }
  dict set wrapper_requests $name $requests
}
set others {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro] && ![dict exists $wrapper_names [get_full_name $pin]]} {
    lappend others $pin
  }
}
set target [mean_arrival $others]

# The other registers' mean binds only in the second round below.
set with_mean 0
proc padded {pins requests gate macro_pins} {
  lassign [least_leads $requests $gate $macro_pins] slow fast
  expr {(!$::with_mean || [mean_arrival $pins] >= $::target - $::env(SRAM_PAD_STEP) / 2.0) && \
    $slow >= $::env(SRAM_LEAD_FLOOR_SLOW) + $::env(SRAM_LEAD_MARGIN_SLOW) && \
    $fast >= $::env(SRAM_LEAD_FLOOR_FAST) + $::env(SRAM_LEAD_MARGIN_FAST)}
}

set wrapper_pads [dict create]
proc pad_wrapper {name} {
  set block $::block
  set dbu $::dbu
  set pins [dict get $::wrapper_registers $name]
  set requests [dict get $::wrapper_requests $name]
  set gate [get_pins [[[$block findInst $name] findITerm GCLK] getName]]
  set macro_pins {}
  foreach iterm [dict get $::macro_gates $name] {
    lappend macro_pins [get_pins [$iterm getName]]
  }
  lassign [dict get $::wrapper_centres $name] x y
  lassign [[$block findInst [dict get $::wrapper_heads $name]] getLocation] gx gy
  set gx [expr {$gx / double($dbu)}]
  set gy [expr {$gy / double($dbu)}]
  set loads [dict get $::wrapper_loads $name]
  set pads [expr {[dict exists $::wrapper_pads $name] ? [dict get $::wrapper_pads $name] : {}}]
  while {[llength $pads] < 8} {
    if {[padded $pins $requests $gate $macro_pins]} {
      break
    }

    # A pad takes about 0.1 ns. Where one more would overshoot, a weaker cell
    # in the pad by the gate, which drives the wire to the registers, may add
    # just enough.
    if {[llength $pads] > 0} {
      set newest [$block findInst [lindex $pads end]]
      foreach cell $::env(SRAM_PAD_TRIMS) {
        $newest swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        if {[padded $pins $requests $gate $macro_pins]} {
          break
        }
      }
      if {[padded $pins $requests $gate $macro_pins]} {
        break
      }
      $newest swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
      [$block findInst [lindex $pads end]] setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    }

    # the newest pad stands by the gate and drives the wire to the registers
    set pad [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $loads -location [list $gx $gy] \
      -buffer_name sram_register_clock -net_name sram_register_clock]
    lappend pads [get_full_name $pad]
    set loads [get_pins [get_full_name $pad]/A]
    estimate_parasitics -placement
  }
  dict set ::wrapper_loads $name $loads
  dict set ::wrapper_pads $name $pads
}

foreach name [dict keys $wrapper_loads] {
  pad_wrapper $name
}

# Where the floor puts the wrappers' registers after the others, the others take
# buffer stages below the root until their mean reaches the wrappers', as far as
# the level's insertion aim allows (doc/plan.rst, Clock trees).
set padded_pins {}
dict for {name pins} $wrapper_registers {
  lappend padded_pins {*}$pins
}
set other_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![dict exists $macro_gates [[$iterm getInst] getName]]} {
    lappend other_loads [get_pins [$iterm getName]]
  }
}
set root [driver_inst $root_net]
lassign [$root getLocation] rx ry
set other_stages 0
while {$other_stages < 4 && $target < [mean_arrival $padded_pins] - $::env(SRAM_PAD_STEP) / 2.0 && \
    $target + $::env(SRAM_PAD_STEP) <= $::env(CLOCK_LATENCY_AIM)} {
  set stage [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $other_loads \
    -location [list [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]] \
    -buffer_name clock_balance -net_name clock_balance]
  set other_loads [get_pins [get_full_name $stage]/A]
  estimate_parasitics -placement
  set target [mean_arrival $others]
  incr other_stages
}
puts [format "sram clocks: the other registers at %.3f ns after %d stages, the wrappers' at %.3f ns" \
  $target $other_stages [mean_arrival $padded_pins]]

set with_mean 1
foreach name [dict keys $wrapper_loads] {
  pad_wrapper $name
  set pins [dict get $wrapper_registers $name]
  set requests [dict get $wrapper_requests $name]
  set gate [get_pins [[[$block findInst $name] findITerm GCLK] getName]]
  set macro_pins {}
  foreach iterm [dict get $macro_gates $name] {
    lappend macro_pins [get_pins [$iterm getName]]
  }
  set pads [dict get $wrapper_pads $name]
  lassign [least_leads $requests $gate $macro_pins] slow fast
  set last [expr {[llength $pads] == 0 ? "none" : [[[$block findInst [lindex $pads end]] getMaster] getName]}]
  puts [format "sram clocks: %s, %d registers at %.3f ns after %d buffers, the last %s, others at %.3f ns, least lead %.3f ns slow, %.3f ns fast" \
    $name [llength $pins] [mean_arrival $pins] [llength $pads] $last $target $slow $fast]
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint

# The setup repair also mends the hold misses that it sees. On the placement
# estimate the far copies' clk pins arrive 0.6 ns late, so the links between
# two partitions read as misses that the routed wires don't have, and their
# buffers would stand outside the rowless channel. Those come out again, and
# hold is repaired at global route.
proc is_partition_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isBlock] && [$master findMTerm A_CLK] eq "NULL"}
}
proc joins_partitions {net} {
  foreach iterm [$net getITerms] {
    if {[is_partition_pin $iterm]} {
      return 1
    }
  }
  return 0
}
set links {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || [buffer_input $inst] eq "NULL"} {
    continue
  }
  if {[joins_partitions [[buffer_input $inst] getNet]] && [joins_partitions [output_net $inst]]} {
    lappend links [$inst getName]
  }
}
if {[llength $links] > 0} {
  remove_buffers {*}$links
}
puts "partition links: [llength $links] hold buffers taken out"

if {$::env(CTS_HOLD_MARGIN) ne ""} {
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -match_cell_footprint {*}$::env(HOLD_TOOL_ARGS)
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
file delete $results/6_1_cts.latency.rpt
write_reports 6_1_cts
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 3 >> $results/6_1_cts.latency.rpt
}
save_stage 6_1_cts
