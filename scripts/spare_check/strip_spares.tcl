# ----------------------------------------------------------------------
# strip_spares.tcl
# Copy of a database with spare clusters removed
# ----------------------------------------------------------------------

set every $::env(STRIP_EVERY)
read_db $::env(STRIP_ODB)
set block [ord::get_db_block]

# Every cluster whose index is a multiple of STRIP_EVERY goes, with its
# tie net. Removed flops leave their scan chain open.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> index]} continue
    if {[scan $index %d] % $every != 0} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_low$} [$net getName]] && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
utl::report "Removed $removed spare cells, one cluster in $every"
write_db $::env(STRIP_OUT)
