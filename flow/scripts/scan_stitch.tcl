# ----------------------------------------------------------------------
# scan_stitch.tcl
# Eight balanced scan chains stitched by location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count 8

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
# Scan flops in location order
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chain_count} {
    utl::error FLW 930 "Only $total scan flops for $chain_count chains"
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

# Columns of equal count from west to east, each walked north to south in
# rows of 20 um, alternating direction, so chains stay short and local.
set flops [lsort -integer -index 1 $flops]
set row_pitch [ord::microns_to_dbu 20]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {($k * $total) / $chain_count}]
    set last  [expr {(($k + 1) * $total) / $chain_count - 1}]
    set column [lsort -integer -decreasing -index 2 [lrange $flops $first $last]]
    set rows [dict create]
    foreach flop $column {
        dict lappend rows [expr {[lindex $flop 2] / $row_pitch}] $flop
    }
    set order {}
    set westward 0
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set members [lsort -integer -index 1 [dict get $rows $row]]
        if {$westward} { set members [lreverse $members] }
        lappend order {*}[lmap flop $members {lindex $flop 0}]
        set westward [expr {!$westward}]
    }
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

for {set k 0} {$k < $chain_count} {incr k} {
    set previous [port_net $block "scan_in\[$k\]"]
    foreach inst [lindex $chains $k] {
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }

    # scan_out is tied low in the RTL. The port, or its port buffer, takes
    # the chain's last Q, and the tie logic behind it is removed.
    set port [$block findBTerm "scan_out\[$k\]"]
    set driver [net_driver [$port getNet]]
    if {$driver ne "" && [regexp {^output\d+$} [[$driver getInst] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old_net [$input getNet]
        $input connect $previous
    } else {
        set old_net [$port getNet]
        $port connect $previous
    }
    remove_dead_logic $old_net
    utl::report "Scan chain $k: [llength [lindex $chains $k]] flops"
}
