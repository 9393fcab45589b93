# ----------------------------------------------------------------------
# clock_root.tcl
# Clock gates fixed at the die centre
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.46]
set row_height [ord::microns_to_dbu 2.72]
set centre_x [expr {[$die xMin] + [$die dx] / 2}]
set centre_y [expr {[$die yMin] + [$die dy] / 2}]

# The gates sit one above the other at the root of the clk_core tree,
# slice 1 to the north and slice 0 to the south of the packetizer gate.
# Each moves east past any tap in its row.
set placed 0
foreach inst [$block getInsts] {
    if {![regexp {u_clk_ctrl[./]u_gate_(slice0|slice1|pktz)[./]u_icg$} [$inst getName] -> gate]} continue
    set row [expr {($centre_y - [$core yMin]) / $row_height + [dict get {slice1 2 pktz 0 slice0 -2} $gate]}]
    set y [expr {[$core yMin] + $row * $row_height}]
    set x [expr {[$core xMin] + (($centre_x - [$core xMin]) / $site_width) * $site_width}]
    set width [[$inst getMaster] getWidth]
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {$other eq $inst || [$box yMin] != $y} continue
        if {[$box xMax] > $x && [$box xMin] < $x + $width} { set x [$box xMax] }
    }
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 3} {
    utl::error FLW 903 "Found $placed of the three clock gates"
}
