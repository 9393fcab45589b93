# ----------------------------------------------------------------------
# spare_check.tcl
# Spare cell share, mix, spread and connections
# ----------------------------------------------------------------------

set odb_file $::env(SPARE_ODB)
set failed 0
set judged 0

proc result {name ok detail} {
    global failed judged
    incr judged
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc cell_kind {master} {
    regsub {^sky130_fd_sc_hd__} [$master getName] {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

if {![file exists $odb_file]} {
    puts "FAIL input: $odb_file does not exist"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL input: $odb_file holds no block"
    exit 1
}
puts "spare_check: $odb_file"

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

# Physical-only cells are left out of the area, as in the sign-off
# placement figure cell_area_um2.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_names {__(fill|decap|tap|tapvpwrvgnd|diode)_}

set cell_area  0.0
set spare_area 0.0
set spares     {}
set logic      {}
set flops      {}
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in $physical_types || [regexp $physical_names [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> index role]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spares [list $inst [scan $index %d] $role]
    } else {
        lappend logic $inst
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
    }
}
puts [format "spare_check: %d standard cells, %.0f um2, %d spare cells, %.0f um2" \
    [expr {[llength $logic] + [llength $spares]}] $cell_area [llength $spares] $spare_area]

if {![llength $spares]} {
    result "spare cells present" 0 "no instance is named spare_NNN_<kind>"
}
result "placed" [expr {$unplaced == 0}] "$unplaced standard cells unplaced"

# ----------------------------------------------------------------------
# Share of cell area
# ----------------------------------------------------------------------

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
result "area share" [expr {$share >= 1.5 && $share <= 2.5}] \
    [format "%.2f%% of %.0f um2 for 2%% +- 0.5 points" $share $cell_area]

# ----------------------------------------------------------------------
# Functions and clusters
# ----------------------------------------------------------------------

set by_kind     [dict create]
set by_cluster  [dict create]
set spare_flops {}
foreach spare $spares {
    lassign $spare inst index role
    set kind [cell_kind [$inst getMaster]]
    dict incr by_kind $kind
    dict lappend by_cluster $index $inst
    if {[$inst findITerm CLK] ne "NULL"} { lappend spare_flops $inst }
}

puts "spare_check: cells by function"
puts [format "    %-10s %6s %10s" function cells "area um2"]
foreach kind [lsort [dict keys $by_kind]] {
    set area 0.0
    foreach spare $spares {
        set inst [lindex $spare 0]
        if {[cell_kind [$inst getMaster]] ne $kind} continue
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    puts [format "    %-10s %6d %10.1f" $kind [dict get $by_kind $kind] $area]
}

# A full cluster holds every function found in the spare set. Clusters of
# flops alone are the ones kept beside the ungated status logic.
set all_kinds [lsort [dict keys $by_kind]]
set combinational [lmap kind $all_kinds {expr {[regexp {^(conb|s?e?df|dl)} $kind] ? [continue] : $kind}}]
set full_clusters {}
set flop_clusters 0
set partial {}
dict for {index members} $by_cluster {
    set kinds [lsort -unique [lmap inst $members {cell_kind [$inst getMaster]}]]
    set logic_kinds [lmap kind $kinds {expr {[regexp {^(conb|s?e?df|dl)} $kind] ? [continue] : $kind}}]
    if {$kinds eq $all_kinds} {
        lappend full_clusters $index
    } elseif {![llength $logic_kinds] && [llength $members] <= 2} {
        incr flop_clusters
    } else {
        lappend partial [format "spare_%03d" $index]
    }
}
set flop_kinds [lsearch -all -inline -regexp $all_kinds {^s?e?df}]
result "functions" [expr {[llength $combinational] >= 5 && [llength $flop_kinds]}] \
    "[llength $combinational] combinational functions ([join $combinational {, }]) and [llength $spare_flops] flops"
result "cluster mix" [expr {![llength $partial] && [llength $full_clusters]}] \
    [expr {[llength $partial] ? "[llength $partial] clusters lack functions, first [join [lrange $partial 0 2] {, }]" \
        : "[llength $full_clusters] clusters hold all [llength $all_kinds] functions, $flop_clusters hold a flop alone"}]

# ----------------------------------------------------------------------
# Spread over the logic
# ----------------------------------------------------------------------

set centres {}
foreach index $full_clusters {
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $by_cluster $index]
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [microns [expr {round($sum_x / [llength $members])}]] \
        [microns [expr {round($sum_y / [llength $members])}]]]
}

# Logic cells are binned in tiles of 20 um, and each occupied tile is
# measured from its centre to the nearest full cluster.
set tile 20.0
set occupied [dict create]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $logic {
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    dict incr occupied "[expr {int($x / $tile)}] [expr {int($y / $tile)}]"
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
}
set logic_area [expr {[dict size $occupied] * $tile * $tile}]

if {[llength $centres]} {
    set pitch [expr {sqrt($logic_area / [llength $centres])}]
    set distances {}
    set far {}
    set worst 0.0
    set worst_at ""
    dict for {key count} $occupied {
        lassign $key i j
        set x [expr {($i + 0.5) * $tile}]
        set y [expr {($j + 0.5) * $tile}]
        set nearest 1e12
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
        }
        lappend distances $nearest
        lappend far [list $nearest $x $y $count]
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [format "(%.0f, %.0f)" $x $y]
        }
    }
    set distances [lsort -real $distances]
    set median [lindex $distances [expr {[llength $distances] / 2}]]
    set p95 [lindex $distances [expr {int(0.95 * [llength $distances])}]]
    puts [format "spare_check: logic region (%.0f, %.0f) to (%.0f, %.0f) um, %d tiles of %.0f um hold logic, %.0f um2" \
        $x_min $y_min $x_max $y_max [dict size $occupied] $tile $logic_area]
    puts [format "spare_check: distance from a logic tile to the nearest full cluster: median %.0f um, 95%% %.0f um, largest %.0f um at %s" \
        $median $p95 $worst $worst_at]

    set beyond 0
    foreach entry $far {
        if {[lindex $entry 0] > $pitch} { incr beyond [lindex $entry 3] }
    }
    puts [format "spare_check: %d of %d logic cells lie more than one pitch from a full cluster, the furthest tiles are:" \
        $beyond [llength $logic]]
    puts [format "    %8s %8s %10s %6s" "x um" "y um" "distance" cells]
    foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 4] {
        lassign $entry distance x y count
        puts [format "    %8.0f %8.0f %10.0f %6d" $x $y $distance $count]
    }

    # A regular square grid leaves no point further than 0.71 pitch from
    # a cluster, so one pitch allows for clusters moved off macros.
    result "spread" [expr {$worst <= $pitch}] \
        [format "largest distance %.0f um for at most one pitch, %.0f um (%d clusters over %.0f um2)" \
            $worst $pitch [llength $centres] $logic_area]

    # Quarter regions of the logic hold clusters in proportion to logic
    set mid_x [expr {($x_min + $x_max) / 2.0}]
    set mid_y [expr {($y_min + $y_max) / 2.0}]
    set quarters {}
    foreach {west south} {1 1 0 1 1 0 0 0} {
        set tiles 0
        dict for {key count} $occupied {
            lassign $key i j
            set x [expr {($i + 0.5) * $tile}]
            set y [expr {($j + 0.5) * $tile}]
            if {($x < $mid_x) == $west && ($y < $mid_y) == $south} { incr tiles }
        }
        set clusters 0
        foreach centre $centres {
            lassign $centre cx cy
            if {($cx < $mid_x) == $west && ($cy < $mid_y) == $south} { incr clusters }
        }
        set expected [expr {double([llength $centres]) * $tiles / [dict size $occupied]}]
        lappend quarters [list [expr {$south ? "S" : "N"}][expr {$west ? "W" : "E"}] $clusters $expected]
    }
    puts [format "    %-8s %9s %9s" quarter clusters expected]
    set uneven {}
    foreach quarter $quarters {
        lassign $quarter name clusters expected
        puts [format "    %-8s %9d %9.1f" $name $clusters $expected]
        if {abs($clusters - $expected) > 0.25 * $expected + 1} { lappend uneven $name }
    }
    result "quarters" [expr {![llength $uneven]}] \
        [expr {[llength $uneven] ? "clusters off their logic share by over 25% in [join $uneven {, }]" \
            : "every quarter within 25% of its share of logic tiles"}]
} else {
    result "spread" 0 "no full cluster to measure"
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# Nets reached from the clock ports through buffers, inverters and clock
# gates. Each net is marked with whether a gate lies on its way.
set through {__(buf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set clock_nets [dict create]
set clock_pins 0
foreach port {clk_core clk_axi} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    incr clock_pins
    set queue [list [list [$bterm getNet] $port 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net root gated
        set queue [lrange $queue 1 end]
        if {[dict exists $clock_nets $net]} continue
        dict set clock_nets $net [list $root $gated]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {dlclkp} $name] && $pin eq "CLK"} {
                lappend queue [list [[$inst findITerm GCLK] getNet] $root 1]
            } elseif {[regexp $through $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $root $gated]
                    }
                }
            }
        }
    }
}
set stage [expr {[dict size $clock_nets] > 8 ? "clock tree" : "clock roots only (no tree built)"}]
puts "spare_check: [dict size $clock_nets] clock nets from $clock_pins clock ports, $stage"

set off_clock {}
set lone_leaf {}
set ungated {}
foreach inst $spare_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets $net]} {
        lappend off_clock [$inst getName]
        continue
    }
    # An existing leaf drives functional flops besides the spares
    set others 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]]} { incr others }
    }
    if {!$others} { lappend lone_leaf [$inst getName] }
    lassign [dict get $clock_nets $net] root gated
    if {$root eq "clk_core" && !$gated} { lappend ungated $inst }
}
result "flop clocks" [expr {[llength $spare_flops] && ![llength $off_clock] && ![llength $lone_leaf]}] \
    [expr {![llength $spare_flops] ? "no spare flop" : [llength $off_clock] || [llength $lone_leaf] ? \
        "[llength $off_clock] off the clock network, [llength $lone_leaf] on a leaf without functional flops, first [lindex [concat $off_clock $lone_leaf] 0]" \
        : "all [llength $spare_flops] spare flops on leaves of the $stage"}]

# Spares on the ungated clk_core must sit beside the u_regs flops there
set status_flops {}
foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {[string match u_regs.* [$inst getName]] && [dict exists $clock_nets $net] && [dict get $clock_nets $net] eq "clk_core 0"} {
        lappend status_flops $inst
    }
}
set near {}
foreach inst $ungated {
    lassign [$inst getLocation] x y
    set best 1e12
    foreach other $status_flops {
        lassign [$other getLocation] ox oy
        set best [expr {min($best, hypot($ox - $x, $oy - $y))}]
    }
    set best [microns [expr {round($best)}]]
    if {$best <= 50.0} {
        lappend near $inst
        puts [format "spare_check: %s on the ungated clk_core, %.0f um from a u_regs flop there" [$inst getName] $best]
    }
}

# Clusters of a flop alone are meant for the status logic
dict for {index members} $by_cluster {
    if {[llength $members] > 2} continue
    foreach inst $members {
        if {[$inst findITerm CLK] eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        set clock [expr {$net ne "NULL" && [dict exists $clock_nets $net] ? [dict get $clock_nets $net] : "none"}]
        lassign $clock root gated
        puts "spare_check: [$inst getName] (flop-only cluster) is on [expr {$net eq "NULL" ? "no net" : [$net getName]}],\
            [expr {$root eq "none" ? "off the clock network" : "$root [expr {$gated ? "gated" : "ungated"}]"}]"
    }
}
result "ungated clk_core spares" [expr {[llength $near] >= 2}] \
    "[llength $ungated] spare flops on the ungated clk_core, [llength $near] within 50 um of its [llength $status_flops] u_regs flops, at least 2 needed"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Each chain is followed from scan_in[k] over SCD pins and buffers to
# scan_out[k].
proc chain_members {block k} {
    set members {}
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list {} 0] }
    set net [$bterm getNet]
    set seen [dict create]
    while {1} {
        set next ""
        set nets [list $net]
        while {[llength $nets] && $next eq ""} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach port [$net getBTerms] {
                if {[$port getName] eq "scan_out\[$k\]"} { return [list $members 1] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next $inst
                    break
                }
                if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
                # The chain's last Q reaches scan_out through its gate with
                # scan_en (flow/scripts/scan_out_gate.tcl).
                if {[[$iterm getMTerm] getName] eq "A" && [$inst getName] eq "scan_out_gate_$k"} {
                    lappend nets [[$inst findITerm X] getNet]
                }
                # Lockup latches between clock trees pass the chain on.
                if {[[$iterm getMTerm] getName] eq "D" && [regexp {__dlxtn_} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Q] getNet]
                }
            }
        }
        if {$next eq "" || [dict exists $members $next]} { return [list $members 0] }
        dict set members $next $k
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { return [list $members 0] }
    }
}

set on_chain [dict create]
set broken {}
for {set k 0} {$k < 8} {incr k} {
    lassign [chain_members $block $k] members complete
    if {!$complete} { lappend broken $k }
    set on_chain [dict merge $on_chain $members]
}
set unchained [lmap inst $spare_flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
set enable_bad 0
foreach inst $spare_flops {
    if {[[$inst findITerm SCE] getNet] eq "NULL"} { incr enable_bad }
}
result "flop scan" [expr {[llength $spare_flops] && ![llength $unchained] && !$enable_bad}] \
    [expr {![llength $spare_flops] ? "no spare flop" : [llength $unchained] || $enable_bad ? \
        "[llength $unchained] spare flops on no complete chain (first [lindex $unchained 0]), $enable_bad with SCE open, chains broken: [expr {[llength $broken] ? [join $broken { }] : {none}}]" \
        : "all [llength $spare_flops] spare flops on the 8 chains"}]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$judged == 0} {
    puts "spare-check: FAIL (no rule judged)"
    exit 1
}
puts "spare-check: [expr {$failed ? "FAIL, $failed of $judged rules" : "PASS, $judged rules"}]"
exit [expr {$failed > 0}]
