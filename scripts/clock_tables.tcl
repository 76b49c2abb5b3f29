set ::clock_tree_built 1
set stage_input 6_final.odb
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TABLES_SPEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out_dir $::env(TABLES_DIR)
file mkdir $out_dir

# masters and instances
set table [open $out_dir/${level}_masters.tsv w]
puts $table "master\tarea_um2\ttype\tblock\tbuffer\tinverter\tgate\tsequential\tmemory"
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set flags {0 0 0 0 0}
    set cell [lindex [get_lib_cells -quiet $name] 0]
    if {$cell ne ""} {
      set flags [lmap property {is_buffer is_inverter is_clock_gate is_sequential is_memory} {
        get_property $cell $property
      }]
    }
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    puts $table [join [list $name [format %.6f $area] [$master getType] [$master isBlock] {*}$flags] \t]
  }
}
close $table

set table [open $out_dir/${level}_cells.tsv w]
puts $table "instance\tmaster"
foreach inst [$block getInsts] {
  puts $table "[$inst getName]\t[[$inst getMaster] getName]"
}
close $table

# register clock pins as the timer finds them
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

proc pin_timing {pin} {
  set values {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value]} {
      error "clock tables: no $property at [get_full_name $pin]"
    }
    lappend values [format %.6f $value]
  }
  return $values
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "clock tables: [$inst getName] drives no net"
}

proc node_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$cell ne "" && [get_property $cell is_memory]} {
      return macro
    }
    return partition
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return diode
  }
  set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
  if {$cell eq ""} {
    return other
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[dict exists $::register_pins [get_full_name [get_pins [$iterm getName]]]]} {
    return register
  }
  return other
}

# Each tree is walked from its port through buffers, inverters and clock gates,
# and every pin on the way is written with its timing at both edges.
proc walk {clock net parent depth} {
  if {[dict exists $::visited [$net getName]]} {
    error "clock tables: [$net getName] is reached twice from $clock"
  }
  dict set ::visited [$net getName] 1
  lappend ::tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [node_kind $iterm]
    set input [get_pins [$iterm getName]]
    set row [list $clock $depth $kind [$inst getName] [[$inst getMaster] getName] [get_full_name $input] $parent]
    if {$kind in {buffer inverter gate}} {
      set driven [[output_iterm $inst] getNet]
      set output [get_pins [[output_iterm $inst] getName]]
      lappend row [get_full_name $output] [$driven getName] [expr {[llength [$driven getITerms]] - 1}]
      lappend row {*}[pin_timing $input] {*}[pin_timing $output]
      puts $::tree_file [join $row \t]
      walk $clock $driven [$inst getName] [expr {$depth + 1}]
    } else {
      lappend row - - 0 {*}[pin_timing $input] - - - - - -
      puts $::tree_file [join $row \t]
    }
  }
}

set tree_path $out_dir/${level}_tree_$::env(TABLES_PARASITICS).tsv
file delete $tree_path
set tree_file [open $tree_path.part w]
puts $tree_file [join {clock depth kind instance master input parent output net fanout
  in_min_rise in_max_rise in_min_fall in_max_fall in_slew_rise in_slew_fall
  out_min_rise out_max_rise out_min_fall out_max_fall out_slew_rise out_slew_fall} \t]
set visited [dict create]
set tree_nets {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set net [[$block findBTerm $port] getNet]
    set row [list $name 0 port $port - $port - $port [$net getName] [llength [$net getITerms]]]
    lappend row - - - - - - {*}[pin_timing $source]
    puts $tree_file [join $row \t]
    walk $name $net $port 1
  }
}
close $tree_file

# every clock net must carry its routed parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin ne "" && ![string match "Found *" $pin]} {
    dict set unannotated $pin 1
  }
}
set missing {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $unannotated [get_full_name [get_pins [$iterm getName]]]]} {
      lappend missing [$net getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[dict exists $unannotated [$bterm getName]]} {
      lappend missing [$net getName]
    }
  }
}
if {[llength $missing] > 0} {
  error "clock tables: [llength $missing] clock nets have no parasitics, such as [lindex $missing 0]"
}
file rename $tree_path.part $tree_path
puts "clock tables: $level with the $::env(TABLES_PARASITICS) parasitics written to $out_dir, [llength $tree_nets] clock nets"
