# ----------------------------------------------------------------------
# post_global_place.tcl
# Spare cells and scan stitching after global placement
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/spares.tcl
source $script_dir/scan_stitch.tcl
