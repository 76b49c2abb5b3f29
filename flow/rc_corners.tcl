# The kit's extraction rules have one RC corner. Sign-off reads the slow corner with
# the extracted capacitance raised by 12% and the fast corner with it lowered by 12%,
# so the flow writes its SPEF in the same three scales, for its own timing, the
# partition's views and flat timing.
set ::rc_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# The platform's RC script gives the cuts about a tenth of the resistance that the
# technology LEF gives them, and extraction takes the cuts' resistance from the
# database, so the LEF's values are put back ahead of extraction, as sign-off does.
proc restore_cut_resistances {} {
  set tech [ord::get_db_tech]
  set source [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  while {[gets $source line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut} {
          [$tech findLayer $layer] setResistance [lindex $words 1]
        }
      }
      END {
        set layer ""
        set cut 0
      }
    }
  }
  close $source
}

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
