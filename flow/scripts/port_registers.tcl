# ----------------------------------------------------------------------
# port_registers.tcl
# Registers that a pixel or packet pin reaches
# ----------------------------------------------------------------------

proc is_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [regexp {__s?e?df} [[$inst getMaster] getName]]}]
}

# Registers reached from a port through logic, forward from inputs and
# backward to outputs, stopping at the first flop on each path. This is
# the rule that scripts/check_floorplan.tcl holds to 200 um.
proc port_registers {bterm} {
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$forward != [$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                if {!$forward || [[$iterm getMTerm] getName] ne "SCD"} { lappend found $inst }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && $forward == [$other isOutputSignal] && [$other getSigType] eq "SIGNAL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $found
}
