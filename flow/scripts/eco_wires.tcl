# ----------------------------------------------------------------------
# eco_wires.tcl
# Taking the wires off nets for the ECO's router
# ----------------------------------------------------------------------

# Takes the detailed wires off each signal net of a list (dbNet objects)
# and returns how many had any. Supply nets are left alone.
proc eco_take_wires {nets} {
    set taken 0
    foreach net [lsort -unique $nets] {
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
        }
    }
    return $taken
}
