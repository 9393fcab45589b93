# ----------------------------------------------------------------------
# scan_replace.tcl
# Swap flip-flops for their scan equivalents
# ----------------------------------------------------------------------

set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

set scan_count 0
set plain_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
        incr scan_count
    } elseif {[regexp {^sky130_fd_sc_hd__(e)?df} $master]} {
        incr plain_count
    }
}
utl::report "Scan flops $scan_count, plain flops left $plain_count"
if {$plain_count > 0} {
    utl::error FLW 910 "$plain_count flops have no scan equivalent"
}
