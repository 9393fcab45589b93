# ----------------------------------------------------------------------
# post_global_route.tcl
# Antenna repair, then repair on the final global routes
# ----------------------------------------------------------------------

# Antenna repair
# The kit's deck counts antenna area more strictly than check_antennas,
# so diodes go in at 30% below the rule's ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Repair after the diodes
# The flow's repair left run 17 at +0.001 ns, but its written global
# route, reloaded, read -1.06 ns and slews up to 2.3 ns, the same with
# the diodes taken out. The nets rerouted after that repair, by the
# incremental routing and by the jumpers and cell moves of antenna
# repair, are timed only here, so slew, capacitance, setup and hold are
# repaired once more on the final routes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_helper
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
