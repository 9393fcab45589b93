# ----------------------------------------------------------------------
# write_def.tcl
# Placed database to DEF for the layout picture
# ----------------------------------------------------------------------

read_db $::env(IMAGE_ODB)
write_def $::env(IMAGE_DEF)
