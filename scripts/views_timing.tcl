# the view under a shell of its own ports
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# reference arrivals from the views, clock to {early late}
set reference {}
set source [open $::env(VIEW_REFERENCE)]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 4} {
    dict set reference [lindex $line 0] [lrange $line 2 3]
  }
}
close $source

# The SDC counts each port delay from a register's clock arrival, and a view has
# no register, so that arrival is added to the delays here. Sign-off's timer takes
# the reference arrival on the side of the check, late for setup and early for
# hold, at outputs as at inputs, and credits no shared clock path at an output.
set out $::env(VIEW_OUT)
write_sdc $out.read.sdc
set source [open $out.read.sdc]
set lines [split [read $source] "\n"]
close $source
set delays {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay ([-0-9.e]+) (.*)$} $line -> direction value options]} {
    continue
  }
  if {[string match "*-reference_pin*" $options]} {
    error "views timing: a reference pin in the view's constraints: $line"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    error "views timing: no clock in $line"
  }
  if {![dict exists $reference $clock]} {
    error "views timing: no reference arrival for clock $clock"
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]} $options -> port]} {
    error "views timing: no port in $line"
  }
  lassign [dict get $reference $clock] early late
  set options [string map {" -add_delay" ""} $options]
  set sides {}
  foreach side {min max} {
    if {[string match "* -$side *" " $options "]} {
      lappend sides $side
    }
  }
  if {$sides eq {}} {
    set sides {min max}
  } else {
    set options [string map {" -min" "" " -max" ""} $options]
  }
  foreach side $sides {
    set shift [expr {$side eq "max" ? $late : $early}]
    if {$direction eq "output"} {
      set shift [expr {-$shift}]
    }
    set shifted [format %.6f [expr {$value + $shift}]]
    eval "set_${direction}_delay $shifted -$side $options"
    dict set delays $direction,$port,$side [list $clock $shifted]
  }
}
if {![dict size $delays]} {
  error "views timing: no port delays in $::env(VIEW_SDC)"
}

# each delay must now stand alone at its shifted value
write_sdc $out.sdc
set source [open $out.sdc]
set seen {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_(input|output)_delay ([-0-9.e]+) .*-(min|max) .*\[get_ports \{([^\}]+)\}\]} $line -> direction value side port]} {
    set key $direction,$port,$side
    if {[dict exists $seen $key] || ![dict exists $delays $key]
        || abs($value - [lindex [dict get $delays $key] 1]) > 1e-4} {
      error "views timing: $line is not the shifted delay"
    }
    dict set seen $key 1
  }
}
close $source
if {[dict size $seen] != [dict size $delays]} {
  error "views timing: [dict size $seen] of [dict size $delays] shifted delays written back"
}

# worst slack of every constrained port, setup as max and hold as min, with the
# driver's delay at an input, which the view gives only as well as it lumps the
# port's wire into the pin's capacitance
set report [open $out w]
dict for {key entry} $delays {
  lassign [split $key ,] direction port side
  lassign $entry clock delay
  set object [get_ports $port]
  if {[llength $object] != 1} {
    error "views timing: $port matches [llength $object] ports"
  }
  set drive 0.0
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $object -path_delay $side]
    set load [get_pins -of_objects [get_nets $port]]
    if {[llength $load] != 1} {
      error "views timing: $port drives [llength $load] pins of the view"
    }
    with_output_to_variable text [list report_arrival -digits 6 $load]
    set times {}
    foreach {match early late} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $text] {
      lappend times [expr {$side eq "max" ? $late : $early}]
    }
    if {$times eq {}} {
      error "views timing: no arrival at the view's pin $port"
    }
    set arrival [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$times]
    set drive [format %.6f [expr {$arrival - $delay}]]
    if {$drive < -1e-4} {
      error "views timing: $port arrives ahead of its delay"
    }
  } else {
    set ends [find_timing_paths -to $object -path_delay $side]
  }
  set slack none
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "none" || $value < $slack} {
      set slack $value
    }
  }
  puts $report "$direction\t$port\t$clock\t$side\t$slack\t$drive"
}
close $report
puts "views timing: [dict size $delays] port delays timed, see $out"
