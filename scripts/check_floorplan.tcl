# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against floorplan, scan and constraint targets
# ----------------------------------------------------------------------

set odb_file    $::env(CHECK_ODB)
set mode        $::env(CHECK_MODE)
set config_file flow/config.mk
set passed 0
set failed 0
set listed 0

# Misses that stand open in signoff/pending, under keys such as
# floorplan_port_registers
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(floorplan_\S+)\s+\S} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}

proc result {name ok detail} {
    global passed failed listed pending
    set key floorplan_[string map {" " _} $name]
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } elseif {$key in $pending} {
        incr listed
        puts "OPEN $name: $detail (listed as $key in signoff/pending)"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $odb_file

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set centre_x    [expr {$die_width / 2.0}]
set centre_y    [expr {$die_height / 2.0}]

set config [read [open $config_file]]
proc setting {name} {
    global config
    if {![regexp -line "^export $name\\s*=\\s*(.*)$" $config -> value]} {
        error "$name is not set in flow/config.mk"
    }
    return [string trim $value]
}

set macros {}
set flops  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$inst findITerm CLK] ne "NULL" && [regexp {__s?e?df} [$master getName]]} {
        lappend flops $inst
    }
}

# ----------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------

# A name that matches nothing is only a warning in OpenSTA, so the read is
# captured and any warning fails.
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/vce_top.$mode.sdc"}]
utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\] .*$} $sdc_log]
result "$mode constraints match" [expr {![llength $warnings]}] \
    [expr {[llength $warnings] ? "[llength $warnings] warnings in $sdc_file, first [lindex $warnings 0]" : "every name in $sdc_file matches"}]

set setup_report [file join [file dirname $odb_file] check_setup_$mode.txt]
check_setup -verbose -unconstrained_endpoints \
    -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set findings [string trim [read [open $setup_report]]]

# Port 1 of each line buffer has its clock tied high, so its clock pin is
# reported as an unclocked register pin. Such pins, and only such, are
# dropped, with the warning line when every pin under it is dropped.
proc tied_macro_clock {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![regexp {/clk[01]$} $name]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[regexp {__conb_1$} [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}
# check_setup also lists an endpoint whose only path starts at a port
# without input delay, although set_max_delay bounds it (the reset ports
# sampled as data by the edge synchronizers). Such an endpoint is dropped
# only where the timer reports its path in the path delay group.
proc bounded_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return 0 }
    utl::teeStringBegin
    report_checks -to $pin -format full
    set report [utl::teeStringEnd]
    return [expr {[regexp {Path Group: path delay} $report] && [regexp {slack \(MET\)} $report]}]
}

set kept {}
set header ""
set section ""
set dropped 0
set bounded {}
foreach line [split $findings "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[tied_macro_clock $name]} {
            incr dropped
            continue
        }
        if {[regexp {unconstrained endpoints} $section] && [bounded_endpoint $name]} {
            lappend bounded $name
            continue
        }
        if {$header ne ""} { lappend kept $header }
        set header ""
        lappend kept $line
    } else {
        set header $line
        set section $line
        if {![regexp {unclocked register|unconstrained endpoints} $line]} {
            lappend kept $line
            set header ""
        }
    }
}
set findings [string trim [join $kept "\n"]]
if {$dropped} { puts "note: $dropped tied-off SRAM clock pins left out of check_setup" }
if {[llength $bounded]} { puts "note: [llength $bounded] endpoints bounded by set_max_delay alone: [join $bounded {, }]" }
result "$mode check_setup" [expr {$findings eq ""}] \
    [expr {$findings eq "" ? "no unconstrained endpoint, unclocked register or loop" : [lindex [split $findings "\n"] 0]}]

if {$mode ne "func"} {
    puts "$passed passed, $failed failed, $listed open"
    exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------

set aspect [expr {$die_width / $die_height}]
result "aspect ratio" [expr {abs($aspect - 1.6) <= 0.05}] [format "%.3f for 1.6 +- 0.05" $aspect]

# Standard cells include taps, spares and scan flops, and the macros count too.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result "utilization" [expr {abs($utilization - 46.0) <= 2.0}] \
    [format "%.1f%% for 46%% +- 2 (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

result "macro count" [expr {[llength $macros] == 10}] "[llength $macros] SRAMs"

set halo [setting MACRO_HALO]
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orient [$inst getOrient]
    set top    [microns [expr {[$core yMax] - [$box yMax]}]]
    set bottom [microns [expr {[$box yMin] - [$core yMin]}]]
    if {[regexp {u_slice1[./](?:\w+[./])*u_pred[./]u_linebuf_\d[./]u_macro$} $name]} {
        if {$orient ne "R0" || $top > 40} { lappend bad "$name $orient [format %.1f $top] um below the north edge" }
    } elseif {[regexp {u_slice0[./](?:\w+[./])*u_pred[./]u_linebuf_\d[./]u_macro$} $name]} {
        if {$orient ne "MX" || $bottom > 40} { lappend bad "$name $orient [format %.1f $bottom] um above the south edge" }
    } elseif {[regexp {u_slice([01])[./](?:\w+[./])*u_ratebuf[./]u_ram[./]u_macro$} $name -> slice]} {
        set want [expr {$slice ? "MX" : "R0"}]
        if {$orient ne $want || [microns [$box yMin]] > $centre_y || [microns [$box yMax]] < $centre_y || [microns [$box xMin]] < $centre_x} {
            lappend bad "$name $orient off the centre line row east of the root"
        }
    } else {
        lappend bad "$name has no place in the floorplan"
    }
    if {![$inst isFixed]} { lappend bad "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend bad "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend bad "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
result "macro places and orientations" [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad "; "] : "line buffers R0 north and MX south, rate buffers on the centre line east of the root"}]

# Every macro needs a hard blockage over its halo, and no cell may sit in it.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
set halo_dbu [ord::microns_to_dbu $halo]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach area $hard {
        if {[$area xMin] <= [$box xMin] - $halo_dbu && [$area xMax] >= [$box xMax] + $halo_dbu &&
            [$area yMin] <= [$box yMin] - $halo_dbu && [$area yMax] >= [$box yMax] + $halo_dbu} { set covered 1 }
    }
    if {!$covered} { lappend bad "[$inst getName] has no $halo um halo" }
}
set corner [ord::microns_to_dbu [setting CORNER_KEEPOUT]]
set keepouts [list \
    [list [$core xMin] [$core yMin]] [list [expr {[$core xMax] - $corner}] [$core yMin]] \
    [list [$core xMin] [expr {[$core yMax] - $corner}]] [list [expr {[$core xMax] - $corner}] [expr {[$core yMax] - $corner}]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x >= [$box xMin] - $halo_dbu && $x < [$box xMax] + $halo_dbu && $y >= [$box yMin] - $halo_dbu && $y < [$box yMax] + $halo_dbu} {
            lappend bad "[$inst getName] in the halo of [$macro getName]"
        }
    }
    foreach origin $keepouts {
        lassign $origin x0 y0
        if {$x >= $x0 && $x < $x0 + $corner && $y >= $y0 && $y < $y0 + $corner} {
            lappend bad "[$inst getName] in a corner keep-out"
        }
    }
}
result "keep-outs and halos" [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "[llength $bad] faults, first [lindex $bad 0]" : "$halo um halos and [setting CORNER_KEEPOUT] um corners clear"}]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set bad {}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend bad "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x <= 1.0} {
        set edge west
    } elseif {$x >= $die_width - 1.0} {
        set edge east
    } elseif {$y >= $die_height - 1.0} {
        set edge north
    } else {
        set edge south
    }
    if {[string match pix0_* $name]} {
        set ok [expr {$edge eq "west" && $y < $centre_y}]
    } elseif {[string match pix1_* $name]} {
        set ok [expr {$edge eq "west" && $y > $centre_y}]
    } elseif {[string match pkt_* $name]} {
        set ok [expr {$edge eq "east" && abs($y - $centre_y) < $die_height / 6.0}]
    } elseif {$name eq "clk_core"} {
        set ok [expr {$edge eq "north" && abs($x - $centre_x) < [setting CENTRE_GAP] / 2.0}]
    } elseif {$name eq "clk_axi"} {
        set ok [expr {$edge eq "north" && $x > $centre_x}]
    } else {
        set ok [expr {$edge eq "north"}]
    }
    if {!$ok} { lappend bad "$name on the $edge edge at ([format %.0f $x], [format %.0f $y])" }
    if {$layer > $top_level} { lappend bad "$name above met4" }
}
result "pin sides" [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[llength [$block getBTerms]] pins on their edges"}]

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set layers "[setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
set clock_layers "[setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
set block_top [$block getMaxRoutingLayer]
result "routing layers" [expr {$layers eq "met1-met4" && [string match met?-met4 $clock_layers] && $block_top == $top_level}] \
    "signals $layers, clocks $clock_layers, block top level $block_top"

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[regexp {u_clk_ctrl[./]u_gate_(slice0|slice1|pktz)[./]u_icg$} [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend gates [format "%s %.0f um" [$inst getName] \
            [expr {abs([microns $x] - $centre_x) + abs([microns $y] - $centre_y)}]]
    }
}
set far [lmap gate $gates {expr {[lindex $gate end-1] > 50 ? $gate : [continue]}}]
result "clock gates at the centre" [expr {[llength $gates] == 3 && ![llength $far]}] \
    "[llength $gates] gates, within 50 um of the die centre: [join $gates {, }]"

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

source flow/scripts/port_registers.tcl

set bad {}
set worst 0.0
foreach bterm [$block getBTerms] {
    if {![regexp {^(pix[01]_|pkt_)} [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst [port_registers $bterm] {
        lassign [$inst getLocation] x y
        set distance [microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]
        set worst [expr {max($worst, $distance)}]
        if {$distance > 200} { lappend bad "[$inst getName] [format %.0f $distance] um from [$bterm getName]" }
    }
}
result "port registers" [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "[llength $bad] over 200 um, first [lindex $bad 0]" : [format "pixel and packet registers within %.0f um of their pins" $worst]}]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc first_sync_stage {inst} {
    set d_net [[$inst findITerm D] getNet]
    set q_net [[$inst findITerm Q] getNet]
    if {$d_net eq "NULL" || $q_net eq "NULL"} { return 0 }
    set tied 0
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { set tied 1 }
    }
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads [[$iterm getMTerm] getName] }
    }
    return [expr {$tied && $loads eq "D"}]
}

# Follows SCD pins from scan_in[k], through any buffers, to scan_out[k].
proc trace_chain {block k} {
    set chain {}
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set seen {}
    while {1} {
        set next ""
        set nets [list $net]
        while {[llength $nets] && $next eq ""} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$k\]"} { return [list $chain 1] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    set next $inst
                    break
                }
                if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
                # Lockup latches between clock trees pass the chain on.
                if {$pin eq "D" && [regexp {__dlxtn_} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Q] getNet]
                }
                # The chain's last Q reaches scan_out through its gate with
                # scan_en (flow/scripts/scan_out_gate.tcl).
                if {$pin eq "A" && [$inst getName] eq "scan_out_gate_$k"} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
        if {$next eq ""} { return [list $chain 0] }
        lappend chain $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { return [list $chain 0] }
    }
}

set lengths {}
set on_chain {}
set bad {}
for {set k 0} {$k < 8} {incr k} {
    lassign [trace_chain $block $k] chain complete
    lappend lengths [llength $chain]
    if {!$complete} { lappend bad "chain $k broken after [llength $chain] flops" }
    if {[llength $chain] && [first_sync_stage [lindex $chain end]]} { lappend bad "chain $k ends on [[lindex $chain end] getName]" }
    foreach inst $chain {
        if {[dict exists $on_chain $inst]} { lappend bad "[$inst getName] on two chains" }
        dict set on_chain $inst $k
    }
}
set missing [lmap inst $flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
if {[llength $missing]} { lappend bad "[llength $missing] flops on no chain, first [lindex $missing 0]" }
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} { lappend bad "chain lengths differ by $spread" }
result "scan chains" [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "8 chains of [join $lengths /] flops hold all [llength $flops]"}]

# ----------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------

set legal [expr {![catch {check_placement} message]}]
result "legal placement" $legal [expr {$legal ? "check_placement clean" : $message}]

set bad {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend bad "$net grid: $message" }
}
result "supplies" [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "[llength $bad] faults, first [lindex $bad 0]" : "every supply pin on VDD or VSS, both grids connected"}]

puts "$passed passed, $failed failed, $listed open"
exit [expr {$failed > 0}]
