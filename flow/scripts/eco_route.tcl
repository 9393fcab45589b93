# ----------------------------------------------------------------------
# eco_route.tcl
# Scripted ECO on the routed database
# ----------------------------------------------------------------------
#
# Run by the Makefile's route target after the flow's detailed routing and
# fill, in the flow's environment (its 'run' target). Reads 5_3_fillcell.odb
# and writes 5_route.odb, which the flow's finishing steps read.
#
# Today it adds what a database routed before the scan stitch gated each
# scan_out with scan_en still lacks (flow/scripts/scan_out_gate.tcl). A
# database stitched with the gates is written back unchanged. The round
# follows the usual order: fillers out, incremental global routing opened,
# the edits, legalization of new cells only, the wires of every net whose
# pins changed taken off, global routing closed, detailed routing, antenna
# repair, fill and supply connection.
#
# Not yet proved on a routed database: on run 17's, detailed routing
# stopped with DRT-1231 (a reset pin far from the edit without an access
# point, on a net that the ECO did not touch). The usual remedy is to
# take that net's wires off too and route again; it is not scripted yet.

source $::env(SCRIPTS_DIR)/load.tcl
# The flow's padding is read before the route stage's variables are
# trimmed to its own; a flow without it pads nothing.
set eco_padding [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_1_grt.sdc

set script_dir [file dirname [info script]]
source $script_dir/scan_out_gate.tcl
set block [ord::get_db_block]

proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc eco_is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]
}

# Every net of the scan_en tree: the port's net and the outputs of the
# buffers below it.
proc eco_enable_nets {block} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 950 "No scan_en net"
    }
    set nets {}
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [eco_is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

# The scan_en net with a sink nearest a point, so that a new load joins a
# short leaf and not the whole tree.
proc eco_nearest_enable_net {nets x y} {
    set best ""
    set best_gap inf
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] ix iy
            set gap [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
    }
    return [list $best $best_gap]
}

# Chains whose port is not yet driven through a gate
set missing {}
for {set k 0} {$k < 8} {incr k} {
    if {[$block findInst [scan_out_gate_name $k]] eq "NULL"} { lappend missing $k }
}
if {![llength $missing]} {
    utl::report "ECO: every scan_out is gated, database written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}
utl::report "ECO: scan_out gates to add on chains $missing"

source $script_dir/fastroute.tcl
source $script_dir/pre_global_route.tcl

# Antenna repair after the ECO's route runs only for violations that the
# ECO added: what the flow's own rounds left stays for them to report.
set antennas_before [check_antennas]

remove_fillers
global_route -start_incremental

set enable_nets [eco_enable_nets $block]
set touched {}
set added {}
foreach k $missing {
    set port [$block findBTerm "scan_out\[$k\]"]
    set port_net [$port getNet]
    set driver [eco_net_driver $port_net]
    if {$driver ne "" && [regexp {^output\d+$} [[$driver getInst] getName]]} {
        set tap [[$driver getInst] findITerm A]
        set q_net [$tap getNet]
    } else {
        set tap $port
        set q_net $port_net
    }
    set master [[ord::get_db] findMaster $::scan_out_gate_master]
    lassign [scan_out_gate_site $block $port $master] x y
    lassign [eco_nearest_enable_net $enable_nets $x $y] enable_net gap
    set out_net [gate_scan_out $block $k $q_net $enable_net]
    $tap connect $out_net
    lappend touched $q_net $enable_net $out_net
    lappend added [$block findInst [scan_out_gate_name $k]]
    utl::report [format "ECO: chain %d  A %s  B %s (sink %.0f um away)  X drives %s" \
        $k [$q_net getName] [$enable_net getName] [ord::dbu_to_microns $gap] [$out_net getName]]
}

# Only the new gates move: every other placed cell is locked around the
# legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $eco_padding -right $eco_padding
source $script_dir/placement_padding.tcl
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $added {
    lassign [$inst getLocation] x y
    utl::report [format "ECO: %s at %.2f %.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
source $script_dir/supply_connect.tcl

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$drt_args
set rounds 0
while {[check_antennas] > $antennas_before && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$drt_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
source $script_dir/supply_connect.tcl
check_placement

if {![design_is_routed]} {
    utl::error FLW 951 "ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
