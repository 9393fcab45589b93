# ----------------------------------------------------------------------
# pdn.tcl
# Power grid with met4 and met5 straps
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

# The met4 pitch is below the 40 um of row left in each line buffer
# channel, so every cut row segment meets a strap of both nets.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 38.64 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 54.4  -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The met5 straps cross the met3 and met4 rings of each SRAM and join them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)] \
    -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
