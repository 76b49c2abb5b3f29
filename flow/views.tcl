# The timing views are written without the ports' driving cells, which would
# otherwise be counted into every arc. The partition's SDC leaves them out under
# SDC_VIEWS, and a copy of any other SDC is read with its set_driving_cell lines
# taken out.
set ::env(SDC_VIEWS) 1
set sdc_lines {}
set drivers {}
set source [open $::env(SDC_FILE)]
foreach line [split [read $source] "\n"] {
  if {[lindex [regexp -inline {^\s*(\S+)} $line] 1] eq "set_driving_cell"} {
    lappend drivers $line
  } else {
    lappend sdc_lines $line
  }
}
close $source
if {[regexp {set_driving_cell} [join $sdc_lines "\n"]]} {
  error "views: $::env(SDC_FILE) names set_driving_cell where it can't be taken out"
}
set ::env(SDC_FILE) $::env(RESULTS_DIR)/views_$::env(VIEW_CORNER).sdc
set copy [open $::env(SDC_FILE) w]
puts -nonewline $copy [join $sdc_lines "\n"]
close $copy

set ::clock_tree_built 1
set stage_input 6_final.odb
source flow/load.tcl

set corner $::env(VIEW_CORNER)
read_spef $results/views_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
report_clock_latency -digits 3 > $results/${level}_$corner.latency.rpt

# The port budgets count from the register nearest the mean clock arrival. Its
# arrival is taken with the drivers in place, as a user of the views sees the
# clock pin, to hold the views to the SDC's budgets.
foreach line $drivers {
  eval $line
}
set reference [open $results/${level}_$corner.reference.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "views: no reference register for clock $name"
  }
  set pin [lindex $words end]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views: no rising arrival of $name at [get_full_name $pin]"
  }
  puts $reference "$name [get_full_name $pin] $early $late"
}
close $reference

# Sign-off keeps one path for each endpoint, so an input whose worst path ends where
# a register's path is worse has no figure of its own there. The endpoint of each
# input's worst path is written beside the view for the check to tell those apart.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set ends [open $results/${level}_$corner.ends.rpt w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  foreach side {max min} {
    foreach path [find_timing_paths -from $port -path_delay $side] {
      puts $ends "$name\t$side\t[get_full_name [get_property $path endpoint]]"
    }
  }
}
close $ends

# the outline blocked on every layer in use, and each shape alone, to be merged
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/${level}_blocked.lef
  write_abstract_lef $results/${level}_shapes.lef
}
