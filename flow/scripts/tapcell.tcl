# ----------------------------------------------------------------------
# tapcell.tcl
# Well taps around the SRAMs
# ----------------------------------------------------------------------

# Taps every 14 um keep each cell within the 15 um tap distance of signoff.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 14
