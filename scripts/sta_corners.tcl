# ----------------------------------------------------------------------
# sta_corners.tcl
# Corners, database and parasitics of the STA checks
# ----------------------------------------------------------------------

# Both corners with the typical SRAM model, which is the only one
proc read_corners {odb_file} {
    set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set sram_lib build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    define_corners slow fast
    read_liberty -corner slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner slow $sram_lib
    read_liberty -corner fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner fast $sram_lib
    read_db $odb_file
}

proc env_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { return "" }
    if {![file readable $::env($name)]} {
        utl::error FLW 970 "Parasitics $::env($name) ($name) not found"
    }
    return $::env($name)
}

# A routed database is read with its extracted parasitics: CHECK_SPEF_SLOW
# and CHECK_SPEF_FAST, one file for each corner (the kit's maximum and
# minimum extraction rules, as the fix stage reads them), or CHECK_SPEF,
# one file for both corners. A placed one is read with placement
# estimates. Run 25's final database read 2.825 to 3.687 ns at
# ss_100C_1v60 with the flow's one extraction (6_final.spef) and 2.975 to
# 3.812 ns with the maximum rules, so the figures name the files read.
proc read_parasitics {} {
    set spef_slow [env_file CHECK_SPEF_SLOW]
    set spef_fast [env_file CHECK_SPEF_FAST]
    set spef_both [env_file CHECK_SPEF]
    if {($spef_slow eq "") != ($spef_fast eq "")} {
        utl::error FLW 971 "CHECK_SPEF_SLOW and CHECK_SPEF_FAST go together"
    }
    if {$spef_slow ne ""} {
        read_spef -corner slow $spef_slow
        read_spef -corner fast $spef_fast
        puts "Parasitics: extracted, slow $spef_slow, fast $spef_fast"
    } elseif {$spef_both ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef_both
        }
        puts "Parasitics: extracted, $spef_both at both corners"
    } else {
        estimate_parasitics -placement
        puts "Parasitics: placement estimates"
    }
}
