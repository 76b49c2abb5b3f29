# Sign-off's timer counts an output delay from its reference register's late
# arrival for setup and early arrival for hold, and credits no clock path that the
# register shares with the launching one. This timer takes the capture side of the
# reference with that credit, which reads outputs up to the arrival's spread lower.
# Each output delay with a reference pin is therefore restated against its clock
# alone, with the reference arrival that sign-off would take.
proc restate_output_references {scratch} {
  write_sdc $scratch
  set source [open $scratch]
  set lines [split [read $source] "\n"]
  close $source

  set restated {}
  foreach line $lines {
    if {![regexp {^set_output_delay ([-0-9.e]+) (.*)$} $line -> value options]} {
      continue
    }
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]} $options -> port]
        || ![regexp {\-(min|max)} $options -> side]} {
      error "port references: unparsed $line"
    }
    if {[string match "*-clock_fall*" $options]} {
      error "port references: a falling clock edge in $line"
    }
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $reference]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "port references: no rising arrival of $clock at $reference"
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
    lappend restated [list $port $clock $side [format %.6f [expr {$value - $arrival}]]]
  }

  foreach entry $restated {
    lassign $entry port clock side value
    unset_output_delay -$side -clock [get_clocks $clock] [get_ports $port]
  }
  foreach entry $restated {
    lassign $entry port clock side value
    set_output_delay $value -$side -clock [get_clocks $clock] -add_delay [get_ports $port]
  }

  # every restated delay must now stand alone, without a reference pin
  write_sdc $scratch
  set source [open $scratch]
  set left 0
  set found 0
  foreach line [split [read $source] "\n"] {
    if {[string match "set_output_delay *" $line]} {
      if {[string match "*-reference_pin*" $line]} {
        incr left
      } else {
        incr found
      }
    }
  }
  close $source
  if {$left || $found < [llength $restated]} {
    error "port references: $left output delays keep a reference pin, $found of [llength $restated] restated"
  }
  return [llength $restated]
}
