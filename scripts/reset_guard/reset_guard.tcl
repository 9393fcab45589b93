# ----------------------------------------------------------------------
# reset_guard.tcl
# Race between the write commit guard and the handshake
# ----------------------------------------------------------------------

set odb_file $::env(CHECK_ODB)

source [file dirname [info script]]/../sta_corners.tcl
read_corners $odb_file

# The func constraints without the exceptions of rst_axi_n, so that each
# path from the port ends in a check with its capture clock's insertion
set work build/reset_guard
file mkdir $work
set source [open flow/vce_top.func.sdc]
set trimmed [open $work/func.sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
    if {[string match {*rst_axi_n*} $line] && ![string match "#*" $line]} {
        incr dropped
        continue
    }
    puts $trimmed $line
}
close $source
close $trimmed
if {$dropped != 2} {
    utl::error FLW 987 "Expected two constraints of rst_axi_n in the func SDC, found $dropped"
}

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc $work/func.sdc
set_propagated_clock [all_clocks]

read_parasitics

# ----------------------------------------------------------------------
# Paths from the assertion
# ----------------------------------------------------------------------

# The assertion of rst_axi_n reaches the guard's data pin through the
# clear arc of the synchronizer's last stage, and the commit stage's data
# pins through the clear arcs of the handshake registers. Both are timed
# from the port at time 0 of clk_axi, with the clear arcs enabled.
set sta_preset_clear_arcs_enabled 1
set_input_delay 0 -clock clk_axi [get_ports rst_axi_n]

set guard_pins  [get_pins -quiet u_regs.reset_open*/D]
set commit_pins [get_pins -quiet u_regs.commit_*/D]
if {[llength $guard_pins] != 1} {
    utl::error FLW 982 "Expected one guard register u_regs.reset_open, found [llength $guard_pins]"
}
if {[llength $commit_pins] == 0} {
    utl::error FLW 983 "No commit stage register u_regs.commit_* found"
}
puts "Guard: [get_full_name $guard_pins], commit stage: [llength $commit_pins] data pins"

# Times relative to the capturing edge at each register. The guard must
# be past its setup time whenever a commit stage pin has changed before
# the end of its hold time, so the margin must not be negative.
proc ns {time} { return [expr {$time * 1e9}] }

set status 0
foreach corner {slow fast} {
    set guard_end [find_timing_paths -from [get_ports rst_axi_n] -to $guard_pins \
        -path_delay max -corner $corner]
    if {[llength $guard_end] != 1 || ![$guard_end is_check]} {
        utl::error FLW 984 "No checked path from rst_axi_n to the guard at $corner"
    }
    set guard_late [expr {[ns [$guard_end data_arrival_time]] - [ns [$guard_end target_clk_delay]] \
        + [ns [$guard_end margin]]}]

    set commit_ends [find_timing_paths -from [get_ports rst_axi_n] -to $commit_pins \
        -path_delay min -corner $corner -endpoint_path_count 1 \
        -group_path_count [llength $commit_pins]]
    if {[llength $commit_ends] == 0} {
        utl::error FLW 985 "No path from rst_axi_n to the commit stage at $corner"
    }
    set first ""
    foreach path_end $commit_ends {
        if {![$path_end is_check]} {
            utl::error FLW 986 "Path to [get_full_name [$path_end pin]] at $corner ends in no check"
        }
        set early [expr {[ns [$path_end data_arrival_time]] - [ns [$path_end target_clk_delay]] \
            - [ns [$path_end margin]]}]
        if {$first eq "" || $early < [lindex $first 0]} {
            set first [list $early [get_full_name [$path_end pin]]]
        }
    }
    lassign $first commit_early pin
    set margin [expr {$commit_early - $guard_late}]
    puts [format "RESET_GUARD %s: guard settled %.3f ns, earliest commit pin %s changed %.3f ns, %d pins reached, margin %.3f ns" \
        $corner $guard_late $pin $commit_early [llength $commit_ends] $margin]
    if {$margin < 0} {
        puts "RESET_GUARD FAIL $corner: the commit stage can change before the guard sees the assertion"
        set status 1
    }
}

if {$status} {
    puts "check-reset-guard: FAIL"
    exit 1
}
puts "check-reset-guard: PASS"
