# ----------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the routed database for the ECO's repair round
# ----------------------------------------------------------------------
#
# Run by the Makefile's eco target after the flow's detailed routing and
# fill, in a session of its own so that the extracted RC network is not
# written into any database. Reads 5_3_fillcell.odb and writes one SPEF
# for each corner of the flow: the slow corner with the kit's maximum
# OpenRCX rules, the fast one with its minimum rules (the *.calibre sets
# of the kit's OpenLane folder). The fix target runs it on the ECO's
# routed database: ECO_EXTRACT_IN names the database and ECO_EXTRACT_STEM
# the files' stem (5_3_fillcell.odb and 5_4_eco by default).
#
# Why: global routing's estimates had left +0.001 ns of setup slack on
# flow run 17, and the routed database with extracted parasitics missed
# by 1.991 ns at ss_100C_1v60, with small cells driving long routed
# wires. The ECO stage (eco_route.tcl) repairs on these parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
set extract_in [expr {[info exists ::env(ECO_EXTRACT_IN)] ? $::env(ECO_EXTRACT_IN) : "5_3_fillcell.odb"}]
set extract_stem [expr {[info exists ::env(ECO_EXTRACT_STEM)] ? $::env(ECO_EXTRACT_STEM) : "5_4_eco"}]
erase_non_stage_variables route
load_design $extract_in 5_1_grt.sdc

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# The technology LEF gives the cut layers no resistance. These are the
# kit's per-cut values in ohms (sky130 process documentation, contact
# and via resistance).
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

foreach {corner rules} {slow max fast min} {
    set file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    if {![file exists $file]} {
        utl::error FLW 960 "No extraction rules $file"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $file
    write_spef $::env(RESULTS_DIR)/${extract_stem}_$corner.spef
    utl::report "ECO: $corner corner of $extract_in extracted with $rules rules into ${extract_stem}_$corner.spef"
}
