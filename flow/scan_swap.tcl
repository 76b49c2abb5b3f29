set stage_input 2_floorplan.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# A flop clocked through an inverter takes the falling edge. In a chain of
# rising-edge flops it would pass its data on within the same cycle and
# shorten the chain by one, so the memory wrappers' falling-edge reset copies
# stay out of scan.
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

# Each flop is rebuilt as its scan twin under the same name, since the
# database swaps masters only between cells with the same pins.
set swapped 0
set falling {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq_(\d)$} $master -> drive]} {
    set kind [$inst getMaster]
    if {[$kind isSequential] && ![$kind isBlock] && ![string match sg13g2_slgcp_* $master]} {
      lappend others "[$inst getName] ($master)"
    }
    continue
  }
  if {[falling_edge $inst]} {
    if {![string match *request_rst_n* [$inst getName]]} {
      lappend others "[$inst getName] ($master, falling edge)"
    }
    lappend falling [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$drive] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# Synthesis ties the test enable of the gates that it puts on register
# enables low, and in shift every flop must be clocked.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
global_connect

puts "scan swap: $swapped flops now scan flops"
puts "scan swap: [llength $falling] falling-edge reset copies left out of scan"
puts "scan swap: $gates clock gates now opened by scan_en"
if {[llength $others] > 0} {
  puts "scan swap: [llength $others] registers without a scan twin: [lrange $others 0 19]"
  error "scan swap: registers left without scan"
}

save_stage 3_scan
