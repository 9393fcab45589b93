# ----------------------------------------------------------------------
# pre_global_route.tcl
# Tie-cell padding and clock nets on default rules before global routing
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
