# A partition's abstract carries no antenna values, so a net across its edge
# can break the rule in the merged GDS while the router's check passes. Each
# such net gets a diode beside the partition's input pin, and beside every
# gate that a partition output drives.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]

proc add_diode {net x y} {
  global block diode_master
  set name "block_antenna_[incr ::block_diodes]"
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::block_diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm A_CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "block antennas: $::block_diodes diodes"
global_connect
detailed_placement
check_placement -verbose
