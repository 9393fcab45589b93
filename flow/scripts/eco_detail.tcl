# ----------------------------------------------------------------------
# eco_detail.tcl
# Detailed routing, antennas, port shapes and fill of the ECO round
# ----------------------------------------------------------------------
#
# Run by the Makefile's eco target after eco_route.tcl, in the flow's
# environment (its 'run' target). Reads 5_4_eco_grt.odb, in which every
# signal net has guides and no wires, and writes
# 5_route.odb, which the flow's finishing steps read. It can be run again
# from the same database. The fix target runs it after eco_fix.tcl:
# ECO_DETAIL_IN then names the database to route and ECO_DETAIL_STEM the
# stem of its reports (5_4_eco_grt.odb and 5_4_eco by default).

source $::env(SCRIPTS_DIR)/load.tcl
set detail_in [expr {[info exists ::env(ECO_DETAIL_IN)] ? $::env(ECO_DETAIL_IN) : "5_4_eco_grt.odb"}]
set ::detail_stem [expr {[info exists ::env(ECO_DETAIL_STEM)] ? $::env(ECO_DETAIL_STEM) : "5_4_eco"}]
erase_non_stage_variables route
load_design $detail_in 5_1_grt.sdc

set script_dir [file dirname [info script]]
source $script_dir/eco_wires.tcl
source $script_dir/clock_guides.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Pins without access
# ----------------------------------------------------------------------

# The router can stop on a pin that has no access point left among the
# kept wires (DRT-1231): on run 17's database a RESET_B pin 1.9 mm from
# the ECO's cells, and on run 20's another RESET_B pin after 20 minutes
# of routing. The pin's net and the nets of every cell within 3 um of its
# cell lose their wires, and the router runs again. The pins that
# stopped any attempt in this build are kept in a file, so a new session
# frees them before it starts.
set ::eco_pin_file $::env(REPORTS_DIR)/${::detail_stem}_drt_pins.txt

proc eco_find_pin {block pin} {
    foreach name [list $pin [string map {\\ ""} $pin]] {
        set cut [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst ne "NULL"} {
            return [list $inst [string range $name [expr {$cut + 1}] end]]
        }
    }
    utl::error FLW 954 "DRT-1231 on $pin, an instance that the database does not hold"
}

proc eco_free_pin {block pin} {
    lassign [eco_find_pin $block $pin] inst mterm
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu 3.0]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set nets [list [[$inst findITerm $mterm] getNet]]
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        foreach iterm [$other getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    set freed [eco_take_wires $nets]
    utl::report "ECO: pin $pin freed, wires taken off $freed nets around it"
}

# The router takes its layers from set_routing_layers (its own
# -bottom_routing_layer stops with DRT-0509 in this OpenROAD): met1 to
# met4, as for global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc eco_detailed_route {block} {
    set log $::env(REPORTS_DIR)/${::detail_stem}_drt.log
    # A violation report every five passes shows where a slow route is
    # stuck while it runs.
    set args [list -output_drc $::env(REPORTS_DIR)/${::detail_stem}_drc.rpt -drc_report_iter_step 5 -verbose 1]
    if {[info exists ::env(OR_SEED)]} { lappend args -or_seed $::env(OR_SEED) }
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        if {![catch {tee -file $log [list detailed_route {*}$args]} message]} {
            return
        }
        set text [read [set channel [open $log]]]
        close $channel
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            utl::error FLW 953 "Detailed routing stopped: $message"
        }
        set channel [open $::eco_pin_file a]
        puts $channel $pin
        close $channel
        utl::report "ECO: attempt $attempt stopped with DRT-1231 at $pin"
        eco_free_pin $block $pin
    }
    utl::error FLW 955 "Detailed routing stopped with DRT-1231 eight times"
}

if {[file exists $::eco_pin_file]} {
    set channel [open $::eco_pin_file]
    foreach pin [lsort -unique [split [string trim [read $channel]] \n]] {
        eco_free_pin $block $pin
    }
    close $channel
}

# ----------------------------------------------------------------------
# Routing and antennas
# ----------------------------------------------------------------------

# The whole block is routed again, so antenna repair runs as in the
# flow's own step, up to its number of rounds. The repair routes the nets
# that get diodes again globally, and clock tree nets among them can go
# back to met1 and met2 (clk_slice0_region27321 with 390 um of met1 after
# the fix stage of trial 28a), so their global routes are moved up again.
eco_detailed_route $block
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    lassign [clock_guides_lift_unrouted $block] lifted lifted_length
    utl::report [format "ECO: antenna round %d, global routes of %d clock tree nets moved up from met1 and met2 (%.0f um)" [expr {$rounds + 1}] $lifted $lifted_length]
    eco_detailed_route $block
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${::detail_stem}_antennas.log

# ----------------------------------------------------------------------
# Port shapes, fill and supplies
# ----------------------------------------------------------------------

source $script_dir/port_min_area.tcl
port_min_area $block
filler_placement $::env(FILL_CELLS)
source $script_dir/supply_connect.tcl
check_placement

if {![design_is_routed]} {
    utl::error FLW 951 "ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
