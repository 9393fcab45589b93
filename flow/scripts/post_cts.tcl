# ----------------------------------------------------------------------
# post_cts.tcl
# Spine drivers, branch balance and port budgets
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Spine drivers
# ----------------------------------------------------------------------

# The tree builder moves the driver of each tap net to the root of the
# tree that it builds, which left the gate driving every spine. The
# drivers go back beside their gate.
foreach place $::clock_spine_places {
    lassign $place name x y
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement

# Clock wires keep the platform's met3 estimate. Flow run 22 estimated
# them as met4 wires (0.148 fF/um against 0.215), since run 21's 2.1 mm
# spines to the direct regions had read 0.86 ns with met3's values and
# 0.45 ns once extracted. The direct regions' estimates before balance
# hardly moved (mean 2.844 against 2.850 ns), the target fell from 3.708
# to 3.578 ns, and once routed a pixel port register came out at
# 2.722 ns (run 21: 2.807) with the latest sink at 3.922 ns, so the
# setting was taken out. Why the direct regions come out early is not
# yet found.
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------

# Leaf nets of a branch, found through the clock buffers below its root.
proc leaf_drivers {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list [$block findNet $root_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set below 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            # Dummy loads of the tree builder drive nothing.
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
                set below 1
            }
        }
        if {!$below} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
            }
        }
    }
    return $leaves
}

# The tree builder balances each regional tree alone. Each faster region
# gets clkbuf_8 stages ahead of its spine driver, so that the driver still
# drives the spine, until its latest sink is level with the slowest region
# at the slow corner. Sinks are timed, not leaf outputs, because an SRAM
# spine has up to 0.5 ns of wire after its driver.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

proc branch_latency {root_name} {
    set latest 0.0
    foreach leaf [leaf_drivers $root_name] {
        set output [$leaf findITerm X]
        if {$output eq "NULL"} { set output [$leaf findITerm GCLK] }
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
            set vertex [lindex [$pin vertices] 0]
            set paths [$vertex path_iterator rise max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ slow \S+ \S+ \^} [$path tag]]} {
                    set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
                }
            }
            $paths finish
        }
    }
    return $latest
}

sta::worst_slack_cmd max
set latencies {}
foreach root $::clock_branch_nets {
    dict set latencies $root [branch_latency $root]
}
set target [tcl::mathfunc::max {*}[dict values $latencies]]
set stage_delay 0.23
dict for {root latency} $latencies {
    set stages [expr {int(round(($target - $latency) / $stage_delay))}]
    utl::report [format "Branch %s: %.3f ns, %d balance stages" $root $latency $stages]
    set driver [lindex [lmap iterm [[$block findNet $root] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set spine_input [get_pins [get_full_name [get_cells [$driver getName]]]/A]
    for {set i 0} {$i < $stages} {incr i} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_full_name [get_nets -of_objects $spine_input]] \
            -load_pins $spine_input -buffer_name clk_balance -net_name clk_balance_net
    }
}

# One tester clock drives both clock pins in shift mode, and the clk_axi
# crossings with clk_core are timed as synchronous in func mode, so the
# clk_axi tree is delayed at its root until its latest sink is level too.
set axi_loads {}
foreach iterm [[$block findNet clk_axi] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend axi_loads [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
    }
}
for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set axi_latency [branch_latency clk_axi]
    if {$axi_latency <= 0.0} {
        utl::error FLW 960 "No clk_axi sink arrival found for the balance"
    }
    set stages [expr {int(floor(($target - $axi_latency) / $stage_delay + 0.25))}]
    utl::report [format "Branch clk_axi: %.3f ns, %d balance stages" $axi_latency $stages]
    if {$stages < 1} break
    for {set i 0} {$i < $stages} {incr i} {
        set stage [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net clk_axi -load_pins $axi_loads \
            -buffer_name clk_axi_balance -net_name clk_axi_balance_net]
        set axi_loads [list [get_pins [get_full_name $stage]/A]]
    }
    estimate_parasitics -placement
}
detailed_placement

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# the SDC finds only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The flow's own repair after the tree is skipped, because it would run
# before the SDC above has set the port budgets from the built tree.

# Detailed routing detoured long nets in the crowded slices (a 0.9 mm
# span ran 2.6 mm in run 17), so nets over 600 um get repeaters, as the
# ECO stage gives them on the routed database. This is done here, since
# after antenna repair at global routing repair_design with a wire length
# limit stopped with EST-0104.
log_cmd repair_design -verbose -max_wire_length 600 \
    -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

report_worst_slack -max
report_worst_slack -min
repair_timing_helper {*}[expr {[info exists ::env(CTS_REPAIR_ARGS)] ? $::env(CTS_REPAIR_ARGS) : ""}]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
