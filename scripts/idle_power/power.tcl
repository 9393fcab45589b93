# ----------------------------------------------------------------------
# power.tcl
# Standard-cell power of one activity window
# ----------------------------------------------------------------------

set corner $::env(POWER_CORNER)
set libs   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram   $::env(POWER_SRAM_LIB)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The SRAM has a typical Liberty only. It is read at both corners so that
# its pins load the nets, and its own power is left out of the figures.
switch $corner {
    ss { read_liberty $libs/sky130_fd_sc_hd__ss_100C_1v60.lib }
    tt { read_liberty $libs/sky130_fd_sc_hd__tt_025C_1v80.lib }
    default { error "unknown corner $corner" }
}
read_liberty $sram
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "power: parasitics from $::env(POWER_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "power: parasitics estimated from placement"
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

puts "power: corner $corner, activity $::env(POWER_VCD)"
report_power -digits 6
