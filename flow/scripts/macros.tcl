# ----------------------------------------------------------------------
# macros.tcl
# SRAM placement, halos and channel blockages
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set centre_x [expr {[ord::dbu_to_microns [$die dx]] / 2.0}]
set centre_y [expr {[ord::dbu_to_microns [$die dy]] / 2.0}]

set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_width  [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]

set channel    $::env(MACRO_CHANNEL)
set centre_gap $::env(CENTRE_GAP)
set edge_gap   $::env(MACRO_EDGE_GAP)
set halo       $::env(MACRO_HALO)

# A macro top edge 0.8 um above a multiple of 6.9 um leaves its met4 pins
# reachable, while other offsets overflowed at the pins in global routing.
proc snap_top {top} {
    return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

proc snap_x {x} {
    return [expr {round($x / 0.46) * 0.46}]
}

# ----------------------------------------------------------------------
# Line buffers
# ----------------------------------------------------------------------

# Word W of a slice sits in column W, west to east, with the 120 um centre
# gap for the clock trunk between columns 1 and 2.
set column_x [list \
    [expr {$centre_x - $centre_gap / 2.0 - 2 * $macro_width - $channel}] \
    [expr {$centre_x - $centre_gap / 2.0 - $macro_width}] \
    [expr {$centre_x + $centre_gap / 2.0}] \
    [expr {$centre_x + $centre_gap / 2.0 + $macro_width + $channel}]]

# Slice 1 along the north edge faces its data pins south (R0), slice 0
# along the south edge is mirrored to face them north (MX).
set north_top [snap_top [expr {$core_top - $edge_gap}]]
set south_top [snap_top [expr {$core_bottom + $edge_gap + $macro_height + 6.9}]]
set row_y      [dict create 1 [expr {$north_top - $macro_height}] 0 [expr {$south_top - $macro_height}]]
set row_orient [dict create 1 R0 0 MX]

# ----------------------------------------------------------------------
# Rate buffers
# ----------------------------------------------------------------------

# One row on the centre line east of the clock root, slice 1 to the west
# with its write port facing north (MX), slice 0 to the east facing south
# (R0), and the packetizer beyond. Stacked either side of the centre line
# they left channels of under 180 um beside the line-buffer rows, and
# global routing overflowed there (run 11).
set ratebuf_west [expr {$centre_x + $::env(RATEBUF_OFFSET)}]
set ratebuf_row  [expr {[snap_top [expr {$centre_y + $macro_height / 2.0}]] - $macro_height}]
set ratebuf_x [dict create 1 $ratebuf_west 0 [expr {$ratebuf_west + $macro_width + $channel}]]
set ratebuf_orient [dict create 1 MX 0 R0]

# ----------------------------------------------------------------------
# Placement by instance name
# ----------------------------------------------------------------------

set placed 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram} continue
    set name [$inst getName]
    if {[regexp {u_slice([01])[./](?:\w+[./])*u_pred[./]u_linebuf_([0-3])[./]u_macro$} $name -> slice word]} {
        set x [lindex $column_x $word]
        set y [dict get $row_y $slice]
    } elseif {[regexp {u_slice([01])[./](?:\w+[./])*u_ratebuf[./]u_ram[./]u_macro$} $name -> slice]} {
        place_macro -macro_name $name -location [list [snap_x [dict get $ratebuf_x $slice]] $ratebuf_row] \
            -orientation [dict get $ratebuf_orient $slice]
        incr placed
        continue
    } else {
        utl::error FLW 901 "SRAM $name has no place in the floorplan"
    }
    place_macro -macro_name $name -location [list [snap_x $x] $y] -orientation [dict get $row_orient $slice]
    incr placed
}
if {$placed != 10} {
    utl::error FLW 902 "Found $placed SRAMs, the floorplan has places for 10"
}

# ----------------------------------------------------------------------
# Halos and channels
# ----------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}

# Logic packed into the 60 um channels between line buffers overflowed
# global routing at their mouths, so only repair buffers may go there.
foreach slice {0 1} {
    set y0 [dict get $row_y $slice]
    foreach word {0 2} {
        set x0 [expr {[lindex $column_x $word] + $macro_width + $halo}]
        create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $channel - 2 * $halo}] [expr {$y0 + $macro_height}]]
    }
}
set x0 [expr {$ratebuf_west + $macro_width + $halo}]
create_blockage -soft -region [list $x0 $ratebuf_row [expr {$x0 + $channel - 2 * $halo}] [expr {$ratebuf_row + $macro_height}]]

# Registers far from the clock root would overrun the insertion delay,
# so the die corners are kept free of cells. The rows there are cut back
# as well, since a row left without taps fails the tap rule.
set keepout $::env(CORNER_KEEPOUT)
foreach {x0 y0} [list $core_left $core_bottom [expr {$core_right - $keepout}] $core_bottom \
        $core_left [expr {$core_top - $keepout}] [expr {$core_right - $keepout}] [expr {$core_top - $keepout}]] {
    create_blockage -region [list $x0 $y0 [expr {$x0 + $keepout}] [expr {$y0 + $keepout}]]
}

set keepout_dbu [ord::microns_to_dbu $keepout]
set low_edge  [expr {[$core yMin] + $keepout_dbu}]
set high_edge [expr {[$core yMax] - $keepout_dbu}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low_edge && [$box yMax] <= $high_edge} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set skip [expr {($keepout_dbu + $site_width - 1) / $site_width}]
    set count [expr {[$row getSiteCount] - 2 * $skip}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$x + $skip * $site_width}] $y $orient $direction $count $spacing
}
