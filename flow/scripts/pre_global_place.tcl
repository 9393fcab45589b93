# ----------------------------------------------------------------------
# pre_global_place.tcl
# Port registers held beside their pins during global placement
# ----------------------------------------------------------------------

# Moved beside their pins only after global placement, the port registers
# left their input logic where the placer had put it, near the middle of
# the die: pix1_valid to u_pwr_ctrl/ready[1] took 2 ns of repeaters back
# to the pin and missed by 1.35 ns (flow run 14). Held in place (FIRM)
# while the timing-driven placer runs, they draw that logic to the edge.
source [file join [file dirname [info script]] port_moves.tcl]

set ::port_registers [move_port_registers FIRM]
utl::report "Port registers held beside their pins: [llength $::port_registers]"
