# A partition's abstract carries no antenna values, so a net across its edge
# can break the rule in the merged GDS while the router's check passes. The
# partition protects its own inputs with a diode at each input pin, placed in
# its own rows, and the top adds a diode beside every gate that a partition
# output drives. A top diode for a partition input would land in the strip,
# the nearest rows to a channel, and pull the net there from the far copies.
set block [ord::get_db_block]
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

# input pins of the partition
if {$::env(LEVEL) eq "chan"} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    add_diode $net [$box xMin] [$box yMin]
  }
}

# top gates driven by a partition
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm A_CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "block antennas: $::block_diodes diodes"
global_connect
detailed_placement
check_placement -verbose
