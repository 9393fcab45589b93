# ----------------------------------------------------------------------
# eco_route.tcl
# Scripted ECO on the routed database: repair on global routing's estimates
# ----------------------------------------------------------------------
#
# Run by the Makefile's eco target after the flow's detailed routing and
# fill and after eco_extract.tcl, in the flow's environment (its 'run'
# target). Reads 5_3_fillcell.odb, reports its slack with the SPEF of
# each corner, and writes 5_4_eco_grt.odb, from which eco_detail.tcl
# routes and writes 5_route.odb, which the flow's finishing steps read.
#
# The round, in order:
#   1. the scan_out gates (scan_out_gate.tcl) that a database routed
#      before the stitch gated each scan_out still lacks;
#   2. a buffer at each scan port that meets logic without one;
#   3. a clock buffer beside the sinks of each register clock net whose
#      driver lies far from them and is not a leaf of the tree builder,
#      and spare flops moved off clock leaves that drive no functional
#      flop (spare_clocks.tcl);
#   4. the wires of every signal net taken off and the whole block
#      routed again globally, with the flow's antenna diodes in place;
#   5. repair_design, then setup and hold repair, on those global
#      routing estimates with the fitted layer capacitance, which the
#      resizer keeps current for every net that it adds or changes.
#      Flow run 17 left +0.001 ns of setup at global routing and
#      -1.991 ns once extracted, since antenna repair and detailed
#      routing came after its repair; run 21 repaired on the SPEF, where
#      new nets have no parasitics, and its small repeaters on routed
#      wire read -6.749 ns at sign-off;
#   6. legalization, then further rounds of repair and legalization
#      while legalization leaves misses, three rounds at most, and the
#      whole block routed again globally, without overflow;
#   7. in eco_detail.tcl: detailed routing of the whole block, antenna
#      repair, port shapes lengthened to their layer's minimum area
#      (port_min_area.tcl), fill and supply connection.
#
# Every change is found by comparing each cell's master, place and nets
# before and after the edits, so pin swaps, clones and removed buffers
# count as well as new cells.

source $::env(SCRIPTS_DIR)/load.tcl
# The flow's padding is read before the route stage's variables are
# trimmed to its own; a flow without it pads nothing.
set eco_padding [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# The flow's steps bar the platform's unusable cells themselves; without
# this the repair picked a probe cell whose output lies on met5 (GRT-0029).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set script_dir [file dirname [info script]]
source $script_dir/scan_out_gate.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Parasitics and the starting point
# ----------------------------------------------------------------------

proc eco_report {label} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set tns [sta::total_negative_slack -max]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    utl::report [format "ECO %s: setup %.3f ns (TNS %.2f), hold %.3f ns, %d slew and %d capacitance violations" \
        $label $setup $tns $hold $slews $caps]
}

# The starting point with extracted parasitics, for the record.
foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 952 "No extracted parasitics $spef (eco_extract.tcl runs first)"
    }
    read_spef -corner $corner $spef
}
eco_report "extracted"

# The repair runs on global routing's estimates with the fitted layer
# capacitance of pre_global_route.tcl, for every net alike. Run 21's
# round repaired on the SPEF, in which the nets that the round adds or
# splits have no parasitics (OpenROAD's resizer stops with EST-0104
# when placement estimates are mixed with a SPEF): it put clkbuf_1 and
# buf_2 repeaters on up to 185 fF of routed wire, and sign-off read
# -6.749 ns where the round had read +0.055. On run 21's routed
# database these estimates read -0.479 ns (TNS -35.13) against -0.542
# (TNS -8.92) extracted, and new or changed nets are routed again
# globally as the resizer edits them. The repair comes before the scan
# edits below, which change nets outside the resizer: with the edits
# between the estimates and the repair, repair_design stopped with
# EST-0104 (inconsistent parasitics state), and with the estimates after
# the edits and the removal of fillers they read +1.317 ns and the
# resizer stopped with RSZ-0074 (no global route to a pin); both were
# trials on run 21's database.

# ----------------------------------------------------------------------
# Change tracking
# ----------------------------------------------------------------------

# Each cell's master, place, orientation and nets by pin; each port's net.
proc eco_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    set ports [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list $cells $ports]
}

# Compares two snapshots. Returns the cells that are new or changed master
# or place (these are legalized) and the nets whose pins changed (these are
# routed again).
proc eco_changes {before after} {
    lassign $before cells_before ports_before
    lassign $after cells_after ports_after
    set moved {}
    set nets [dict create]
    dict for {name state} $cells_after {
        lassign $state master location orient pin_nets
        if {![dict exists $cells_before $name]} {
            lappend moved $name
            foreach net $pin_nets { dict set nets $net 1 }
            continue
        }
        lassign [dict get $cells_before $name] old_master old_location old_orient old_nets
        if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient} {
            lappend moved $name
            foreach net [concat $pin_nets $old_nets] { dict set nets $net 1 }
        } elseif {$pin_nets ne $old_nets} {
            foreach net [concat $pin_nets $old_nets] { dict set nets $net 1 }
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            foreach net [lindex $state 3] { dict set nets $net 1 }
        }
    }
    dict for {name net} $ports_after {
        set old [expr {[dict exists $ports_before $name] ? [dict get $ports_before $name] : ""}]
        if {$net ne $old} {
            dict set nets $net 1
            dict set nets $old 1
        }
    }
    dict unset nets ""
    return [list $moved [dict keys $nets]]
}

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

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

# The signoff rules want a buffer at each port that switches. The flow's
# buffer_ports gives none to a port that the RTL leaves unread or ties,
# and the scan stitch connects those afterwards. A port buffer goes in
# beside the port wherever the port's net meets anything but one buffer.
set ::eco_port_buffer_master sky130_fd_sc_hd__buf_4

proc eco_port_buffer {block port} {
    set net [$port getNet]
    if {$net eq "NULL"} { return "" }
    # Antenna diodes on the port's net don't count as logic.
    set iterms [lsearch -all -inline -not -regexp [lmap iterm [$net getITerms] {
        list $iterm [[[$iterm getInst] getMaster] getName]
    }] {__diode_}]
    set iterms [lmap pair $iterms {lindex $pair 0}]
    if {[llength $iterms] == 1 && [eco_is_buffer [[lindex $iterms 0] getInst]]} {
        set inst [[lindex $iterms 0] getInst]
        if {[[$inst findITerm X] getNet] ne "NULL" || [$port getIoType] eq "INPUT"} { return "" }
    }
    if {![llength $iterms]} { return "" }
    set master [[ord::get_db] findMaster $::eco_port_buffer_master]
    set name "scan_port_buf_[regsub -all {[\[\]]} [$port getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    lassign [scan_out_gate_site $block $port $master] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "${name}_net"]
    if {[$port getIoType] eq "INPUT"} {
        # The port keeps its net, which now reaches only the buffer and
        # any diode on it.
        foreach iterm $iterms { $iterm connect $new_net }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
    } else {
        $port connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
    }
    return $buffer
}

# ----------------------------------------------------------------------
# The round
# ----------------------------------------------------------------------

# The antenna violations that the flow's own rounds left, for the record.
utl::report "ECO: [check_antennas] antenna violations before the round"

set before [eco_snapshot $block]
remove_fillers

# 1. scan_out gates
set missing {}
for {set k 0} {$k < 8} {incr k} {
    if {[$block findInst [scan_out_gate_name $k]] eq "NULL"} { lappend missing $k }
}
if {[llength $missing]} {
    utl::report "ECO: scan_out gates to add on chains $missing"
    set enable_nets [eco_enable_nets $block]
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
        utl::report [format "ECO: chain %d  A %s  B %s (sink %.0f um away)  X drives %s" \
            $k [$q_net getName] [$enable_net getName] [ord::dbu_to_microns $gap] [$out_net getName]]
    }
} else {
    utl::report "ECO: every scan_out is gated"
}

# 2. scan port buffers
foreach port [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[\d+\]$} [$port getName]]} continue
    set buffer [eco_port_buffer $block $port]
    if {$buffer ne ""} {
        utl::report "ECO: port buffer [$buffer getName] on [$port getName]"
    }
}

# 3. clock leaves far from their driver. Up to run 20 the tree hung
# regions of 16 sinks or fewer straight on their spine buffer at the die
# centre, and the SRAM clock feeds ran there too: on flow run 17 such a net reached
# pixel port registers 1.6 mm away, whose clock pins then saw up to
# 797 ps of slew at tt_025C_1v80 against the 150 ps of the sign-off
# rules. Each register clock net whose driver lies more than
# ECO_CLOCK_REACH um from its sinks' centre gets a clock buffer at that
# centre, which then drives all of them.
set eco_clock_reach [expr {[info exists ::env(ECO_CLOCK_REACH)] ? $::env(ECO_CLOCK_REACH) : 300}]
set clock_sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend clock_sinks [[$iterm getNet] getName] $pin
}
set clock_buffers 0
dict for {net_name pins} $clock_sinks {
    set net [$block findNet $net_name]
    set driver [eco_net_driver $net]
    if {$driver eq ""} continue

    # The tree builder balances its own leaves. A stage added below five
    # of them made run 21's rate-buffer capture registers 0.3 to 0.5 ns
    # later than the rest (insertion 4.245 ns, skew 1.438 ns extracted),
    # so only nets that no tree buffer drives are buffered here.
    if {[regexp {^clkbuf_} [[$driver getInst] getName]]} continue
    set sx 0
    set sy 0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set cx [expr {$sx / [llength $pins]}]
    set cy [expr {$sy / [llength $pins]}]
    lassign [[$driver getInst] getLocation] dx dy
    set reach [ord::dbu_to_microns [expr {abs($dx - $cx) + abs($dy - $cy)}]]
    if {$reach <= $eco_clock_reach} continue
    set cell [expr {[llength $pins] > 16 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    set name "eco_clkbuf_$clock_buffers"
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
        -buffer_name $name -net_name ${name}_net
    incr clock_buffers
    utl::report [format "ECO: %s (%s) on %s for %d sinks %.0f um from the driver" \
        $name $cell $net_name [llength $pins] $reach]
}
utl::report "ECO: $clock_buffers clock buffers near far sinks"

# Spare flops that the tree builder left on leaves of their own move to
# the leaf of a nearby functional flop (spare_clocks.tcl).
source $script_dir/spare_clocks.tcl
lassign [spare_clocks_rehang $block] spares_moved spares_kept buffers_removed
utl::report "ECO: $spares_moved spare flops onto functional leaves, $spares_kept kept (none near), $buffers_removed clock buffers removed"

# 4. routing. Every signal net loses its wires and the whole block is
# routed again globally, as in the flow's own step, with the antenna
# diodes of the flow's rounds in place. Run 21's ECO routed only the
# changed nets again, around the kept wires, and they detoured: on a
# trial on run 21's database, 68 of them gained over 50 fF once routed
# (u_quant's _05141_, 70 um between its pins, went from 19 to 114 fF and
# a slew of 5.9 ns), and extraction read -2.902 ns where the estimates
# had read -0.129 ns. A repair on the first global route's estimates
# followed by a new one (a second trial) read -0.287 ns with 127 slew
# misses on the new routes, so the repair runs on the new global route.
source $script_dir/fastroute.tcl
source $script_dir/pre_global_route.tcl
source $script_dir/eco_wires.tcl
set destroyed [eco_take_wires [$block getNets]]
utl::report "ECO: wires taken off $destroyed nets"
global_route -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
eco_report "global route estimate"

# 5. repair on global routing's estimates, which the resizer keeps
# current for every net that it adds or changes.
# The platform asks for sizing within a cell's footprint. Here every
# changed cell is legalized anyway, so the repair may change a cell's
# width. Slew and capacitance are repaired with 20% to spare. Global
# routing's estimates see detoured nets at their routed length, so no
# wire length limit applies here: with one of 600 um, the trial on run
# 21's database found 898 long wires, inserted 1,034 buffers and took
# setup from -0.479 to -1.231 ns (TNS -187.75) before setup repair.
set ::env(MATCH_CELL_FOOTPRINT) 0
log_cmd repair_design -verbose -slew_margin 20 -cap_margin 20
eco_report "after repair_design"
# Global routing's estimates read run 21's worst setup path 0.063 ns
# better and hold 0.056 ns better than extraction, so setup is repaired
# with 0.15 ns and hold with 0.1 ns to spare.
repair_timing_helper -setup -setup_margin 0.15
eco_report "after setup repair"
repair_timing_helper -hold -hold_margin 0.1
eco_report "after hold repair"

# 6. legalization, then further rounds of repair and legalization. On
# run 21's database the first legalization (with
# unchanged cells locked) took setup from +0.014 to -0.321 ns (TNS
# -1.91) and left 14 slew and 6 capacitance misses, on global routing's
# estimates.
set_placement_padding -global -left $eco_padding -right $eco_padding
source $script_dir/placement_padding.tcl

# Legalizes the placement, moving the named cells and their neighbours as
# detailed placement needs, and routes the nets of every moved cell
# again globally, so that the estimates follow. The whole block is
# routed again in detail afterwards, so no cell needs to stay where it
# is. With every other cell locked, the trial on run 21's database
# moved new cells far from their nets: setup went from +0.097 to
# -0.815 ns in the second legalization.
# The incremental global route after a legalization may end with
# overflow: on run 30's database the second round's did (GRT-0116 stopped
# the stage with setup at +0.001 ns on the estimates). These in-between
# routes only feed the estimates, so they accept overflow; the last
# word is the whole global route after the rounds, which must end
# without any.
proc eco_legalize {} {
    global_route -start_incremental
    detailed_placement
    grt::set_allow_congestion 1
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

lassign [eco_changes $before [eco_snapshot $block]] moved touched
utl::report "ECO: [llength $moved] cells new or changed, [llength $touched] nets to route again"
eco_legalize
eco_report "after legalization"

# Each legalization costs a little again, so repair and legalization
# repeat, at most ECO_ROUNDS (3) times, until legalization leaves no
# setup, slew or capacitance miss on the estimates. On the trial on run
# 21's database the second round ended at -0.070 ns with one slew and
# four capacitance misses.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
for {set round 2} {$round <= $eco_rounds} {incr round} {
    if {[sta::worst_slack -max] >= 0 && [sta::max_slew_violation_count] == 0
        && [sta::max_capacitance_violation_count] == 0} break
    set legalized [eco_snapshot $block]
    log_cmd repair_design -verbose -slew_margin 20 -cap_margin 20
    repair_timing_helper -setup -setup_margin 0.15
    repair_timing_helper -hold -hold_margin 0.1
    eco_report "after repair round $round"
    lassign [eco_changes $legalized [eco_snapshot $block]] moved_again
    utl::report "ECO: repair round $round changed [llength $moved_again] cells"
    eco_legalize
    eco_report "after legalization round $round"
}
source $script_dir/supply_connect.tcl

# The whole block routed again globally from its legalized placement,
# with overflow not allowed: detailed routing starts only from a global
# route without overflow, and these are its guides. The slack of this
# route is recorded; the fix stage (eco_fix.tcl) repairs what is left
# on the extracted parasitics of the detailed routes.
grt::set_allow_congestion 0
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
eco_report "whole global route"

# Cells new, changed or moved, for the record.
lassign [eco_changes $before [eco_snapshot $block]] moved touched
utl::report "ECO: after legalization [llength $moved] cells new or changed, [llength $touched] nets to route again"

# Detailed routing, antenna repair, port shapes and fill follow in a
# session of their own (eco_detail.tcl), which can be run again from here.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
