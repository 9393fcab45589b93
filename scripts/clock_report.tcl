# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew over every sink
# ----------------------------------------------------------------------

set odb_file $::env(CHECK_ODB)
set mode     $::env(CHECK_MODE)
set insertion_limit 3.5
set skew_limit      0.6

source [file dirname [info script]]/sta_corners.tcl
read_corners $odb_file

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/vce_top.$mode.sdc
set_propagated_clock [all_clocks]

read_parasitics

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# A line buffer's port 1 may have its clock tied off with the rest of it.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { return 1 }
    }
    return 0
}

# Flop and SRAM clock pins are the sinks. A clock gate's CLK pin lies
# inside the tree at its root, so it is held to the insertion limit alone.
set sinks {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $master]} {
        lappend sinks "[$inst getName]/CLK"
    } elseif {[regexp {__s?dlclkp} $master]} {
        lappend gates "[$inst getName]/CLK"
    } elseif {[[$inst getMaster] isBlock]} {
        foreach term {clk0 clk1} {
            if {![tied [$inst findITerm $term]]} { lappend sinks "[$inst getName]/$term" }
        }
    }
}

# Rising clock arrival at a pin, {clock corner} -> time, for min or max.
proc arrivals {pin side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        dict set found [list $clock $corner] $time
    }
    $paths finish
    return $found
}

sta::worst_slack_cmd max
set late  {}
set early {}
set unclocked {}
foreach name $sinks {
    set pin [get_pins $name]
    set max_times [arrivals $pin max]
    if {![dict size $max_times]} {
        lappend unclocked $name
        continue
    }
    dict for {key time} $max_times { dict lappend late $key [list $time $name] }
    dict for {key time} [arrivals $pin min] { dict lappend early $key [list $time $name] }
}

# ----------------------------------------------------------------------
# Figures by clock and corner
# ----------------------------------------------------------------------

set failed 0
puts [format "%-6s %-9s %-6s %7s %9s %9s %7s %7s" mode clock corner sinks "min (ns)" "max (ns)" "skew" "result"]
foreach key [lsort [dict keys $late]] {
    lassign $key clock corner
    set times [lsort -real -index 0 [dict get $late $key]]
    set early_times [lsort -real -index 0 [dict get $early $key]]
    set insertion [lindex $times end 0]
    set skew [expr {max([lindex $times end 0] - [lindex $times 0 0], [lindex $early_times end 0] - [lindex $early_times 0 0])}]
    set ok [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
    if {!$ok} { incr failed }
    puts [format "%-6s %-9s %-6s %7d %9.3f %9.3f %7.3f %7s" $mode $clock $corner [llength $times] \
        [lindex $times 0 0] $insertion $skew [expr {$ok ? "pass" : "FAIL"}]]
    puts "       earliest [lindex $times 0 1], latest [lindex $times end 1]"
}

foreach name $gates {
    dict for {key time} [arrivals [get_pins $name] max] {
        lassign $key clock corner
        set ok [expr {$time <= $insertion_limit}]
        if {!$ok} { incr failed }
        puts [format "%-6s %-9s %-6s gate %-40s %7.3f ns %7s" $mode $clock $corner $name $time [expr {$ok ? "pass" : "FAIL"}]]
    }
}

# Each clock of the mode must reach sinks at both corners.
set expected [dict get {func {clk_core clk_axi} shift {clk_scan}} $mode]
foreach clock $expected {
    foreach corner {slow fast} {
        if {![dict exists $late [list $clock $corner]]} {
            puts "FAIL $clock reaches no sink at $corner"
            incr failed
        }
    }
}

if {[llength $unclocked]} {
    puts "FAIL [llength $unclocked] sinks without a clock, first [lindex $unclocked 0]"
    incr failed
}

puts "limits: insertion $insertion_limit ns, skew $skew_limit ns"
puts "[expr {max(0, [dict size $late] - $failed)}] passed, $failed failed"
exit [expr {$failed > 0}]
