# ----------------------------------------------------------------------
# branch_balance.tcl
# Clock branches balanced again on the routed database's extraction
# ----------------------------------------------------------------------
#
# Sourced by eco_fix.tcl (both rounds), with the extraction of the
# routed database read and the clocks propagated.
#
# The tree stage (post_cts.tcl) balances its regions on estimated wire
# parasitics: chains of balance stages (clk_balance*, clk_axi_balance*,
# clkbuf_8) go ahead of the spine driver of each faster region, until its
# latest sink is level with the slowest region. Once routed and
# extracted, the regions no longer line up: on the ECO's routed database
# of flow run 22 (extracted as the fix stage reads it), the regions' own
# spread was mostly under 0.1 ns, but their latest sinks lay between
# 2.83 and 4.05 ns at ss_100C_1v60; the packetizer's two regions, with
# three and two balance stages, were the latest (4.005 and 4.034 ns), and
# the power controller's small regions the earliest.
#
# Here each branch is the cell right below the lowest chain of balance
# stages on a sink's path to its clock pin (a spine driver or an SRAM's
# clock driver, or the clk_axi tree's root buffer). A branch can come
# earlier by the delay of each balance stage above it that drives only
# the next one (the stage comes out, its loads join its input net), or
# later by a stage of the same cell put ahead of it. The top is the
# lowest time that every branch can reach with its latest sink, plus
# branch_balance_tolerance; every branch is then moved as late as it can
# go with its latest sink at or before the top, with at most
# branch_balance_add stages added (or, with branch_balance_window, only
# as late as its earliest sink needs). Sinks that the leaf fixes after this
# step move to other leaves (far sinks of slow leaves) are left out of
# the figures.
#
# Each move is timed on the extraction as it stands: a removed stage's
# delay is read off the timing graph, an added stage counts
# branch_balance_stage. A move must not take setup slack from a path
# between the branch and anything else (another branch, a port) below
# branch_balance_margin, or below its own slack where that is less: a
# branch that comes earlier is held by the paths that it captures, one
# that comes later by the paths that it launches, and paths inside the
# branch do not change. Where the whole move would break that, the branch
# moves by as many stages as keep it. A first trial on run 22's ECO
# database without this rule brought the sinks from 2.83-4.04 ns to
# 3.03-3.71 ns but setup from -0.225 to -0.433 ns (line buffer reads into
# the predictor, whose SRAMs it clocked later). The nets that change are
# routed again by the fix stage and extracted in its second round.

# The tree step's stages and those that the fix stage's rounds add
# (fix_balance_*, fix_balance2_*), so that the second round can take out
# what the first one put in.
set ::branch_balance_pattern {^(clk(_axi)?_balance|fix_balance\d*_)\d+$}
set ::branch_balance_prefix fix_balance_
set ::branch_balance_tolerance 0.03
set ::branch_balance_add 3
set ::branch_balance_stage 0.22
set ::branch_balance_cell sky130_fd_sc_hd__clkbuf_8
set ::branch_balance_margin 0.1
# With a window, a branch below the top takes only the stages that bring
# its earliest sink within the window of the top, so that branches are
# not made later than the skew needs.
set ::branch_balance_window ""

proc branch_balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc branch_balance_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

proc branch_balance_is_stage {inst} {
    set base [lindex [split [$inst getName] /] end]
    return [regexp $::branch_balance_pattern $base]
}

# The loads of a net other than antenna diodes.
proc branch_balance_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

proc branch_balance_arrival {inst pin} {
    set value [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return $value
}

# For a sink's clock net: the branch head and the removable stages above
# it (nearest first), or an empty list where no balance stage lies on
# the path.
proc branch_balance_branch {net} {
    set below ""
    set spine ""
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [branch_balance_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[branch_balance_is_stage $inst]} {
            if {$below eq ""} break
            set stages {}
            while {1} {
                set out [[$inst findITerm X] getNet]
                if {[llength [branch_balance_loads $out]] != 1} break
                lappend stages $inst
                set input [branch_balance_input $inst]
                if {$input eq ""} break
                set driver [branch_balance_driver [$input getNet]]
                if {$driver eq ""} break
                set inst [$driver getInst]
                if {![branch_balance_is_stage $inst]} break
            }
            return [list $below $stages]
        }
        set input [branch_balance_input $inst]
        if {$input eq ""} break
        if {$spine eq "" && [regexp {_(spine|sram)\d+$} [$inst getName]]} { set spine $inst }
        set below $inst
        set net [$input getNet]
    }
    # No balance stage on the path: the spine driver can take stages
    # ahead of it, but none can come out.
    if {$spine ne ""} { return [list $spine {}] }
    return {}
}

# How far a branch can move without taking a path between it and the
# rest of the design below branch_balance_margin (or below its own
# slack, where less): the least of (slack - margin) over the paths that
# it captures (side capture, for a move earlier) or launches (side
# launch, for a move later) whose other end lies outside the branch,
# among the paths with less than limit + margin of slack. clock_pins:
# the branch's sink clock pins; member: dict of their cells' names.
proc branch_balance_room {clock_pins member side limit} {
    if {$side eq "capture"} {
        set pins {}
        foreach clock_pin $clock_pins {
            foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
                if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
                lappend pins $pin
            }
        }
        set option -to
    } else {
        set pins $clock_pins
        set option -from
    }
    if {![llength $pins]} { return $limit }
    set room $limit
    foreach end [find_timing_paths $option $pins -path_delay max \
                     -slack_max [expr {$limit + $::branch_balance_margin}] \
                     -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
        set other [get_full_name [get_property $end [expr {$side eq "capture" ? "startpoint" : "endpoint"}]]]
        # A port has no cell; an instance pin's cell is its name up to the
        # last '/'.
        set slash [string last / $other]
        if {$slash >= 0 && [dict exists $member [string range $other 0 [expr {$slash - 1}]]]} continue
        set room [expr {min($room, max(0.0, [get_property $end slack] - $::branch_balance_margin))}]
    }
    return $room
}

# The sinks by branch: a list of three, the entries of each branch
# (head name -> list of {arrival iterm pin}), each branch's head and
# stages (head name -> {head stages}) and the entries on no branch.
proc branch_balance_group {sinks} {
    set memo [dict create]
    set entries [dict create]
    set heads [dict create]
    set unmovable {}
    foreach entry $sinks {
        set net [[lindex $entry 1] getNet]
        set net_name [$net getName]
        if {![dict exists $memo $net_name]} {
            dict set memo $net_name [branch_balance_branch $net]
        }
        set branch [dict get $memo $net_name]
        if {![llength $branch]} {
            lappend unmovable $entry
            continue
        }
        set key [[lindex $branch 0] getName]
        dict set heads $key $branch
        dict lappend entries $key $entry
    }
    return [list $entries $heads $unmovable]
}

# The cumulative delay of a branch's removable stages, nearest first,
# read off the timing graph: {0 d1 d1+d2 ...}, up to the first stage
# without a timed arrival.
proc branch_balance_cuts {stages} {
    set cuts {0.0}
    set sum 0.0
    foreach stage $stages {
        set in [branch_balance_arrival $stage A]
        set out [branch_balance_arrival $stage X]
        if {$in eq "" || $out eq ""} break
        set sum [expr {$sum + $out - $in}]
        lappend cuts $sum
    }
    return $cuts
}

# sinks: list of {arrival iterm pin}, pin the clock pin in the timer. Returns the number of stages removed
# and added.
proc branch_balance {block sinks} {
    lassign [branch_balance_group $sinks] entries heads unmovable_entries
    set unmovable [llength $unmovable_entries]
    set unmovable_top -inf
    foreach entry $unmovable_entries { set unmovable_top [expr {max($unmovable_top, [lindex $entry 0])}] }
    set branches [dict create]
    set cells [dict create]
    dict for {key list} $entries {
        dict set branches $key [lmap entry $list {lindex $entry 0}]
        dict set cells $key [lmap entry $list {lindex $entry 2}]
    }
    # Each branch: earliest and latest sink, and the cumulative delay of
    # its removable stages.
    set table [dict create]
    set floor $unmovable_top
    set floor_key "sinks on no balance stage"
    dict for {key times} $branches {
        lassign [dict get $heads $key] head stages
        set cuts [branch_balance_cuts $stages]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set table $key [list $low $high $cuts [llength $times]]
        if {$high - [lindex $cuts end] > $floor} {
            set floor [expr {$high - [lindex $cuts end]}]
            set floor_key $key
        }
    }
    set top [expr {$floor + $::branch_balance_tolerance}]
    utl::report [format "FIX: branch balance over %d branches, top %.3f ns, set by %s" [dict size $table] $top $floor_key]
    if {$unmovable} {
        utl::report [format "FIX: %d sinks on no balance stage and no spine, latest %.3f ns" $unmovable $unmovable_top]
    }
    set removed 0
    set added 0
    set new_low inf
    set new_high -inf
    set count 0
    dict for {key state} $table {
        lassign $state low high cuts size
        lassign [dict get $heads $key] head stages
        # As late as possible with the latest sink at or before the top.
        set shift 0.0
        set remove 0
        set add 0
        set member [dict create]
        foreach pin [dict get $cells $key] { dict set member [file dirname [get_full_name $pin]] 1 }
        set held ""
        if {$high > $top} {
            for {set k 1} {$k < [llength $cuts]} {incr k} {
                if {$high - [lindex $cuts $k] <= $top} break
            }
            set remove [expr {min($k, [llength $cuts] - 1)}]
            set room [branch_balance_room [dict get $cells $key] $member capture [lindex $cuts $remove]]
            while {$remove > 0 && [lindex $cuts $remove] > $room} {
                incr remove -1
                set held [format " (held by setup: %.3f ns of room)" $room]
            }
            set shift [expr {-[lindex $cuts $remove]}]
        } else {
            set add [expr {min($::branch_balance_add, int(floor(($top - $high) / $::branch_balance_stage)))}]
            if {$::branch_balance_window ne ""} {
                set short [expr {$top - $::branch_balance_window - $low}]
                set add [expr {$short > 0.0 ? min($add, int(ceil($short / $::branch_balance_stage))) : 0}]
            }
            if {$add} {
                set room [branch_balance_room [dict get $cells $key] $member launch [expr {$add * $::branch_balance_stage}]]
                while {$add > 0 && $add * $::branch_balance_stage > $room} {
                    incr add -1
                    set held [format " (held by setup: %.3f ns of room)" $room]
                }
            }
            set shift [expr {$add * $::branch_balance_stage}]
        }
        set new_low [expr {min($new_low, $low + $shift)}]
        set new_high [expr {max($new_high, $high + $shift)}]
        if {!$remove && !$add} {
            if {$held ne ""} { utl::report [format "FIX: branch %s (%d sinks, %.3f to %.3f ns) stays%s" $key $size $low $high $held] }
            continue
        }
        for {set k 0} {$k < $remove} {incr k} {
            set stage [lindex $stages $k]
            set input_net [[branch_balance_input $stage] getNet]
            set output_net [[$stage findITerm X] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $input_net }
            }
            # eco_fix.tcl destroys the stage and its net after global
            # routing.
            fix_drop_cell $stage $output_net
            incr removed
        }
        set input [branch_balance_input $head]
        lassign [$head getLocation] x y
        for {set k 0} {$k < $add} {incr k} {
            set name "$::branch_balance_prefix[incr ::branch_balance_count]"
            insert_buffer -buffer_cell $::branch_balance_cell -net [get_nets [[$input getNet] getName]] \
                -load_pins [get_pins "[$head getName]/[[$input getMTerm] getName]"] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net
            incr added
        }
        incr count
        utl::report [format "FIX: branch %s (%d sinks, %.3f to %.3f ns): %s%s" $key $size $low $high \
            [expr {$remove ? "$remove balance stages out ([format %.3f [lindex $cuts $remove]] ns)" : "$add stages added"}] $held]
    }
    utl::report [format "FIX: %d branches moved, %d stages out, %d in; branch sinks expected from %.3f to %.3f ns" \
        $count $removed $added $new_low $new_high]
    return [list $removed $added]
}
set ::branch_balance_count 0
