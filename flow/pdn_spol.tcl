add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal5 and TopMetal1 in the strip, TopMetal2 over the whole block as its pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 37.8 -offset 9.45
# twice the partition's density, so that both nets cross each 47 um pair channel
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions' TopMetal1 pins take vias from the core's TopMetal2 straps.
# Straps of this grid would be counted from each partition's origin and miss
# the core's pitch, so the grid lays none.
define_pdn_grid -name partition -macro -cells {^chan$} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The accumulators are turned, so their Metal4 supply bars run east and
# west: TopMetal1 crosses them every 20 um and drops to Metal4.
define_pdn_grid -name accumulator -macro -cells {RM_IHPSG13_2P_512x32_.*} -grid_over_boundary \
  -halo 0
add_pdn_stripe -grid accumulator -layer TopMetal1 -width 2.2 -pitch 20.52 -offset 4.0
add_pdn_connect -grid accumulator -layers {Metal4 TopMetal1}
add_pdn_connect -grid accumulator -layers {TopMetal1 TopMetal2}

define_pdn_grid -name leakage -macro -cells {RM_IHPSG13_1P_512x64_.*} -grid_over_boundary \
  -halo 0
add_pdn_stripe -grid leakage -layer Metal5 -width 1.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid leakage -layers {Metal4 Metal5}
add_pdn_connect -grid leakage -layers {Metal5 TopMetal1}

pdngen
