# The kit's extraction rules have one RC corner. Sign-off reads the slow corner with
# the extracted capacitance raised by 12% and the fast corner with it lowered by 12%,
# so the flow writes its SPEF in the same three scales, for its own timing, the
# partition's views and flat timing.
set ::rc_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc write_corner_spefs {spef} {
  foreach corner [dict keys $::rc_scale] {
    set source [open $spef]
    set target [open "[file rootname $spef]_$corner.spef" w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        puts $target "*C_UNIT [dict get $::rc_scale $corner] PF"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
  }
}

proc read_corner_spefs {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner "[file rootname $spef]_$corner.spef"
  }
}
