# ----------------------------------------------------------------------
# port_moves.tcl
# Port registers beside their pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] port_registers.tcl]

# Each port register goes to the mean height of the pins that reach it,
# in one of five columns 15 um apart beside its edge, with the given
# placement status. Returns the registers moved.
proc move_port_registers {status} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pins_of [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^(pix[01]_|pkt_)} [$bterm getName]]} continue
        foreach inst [port_registers $bterm] {
            dict lappend pins_of $inst $bterm
        }
    }
    if {![dict size $pins_of]} {
        utl::error FLW 950 "No port registers found"
    }

    set column 0
    dict for {inst bterms} $pins_of {
        set sum 0
        set side ""
        foreach bterm $bterms {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
            set side [expr {[$box xMin] < [$core xMin] ? "west" : "east"}]
        }
        set y [expr {$sum / [llength $bterms]}]
        set offset [ord::microns_to_dbu [expr {10 + 15 * ($column % 5)}]]
        incr column
        if {$side eq "west"} {
            set x [expr {[$core xMin] + $offset}]
        } else {
            set x [expr {[$core xMax] - $offset - [[$inst getMaster] getWidth]}]
        }
        # A held (FIRM) instance cannot be moved until it is released.
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    return [dict keys $pins_of]
}
