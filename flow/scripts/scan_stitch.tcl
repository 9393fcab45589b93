# ----------------------------------------------------------------------
# scan_stitch.tcl
# Eight balanced scan chains by clock domain and location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count 8

source [file join [file dirname [info script]] scan_out_gate.tcl]

# ----------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------

# A port buffered by buffer_ports is reached through its buffer.
proc port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^input\d+$} [$inst getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc remove_dead_logic {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} return
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || $iterm eq $driver} continue
            if {[$iterm isOutputSignal]} {
                $driver disconnect
                odb::dbNet_destroy $net
                return
            }
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set enable_net [port_net $block scan_en]

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# A domain is the clock port behind a flop's CLK, followed through buffers,
# inverters and clock gates, with the gates named in order. Its tree is the
# port alone.
proc clock_domain {net} {
    set gates {}
    for {set hop 0} {$hop < 100} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [join [concat [list [$bterm getName]] $gates] " > "]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "undriven [$net getName]" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__s?dlclkp_} $master]} {
            set gates [linsert $gates 0 [$inst getName]]
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        if {$net eq "NULL"} { return "open [$inst getName]" }
    }
    utl::error FLW 931 "Clock trace from [$net getName] does not end"
}

proc clock_tree {domain} {
    return [lindex [split $domain " "] 0]
}

# ----------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------

# Domains are looked up once for each clock net, because a leaf net can
# hold thousands of sinks.
set domains [dict create]
set flop_domain [dict create]
set net_domain [dict create]
set total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $net_domain $clock_net]} {
        dict set net_domain $clock_net [clock_domain $clock_net]
    }
    set domain [dict get $net_domain $clock_net]
    dict lappend domains $domain [list $inst $x $y]
    dict set flop_domain $inst $domain
    incr total
}
if {$total < $chain_count} {
    utl::error FLW 930 "Only $total scan flops for $chain_count chains"
}

# Centre of a list of flops
proc centre_x {flops} {
    set sum 0.0
    foreach flop $flops { set sum [expr {$sum + [lindex $flop 1]}] }
    return [expr {$sum / [llength $flops]}]
}

# Domains of one tree stay together and trees follow each other from west
# to east, so every domain is entered once and every tree once.
set trees [dict create]
dict for {domain flops} $domains {
    dict lappend trees [clock_tree $domain] {*}$flops
}
set tree_order [lmap entry [lsort -real -index 1 [lmap {tree flops} $trees {list $tree [centre_x $flops]}]] {lindex $entry 0}]
set domain_order {}
foreach tree $tree_order {
    set members {}
    dict for {domain flops} $domains {
        if {[clock_tree $domain] eq $tree} { lappend members [list $domain [centre_x $flops]] }
    }
    lappend domain_order {*}[lmap entry [lsort -real -index 1 $members] {lindex $entry 0}]
}
foreach domain $domain_order {
    utl::report [format "Scan domain %5d flops  %s" [llength [dict get $domains $domain]] $domain]
}

# ----------------------------------------------------------------------
# Location order
# ----------------------------------------------------------------------

# A domain is cut into strips of half a chain from west to east.
# Strips run north to south and back in turn, each in rows of 20 um that
# alternate direction, so any piece of the path stays local.
proc serpentine {flops strip_size row_pitch from_north} {
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set strips [expr {max(1, round(double($count) / $strip_size))}]
    set order {}
    for {set s 0} {$s < $strips} {incr s} {
        set strip [lrange $flops [expr {($s * $count) / $strips}] [expr {(($s + 1) * $count) / $strips - 1}]]
        set rows [dict create]
        foreach flop $strip {
            dict lappend rows [expr {[lindex $flop 2] / $row_pitch}] $flop
        }
        set southward [expr {($s % 2 == 0) == $from_north}]
        set westward 0
        foreach row [lsort -integer {*}[expr {$southward ? "-decreasing" : "-increasing"}] [dict keys $rows]] {
            set members [lsort -integer -index 1 [dict get $rows $row]]
            if {$westward} { set members [lreverse $members] }
            lappend order {*}$members
            set westward [expr {!$westward}]
        }
    }
    return $order
}

proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Domains smaller than a strip lie in clusters across the die, where rows
# of 20 um would cross it many times. They are walked by nearest neighbour
# from the end of the path before them.
proc nearest_walk {flops current} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_gap inf
        set index 0
        foreach flop $flops {
            set gap [distance $current $flop]
            if {$gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
            incr index
        }
        set current [lindex $flops $best]
        lappend order $current
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# A larger domain's path starts at whichever end lies nearer the end of
# the path before it.
set strip_size [expr {double($total) / $chain_count / 2}]
set row_pitch  [ord::microns_to_dbu 20]
set path {}
foreach domain $domain_order {
    set flops [dict get $domains $domain]
    if {[llength $flops] < $strip_size} {
        set walk_start [expr {[llength $path] ? [lindex $path end] : [lindex [lsort -integer -index 1 $flops] 0]}]
        lappend path {*}[nearest_walk $flops $walk_start]
        continue
    }
    if {![llength $path]} {
        lappend path {*}[serpentine $flops $strip_size $row_pitch 1]
        continue
    }
    set best {}
    set best_gap inf
    foreach from_north {1 0} {
        set order [serpentine $flops $strip_size $row_pitch $from_north]
        foreach candidate [list $order [lreverse $order]] {
            set gap [distance [lindex $path end] [lindex $candidate 0]]
            if {$gap < $best_gap} {
                set best $candidate
                set best_gap $gap
            }
        }
    }
    lappend path {*}$best
}

# A chain must never end on a reset synchronizer's first stage, whose D is
# tied high and whose Q feeds the second stage alone, or scan_out would
# read it in functional mode.
proc first_sync_stage {inst} {
    set d_net [[$inst findITerm D] getNet]
    set q_net [[$inst findITerm Q] getNet]
    if {$d_net eq "NULL" || $q_net eq "NULL"} { return 0 }
    set tied 0
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { set tied 1 }
    }
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads [[$iterm getMTerm] getName] }
    }
    return [expr {$tied && $loads eq "D"}]
}

# Equal pieces of the path, the last flop swapped back where needed
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {($k * $total) / $chain_count}]
    set last  [expr {(($k + 1) * $total) / $chain_count - 1}]
    set order [lmap flop [lrange $path $first $last] {lindex $flop 0}]
    if {[first_sync_stage [lindex $order end]]} {
        for {set i [expr {[llength $order] - 2}]} {$i > 0} {incr i -1} {
            if {![first_sync_stage [lindex $order $i]]} break
        }
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
    lappend chains $order
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Both clock ports take one tester clock in shift mode, but in the trial
# tree clk_core ends about 2.5 ns after clk_axi at the slow corner, and
# the two trees are built and balanced apart. A hop between the trees goes
# through a lockup latch that is open while the launching clock is low,
# which gives it half a shift period of hold margin whatever the skew.
#
# Gated and ungated branches of clk_core get no latch. scan_en holds every
# root gate open in shift mode, the tree builder balances the branches of
# the one root, and hold repair times these hops as clk_core paths.
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set core [$block getCoreArea]
set latch_count 0
set wire_length 0
for {set k 0} {$k < $chain_count} {incr k} {
    set previous [port_net $block "scan_in\[$k\]"]
    set launch ""
    set changes 0
    foreach inst [lindex $chains $k] {
        set domain [dict get $flop_domain $inst]
        lassign [$inst getLocation] x y
        if {$launch ne ""} {
            set launch_domain [dict get $flop_domain $launch]
            lassign [$launch getLocation] launch_x launch_y
            incr wire_length [expr {abs($x - $launch_x) + abs($y - $launch_y)}]
            if {$domain ne $launch_domain} { incr changes }
            if {[clock_tree $domain] ne [clock_tree $launch_domain]} {
                set name "scan_lockup_${k}_$latch_count"
                set latch [odb::dbInst_create $block $latch_master $name]
                set latch_x [expr {min($launch_x + [[$launch getMaster] getWidth], [$core xMax] - [$latch_master getWidth])}]
                $latch setLocation $latch_x $launch_y
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
                set previous [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $previous
                incr latch_count
                utl::report "Scan chain $k: lockup latch $name from $launch_domain to $domain"
            }
        }
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
        set launch $inst
    }

    # scan_out is tied low in the RTL. The port, or its port buffer, takes
    # the AND of the chain's last Q and scan_en (scan_out_gate.tcl), and
    # the tie logic behind it is removed.
    set gated [gate_scan_out $block $k $previous $enable_net]
    set port [$block findBTerm "scan_out\[$k\]"]
    set driver [net_driver [$port getNet]]
    if {$driver ne "" && [regexp {^output\d+$} [[$driver getInst] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old_net [$input getNet]
        $input connect $gated
    } else {
        set old_net [$port getNet]
        $port connect $gated
    }
    remove_dead_logic $old_net
    utl::report "Scan chain $k: [llength [lindex $chains $k]] flops, $changes domain changes"
}

set lengths [lmap chain $chains {llength $chain}]
utl::report [format "Scan chains: %d to %d flops, %d lockup latches, %.0f um of chain wire" \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latch_count [ord::dbu_to_microns $wire_length]]
