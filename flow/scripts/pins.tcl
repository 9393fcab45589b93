# ----------------------------------------------------------------------
# pins.tcl
# Pin placement of vce_top by die edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set centre_x [expr {$die_width / 2.0}]

set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set row_end [expr {$centre_x + $::env(CENTRE_GAP) / 2.0 + 2 * $macro_width + $::env(MACRO_CHANNEL)}]

# ----------------------------------------------------------------------
# Clock root pin
# ----------------------------------------------------------------------

# clk_core enters at the centre gap of the north macro row, above the root.
place_pin -pin_name clk_core -layer met2 -location [list $centre_x $die_height] \
    -pin_size {0.28 2.0} -force_to_die_boundary

# ----------------------------------------------------------------------
# Pixel input and packet output
# ----------------------------------------------------------------------

# Each pin is 1.0 by 0.3 um, over met3's minimum area of 0.24 um2: at
# 0.6 um the unread pix0_sol and pix1_sol, which no wire joins, failed the
# kit's DRC deck (m3.6) on flow run 17's GDS.
#
# These pins are placed one by one on met3 tracks, data bits in order with
# the handshake and framing pins in the middle, so that every register
# that a pin reaches can lie within 200 um of it (Banian-VCE floorplan and
# clocking, port registers).
proc place_column {names edge middle pitch} {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {$edge eq "left" ? 0.0 : [ord::dbu_to_microns [$die xMax]]}]
    set first [expr {$middle - ([llength $names] - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set y [expr {round(($first + $index * $pitch - 0.34) / 0.68) * 0.68 + 0.34}]
        place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {1.0 0.3} -force_to_die_boundary
        incr index
    }
}

proc bits {name high low} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

# Each slice's pins are centred on the middle of its half of the west edge.
foreach slice {0 1} quarter {0.25 0.75} {
    set names [concat [bits pix${slice}_data 29 0] \
        [list pix${slice}_ready pix${slice}_valid pix${slice}_sol pix${slice}_sof] \
        [bits pix${slice}_data 59 30]]
    place_column $names left [expr {$die_height * $quarter}] 2.04
}

set names [concat [bits pkt_data 63 0] [list pkt_ready pkt_valid pkt_sop pkt_eop] [bits pkt_data 127 64]]
place_column $names right [expr {$die_height / 2.0}] 1.36

# ----------------------------------------------------------------------
# Control, test and resets, north edge
# ----------------------------------------------------------------------

# Test pins and the core reset share the centre gap with clk_core.
set_io_pin_constraint -pin_names [get_ports {rst_core_n scan_mode scan_en scan_in* scan_out*}] \
    -region top:[expr {$centre_x - $::env(CENTRE_GAP) / 2.0 + 10}]-[expr {$centre_x + $::env(CENTRE_GAP) / 2.0 - 10}]

# AXI4-Lite, its clock and reset lie east of the north macro row.
set_io_pin_constraint -pin_names [get_ports {clk_axi rst_axi_n axi_*}] \
    -region top:[expr {$row_end + $::env(MACRO_HALO)}]-[expr {$die_width - 20}]

place_pins -hor_layers met3 -ver_layers met2 \
    -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
