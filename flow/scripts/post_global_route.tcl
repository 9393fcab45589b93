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
# Antenna repair reroutes nets through jumpers and moves cells to make
# room for diodes. Reloaded after it, run 17's global route read -1.06 ns
# and slews up to 2.3 ns where the flow's repair had left +0.001 ns, and
# this matched what sign-off later read on the routed database. Slew,
# capacitance, setup and hold are therefore repaired once more here.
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
