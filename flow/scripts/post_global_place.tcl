# ----------------------------------------------------------------------
# post_global_place.tcl
# Port registers, spares and scan chains after global placement
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]

# The port registers, held during global placement, are released so that
# legalization can spread them from the same places.
source $script_dir/port_moves.tcl
set moved [move_port_registers PLACED]
utl::report "Port registers released beside their pins: [llength $moved]"

source $script_dir/spares.tcl
source $script_dir/scan_stitch.tcl
