# ----------------------------------------------------------------------
# post_global_route.tcl
# Antenna repair with margin after global routing
# ----------------------------------------------------------------------

# The kit's deck counts antenna area more strictly than check_antennas,
# so diodes go in at 30% below the rule's ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Slack on the final routes
# Antenna repair reroutes nets and moves cells after the flow's repair,
# which cost run 21 0.35 ns. A second repair here stopped with EST-0104
# (inconsistent parasitics state) in repair_design, so the loss is left
# to the ECO stage on the routed database.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
