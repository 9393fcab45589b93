# ----------------------------------------------------------------------
# post_global_route.tcl
# Antenna repair with margin after global routing
# ----------------------------------------------------------------------

# The kit's deck counts antenna area more strictly than check_antennas,
# so diodes go in at 30% below the rule's ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
