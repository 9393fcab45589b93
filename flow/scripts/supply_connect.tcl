# ----------------------------------------------------------------------
# supply_connect.tcl
# Supply pins of cells added since the grid
# ----------------------------------------------------------------------

# Spares, port buffers and repair buffers arrive after pdngen.
global_connect
