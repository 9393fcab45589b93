# ----------------------------------------------------------------------
# clock_guides.tcl
# Clock tree nets held to met3 and met4
# ----------------------------------------------------------------------

# The global router does not keep every clock net within the clock
# layers that fastroute.tcl sets (met3 and met4). After run 25's ECO
# stage, 11 spine nets of the clk_core tree carried 360 to 850 um of
# met1: clk_slice0_region27322, from its spine driver to a regional root
# 1.6 mm east, had 725 um of met1 among its 1,633 um (780 um of met1 in
# the ECO's own global route), and its branch set the tree's latest
# sinks. The router's incremental mode does the same to the nets that
# the fix stage routes again (run 26), and so does antenna repair after
# detailed routing, which routes the nets that get diodes again
# globally. So the fix stage takes the wires off the tree nets that run
# on met1 and met2, and both it and the antenna rounds (eco_detail.tcl)
# move the global routes of tree nets up: each run on met1 (horizontal)
# moves to met3, each run on met2 (vertical) to met4, and every via box
# between runs becomes a met3 to met4 via. The pin cells keep their
# boxes and get the stack up to met4.

proc clock_guides_is_tree_net {net} {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {__s?e?df} [$master getName]]} { return 0 }
    }
    return 1
}

# Length of a net's detailed wire on met1 and met2, in um.
proc clock_guides_low_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $layer in {met1 met2}} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Length of a net's global route on met1 and met2, in um.
proc clock_guides_low_guides {net} {
    set length 0
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {met1 met2} || [[$guide getViaLayer] getName] ne $layer} continue
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    return [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Moves one net's global route up; returns the met1 and met2 length
# that it had, in um.
proc clock_guides_lift {net} {
    set tech [ord::get_db_tech]
    set up [dict create met1 met3 met2 met4]
    set met3 [$tech findLayer met3]
    set met4 [$tech findLayer met4]
    set low [clock_guides_low_guides $net]

    # Pin cells
    set pin_cells [dict create]
    foreach guide [$net getGuides] {
        if {[$guide isConnectedToTerm]} {
            set box [$guide getBox]
            dict set pin_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }

    set boxes [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set layer [[$guide getLayer] getName]
        set via [[$guide getViaLayer] getName]
        set term [$guide isConnectedToTerm]
        if {[dict exists $pin_cells $rect]} {
            dict set boxes [list {*}$rect $layer $via] $term
            foreach {bottom top} {met1 met2 met2 met3 met3 met4} {
                if {![dict exists $boxes [list {*}$rect $bottom $top]]} {
                    dict set boxes [list {*}$rect $bottom $top] 0
                }
            }
        } elseif {$layer eq $via} {
            if {[dict exists $up $layer]} { set layer [dict get $up $layer] }
            dict set boxes [list {*}$rect $layer $layer] 0
        } else {
            dict set boxes [list {*}$rect met3 met4] 0
        }
    }

    $net clearGuides
    dict for {key term} $boxes {
        lassign $key x0 y0 x1 y1 layer via
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        if {$term} { $guide setIsConnectedToTerm 1 }
    }
    return $low
}

# Every tree net of the block that is to be routed (no wire) and whose
# global route runs on met1 or met2; returns the count and that length.
proc clock_guides_lift_unrouted {block} {
    set count 0
    set length 0.0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" || ![clock_guides_is_tree_net $net]} continue
        set low [clock_guides_low_guides $net]
        if {$low <= 0.0} continue
        clock_guides_lift $net
        incr count
        set length [expr {$length + $low}]
    }
    return [list $count $length]
}
