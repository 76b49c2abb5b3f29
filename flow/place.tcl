set stage_input 4_stitch.odb
source flow/load.tcl

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
# margins leave room for the partition's ports, whose loads the top adds later
repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
write_reports 5_place
save_stage 5_place
