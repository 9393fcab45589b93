# ----------------------------------------------------------------------
# pre_global_route.tcl
# Tie-cell padding, layer capacities and clock nets on default rules
# before global routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] placement_padding.tcl]

# The tree builder gives its root nets a non-default rule. With it, the
# router's antenna repair stopped on a regional root net with GRT-0183
# (heap underflow in 3D maze routing, flow run 17). Clock nets are routed
# on the default rule, on met3 and met4 as fastroute.tcl sets.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::report "Non-default rules taken off $cleared nets"

# With 20% taken off every layer, global routing put a quarter of met1's
# tracks to use (25.5%, the most of any layer, against 7.2% on met4), and
# detailed routing of run 15 met 144,345 violations after its first pass,
# 89,754 of them shorts on met1, where cell pins and rails leave the least
# room. With 60%, 45%, 20% and 15% taken off met1 to met4, global routing
# still had 3,907 gcells over capacity after 15 extra iterations, most of
# them horizontal in the slices' history and predictor (run 17). Global
# routing now takes 45%, 35%, 10% and 10% off met1 to met4. They are set
# here, after placement, so that the placer never reads them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Wire capacitance per layer
# A fit of extracted capacitance against routed length over 35,914 nets of
# run 17 gave 0.175, 0.191, 0.217 and 0.202 fF/um on met1 to met4, against
# the platform's 0.172, 0.136, 0.215 and 0.148. With the fitted values
# run 17's global route read -2.00 ns at the slow corner, and sign-off
# read -1.991 ns on its routed database. Repair at global routing uses
# the fitted values.
set_layer_rc -layer met1 -capacitance 1.75e-04
set_layer_rc -layer met2 -capacitance 1.91e-04
set_layer_rc -layer met3 -capacitance 2.17e-04
set_layer_rc -layer met4 -capacitance 2.02e-04
