# ----------------------------------------------------------------------
# write_netlist.tcl
# Gate-level Verilog of a placed or routed database
# ----------------------------------------------------------------------

read_db $::env(SCAN_SHIFT_ODB)
write_verilog $::env(SCAN_SHIFT_NETLIST)
