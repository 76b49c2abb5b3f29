proc write_reports {stage} {
  set path $::results/$stage
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $path.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $path.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.limits.rpt

  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
  set halo [expr {$::env(MACRO_HALO) * $dbu}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
      set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
      set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
      set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
      set macro_area [expr {$macro_area + ($x1 - $x0) / double($dbu) * ($y1 - $y0) / double($dbu)}]
    } elseif {![$master isFiller] && ![string match sg13g2_decap_* [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
      incr cells
    }
  }

  set figures [dict create \
    stage $stage \
    wns_ns [format %.3f [sta::worst_slack -max]] \
    tns_ns [format %.3f [sta::total_negative_slack -max]] \
    hold_wns_ns [format %.3f [sta::worst_slack -min]] \
    std_cells $cells \
    std_cell_area_um2 [format %.0f $cell_area] \
    core_area_um2 [format %.0f $core_area] \
    macro_area_with_halo_um2 [format %.0f $macro_area] \
    utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]]
  set out [open $path.figures w]
  dict for {name value} $figures {
    puts $out "$name $value"
    puts "figure $name $value"
  }
  close $out
}
