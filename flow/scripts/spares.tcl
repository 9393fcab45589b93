# ----------------------------------------------------------------------
# spares.tcl
# Spare cell clusters on a grid over the logic
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------

set spare_kinds {
    inv_a   sky130_fd_sc_hd__inv_2
    inv_b   sky130_fd_sc_hd__inv_2
    nand    sky130_fd_sc_hd__nand2_2
    nor     sky130_fd_sc_hd__nor2_2
    aoi     sky130_fd_sc_hd__a21oi_2
    ao      sky130_fd_sc_hd__a22o_2
    xor     sky130_fd_sc_hd__xor2_2
    mux     sky130_fd_sc_hd__mux2_2
    flop    sky130_fd_sc_hd__sdfrtp_1
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

set cluster_width [ord::dbu_to_microns [$tie_master getWidth]]
dict for {kind name} $spare_kinds {
    set cluster_width [expr {$cluster_width + [ord::dbu_to_microns [[$db findMaster $name] getWidth]]}]
}
set row_height   [ord::dbu_to_microns [$tie_master getHeight]]
set cluster_area [expr {$cluster_width * $row_height}]

# ----------------------------------------------------------------------
# Cell area and free core area
# ----------------------------------------------------------------------

set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {__s?e?df} [$master getName]]} {
        lappend flops $inst
    }
}

set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# Logic bins of 100 um hold at least a fifth of their area in placed
# cells. Spares on bare core far from the logic would only stretch the
# clock tree, since every spare flop is a clock sink.
set core [$block getCoreArea]
set bin [ord::microns_to_dbu 100]
set bin_area [expr {100.0 * 100.0}]
set bin_fill [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    if {![dict exists $bin_fill $key]} { dict set bin_fill $key 0.0 }
    dict set bin_fill $key [expr {[dict get $bin_fill $key] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
proc in_logic {x y} {
    upvar 1 bin_fill bin_fill bin bin bin_area bin_area core core
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    return [expr {[dict exists $bin_fill $key] && [dict get $bin_fill $key] >= 0.2 * $bin_area}]
}

set free_area 0.0
set step [ord::microns_to_dbu 20]
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
        if {![inside_any $x $y $obstacles] && [in_logic $x $y]} { set free_area [expr {$free_area + 400.0}] }
    }
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

# About 2% of the final cell area, spread evenly over the logic. Repair
# and the clock tree add about 7% to the cells after this point (1.86%
# left of 2.0% in flow run 5), so 2.15% is placed here.
set cluster_count [expr {int(ceil(0.0215 * $cell_area / $cluster_area))}]
set pitch [expr {sqrt($free_area / $cluster_count)}]
utl::report [format "Spares: cell area %.0f um2, %d clusters of %.1f um2, pitch %.1f um" \
    $cell_area $cluster_count $cluster_area $pitch]

# Sites that fall on a macro or keep-out are dropped, so the pitch shrinks
# until the grid holds enough clusters.
set margin [ord::microns_to_dbu [expr {$cluster_width + 10}]]
while {1} {
    set sites {}
    set pitch_dbu [ord::microns_to_dbu $pitch]
    for {set y [expr {[$core yMin] + $pitch_dbu / 2}]} {$y < [$core yMax]} {incr y $pitch_dbu} {
        for {set x [expr {[$core xMin] + $pitch_dbu / 2}]} {$x < [$core xMax] - $margin} {incr x $pitch_dbu} {
            if {![in_logic $x $y] || [inside_any $x $y $obstacles] || [inside_any [expr {$x + $margin}] $y $obstacles]} continue
            lappend sites [list $x $y]
        }
    }
    if {[llength $sites] >= $cluster_count} break
    set pitch [expr {$pitch * 0.97}]
}
utl::report [format "Spares: grid pitch %.1f um, %d sites" $pitch [llength $sites]]

# Two spare flops go beside the status capture and register read mux on
# the ungated clk_core leaf, where revision B adds its sticky status bit.
set root_net [[$block findBTerm clk_core] getNet]
set status_flops {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__s?e?df} [[$inst getMaster] getName]] && [regexp {u_regs} [$inst getName]]} { lappend status_flops $inst }
}
if {![llength $status_flops]} {
    utl::warn FLW 920 "No register-file flop on the ungated clk_core net, spares go beside its other flops"
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__s?e?df} [[$inst getMaster] getName]]} { lappend status_flops $inst }
    }
}
if {![llength $status_flops]} {
    utl::error FLW 921 "No flop on the ungated clk_core net"
}
set sum_x 0
set sum_y 0
foreach inst $status_flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set status_x [expr {$sum_x / [llength $status_flops]}]
set status_y [expr {$sum_y / [llength $status_flops]}]
set status_sites [list [list $status_x $status_y] [list $status_x [expr {$status_y + [ord::microns_to_dbu 5.44]}]]]

# ----------------------------------------------------------------------
# Placement and ties
# ----------------------------------------------------------------------

proc nearest_flop {x y flops pin} {
    set best ""
    set best_distance 1e18
    foreach inst $flops {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

set index 0
set untouchable {}
foreach site [concat $status_sites $sites] {
    lassign $site x y
    set prefix [format "spare_%03d" $index]
    incr index

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block ${prefix}_low]
    connect $tie LO $low
    lappend untouchable $tie

    set offset [$tie_master getWidth]
    # The status spares hold the flop only.
    set kinds [expr {$index <= [llength $status_sites] ? {flop} : [dict keys $spare_kinds]}]
    foreach kind $kinds {
        set master [$db findMaster [dict get $spare_kinds $kind]]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]

        if {$kind eq "flop"} {
            # Spare flops stay free for the tree builder, on the clock and
            # reset of the nearest flop, and the stitcher adds them to a chain.
            # The status spares stay on the ungated clk_core, whatever
            # clock their nearest neighbour has.
            if {$index <= [llength $status_sites]} {
                set clock_source [nearest_flop $x $y $status_flops CLK]
            } else {
                set clock_source [nearest_flop $x $y $flops CLK]
            }
            set reset_source [nearest_flop $x $y $flops RESET_B]
            connect $inst CLK [[$clock_source findITerm CLK] getNet]
            connect $inst RESET_B [[$reset_source findITerm RESET_B] getNet]
            connect $inst D $low
            continue
        }

        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend untouchable $inst
    }
}

# Supply pins can no longer be connected once an instance is dont_touch.
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
utl::report "Spares: [expr {$index}] clusters placed"
