# ----------------------------------------------------------------------
# port_moves.tcl
# Port registers moved beside their pins after global placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

source [file join [file dirname [info script]] port_registers.tcl]

# ----------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------

# Global placement pulls a port register toward the logic it feeds. Each
# one goes to the mean height of the pins that reach it, in one of five
# columns 15 um apart beside its edge, and legalization spreads them from
# there. A placement region would hold them too, but detailed_placement
# crashed on a region while conb_1 padding was set.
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
    $inst setLocation $x $y
}
utl::report "Port registers moved beside their pins: [dict size $pins_of]"
