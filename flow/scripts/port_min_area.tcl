# ----------------------------------------------------------------------
# port_min_area.tcl
# Port shapes at least their layer's minimum area
# ----------------------------------------------------------------------

# The pixel and packet pins were drawn 0.6 by 0.3 um on met3 (0.18 um2),
# under met3's minimum area of 0.24 um2 (m3.6). A routed pin merges with
# its wire, but the unread start-of-line inputs pix0_sol and pix1_sol
# have no wire, and the kit's DRC deck failed both on flow run 17's GDS.
# Each port shape that has no wire of its net to merge with and is under
# its layer's minimum area is lengthened into the die, from the edge it
# sits on, to one manufacturing grid step above that area.

proc port_min_area {block} {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$grid <= 0} { set grid 1 }
    set fixed 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} continue
        foreach bpin [$bterm getBPins] {
            set boxes [$bpin getBoxes]
            if {[llength $boxes] != 1} continue
            set box [lindex $boxes 0]
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || ![$layer hasArea]} continue
            set need [expr {[$layer getArea] * $dbu * $dbu}]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set dx [expr {$x1 - $x0}]
            set dy [expr {$y1 - $y0}]
            if {$dx * $dy >= $need} continue
            if {$x0 == [$die xMin]} {
                set x1 [expr {$x0 + (int(floor($need / $dy / $grid)) + 1) * $grid}]
            } elseif {$x1 == [$die xMax]} {
                set x0 [expr {$x1 - (int(floor($need / $dy / $grid)) + 1) * $grid}]
            } elseif {$y0 == [$die yMin]} {
                set y1 [expr {$y0 + (int(floor($need / $dx / $grid)) + 1) * $grid}]
            } elseif {$y1 == [$die yMax]} {
                set y0 [expr {$y1 - (int(floor($need / $dx / $grid)) + 1) * $grid}]
            } else {
                utl::warn FLW 970 "Port [$bterm getName] under minimum area and not on the die edge"
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
            $bpin setPlacementStatus $status
            incr fixed
            utl::report [format "Port %s on %s lengthened to %.3f x %.3f um" [$bterm getName] [$layer getName] \
                [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
        }
    }
    utl::report "Ports lengthened to their layer's minimum area: $fixed"
}
