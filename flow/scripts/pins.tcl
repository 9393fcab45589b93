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
# Pixel input, west edge
# ----------------------------------------------------------------------

# Each slice's pins are centred on the middle of its half of the edge.
foreach slice {0 1} quarter {0.25 0.75} {
    set middle [expr {$die_height * $quarter}]
    set_io_pin_constraint -pin_names [get_ports pix${slice}_*] \
        -region left:[expr {$middle - 110}]-[expr {$middle + 110}]
}

# ----------------------------------------------------------------------
# Packet output, east edge
# ----------------------------------------------------------------------

set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [get_ports {pkt_*}] \
    -region right:[expr {$middle - 260}]-[expr {$middle + 260}]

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
