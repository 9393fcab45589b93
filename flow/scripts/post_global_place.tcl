# ----------------------------------------------------------------------
# post_global_place.tcl
# Port registers, spares and scan chains after global placement
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/port_moves.tcl
source $script_dir/spares.tcl
source $script_dir/scan_stitch.tcl
