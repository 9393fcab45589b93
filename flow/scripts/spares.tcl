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

# ----------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------

# About 2% of the final cell area. Repair and the clock tree add about 7%
# to the cells after this point (1.86% left of 2.0% in flow run 5), so
# 2.15% is placed here.
set cluster_count [expr {int(ceil(0.0215 * $cell_area / $cluster_area))}]
set core [$block getCoreArea]

# The sites spread over every 20 um tile that holds a placed cell. A
# regular grid over the bins of 100 um that were at least a fifth full
# left the sparse logic along the core edges, the port buffers and
# registers above all, up to 866 um from a cluster in flow run 16
# (scripts/spare_check); a grid over every bin would put clusters on
# bare core. Each site goes instead on the tile farthest from every site
# so far, starting nearest the core's centre, which spreads the clusters
# in proportion to the logic's extent and leaves no tile far from one.
set tile [ord::microns_to_dbu 20]
set logic_tiles [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    dict set logic_tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] 1
}
set pitch [expr {sqrt([dict size $logic_tiles] * 400.0 / $cluster_count)}]
utl::report [format "Spares: cell area %.0f um2, %d clusters of %.1f um2 over %d logic tiles, pitch %.1f um" \
    $cell_area $cluster_count $cluster_area [dict size $logic_tiles] $pitch]

# A cluster starts at its site and runs east for its width, clear of
# macros, hard blockages and the core edge.
set margin [ord::microns_to_dbu [expr {$cluster_width + 10}]]
proc free_site {x y} {
    upvar 1 obstacles obstacles margin margin core core
    return [expr {$x >= [$core xMin] && $x < [$core xMax] - $margin && $y >= [$core yMin] && $y < [$core yMax]
        && ![inside_any $x $y $obstacles] && ![inside_any [expr {$x + $margin}] $y $obstacles]}]
}

# In a channel between macros, too narrow for a row of the cluster, the
# cluster stands as a column, one cell a row.
set column_width 0
dict for {kind name} $spare_kinds {
    set column_width [expr {max($column_width, [[$db findMaster $name] getWidth])}]
}
set column_margin [expr {$column_width + [ord::microns_to_dbu 4]}]
set column_height [expr {([dict size $spare_kinds] + 1) * [$tie_master getHeight]}]
proc free_column {x y} {
    upvar 1 obstacles obstacles column_margin column_margin column_height column_height core core
    set x2 [expr {$x + $column_margin}]
    set y2 [expr {$y + $column_height}]
    return [expr {$x >= [$core xMin] && $x2 < [$core xMax] && $y >= [$core yMin] && $y2 < [$core yMax]
        && ![inside_any $x $y $obstacles] && ![inside_any $x2 $y $obstacles]
        && ![inside_any $x $y2 $obstacles] && ![inside_any $x2 $y2 $obstacles]}]
}

# The tile's centre, held inside the core, or the nearest free point
# within 100 um of it, for a row and else for a column
proc site_near {tx ty} {
    upvar 1 obstacles obstacles margin margin core core column_margin column_margin column_height column_height
    set cx [expr {max([$core xMin], min(int($tx), [$core xMax] - $margin - 1))}]
    set cy [expr {max([$core yMin], min(int($ty), [$core yMax] - 1))}]
    foreach shape {row column} {
        foreach r {0 10 20 40 60 80 100} {
            set d [ord::microns_to_dbu $r]
            foreach {dx dy} [list 0 0 $d 0 -$d 0 0 $d 0 -$d $d $d -$d $d $d -$d -$d -$d] {
                set x [expr {$cx + $dx}]
                set y [expr {$cy + $dy}]
                if {$shape eq "row" && [free_site $x $y]} { return [list $x $y row] }
                if {$shape eq "column" && [free_column $x $y]} { return [list $x $y column] }
            }
        }
    }
    return ""
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set nearest [dict create]
foreach key [dict keys $logic_tiles] {
    lassign $key i j
    set tx [expr {($i + 0.5) * $tile}]
    set ty [expr {($j + 0.5) * $tile}]
    # Before the first site, distance from the centre ranks the tiles
    # the other way round, so the first pick is the most central tile.
    dict set nearest $key [list $tx $ty [expr {1e15 - hypot($tx - $centre_x, $ty - $centre_y)}]]
}
# Past the planned count, sites are added while a tile lies more than
# 0.85 of the pitch from every site, up to 15% more clusters.
set tile_area [expr {[dict size $logic_tiles] * [ord::microns_to_dbu 20] * double([ord::microns_to_dbu 20])}]
set sites {}
set given_up 0
while {1} {
    set far_key ""
    set far -1.0
    dict for {key entry} $nearest {
        if {[lindex $entry 2] > $far} {
            set far [lindex $entry 2]
            set far_key $key
        }
    }
    if {$far <= 0.0} break
    set count [llength $sites]
    if {$count >= $cluster_count && ($far <= 0.85 * sqrt($tile_area / $count) || $count >= 1.15 * $cluster_count)} break
    lassign [dict get $nearest $far_key] tx ty
    set site [site_near $tx $ty]
    if {$site eq ""} {
        dict set nearest $far_key [list $tx $ty 0.0]
        incr given_up
        continue
    }
    lassign $site x y
    lappend sites $site
    # Distances count from the cluster's centre.
    if {[lindex $site 2] eq "column"} {
        set x [expr {$x + $column_width / 2}]
        set y [expr {$y + $column_height / 2}]
    } else {
        set x [expr {$x + [ord::microns_to_dbu $cluster_width] / 2}]
        set y [expr {$y + [$tie_master getHeight] / 2}]
    }
    dict for {key entry} $nearest {
        lassign $entry ex ey ed
        set d [expr {hypot($ex - $x, $ey - $y)}]
        if {$d < $ed} { dict set nearest $key [list $ex $ey $d] }
    }
}
set reach 0.0
dict for {key entry} $nearest { set reach [expr {max($reach, [lindex $entry 2])}] }
set columns [llength [lsearch -all -index 2 $sites column]]
utl::report [format "Spares: %d sites (%d columns), every logic tile within %.1f um of one, %d tiles without a free site within 100 um" \
    [llength $sites] $columns [ord::dbu_to_microns [expr {int($reach)}]] $given_up]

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

# The reset synchronizers' own flops see the reset port. A spare flop
# given their reset looked like the first stage of another synchronizer
# to the sign-off crossing check (spare_023, 063 and 163 of run 21), so
# spares take the synchronized reset of other flops.
set reset_flops [lmap inst $flops {expr {[regexp {^u_rst_(core|axi)[./]} [$inst getName]] ? [continue] : $inst}}]

set index 0
set untouchable {}
foreach site [concat $status_sites $sites] {
    lassign $site x y shape
    set prefix [format "spare_%03d" $index]
    incr index

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block ${prefix}_low]
    connect $tie LO $low
    lappend untouchable $tie

    set offset [expr {$shape eq "column" ? [$tie_master getHeight] : [$tie_master getWidth]}]
    # The status spares hold the flop only.
    set kinds [expr {$index <= [llength $status_sites] ? {flop} : [dict keys $spare_kinds]}]
    foreach kind $kinds {
        set master [$db findMaster [dict get $spare_kinds $kind]]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {$shape eq "column"} {
            $inst setLocation $x [expr {$y + $offset}]
            set offset [expr {$offset + [$master getHeight]}]
        } else {
            $inst setLocation [expr {$x + $offset}] $y
            set offset [expr {$offset + [$master getWidth]}]
        }
        $inst setPlacementStatus PLACED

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
            set reset_source [nearest_flop $x $y $reset_flops RESET_B]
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
