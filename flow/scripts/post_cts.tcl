# ----------------------------------------------------------------------
# post_cts.tcl
# SRAM clock pins on the tree and port budgets
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock pins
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

foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e18
    foreach leaf [leaf_drivers $root_name] {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect [[$best findITerm X] getNet]
    utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um away"
}

# ----------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------

# The tree builder balances each branch of clk_core alone. The free branch
# and any fast gated branch get clkbuf_8 stages at their root until their
# latest leaf is level with the slowest branch at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

proc branch_latency {root_name} {
    set latest 0.0
    foreach leaf [leaf_drivers $root_name] {
        set pin [get_pins [get_full_name [get_cells [$leaf getName]]]/[expr {[$leaf findITerm X] ne "NULL" ? "X" : "GCLK"}]]
        foreach side {max} {
            set vertex [lindex [$pin vertices] 0]
            set paths [$vertex path_iterator rise $side]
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
    set net $root
    set driver [lindex [lmap iterm [[$block findNet $root] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$driver getLocation] x y
    for {set i 0} {$i < $stages} {incr i} {
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + ($i + 1) * 2720}]]] \
            -buffer_name clk_balance -net_name clk_balance]
        set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
    }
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
