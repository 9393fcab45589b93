# ----------------------------------------------------------------------
# eco_fix.tcl
# Last fixes on the ECO's routed database, timed with its extraction
# ----------------------------------------------------------------------
#
# Run by the Makefile's fix target, in the flow's environment (its 'run'
# target), in four rounds. Round 1 reads the ECO's routed database
# 5_5_eco.odb with its extraction (eco_extract.tcl: 5_6_fix_slow.spef and
# 5_6_fix_fast.spef) and writes 5_6_fix_grt.odb, in which the nets that
# the fixes touch have new global routes and no wires; eco_detail.tcl
# then routes them in detail. Round 2 (FIX_ROUND=2, with FIX_IN,
# FIX_STEM and FIX_OUT naming its database, extraction stem and output)
# reads round 1's routed database with its own extraction, since the
# nets routed again in round 1 are only known once extracted, and makes
# the branch balance, the clock leaf fixes and the electrical, setup and
# hold fixes again; where it changes nothing it writes no database, and
# round 1's routed database stands. Rounds 3 and 4 (FIX_ROUND=3 and 4)
# do the same, each on the round before's result. The nets of a resized
# or moved cell are routed again, and a round times them with their old
# wire: on run 30, round 2 ended at +0.022 ns and sign-off read
# -0.320 ns on its routed result; round 3 ended at +0.209 ns and
# sign-off read -0.164 ns, where the input net of place16692, which the
# round had sized from buf_8 to buf_12, went from 16 to 43 fF once
# routed again; round 4 ended at +0.042 ns and sign-off read +0.048 ns.
#
# Closing rounds (FIX_CLOSE=1, rounds 5 and 6) read the routed result of
# the round before with its own extraction, as the later rounds do, and
# repair only what that extraction shows: pins over a slew or
# capacitance limit, setup paths below zero and hold paths below the
# hold margin. They balance no branch and move no clock route up, so a
# closing round that finds nothing writes no database and the stage
# ends on a result that its own timer has read. Without them the last
# round's sizing and routing, the new routes of its touched nets and
# the coupling that these add to the nets beside them, were never read
# by the stage.
#
# Why a stage of its own: the ECO stage routes the whole block again
# and then leaves misses that only its extraction shows. On flow run 22
# (the sign-off report of its final database):
#   - clock pin slew at tt_025C_1v80 over the 150 ps of the sign-off
#     rules at 115 clock pins, on 25 leaf nets whose sinks spread over
#     300 to 920 um (ss_100C_1v60 slew up to 0.64 ns; at tt the slew
#     was the ss slew divided by 1.47 to 1.64);
#   - port registers of the pixel inputs up to 0.68 ns earlier than the
#     mean clock arrival of the clock's registers, against 0.5 ns;
#   - setup -0.225 ns at 3 endpoints, one of them a line buffer read
#     through eleven clkbuf_2 repeaters.
# Each fix below is local and keeps every other wire, so that the
# extraction that chose it still holds for the rest of the block.
#
# The fixes, in order (0a, 1 and 1b in round 1 only):
#   0a. regional tree roots out of the slowest branches, whose spine
#      drivers then drive the leaves (fix_root_bypass);
#   0. clock branches balanced again on the extraction: balance stages
#      out of late branches and in ahead of early ones, as far as setup
#      allows and the skew window needs (branch_balance.tcl, both
#      rounds);
#   1. port registers that the clock reaches early: a chain of clock
#      buffers in front of their leaf driver (fix_port_skew);
#   1b. SRAMs whose read paths fail: a balance stage off their own clock
#      branch, so they are clocked earlier (fix_sram_skew);
#   2. clock leaves whose sinks see too much slew: sinks far from the
#      leaf buffer move to a nearer leaf behind the same clock gate, and
#      small leaf buffers become clkbuf_16 (fix_clock_leaves);
#   3. drivers of nets over a slew or capacitance limit sized up, and
#      an SRAM output over its limit buffered at its pin (fix_electrical);
#   4. setup: cells on failing paths sized up, with no buffer added or
#      removed, so that every net keeps its extracted wire;
#   5. hold repair on the result;
#   6. clock buffers left without sinks removed; legalization with every
#      unchanged cell held in place; the nets of every new, changed or
#      moved cell lose their wires, and those whose global routes no
#      longer reach their pins get new ones;
#   7. clock tree nets whose global routes run on met1 or met2 lose
#      their wires, and every tree net to be routed again has its
#      global route moved up to met3 and met4 (clock_guides.tcl).
# The thresholds can be set from the environment (FIX_CLOCK_SLEW,
# FIX_PORT_SKEW, FIX_SETUP_MARGIN, FIX_HOLD_MARGIN, FIX_ROOT_PENALTY,
# FIX_BALANCE_WINDOW), and steps 0a and the second round's balance can
# be turned off (FIX_ROOT_BYPASS=0, FIX_BALANCE_ROUND2=0).

source $::env(SCRIPTS_DIR)/load.tcl
proc fix_env {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
# Slew at ss_100C_1v60 above which a leaf is split: the sign-off limit
# of 150 ps at tt_025C_1v80 times the smallest ss/tt ratio of run 22's
# clock pins (1.47), less 0.03 ns.
set ::fix_clock_slew [fix_env FIX_CLOCK_SLEW 0.19]
# Sinks of such a leaf farther than this from its buffer move to other
# leaves (section 2).
set ::fix_leaf_reach 120
# Port registers are moved to within this much of the mean arrival
# (sign-off allows 0.5 ns with macros on the die).
set ::fix_port_skew [fix_env FIX_PORT_SKEW 0.3]
set fix_setup_margin [fix_env FIX_SETUP_MARGIN 0.3]
set fix_hold_margin [fix_env FIX_HOLD_MARGIN 0.05]
set fix_padding [fix_env CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0]
# The round (1: every fix; 2 and later: on the round before's routed
# database), whether it is a closing round, its database, the stem of
# its extraction and the database that it writes.
set fix_round [fix_env FIX_ROUND 1]
set fix_close [fix_env FIX_CLOSE 0]
set fix_in [fix_env FIX_IN 5_5_eco.odb]
set fix_stem [fix_env FIX_STEM 5_6_fix]
set fix_out [fix_env FIX_OUT 5_6_fix_grt.odb]
set fix_dont_use [fix_env DONT_USE_CELLS ""]
erase_non_stage_variables route
load_design $fix_in 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set script_dir [file dirname [info script]]
source $script_dir/eco_wires.tcl
source $script_dir/port_registers.tcl
source $script_dir/spare_clocks.tcl
source $script_dir/clock_guides.tcl
set block [ord::get_db_block]

foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/${fix_stem}_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 990 "No extracted parasitics $spef (eco_extract.tcl runs first)"
    }
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------

# The clock pins of flops and SRAMs, each with its net.
proc fix_clock_pins {block} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend pins $pin
    }
    return $pins
}

proc fix_pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Rising arrival of each clocked register clock pin, by clock:
# clock -> list of {arrival pin}.
proc fix_arrivals {pins} {
    set by [dict create]
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        dict lappend by [get_full_name [lindex $clocks 0]] [list [get_property $pin arrival_max_rise] $pin]
    }
    return $by
}

proc fix_mean {entries} {
    set sum 0.0
    foreach entry $entries { set sum [expr {$sum + [lindex $entry 0]}] }
    return [expr {$sum / max(1, [llength $entries])}]
}

# The registers that a pixel, packet or AXI pin reaches through logic
# (port_registers.tcl), by name.
proc fix_port_registers {block} {
    set found [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^(pix|pkt_|axi_)} [$bterm getName]]} continue
        foreach inst [port_registers $bterm] { dict set found [$inst getName] 1 }
    }
    return $found
}

# The pins over a slew or capacitance limit: those of the timer's
# violator report and the worst pin of its plain report, as the sign-off
# electrical check reads both. The two can disagree: on run 32's first
# fix round result, u_slice0/u_front.u_ich/_21966_/Y (an o21ai_1) drove
# 48.13 fF against 47.62 fF at ss_100C_1v60 in the plain report and in
# report_net, while the violator report and the violation count took
# its load as between 47.1 and 47.2 fF (it was listed only once the
# limit was set below 47.2 fF) and left it out. This stage read the
# violator report alone, and so left such pins to sign-off. Each pass of
# fix_electrical sizes the pins found and reads both reports again, so
# a pin that only the plain report shows is repaired once it is the
# worst.
proc fix_electrical_violators {} {
    sta::redirect_string_begin
    set failed [catch {
        report_check_types -max_slew -max_capacitance -no_line_splits -digits 6
        report_check_types -max_slew -max_capacitance -violators -max_count 10000000 -no_line_splits -digits 6
    } message]
    set text [sta::redirect_string_end]
    if {$failed} { utl::error FLW 993 "report_check_types failed: $message" }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc fix_report {label} {
    set pins [fix_clock_pins [ord::get_db_block]]
    set slow 0
    set worst 0.0
    foreach pin $pins {
        set slew [fix_pin_slew $pin]
        if {$slew > $::fix_clock_slew} { incr slow }
        set worst [expr {max($worst, $slew)}]
    }
    set ports [fix_port_registers [ord::get_db_block]]
    set skew_text {}
    dict for {clock entries} [fix_arrivals $pins] {
        set mean [fix_mean $entries]
        set low inf
        set high -inf
        foreach entry $entries {
            set inst [[sta::sta_to_db_pin [lindex $entry 1]] getInst]
            if {![dict exists $ports [$inst getName]]} continue
            set low [expr {min($low, [lindex $entry 0])}]
            set high [expr {max($high, [lindex $entry 0])}]
        }
        lappend skew_text [format "%s mean %.3f, port registers %.3f to %.3f" $clock $mean $low $high]
    }
    utl::report [format "FIX %s: setup %.3f ns (TNS %.2f), hold %.3f ns, %d slew and %d capacitance violations, %d pins over a limit in the worst-pin and violator reports" \
        $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [fix_electrical_violators]]]
    utl::report [format "FIX %s: clock pin slew up to %.3f ns, %d pins over %.2f ns; %s" \
        $label $worst $slow $::fix_clock_slew [join $skew_text "; "]]
}

fix_report "round $fix_round, extracted"

# ----------------------------------------------------------------------
# Change tracking
# ----------------------------------------------------------------------

# Each cell's master and place, and each net's pins.
proc fix_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return [list $cells $nets]
}

# The nets of every cell that is new, or whose master or place changed,
# and every net that is new or whose pins changed.
proc fix_touched_nets {block before} {
    lassign $before cells_before nets_before
    lassign [fix_snapshot $block] cells_after nets_after
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
    }
    set nets {}
    foreach name [dict keys $touched] {
        if {[dict exists $::fix_dead_nets $name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

# A cell that a fix removes (a clock stage or region root) is only cut
# off from its nets while the fixes run, and it and the net that it
# drove, now empty, are destroyed after legalization, before the global
# router starts (section 6): destroyed while the router followed the
# changes, with 29 roots and 155 stages out, the router's update of its
# changed routes crashed (signal 11 in GlobalRouter::updateDirtyRoutes,
# first run of commit c068ae3).
set ::fix_dead_nets [dict create]
set ::fix_dead_cells {}
proc fix_drop_cell {inst output_net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    lappend ::fix_dead_cells $inst
    dict set ::fix_dead_nets [$output_net getName] $output_net
}

proc fix_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The net that a cell drives, or "" where its output is unconnected.
proc fix_driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc fix_is_clock_buffer {inst} {
    return [regexp {__(clkbuf|buf)_\d+$} [[$inst getMaster] getName]]
}

proc fix_pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fix_distance {a b} {
    return [ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# The centre of a list of pins, in database units.
proc fix_centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [fix_pin_xy $iterm] x y
        incr sx $x
        incr sy $y
    }
    set count [expr {max(1, [llength $iterms])}]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

remove_fillers
set before [fix_snapshot $block]

# Tree nets for step 7, chosen before any fix changes the tree: those
# whose global routes run more than fix_lift_length on met1 and met2.
set ::fix_lift_length 20
set fix_lift_names {}
foreach net [$block getNets] {
    if {$fix_close || ![clock_guides_is_tree_net $net]} continue
    if {[clock_guides_low_guides $net] > $::fix_lift_length} { lappend fix_lift_names [$net getName] }
}

# ----------------------------------------------------------------------
# 0. Clock branches balanced on the extraction
# ----------------------------------------------------------------------

# flow/scripts/branch_balance.tcl: balance stages out of the branches
# whose latest sinks come late, and in ahead of those that come early,
# as far as setup allows. The far sinks of slow leaves, which section 2
# moves to other leaves, are left out of the branch figures.
proc fix_balance_sinks {block} {
    set pins [fix_clock_pins $block]
    set worst [dict create]
    foreach pin $pins {
        set name [[[sta::sta_to_db_pin $pin] getNet] getName]
        set slew [fix_pin_slew $pin]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
    }
    set sinks {}
    set left 0
    foreach pin $pins {
        if {![llength [get_property $pin clocks]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {[dict get $worst [$net getName]] > $::fix_clock_slew} {
            set driver [fix_driver $net]
            if {$driver ne "" && [fix_distance [fix_pin_xy $iterm] [fix_pin_xy $driver]] > $::fix_leaf_reach} {
                incr left
                continue
            }
        }
        lappend sinks [list [get_property $pin arrival_max_rise] $iterm $pin]
    }
    utl::report "FIX: branch balance on [llength $sinks] sinks, $left far sinks of slow leaves left out"
    return $sinks
}

# ----------------------------------------------------------------------
# 0a. Regional tree roots taken out of the slowest branches
# ----------------------------------------------------------------------

# The tree builder gives each region a root buffer (clkbuf_0_*) that
# drives its leaf buffers, and on run 25 those leaves lay within about
# 150 um of the root, while the spine that feeds the root runs up to
# 2.3 mm from its driver beside the clock gate. The root was the slowest
# stage of the branches that set the balance's top: on run 25's final
# database, extracted with the maximum rules as this stage reads it,
# clk_slice0_spine27329's root took 0.70 ns with 0.65 ns of slew at its
# input, and its branch's latest sink came at 3.688 ns with no balance
# stage to take out. Without the root the spine driver (a buf_16, which
# Liberty allows 5 pF) drives the leaves itself: the leaves then see
# the spine's slew, and fix_root_penalty (about 0.1 ns of slower leaf
# for 0.3 ns more input slew at ss_100C_1v60, and the short wire from
# the root's place to the leaves) is what the branch is expected to
# give back.
#
# The timer has no wire for the pins that join the spine net until it
# is routed again, so the balance below is given each bypassed branch's
# sinks at their extracted arrival less the expected gain (the root's
# delay to its nearest load, less the penalty), and the second round
# balances again on the extraction of the routed result.
#
# Roots come out of the branches in order of their floor (latest sink
# less the delay of the balance stages that can come out), as long as
# the lowest reachable top still falls: the top is the greatest of the
# floors of the branches kept, the expected floors of those bypassed and
# the latest sink on no movable branch.
set ::fix_root_penalty [fix_env FIX_ROOT_PENALTY 0.15]

proc fix_region_root {head} {
    set output [$head findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
    set loads [branch_balance_loads [$output getNet]]
    if {[llength $loads] != 1} { return "" }
    set root [[lindex $loads 0] getInst]
    if {![regexp {^clkbuf_0_} [$root getName]] || ![fix_is_clock_buffer $root]} { return "" }
    set root_output [$root findITerm X]
    if {$root_output eq "NULL" || [$root_output getNet] eq "NULL"} { return "" }
    set below [branch_balance_loads [$root_output getNet]]
    if {![llength $below]} { return "" }
    foreach iterm $below {
        if {![fix_is_clock_buffer [$iterm getInst]]} { return "" }
    }
    return $root
}

# sinks: as for branch_balance. Returns the sinks with the expected
# arrival of those on bypassed branches.
proc fix_root_bypass {block sinks} {
    lassign [branch_balance_group $sinks] entries heads unmovable
    set fixed -inf
    foreach entry $unmovable { set fixed [expr {max($fixed, [lindex $entry 0])}] }
    set candidates {}
    dict for {key list} $entries {
        lassign [dict get $heads $key] head stages
        set removable [lindex [branch_balance_cuts $stages] end]
        set high [tcl::mathfunc::max {*}[lmap entry $list {lindex $entry 0}]]
        set floor [expr {$high - $removable}]
        set root [fix_region_root $head]
        set gain -inf
        if {$root ne ""} {
            set root_in [branch_balance_arrival $root A]
            set nearest inf
            foreach iterm [branch_balance_loads [[$root findITerm X] getNet]] {
                set at [branch_balance_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
                if {$at ne "" && $root_in ne ""} { set nearest [expr {min($nearest, $at - $root_in)}] }
            }
            if {$nearest < inf} { set gain [expr {$nearest - $::fix_root_penalty}] }
        }
        if {$gain <= 0.0} {
            set fixed [expr {max($fixed, $floor)}]
            continue
        }
        lappend candidates [list $floor $gain $key $root]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set floors [lmap candidate $candidates {lindex $candidate 0}]
    set best 0
    set best_top [tcl::mathfunc::max $fixed {*}[lrange $floors 0 0]]
    set bypassed -inf
    for {set k 1} {$k <= [llength $candidates]} {incr k} {
        lassign [lindex $candidates [expr {$k - 1}]] floor gain
        set bypassed [expr {max($bypassed, $floor - $gain)}]
        set top [tcl::mathfunc::max $fixed $bypassed {*}[lrange $floors $k $k]]
        if {$top < $best_top - 0.005} {
            set best $k
            set best_top $top
        }
    }
    utl::report [format "FIX: region roots: %d branches can lose theirs; %d taken out, top expected %.3f ns (latest sink on a branch kept or unmovable: %.3f ns)" \
        [llength $candidates] $best $best_top $fixed]
    set shift [dict create]
    foreach candidate [lrange $candidates 0 [expr {$best - 1}]] {
        lassign $candidate floor gain key root
        set input_net [[$root findITerm A] getNet]
        set output_net [[$root findITerm X] getNet]
        set count 0
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input_net
                incr count
            }
        }
        utl::report [format "FIX: %s out of branch %s (floor %.3f ns, expected gain %.3f ns): %d loads onto %s" \
            [$root getName] $key $floor $gain $count [$input_net getName]]
        fix_drop_cell $root $output_net
        dict set shift $key $gain
    }
    # Sinks on no movable branch keep their arrival.
    set result $unmovable
    dict for {key list} $entries {
        set gain [expr {[dict exists $shift $key] ? [dict get $shift $key] : 0.0}]
        foreach entry $list {
            lassign $entry time iterm pin
            lappend result [list [expr {$time - $gain}] $iterm $pin]
        }
    }
    return $result
}

# On flow run 26 (runs/26_region_roots.rst) the incremental global route
# put the spine nets that took over the leaves of removed roots on met1
# and met2 (clk_slice1_region27202: 944 um of met1 and 488 of met2, at
# 2,884 ohms against 387 on run 25), and that branch's latest sink came
# at 3.915 ns at ss_100C_1v60 instead of the 2.94 ns expected. Step 7
# now moves those routes up to met3 and met4. The expected gains are
# rough (on trial 28b, clk_slice0_spine27329's branch was expected at
# 3.144 ns and came out at 3.444 ns once routed, and the first round's
# routed sinks spread from 2.77 to 3.71 ns), so the second round
# balances again on the extraction of the first round's routed result,
# adding its own stages (fix_balance2_*).
#
# A branch below the top takes only the stages that bring its earliest
# sink within the window (FIX_BALANCE_WINDOW) of the top: balanced as
# late as it could go, trial 28a's second round set its top at a far
# spare's 3.832 ns and added 61 stages to 59 branches. The window leaves
# 0.2 ns of the 0.6 ns skew limit for the SRAMs that step 1b clocks
# early and for the routes that follow.
set fix_root_bypass [fix_env FIX_ROOT_BYPASS 1]
set fix_balance_round2 [fix_env FIX_BALANCE_ROUND2 1]
source $script_dir/branch_balance.tcl
if {!$fix_close && ($fix_round == 1 || $fix_balance_round2)} {
    set balance_sinks [fix_balance_sinks $block]
    if {$fix_round == 1 && $fix_root_bypass} {
        set balance_sinks [fix_root_bypass $block $balance_sinks]
        fix_report "after region roots out (the spine nets' new pins without wire)"
    }
    set ::branch_balance_prefix [expr {$fix_round == 1 ? "fix_balance_" : "fix_balance${fix_round}_"}]
    set ::branch_balance_window [fix_env FIX_BALANCE_WINDOW 0.4]
    lassign [branch_balance $block $balance_sinks] stages_out stages_in
    utl::report "FIX: $stages_out balance stages out and $stages_in in for branch balance"
    fix_report "after branch balance (extracted wires, new nets without)"
}

# ----------------------------------------------------------------------
# 1. Port register skew
# ----------------------------------------------------------------------

# Run 22's direct regions (the pixel port registers beside the input
# pins, on their own spine) came out up to 0.68 ns before the mean once
# routed. A leaf whose port registers arrive more than fix_port_skew
# before the mean gets clock buffers (the balance stages' cell) between
# its driver and the driver's net, enough to bring its earliest port
# register to within half that of the mean, but never its latest sink
# past fix_port_skew after it.
set ::fix_delay_cell sky130_fd_sc_hd__clkbuf_8
# The delay of one such stage at ss_100C_1v60, driving one clock buffer
# nearby: 0.21 to 0.29 ns for run 22's balance stages.
set ::fix_delay_stage 0.23

proc fix_port_skew {block} {
    set pins [fix_clock_pins $block]
    set ports [fix_port_registers $block]
    set leaves [dict create]
    set arrival [dict create]
    set means [dict create]
    dict for {clock entries} [fix_arrivals $pins] {
        set mean [fix_mean $entries]
        dict set means $clock $mean
        foreach entry $entries {
            lassign $entry time pin
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            dict set arrival [$net getName] [list $clock $mean]
            dict lappend leaves [$net getName] [list $time [dict exists $ports [[$iterm getInst] getName]]]
        }
    }
    set stages 0
    dict for {net_name entries} $leaves {
        lassign [dict get $arrival $net_name] clock mean
        set first inf
        set last -inf
        foreach entry $entries {
            lassign $entry time is_port
            set last [expr {max($last, $time)}]
            if {$is_port} { set first [expr {min($first, $time)}] }
        }
        if {$first == inf || $first >= $mean - $::fix_port_skew} continue
        set net [$block findNet $net_name]
        set driver [fix_driver $net]
        if {$driver eq "" || ![fix_is_clock_buffer [$driver getInst]]} {
            utl::warn FLW 991 "Port registers on $net_name arrive [format %.3f $first] ns, but its driver is no clock buffer"
            continue
        }
        set count [expr {min(3, max(1, round(($mean - $::fix_port_skew / 2 - $first) / $::fix_delay_stage)))}]
        while {$count > 1 && $last + $count * $::fix_delay_stage > $mean + $::fix_port_skew} { incr count -1 }
        set leaf [$driver getInst]
        set input [$leaf findITerm A]
        lassign [$leaf getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set name "fix_delay_[incr ::fix_delay_count]"
            insert_buffer -buffer_cell $::fix_delay_cell -net [get_nets [[$input getNet] getName]] \
                -load_pins [get_pins [$leaf getName]/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net
            incr stages
        }
        utl::report [format "FIX: %d delay stages ahead of %s (%s): port registers from %.3f ns, latest sink %.3f, mean %.3f" \
            $count [$leaf getName] $net_name $first $last $mean]
    }
    return $stages
}
set ::fix_delay_count 0
if {$fix_round == 1} {
    utl::report "FIX: [fix_port_skew $block] clock delay stages for port register skew"
}

# ----------------------------------------------------------------------
# 1b. SRAM read paths
# ----------------------------------------------------------------------

# Run 22's worst path was a line buffer read: the SRAM launches its read
# word on the falling edge, and the word crossed the die through eleven
# repeaters to u_pred; the same path was the worst after a trial of
# this stage's sizing once routed (-0.129 ns, bit 29). The SRAM's inputs
# had over 2.3 ns to spare. Where an SRAM's read data has less than
# fix_sram_slack of setup slack and its inputs at least fix_sram_inputs,
# one of the balance stages that the tree step put on the SRAM's own
# clock branch (clk_balance cells that drive one load) comes out, which
# clocks the SRAM about 0.22 to 0.29 ns earlier (useful skew).
set ::fix_sram_slack 0.2
set ::fix_sram_inputs 1.0

proc fix_pin_slack {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}

proc fix_sram_skew {block} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set read inf
        set inputs inf
        set clock ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set mterm [[$iterm getMTerm] getName]
            if {$mterm eq "clk0"} { set clock $iterm }
            if {[regexp {^clk} $mterm]} continue
            if {[$iterm isOutputSignal]} {
                set read [expr {min($read, [fix_pin_slack $iterm])}]
            } elseif {[$iterm isInputSignal]} {
                set inputs [expr {min($inputs, [fix_pin_slack $iterm])}]
            }
        }
        if {$clock eq "" || $read >= $::fix_sram_slack || $inputs < $::fix_sram_inputs} continue
        # Up the SRAM's clock branch to the first balance stage with one load.
        set net [$clock getNet]
        set stage ""
        for {set depth 0} {$depth < 8 && $stage eq ""} {incr depth} {
            set driver [fix_driver $net]
            if {$driver eq "" || ![fix_is_clock_buffer [$driver getInst]]} break
            set loads [lsearch -all -inline -not -regexp [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : "driver"}
            }] {__diode_|driver}]
            if {[regexp {clk_balance} [[$driver getInst] getName]] && [llength $loads] == 1} {
                set stage [$driver getInst]
            } else {
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        if {$stage eq ""} {
            utl::report "FIX: [$inst getName] read slack [format %.3f $read] ns, but its clock branch has no balance stage with one load"
            continue
        }
        set input_net [[$stage findITerm A] getNet]
        set output_net [[$stage findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $input_net }
        }
        utl::report [format "FIX: %s out of the clock branch of %s (read slack %.3f ns, inputs %.3f ns)" \
            [$stage getName] [$inst getName] $read $inputs]
        fix_drop_cell $stage $output_net
        incr removed
    }
    return $removed
}
if {$fix_round == 1} {
    utl::report "FIX: [fix_sram_skew $block] balance stages taken off SRAM clock branches"
}

# ----------------------------------------------------------------------
# 2. Clock leaves with too much slew
# ----------------------------------------------------------------------

# On run 22 the slow leaves were leaves whose sinks lie far from the
# leaf buffer (up to 920 um of spread), with the wire to them and the
# antenna diodes beside them on the leaf. A trial that split such leaves
# into clusters, each further cluster on a copy of the leaf buffer fed
# from the leaf's own input net, brought 115 pins over the limit at
# tt_025C_1v80 down to 29 but made the input nets of the copies slow
# (1.36 ns of slew at ss_100C_1v60 where four copies hung 450 um from
# their feed) and slice 1's capture registers 0.9 ns later; the diodes
# left on the leaf kept its wire (0.369 pF for three sinks within
# 108 um).
#
# So each sink of a slow leaf that lies more than fix_leaf_reach from
# the leaf buffer moves to the nearest other leaf behind the same clock
# gate whose buffer lies within fix_move_reach of it and whose load
# stays under fix_leaf_load, and the antenna diodes of the leaf follow
# the sink that they lie nearest to. Far sinks with no such leaf go to a
# copy of the nearest leaf's buffer within fix_copy_reach, fed from that
# leaf's input net. A slow leaf on a buffer smaller than clkbuf_16 gets
# clkbuf_16. Sinks with no leaf near at all get a clkbuf_16 beside their
# own leaf buffer, on the leaf, and so one stage more. SRAM leaves take
# no flop.
set ::fix_move_reach 150
set ::fix_leaf_load 0.10
set ::fix_copy_reach 250
set ::fix_sram_reach 450
set ::fix_leaf_cell sky130_fd_sc_hd__clkbuf_16

proc fix_net_load {net_name} {
    set net [sta::find_net $net_name]
    if {$net eq "NULL" || $net eq ""} { return 0.0 }
    return [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
}

# A clock buffer of a master at a place (database units), fed from a
# net, driving a new clock net with the given sinks; returns the net.
proc fix_clock_buffer {block master name x y input sinks} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $out
    foreach iterm $sinks { $iterm connect $out }
    return $out
}

# The far sinks' feed: {net buffer level expected target}. Level 0 is
# the leaf net, tapped beside the leaf buffer; level 1 the leaf buffer's
# input net, also beside it; level 2 the input net of the buffer that
# drives that, beside that buffer. The estimates are for ss_100C_1v60:
# a clkbuf_16 driving a long wire and a clkbuf_8 with the wire's slew on
# its input, about 0.35 and 0.30 ns on run 24's extraction, and about
# 0.3 ps per um of wire.
set ::fix_far_stages 0.65
set ::fix_far_wire 0.0003
proc fix_pin_arrival {inst pin} {
    if {[catch {get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise} value]} { return "" }
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return $value
}
proc fix_far_feed {block leaf net_name members far_groups} {
    # Mean arrival of the leaf's sinks that stay on it.
    set sum 0.0
    set count 0
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $members $iterm] >= 0} continue
        set inst [$iterm getInst]
        if {[regexp {__diode_} [[$inst getMaster] getName]]} continue
        set time [fix_pin_arrival $inst [[$iterm getMTerm] getName]]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    set leaf_out [fix_pin_arrival $leaf X]
    set target [expr {$count ? $sum / $count : ($leaf_out eq "" ? 0.0 : $leaf_out)}]
    set best [list [$block findNet $net_name] $leaf 0 inf $target]
    set best_gap inf
    set candidates [list [list [$block findNet $net_name] $leaf $leaf_out 0]]
    set input [$leaf findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend candidates [list [$input getNet] $leaf [fix_pin_arrival $leaf A] 1]
        set driver [fix_driver [$input getNet]]
        if {$driver ne "" && [fix_is_clock_buffer [$driver getInst]]} {
            set upper [$driver getInst]
            set upper_input [$upper findITerm A]
            if {$upper_input ne "NULL" && [$upper_input getNet] ne "NULL"} {
                lappend candidates [list [$upper_input getNet] $upper [fix_pin_arrival $upper A] 2]
            }
        }
    }
    foreach candidate $candidates {
        lassign $candidate net inst time level
        if {$time eq ""} continue
        set reach 0.0
        set xy [fix_pin_xy [$inst findITerm A]]
        foreach group $far_groups {
            set reach [expr {max($reach, [fix_distance $xy [fix_centre $group]])}]
        }
        set expected [expr {$time + $::fix_far_stages + $::fix_far_wire * $reach}]
        set gap [expr {abs($expected - $target)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best [list $net $inst $level $expected $target]
        }
    }
    return $best
}

proc fix_clock_leaves {block} {
    # Every leaf: a net that drives register clock pins from a clock
    # buffer, with the buffer's place, its clock gate or port (the top
    # of its chain of buffers) and its load.
    set worst [dict create]
    set sinks [dict create]
    foreach pin [fix_clock_pins $block] {
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getNet] getName]
        set slew [fix_pin_slew $pin]
        dict lappend sinks $name $iterm
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
    }
    set leaves [dict create]
    set macro_leaves [dict create]
    dict for {name members} $sinks {
        set net [$block findNet $name]
        set driver [fix_driver $net]
        if {$driver eq "" || ![fix_is_clock_buffer [$driver getInst]]} continue
        # An SRAM's leaf is balanced for the SRAM alone, so no flop joins it.
        set macro 0
        foreach iterm $members {
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
        }
        if {$macro} {
            dict set macro_leaves $name [list [$driver getInst] [fix_pin_xy $driver] \
                [[lindex [spare_clocks_ancestors $net] end] getName]]
            continue
        }
        set inst [$driver getInst]
        set first [lindex $members 0]
        set clocks [get_property [get_pins "[[$first getInst] getName]/[[$first getMTerm] getName]"] clocks]
        dict set leaves $name [list $inst [fix_pin_xy $driver] \
            [[lindex [spare_clocks_ancestors $net] end] getName] [fix_net_load $name] \
            [get_full_name [lindex $clocks 0]]]
    }

    set moved 0
    set kept 0
    set resized 0
    set groups [dict create]
    set branches [dict create]
    set slow_leaves {}
    dict for {net_name slew} $worst {
        if {$slew <= $::fix_clock_slew} continue
        if {[dict exists $macro_leaves $net_name]} continue
        if {![dict exists $leaves $net_name]} {
            utl::warn FLW 992 "Clock net $net_name has [format %.3f $slew] ns of slew, but its driver is no clock buffer"
            continue
        }
        lappend slow_leaves $net_name
        lassign [dict get $leaves $net_name] leaf leaf_xy domain load clock
        foreach iterm [dict get $sinks $net_name] {
            set xy [fix_pin_xy $iterm]
            if {[fix_distance $xy $leaf_xy] <= $::fix_leaf_reach} continue
            # The nearest other leaf behind the same gate with room, and
            # the nearest one at all. A spare flop may also join a leaf
            # of the same clock behind another gate (or none), since it
            # drives nothing and shifts in every mode; on run 25, 19
            # spare flops far from every leaf of their own gate ended on
            # clock buffers that drive no functional flop.
            set spare [regexp {^spare_} [[$iterm getInst] getName]]
            set best ""
            set best_gap inf
            set near ""
            set near_gap inf
            dict for {other state} $leaves {
                if {$other eq $net_name} continue
                lassign $state other_inst other_xy other_domain other_load other_clock
                set gap [fix_distance $xy $other_xy]
                if {$other_domain ne $domain} {
                    if {!$spare || $other_clock ne $clock} continue
                    if {$gap > $::fix_move_reach || $gap >= $best_gap} continue
                    if {$other_load + 0.002 + 0.0002 * $gap > $::fix_leaf_load} continue
                    set best $other
                    set best_gap $gap
                    continue
                }
                if {$gap < $near_gap} {
                    set near $other
                    set near_gap $gap
                }
                if {$gap > $::fix_move_reach || $gap >= $best_gap} continue
                if {$other_load + 0.002 + 0.0002 * $gap > $::fix_leaf_load} continue
                set best $other
                set best_gap $gap
            }
            set name [[$iterm getInst] getName]
            set far [fix_distance $xy $leaf_xy]
            if {$best ne ""} {
                set state [dict get $leaves $best]
                lset state 3 [expr {[lindex $state 3] + 0.002 + 0.0002 * $best_gap}]
                dict set leaves $best $state
                $iterm connect [$block findNet $best]
                incr moved
                utl::report [format "FIX: %s from %s (%.0f um from its buffer) to %s (%.0f um)" \
                    $name $net_name $far $best $best_gap]
                continue
            }
            # An SRAM leaf near, behind the same gate: the sink joins a
            # copy of its buffer, and so the SRAM's clock, which the
            # balance sets earlier than the flops' (run 22: the slice 1
            # rate-buffer capture registers, which take the SRAM's read
            # word, lay 450 to 550 um from their leaf and 190 to 240 um
            # from the SRAM's leaf, with no flop leaf within 250 um), within
            # fix_sram_reach.
            set sram ""
            set sram_gap inf
            dict for {other state} $macro_leaves {
                lassign $state other_inst other_xy other_domain
                if {$other_domain ne $domain} continue
                set gap [fix_distance $xy $other_xy]
                if {$gap < $sram_gap} {
                    set sram $other
                    set sram_gap $gap
                }
            }
            if {$near_gap <= $::fix_copy_reach} {
                dict lappend groups $near $iterm
                utl::report [format "FIX: %s on %s (%.0f um from its buffer) goes to a copy of the leaf buffer of %s (%.0f um)" \
                    $name $net_name $far $near $near_gap]
            } elseif {$sram_gap <= $::fix_sram_reach} {
                dict lappend groups $sram $iterm
                utl::report [format "FIX: %s on %s (%.0f um from its buffer) goes to a copy of the SRAM leaf buffer of %s (%.0f um)" \
                    $name $net_name $far $sram $sram_gap]
            } else {
                dict lappend branches $net_name $iterm
                utl::report [format "FIX: %s on %s (%.0f um from its buffer) goes to a branch buffer beside it: no flop leaf within %d um, no SRAM leaf within %d um" \
                    $name $net_name $far $::fix_copy_reach $::fix_sram_reach]
            }
        }
    }

    # Sinks with no leaf with room near: a copy of the nearest leaf's
    # buffer, fed from that leaf's input net, at their centre. Their
    # number of stages stays, and the copy's input wire is short since
    # the leaf that it copies lies near them.
    set copies 0
    dict for {near members} $groups {
        set leaf [lindex [expr {[dict exists $leaves $near] ? [dict get $leaves $near] : [dict get $macro_leaves $near]}] 0]
        lassign [fix_centre $members] cx cy
        set master [[ord::get_db] findMaster $::fix_leaf_cell]
        set name "$::fix_clkbuf_prefix[incr copies]"
        fix_clock_buffer $block $master $name [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}] \
            [[$leaf findITerm A] getNet] $members
        incr moved [llength $members]
        utl::report "FIX: $name ([$master getName]) beside [$leaf getName], fed from its input net, drives [llength $members] sinks"
    }

    # Far sinks with no flop leaf near at all: a clkbuf_16 takes the long
    # wire to them off the leaf and drives a clkbuf_8 beside each group
    # of them (sinks within fix_leaf_reach of a group's first sink), which
    # drives the group. On run 23, where a clkbuf_16 beside the leaf
    # buffer drove the far sinks itself, the wire of 664 um to
    # spare_006_flop gave its clock pin 171.61 ps of slew at
    # tt_025C_1v80, against 150 ps; the clkbuf_8 takes that wire's slew
    # on its own input, which is no register's clock pin.
    # In run 24 the clkbuf_16 hung on the leaf net itself, two stages
    # below the leaf's own sinks, and the far sinks came latest of all
    # (spare_023_flop 3.918 ns at ss_100C_1v60 against 3.86 ns for the
    # latest functional sink; after the branch balance of trial t25a,
    # 4.257 against 3.755 ns). So the clkbuf_16 now taps the tree at the
    # level (the leaf net, the leaf buffer's input net, or the input net
    # of the buffer above it, beside the buffer that it taps) at which
    # the expected arrival of the far sinks (the arrival there, plus
    # fix_far_stages for the two buffers and fix_far_wire per um to the
    # farthest group) comes nearest the mean arrival of the leaf's other
    # sinks.
    dict for {net_name members} $branches {
        set leaf [lindex [dict get $leaves $net_name] 0]
        set master [[ord::get_db] findMaster $::fix_leaf_cell]
        set name "$::fix_clkbuf_prefix[incr copies]"
        set far_groups {}
        foreach iterm $members {
            set xy [fix_pin_xy $iterm]
            set placed 0
            for {set k 0} {$k < [llength $far_groups]} {incr k} {
                set first [lindex $far_groups $k 0]
                if {[fix_distance $xy [fix_pin_xy $first]] <= $::fix_leaf_reach} {
                    lset far_groups $k [concat [lindex $far_groups $k] [list $iterm]]
                    set placed 1
                    break
                }
            }
            if {!$placed} { lappend far_groups [list $iterm] }
        }
        set feed [fix_far_feed $block $leaf $net_name $members $far_groups]
        lassign $feed feed_net feed_inst feed_level expected target
        lassign [$feed_inst getLocation] x y
        set out [fix_clock_buffer $block $master $name $x $y $feed_net {}]
        set far_master [[ord::get_db] findMaster $::fix_delay_cell]
        foreach group $far_groups {
            lassign [fix_centre $group] cx cy
            set far_name "$::fix_clkbuf_prefix[incr copies]"
            fix_clock_buffer $block $far_master $far_name [expr {$cx - [$far_master getWidth] / 2}] \
                [expr {$cy - [$far_master getHeight] / 2}] $out $group
            utl::report [format "FIX: %s (%s) beside %d far sinks of %s, first %s, %.0f um from the leaf buffer" \
                $far_name [$far_master getName] [llength $group] $net_name [[[lindex $group 0] getInst] getName] \
                [fix_distance [fix_pin_xy [lindex $group 0]] [fix_pin_xy [$leaf findITerm X]]]]
        }
        incr kept [llength $members]
        utl::report [format "FIX: %s (%s) beside %s, on %s (level %d above the leaf net), drives %d buffers beside %d far sinks; expected %.3f ns against %.3f for the leaf's other sinks" \
            $name [$master getName] [$feed_inst getName] [$feed_net getName] $feed_level [llength $far_groups] \
            [llength $members] $expected $target]
    }

    # Each slow leaf's antenna diodes follow the nearest of its former
    # sinks to that sink's leaf now, so that no wire runs out to a
    # diode that guards nothing; slow leaf buffers become clkbuf_16.
    foreach net_name $slow_leaves {
        lassign [dict get $leaves $net_name] leaf leaf_xy
        set net [$block findNet $net_name]
        set former [dict get $sinks $net_name]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} continue
            set xy [fix_pin_xy $iterm]
            set target $net
            set gap [fix_distance $xy $leaf_xy]
            foreach sink $former {
                set sink_gap [fix_distance $xy [fix_pin_xy $sink]]
                if {$sink_gap < $gap} {
                    set gap $sink_gap
                    set target [$sink getNet]
                }
            }
            if {$target ne $net} { $iterm connect $target }
        }
        if {[[$leaf getMaster] getName] ne $::fix_leaf_cell && [regexp {__clkbuf_} [[$leaf getMaster] getName]]} {
            utl::report "FIX: [$leaf getName] from [[$leaf getMaster] getName] to $::fix_leaf_cell ([format %.3f [dict get $worst $net_name]] ns on $net_name)"
            $leaf swapMaster [[ord::get_db] findMaster $::fix_leaf_cell]
            incr resized
        }
    }
    return [list $moved $copies $kept $resized]
}
# In every round: each round routes clock nets again, and their slew
# is known only at the next extraction. On run 30 the leaf of
# fix_clkbuf_6, a copy that round 1 made for 7 sinks, drove 33 sinks
# after round 2, at up to 153 ps at tt_025C_1v80 against 150 ps.
# Buffers of later rounds take the round in their names.
set ::fix_clkbuf_prefix [expr {$fix_round == 1 ? "fix_clkbuf_" : "fix${fix_round}_clkbuf_"}]
lassign [fix_clock_leaves $block] sinks_moved leaf_copies sinks_kept leaves_resized
utl::report "FIX: $sinks_moved sinks moved to nearer leaves or copies of their buffers, $sinks_kept far sinks onto branch buffers ($leaf_copies buffers in all), $leaves_resized leaf buffers resized"
source $script_dir/supply_connect.tcl

# ----------------------------------------------------------------------
# 3. Electrical: drivers sized up for slew and capacitance
# ----------------------------------------------------------------------

# Run 23's fix stage routed 1,183 nets again around the kept wires, and
# some took detours: the net of u_slice1/u_front.u_pred/place22493, a
# buf_2, went from 0.117 pF extracted before the stage to 0.202 pF after
# it, over the 198.7 fF that Liberty allows a buf_2 at ss_100C_1v60, and
# 40 loads of five such nets saw up to 1.759 ns of slew against 1.5. Both
# limits are the driver's, so a larger cell of the same function mends
# them without a new net (a buf_16 on that net took its slew from 1.745
# to 0.418 ns). Each pass sizes the driver of every net that the timer
# finds over a slew or capacitance limit one step up, up to four passes.

# Masters of the standard-cell library by function: base name -> sorted
# list of {drive master}, without the cells that the flow does not use.
proc fix_size_table {dont_use} {
    set table [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $name -> base drive]} continue
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $name]} { set barred 1 }
            }
            if {!$barred} { dict lappend table $base [list $drive $master] }
        }
    }
    dict for {base entries} $table {
        dict set table $base [lsort -integer -index 0 $entries]
    }
    return $table
}

# The next larger master of the same function, or "".
proc fix_next_size {table master} {
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [$master getName] -> base drive]} { return "" }
    if {![dict exists $table $base]} { return "" }
    foreach entry [dict get $table $base] {
        if {[lindex $entry 0] > $drive} { return [lindex $entry 1] }
    }
    return ""
}

# A driver that has no larger size keeps its nearer half of the loads,
# and a buf_4 beside the driver drives those (run 23:
# u_slice1/u_front.u_pred/_3675_, an o21ai_4, drove 138.8 fF against
# 137.3), so that the driver's own net no longer reaches them. At the
# centre of the further half, as before, the buffer left the long wire
# to it on the driver: on run 30, u_slice1/q_hist[0] was split in both
# rounds, each time with its one farthest load behind a buf_4 280 um
# away, and its sdfrbp_2 still drove 175.9 fF at sign-off (163 allowed).
# The new net has no wire until it is routed, so its figures are known
# only at the next extraction.
set ::fix_split_cell sky130_fd_sc_hd__buf_4
set ::fix_split_count 0
proc fix_split_net {block inst pin_name} {
    set driver ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set driver $iterm }
    }
    set net [$driver getNet]
    set origin [fix_pin_xy $driver]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [list [fix_distance [fix_pin_xy $iterm] $origin] $iterm]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
    set far_iterms [lmap entry $far { lindex $entry 1 }]
    set pins [lmap iterm $far_iterms { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    lassign $origin cx cy
    set name "fix_split_[incr ::fix_split_count]"
    insert_buffer -buffer_cell $::fix_split_cell -net [sta::find_net [$net getName]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
        -buffer_name $name -net_name ${name}_net
    utl::report [format "FIX: %s (%s) drives %d of the %d loads of %s, whose driver %s (%s) has no larger size, for %s" \
        $name $::fix_split_cell [llength $far] [llength $loads] [$net getName] [$inst getName] [[$inst getMaster] getName] $pin_name]
}

# An SRAM output over its Liberty capacitance limit (0.03 pF at the
# typical corner; u_slice0/u_front.u_pred/u_linebuf_2/u_macro/dout0[7]
# drove 0.10 pF on the extraction of run 25's ECO database) cannot be
# sized: a buf_4 at the pin takes all its loads, so that the SRAM drives
# only the buffer's input.
set ::fix_macro_cell sky130_fd_sc_hd__buf_4
set ::fix_macro_count 0
set ::fix_macro_done [dict create]
proc fix_macro_buffer {driver pin_name} {
    set net [$driver getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "fix_macro_buf_[incr ::fix_macro_count]"
    insert_buffer -buffer_cell $::fix_macro_cell -net [sta::find_net [$net getName]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    utl::report "FIX: $name ($::fix_macro_cell) at $pin_name drives its [llength $pins] loads"
}

proc fix_electrical {block table} {
    set sized 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set violators [fix_electrical_violators]
        if {![llength $violators]} break
        set drivers [dict create]
        foreach name $violators {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                utl::warn FLW 994 "Electrical violation at $name, which is no cell pin"
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set driver [fix_driver [$iterm getNet]]
            if {$driver eq ""} {
                utl::warn FLW 995 "Electrical violation at $name on a net without a cell driver"
                continue
            }
            # A cell is sized once per pass; each output of a macro is
            # buffered on its own.
            set key [[$driver getInst] getName]
            if {[[[$driver getInst] getMaster] isBlock]} { append key /[[$driver getMTerm] getName] }
            dict set drivers $key [list [[$driver getInst] getName] $name $driver]
        }
        set step 0
        dict for {key entry} $drivers {
            lassign $entry inst_name pin_name driver
            set inst [$block findInst $inst_name]
            if {[[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
                # The pin's net keeps its extracted wire in the timer until
                # it is routed and extracted again, so the pin is buffered
                # once (run 25 put four buf_4 in a row on one pin, one a
                # pass, before this).
                if {[dict exists $::fix_macro_done $key]} continue
                dict set ::fix_macro_done $key 1
                fix_macro_buffer $driver $pin_name
                incr step
                continue
            }
            if {[$inst isDoNotTouch]} {
                utl::warn FLW 996 "Electrical violation at $pin_name, driven by $inst_name, which is not sized"
                continue
            }
            set next [fix_next_size $table [$inst getMaster]]
            if {$next eq ""} {
                # Split once, for the same reason as the SRAM buffer.
                if {[dict exists $::fix_macro_done $key]} continue
                dict set ::fix_macro_done $key 1
                fix_split_net $block $inst $pin_name
                incr step
                continue
            }
            utl::report "FIX: pass $pass, $inst_name from [[$inst getMaster] getName] to [$next getName] for $pin_name"
            $inst swapMaster $next
            incr step
        }
        incr sized $step
        if {!$step} break
    }
    return $sized
}
set fix_table [fix_size_table $fix_dont_use]
utl::report "FIX: [fix_electrical $block $fix_table] drivers sized up for slew and capacitance"
fix_report "after electrical sizing"

# ----------------------------------------------------------------------
# 4. and 5. Setup by sizing, then hold
# ----------------------------------------------------------------------

# Only sizing up: a buffer added or removed would make nets that the
# extraction does not know, which the timer then reads without wire.
# A closing round sizes only paths that fail, so that one whose
# extraction shows no miss changes nothing.
set ::env(MATCH_CELL_FOOTPRINT) 0
repair_timing -setup -setup_margin [expr {$fix_close ? 0.0 : $fix_setup_margin}] -sequence sizeup -verbose
fix_report "after setup sizing"
repair_timing -hold -hold_margin $fix_hold_margin -verbose
fix_report "after hold repair"

# ----------------------------------------------------------------------
# 6. Legalization and global routes for the touched nets
# ----------------------------------------------------------------------

# Run 23's legalization moved the neighbours of the new clock buffers
# and of sized cells, and so 1,183 nets lost their wires, five of which
# came back over their capacitance limit. Every cell that is neither new
# nor changed is now LOCKED while the placer legalizes, so that only the
# new and resized cells move, and PLACED again after it.
proc fix_legalize {block before} {
    set cells_before [lindex $before 0]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    return [llength $locked]
}

# A clock buffer whose every sink the leaf fixes moved elsewhere drives
# nothing and goes, and so in turn does a buffer left driving only it:
# on run 29, clk_slice0_leaf27271 and clkbuf_1_1__f_clk_slice1_region27197
# were left driving no sink, and detailed routing stopped with DRT-0222
# on their output pins, whose one-pin nets kept their guides.
set idle_buffers 0
while {1} {
    set found {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::fix_dead_cells $inst] >= 0 || ![fix_is_clock_buffer $inst]} continue
        set output [fix_driver_output $inst]
        if {$output eq "" || [$output getSigType] ne "CLOCK"} continue
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} { lappend found [list $inst $output] }
    }
    if {![llength $found]} break
    foreach pair $found {
        lassign $pair inst output
        utl::report "FIX: [$inst getName] drives no sink and is removed"
        fix_drop_cell $inst $output
        incr idle_buffers
    }
}
utl::report "FIX: $idle_buffers clock buffers without sinks removed"

set_placement_padding -global -left $fix_padding -right $fix_padding
source $script_dir/placement_padding.tcl
utl::report "FIX: [fix_legalize $block $before] unchanged cells held in place while legalizing"
set touched [fix_touched_nets $block $before]
set lift_nets {}
foreach name $fix_lift_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $::fix_dead_nets $name]} { lappend lift_nets $net }
}
if {$fix_round > 1 && ![llength $touched] && ![llength $lift_nets]} {
    utl::report "FIX: round $fix_round changed nothing; $fix_out is not written"
    # The flow runs this file at the top level, where return is an error.
    exit
}
set taken [eco_take_wires $touched]
utl::report "FIX: [llength $touched] nets of new, changed or moved cells; wires taken off $taken"
utl::report "FIX: wires taken off [eco_take_wires $lift_nets] of [llength $lift_nets] clock tree nets routed on met1 and met2"
foreach inst $::fix_dead_cells { odb::dbInst_destroy $inst }
set dropped 0
dict for {name net} $::fix_dead_nets {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 993 "Net $name was emptied by a fix but has pins again"
    }
    odb::dbNet_destroy $net
    incr dropped
}
utl::report "FIX: [llength $::fix_dead_cells] removed cells and $dropped emptied nets destroyed"

# The router starts only now, on the fixed block. Run 29's fix stage had
# it started before the fixes, following every change: its incremental
# route then stopped with GRT-0228 (usage 65535 on a horizontal met1
# edge among cells in u_slice0/u_front.u_ich that the setup sizing had
# tried). As before, a touched net keeps its global route where that
# still reaches every pin of the net, and only the others (new nets, and
# nets with a pin moved out of their route) are routed again. Started
# after the fixes, the router routes a net again only where its pins
# have moved since it started, so each such net loses its old route
# and is routed in two incremental passes, one with its first pin taken
# off and one with that pin back. With every touched net routed again
# this way (2e45b32), run 29's first round left 2,377 violations that
# 54 further passes of detailed routing did not reduce.
# A pin counts as reached where its box lies within 2 um of a guide box:
# on run 29's 5_5_eco.odb the centres of 105 pins of the 541 touched
# nets lay up to 1.54 um outside their nets' guides, with every pin's
# box within 2 um of one.
proc fix_guides_reach_pins {net} {
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    if {![llength $boxes]} { return 0 }
    set margin [ord::microns_to_dbu 2.0]
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set reached 0
        foreach box $boxes {
            if {[$pin xMax] >= [$box xMin] - $margin && [$pin xMin] <= [$box xMax] + $margin
                && [$pin yMax] >= [$box yMin] - $margin && [$pin yMin] <= [$box yMax] + $margin} {
                set reached 1
                break
            }
        }
        if {!$reached} { return 0 }
    }
    return 1
}
set reroute {}
foreach net $touched {
    if {![fix_guides_reach_pins $net]} { lappend reroute $net }
}
utl::report "FIX: [llength $reroute] of [llength $touched] touched nets routed again globally, the others keep their global routes"
foreach net $reroute { $net clearGuides }
global_route -start_incremental
set held {}
foreach net $reroute {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    lappend held $iterm $net
}
global_route -end_incremental
global_route -start_incremental
foreach {iterm net} $held { $iterm connect $net }
global_route -end_incremental
set unrouted 0
foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { incr unrouted }
}
if {$unrouted} {
    utl::error FLW 994 "$unrouted touched nets have no global route after the incremental passes"
}


# ----------------------------------------------------------------------
# 7. Clock tree nets on met3 and met4
# ----------------------------------------------------------------------

lassign [clock_guides_lift_unrouted $block] lifted lifted_length
utl::report [format "FIX: global routes of %d clock tree nets moved up from met1 and met2 (%.0f um) to met3 and met4" $lifted $lifted_length]
source $script_dir/supply_connect.tcl
fix_report "after legalization (touched nets without parasitics)"
orfs_write_db $::env(RESULTS_DIR)/$fix_out
