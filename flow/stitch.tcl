set stage_input 3_scan.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# leg registers at the places that the plan gives them, fixed from here on
source $results/plan.tcl
if {[info exists leg_flops]} {
  foreach flop $leg_flops {
    lassign $flop name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "leg registers: no instance $name"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set home ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
        set home $row
        break
      }
    }
    if {$home eq ""} {
      error "leg registers: no row holds $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    $inst setOrient [$home getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts "leg registers: [llength $leg_flops] placed"
}

# first placement, only to give the flops places to chain by
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# scan flops by clock domain
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
  dict set domain_of [$inst getName] $root
}

# A chain must not end on the first stage of a synchronizer: a flop whose
# data comes straight from another clock domain, a port or a tie cell.
proc first_stage {inst domain} {
  global domain_of
  if {[string match -nocase *sync*stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 1
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[dict exists $domain_of [$source getName]]} {
    return [expr {[dict get $domain_of [$source getName]] ne $domain}]
  }
  return 0
}

# A chain's first and last flops sit on port paths, whose registers sign-off
# holds within 0.5 ns of the mean clock arrival. An SRAM's request and capture
# registers are clocked later than the rest by design (doc/plan.rst, SRAM clock
# lead), so a chain starts and ends on a flop outside the SRAM wrappers where it
# has one.
proc macro_gate {gate} {
  if {$gate eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  foreach iterm [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc gated {inst} {
  macro_gate [gate_of $inst]
}

# the clock gate above a flop, or an empty name for an ungated flop
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[string match sg13g2_slgcp_* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# the last scan port carries the ring clock, the others the core clock
set chain_count $::env(SCAN_CHAINS)
set core_ports {}
for {set port 0} {$port < $chain_count - 1} {incr port} {
  lappend core_ports $port
}
set chain_ports [dict create clk $core_ports ring_clk [list [expr {$chain_count - 1}]]]
foreach root [dict keys $domains] {
  if {![dict exists $chain_ports $root]} {
    error "stitch: flops on clock port $root, which has no chain"
  }
}

set report {}
dict for {root flops} $domains {
  set ports [dict get $chain_ports $root]
  set count [llength $ports]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  # the plan asks for chains of about SCAN_MAX_CHAIN flops: 5% over is reported, more stops the flow
  if {$per_chain > 1.05 * $::env(SCAN_MAX_CHAIN)} {
    error "stitch: $root needs chains of $per_chain flops, over $::env(SCAN_MAX_CHAIN)"
  } elseif {$per_chain > $::env(SCAN_MAX_CHAIN)} {
    puts "stitch: chains on $root hold $per_chain flops, over $::env(SCAN_MAX_CHAIN)"
  }

  # Strips of equal count from west to east. The flops of each clock gate's
  # branch follow each other in a strip, ungated ones first, so that a shift
  # path crosses between branches, which the tree does not balance against each
  # other, only where one branch ends. Each branch is walked up its west half
  # and down its east half.
  set by_x [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set branches [dict create]
    foreach flop $strip {
      dict lappend branches [gate_of [lindex $flop 0]] $flop
    }
    set order {}
    set plain {}
    set wrappers {}
    foreach gate [lsort [dict keys $branches]] {
      if {[macro_gate $gate]} {
        lappend wrappers $gate
      } else {
        lappend plain $gate
      }
    }
    foreach gate [concat $plain $wrappers] {
      set members [lsort -integer -index 1 [dict get $branches $gate]]
      set half [expr {[llength $members] / 2}]
      lappend order {*}[lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
      lappend order {*}[lsort -integer -decreasing -index 2 [lrange $members $half end]]
    }

    for {set index 0} {$index < [llength $order]} {incr index} {
      if {![gated [lindex $order $index 0]]} {
        break
      }
    }
    if {$index != 0 && $index != [llength $order]} {
      set moved [lindex $order $index]
      set order [concat [list $moved] [lreplace $order $index $index]]
    }

    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      set flop [lindex $order $index 0]
      if {![first_stage $flop $root] && ![gated $flop]} {
        break
      }
    }
    if {$index == 0} {
      for {set index $last} {$index > 0} {incr index -1} {
        if {![first_stage [lindex $order $index 0] $root]} {
          break
        }
      }
    }
    if {$index == 0} {
      error "stitch: chain on $root has only synchronizer first stages"
    }
    if {$index != $last} {
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }

    set port [lindex $ports $chain]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
      }
      set previous [$q getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      set old_name [$old getName]
      $scan_out disconnect
      remove_dangling $old
    }
    $scan_out connect $previous

    # A tie net that synthesis shared with the port, and that still feeds
    # constant inputs, keeps the port's name. A netlist written from the
    # layout would then join it to the port, so it gets a name of its own.
    if {$old ne "NULL"} {
      set kept [$block findNet $old_name]
      if {$kept ne "NULL" && $kept ne $previous} {
        $kept rename "[regsub -all {\W} $old_name _]tie"
      }
    }
    lappend report [list $port $root [llength $order] [[lindex $order end 0] getName]]
  }
}

foreach line [lsort -integer -index 0 $report] {
  lassign $line port root length last
  puts "scan chain $port: clock $root, $length flops, last $last"
}

save_stage 4_stitch
