# ----------------------------------------------------------------------
# clock_trunk.tcl
# clk_core trunk, root spines and regional tree nets
# ----------------------------------------------------------------------

source [file dirname [info script]]/placement_padding.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {[$die xMin] + [$die dx] / 2}]]
set centre_y [ord::dbu_to_microns [expr {[$die yMin] + [$die dy] / 2}]]

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# A large buffer under the north pin drives the trunk down the centre
# gap to the root, where it feeds the three gates and the free branch.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]

# insert_buffer appends a number to the names it is given.
set trunk [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk_core \
    -location [list $pin_x [expr {$pin_y - 40}]] \
    -buffer_name clk_core_trunk -net_name clk_core_trunk_net]
set trunk_net [get_nets -of_objects [get_pins [get_full_name $trunk]/X]]

set gate_pins {}
set free_pins {}
foreach pin [get_pins -of_objects $trunk_net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[regexp {u_clk_ctrl[./]u_gate_\w+[./]u_icg/CLK$} [get_full_name $pin]]} {
        lappend gate_pins $pin
    } else {
        lappend free_pins $pin
    }
}
if {[llength $gate_pins] != 3} {
    utl::error FLW 940 "clk_core reaches [llength $gate_pins] clock gates instead of three"
}

# The ungated sinks hang on a buffer beside the gates, which stands in for
# the gate delay so the four branches start level.
set free [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_full_name $trunk_net] -load_pins $free_pins \
    -location [list [expr {$centre_x - 20}] $centre_y] \
    -buffer_name clk_core_free -net_name clk_core_free_net]
set free_net [get_nets -of_objects [get_pins [get_full_name $free]/X]]

# ----------------------------------------------------------------------
# Root spines
# ----------------------------------------------------------------------

# Sinks of a branch split in halves across their longer side, at the
# median, until each region is small enough for a two-level tree.
proc split_sinks {sinks most widest} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $most && max($width, $height) <= $widest} {
        return [list $sinks]
    }
    if {[llength $sinks] < 2} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $most $widest] \
        [split_sinks [lrange $sorted $half end] $most $widest]]
}

# A spine driver goes out from its branch root toward its region, at most
# 150 um, so that the spines leave the root from every side. Stacked in
# columns beside the root they overflowed global routing there (run 13).
proc toward {root_x root_y x y} {
    set dx [expr {double($x - $root_x)}]
    set dy [expr {double($y - $root_y)}]
    set distance [expr {hypot($dx, $dy)}]
    set reach [expr {min([ord::microns_to_dbu 150], $distance)}]
    if {$distance < 1.0} { return [list $root_x $root_y] }
    return [list [expr {int($root_x + $dx * $reach / $distance)}] [expr {int($root_y + $dy * $reach / $distance)}]]
}

set branch_nets [list [get_full_name $free_net]]
foreach pin $gate_pins {
    lappend branch_nets [get_full_name [get_nets -of_objects [get_pins [regsub {/CLK$} [get_full_name $pin] /GCLK]]]]
}

# Every region gets its own spine driver beside the branch root. It is a
# buf_16, since the tree builder skips a net that a clkbuf already drives,
# and it moves the driver of each tap net to the root of that tree, so
# post_cts.tcl puts the drivers back at the places kept here.
set ::clock_branch_nets {}
set ::clock_spine_places {}
foreach branch $branch_nets {
    set driver [lindex [lmap iterm [[$block findNet $branch] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$driver getLocation] root_x root_y

    set sinks {}
    set macros {}
    foreach iterm [[$block findNet $branch] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macros [$iterm getInst] $iterm
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] [[$iterm getMTerm] getName]]
    }

    set spine_pins {}
    foreach region [split_sinks $sinks $::env(CLOCK_REGION_SINKS) [ord::microns_to_dbu $::env(CLOCK_REGION_SIZE)]] {
        set pins [lmap sink $region {get_pins "[get_full_name [get_cells [[lindex $sink 0] getName]]]/[lindex $sink 3]"}]
        # A region of a few sinks, such as the port registers at the die
        # edge, hangs on its spine with no tree, since a tree of two
        # levels below a long spine made it the latest region (run 13).
        set kind [expr {[llength $pins] <= $::env(CLOCK_DIRECT_SINKS) ? "direct" : "region"}]
        set spine [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $branch -load_pins $pins \
            -buffer_name ${branch}_spine -net_name ${branch}_${kind}]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap sink $region {lindex $sink 1}]] / [llength $region]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap sink $region {lindex $sink 2}]] / [llength $region]}]

        # A direct region lies up to 2.2 mm from its spine driver. Driven
        # over that wire, its clock pins saw up to 797 ps of slew at the
        # typical corner (run 17), so a clkbuf_8 at the sinks drives them.
        if {$kind eq "direct"} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
                -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $spine]/X]]] -load_pins $pins \
                -location [list [ord::dbu_to_microns $mean_x] [ord::dbu_to_microns $mean_y]] \
                -buffer_name ${branch}_leaf -net_name ${branch}_leaf_net
        }
        lappend ::clock_spine_places [list [get_full_name $spine] {*}[toward $root_x $root_y $mean_x $mean_y]]
        lappend ::clock_branch_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $spine]/X]]]
        lappend spine_pins [get_pins [get_full_name $spine]/A]
    }

    # An SRAM's clock pins get a spine of their own with no tree below it.
    # Hung on register leaves, their port 1 pins, which face the core edge
    # 400 to 730 um from any leaf, made those leaves up to 0.9 ns late.
    dict for {macro iterms} $macros {
        set pins [lmap iterm $iterms {get_pins "[get_full_name [get_cells [$macro getName]]]/[[$iterm getMTerm] getName]"}]
        set spine [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $branch -load_pins $pins \
            -buffer_name ${branch}_sram -net_name ${branch}_sram_net]
        lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y

        # The two clock pins sit at opposite corners of the macro, so each
        # gets a clkbuf_8 of its own beside it, for the same reason as a
        # direct region.
        set spine_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $spine]/X]]]
        foreach iterm $iterms pin $pins {
            lassign [$iterm getAvgXY] found leaf_x leaf_y
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $spine_net -load_pins $pin \
                -location [list [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y]] \
                -buffer_name ${branch}_sram_leaf -net_name ${branch}_sram_leaf_net
        }
        lappend ::clock_spine_places [list [get_full_name $spine] {*}[toward $root_x $root_y $pin_x $pin_y]]
        lappend ::clock_branch_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $spine]/X]]]
        lappend spine_pins [get_pins [get_full_name $spine]/A]
    }

    # A gate that fed all the buf_16 inputs itself would take over 1 ns, so
    # a clkbuf_16 beside it feeds each group of eight spines.
    # Each feed sits halfway out toward the drivers that it feeds.
    if {[llength $spine_pins] <= 4} continue
    set driver_places [lrange $::clock_spine_places end-[expr {[llength $spine_pins] - 1}] end]
    for {set first 0} {$first < [llength $spine_pins]} {incr first 8} {
        set group [lrange $driver_places $first [expr {$first + 7}]]
        set feed [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $branch \
            -load_pins [lrange $spine_pins $first [expr {$first + 7}]] \
            -buffer_name ${branch}_feed -net_name ${branch}_feed_net]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]] / [llength $group]}]
        lappend ::clock_spine_places [list [get_full_name $feed] [expr {($root_x + $mean_x) / 2}] [expr {($root_y + $mean_y) / 2}]]
    }
}

# ----------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------

set tree_nets [concat [lsearch -all -inline -not -regexp $::clock_branch_nets {_sram|_direct}] clk_axi]
utl::report "Clock tree nets: $tree_nets"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -clk_nets $tree_nets \
    -buf_list $::env(CTS_BUF_LIST) -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE)]

