# ----------------------------------------------------------------------
# port_moves.tcl
# Port registers moved beside their pins after global placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc is_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [regexp {__s?e?df} [[$inst getMaster] getName]]}]
}

# Registers reached from a port through logic, forward from inputs and
# backward to outputs, stopping at the first flop on each path. This is
# the rule that scripts/check_floorplan.tcl holds to 200 um.
proc port_registers {bterm} {
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$forward != [$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                if {!$forward || [[$iterm getMTerm] getName] ne "SCD"} { lappend found $inst }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && $forward == [$other isOutputSignal] && [$other getSigType] eq "SIGNAL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $found
}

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
