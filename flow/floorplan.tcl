set stage_input netlist
source flow/load.tcl
source $results/plan.tcl

# buffers of synthesis are rebuilt by placement from the cells' places
remove_buffers

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Synthesis ties every constant pin of the level to one cell. Each load gets a
# tie cell of its own here, and repair later shares those that stand close,
# where it would otherwise buffer the shared net across the level.
repair_tie_fanout
source flow/tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macros at the planned places, fixed
foreach macro $macros {
  lassign $macro name orientation x y facing
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# no rows and no cells within the halo of a macro
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach macro $macros {
  set box [[$block findInst [lindex $macro 0]] getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

foreach pin $pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

source flow/pdn_$level.tcl
check_power_grid -net VDD -floorplanning -error_file $results/2_floorplan_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $results/2_floorplan_VSS.rpt
source flow/check_macros.tcl

report_design_area
save_stage 2_floorplan
