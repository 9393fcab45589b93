# ----------------------------------------------------------------------
# clock_trunk.tcl
# clk_core trunk to the root and clock tree nets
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
    -buffer_name clk_core_trunk -net_name clk_core_trunk]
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
# the gate delay so the four branches start level. It is a plain buf_8,
# since the tree builder skips a net that a clkbuf already drives.
set free [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_full_name $trunk_net] -load_pins $free_pins \
    -location [list [expr {$centre_x - 20}] $centre_y] \
    -buffer_name clk_core_free -net_name clk_core_free]
set free_net [get_nets -of_objects [get_pins [get_full_name $free]/X]]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked them
# early. Their clock pins leave the nets now and join the nearest leaf of
# the register tree once it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term {clk0 clk1} {
        set iterm [$inst findITerm $term]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------

set tree_nets [list [get_full_name $free_net] clk_axi]
foreach pin $gate_pins {
    set gclk [get_nets -of_objects [get_pins [regsub {/CLK$} [get_full_name $pin] /GCLK]]]
    lappend tree_nets [get_full_name $gclk]
}
utl::report "Clock tree nets: $tree_nets"
set ::clock_branch_nets [lrange $tree_nets 0 0]
lappend ::clock_branch_nets {*}[lrange $tree_nets 2 end]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -clk_nets $tree_nets \
    -buf_list $::env(CTS_BUF_LIST) -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
