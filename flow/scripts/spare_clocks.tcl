# ----------------------------------------------------------------------
# spare_clocks.tcl
# Spare flops moved onto clock leaves that drive functional flops
# ----------------------------------------------------------------------
#
# The tree builder clusters spare flops onto leaves of their own: on the
# final database of flow run 21, 13 spare flops sat on leaves that drive
# no functional flop (scripts/spare_check, 'flop clocks'), so a spare
# taken into use would be clocked apart from the logic around it. Each
# such spare flop moves to the leaf of the nearest functional flop that
# shares the lowest clock net above it with any functional flop, so it
# stays behind the same clock gate, and the clock buffers that are then
# left driving nothing are removed.
#
# A spare flop moves only where that flop lies within spare_clocks_reach
# (200 um): on run 21's database five of the 13 had none nearer than 640
# to 1,137 um, and a leaf stretched that far would break the clock pin
# slew limit. spare_clocks_rehang returns the number of spare flops moved
# and kept, and of clock buffers removed.
set ::spare_clocks_reach 200

# The clock nets from a net up to its clock gate or port, through
# buffers only, nearest first.
proc spare_clocks_ancestors {net} {
    set chain [list $net]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(clkbuf|buf)_\d+$} [[$driver getMaster] getName]]} { return $chain }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $chain }
        set net [$input getNet]
        lappend chain $net
    }
    utl::error FLW 980 "Clock net [$net getName] lies more than 32 buffers below its root"
}

proc spare_clocks_is_flop {inst} {
    return [regexp {__s?e?df} [[$inst getMaster] getName]]
}

proc spare_clocks_rehang {block} {
    # Functional flops under each clock net, and the spare flops
    set below [dict create]
    set spares {}
    foreach inst [$block getInsts] {
        if {![spare_clocks_is_flop $inst]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
            lappend spares $inst
            continue
        }
        foreach net [spare_clocks_ancestors [$clock getNet]] {
            dict lappend below [$net getName] $inst
        }
    }

    # A spare flop on a leaf without functional flops goes to the leaf of
    # the nearest functional flop below the lowest clock net above it that
    # has any.
    set moved 0
    set kept 0
    set emptied {}
    foreach spare $spares {
        set leaf [[$spare findITerm CLK] getNet]
        if {[dict exists $below [$leaf getName]]} continue
        set candidates {}
        foreach net [lrange [spare_clocks_ancestors $leaf] 1 end] {
            if {[dict exists $below [$net getName]]} {
                set candidates [dict get $below [$net getName]]
                break
            }
        }
        if {![llength $candidates]} {
            utl::error FLW 981 "No functional flop shares a clock net with [$spare getName]"
        }
        lassign [$spare getLocation] x y
        set best ""
        set best_gap inf
        foreach flop $candidates {
            lassign [$flop getLocation] fx fy
            set gap [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$gap < $best_gap} {
                set best $flop
                set best_gap $gap
            }
        }
        if {$best_gap > [ord::microns_to_dbu $::spare_clocks_reach]} {
            incr kept
            utl::report [format "Spare clocks: %s stays on %s, the nearest functional flop %s lies %.0f um away" \
                [$spare getName] [$leaf getName] [$best getName] [ord::dbu_to_microns $best_gap]]
            continue
        }
        set target [[$best findITerm CLK] getNet]
        [$spare findITerm CLK] connect $target
        lappend emptied [$leaf getName]
        incr moved
        utl::report [format "Spare clocks: %s from %s to %s (beside %s, %.0f um)" [$spare getName] \
            [$leaf getName] [$target getName] [$best getName] [ord::dbu_to_microns $best_gap]]
    }

    # The buffers above each emptied leaf, while they drive nothing but
    # antenna diodes and the tree builder's dummy loads, removed upward.
    set removed 0
    foreach net_name [lsort -unique $emptied] {
        set net [$block findNet $net_name]
        while {$net ne "NULL"} {
            set driver ""
            set idle {}
            set loads 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    set driver $inst
                } elseif {[$iterm isInputSignal]} {
                    if {[regexp {__diode_} [[$inst getMaster] getName]] || [regexp {^clkload} [$inst getName]]} {
                        lappend idle $inst
                    } else {
                        incr loads
                    }
                }
            }
            if {$loads || [llength [$net getBTerms]] || $driver eq ""
                || ![regexp {__(clkbuf|buf)_\d+$} [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            utl::report "Spare clocks: [$driver getName] removed with [llength $idle] diodes and dummy loads, its net $net_name driving nothing else"
            foreach inst $idle { odb::dbInst_destroy $inst }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $input
            set net_name [$net getName]
        }
    }
    return [list $moved $kept $removed]
}
