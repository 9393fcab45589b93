# ----------------------------------------------------------------------
# idle_power.mk
# Idle against full-load power of vce_top
# ----------------------------------------------------------------------

IDLE_POWER_ODB     ?= build/flow/results/sky130hd/vce_top/base/3_place.odb
IDLE_POWER_NETLIST ?=
IDLE_POWER_SPEF    ?=

.PHONY: check-idle-power check-idle-power-forced

check-idle-power:
	IDLE_POWER_ODB=$(IDLE_POWER_ODB) IDLE_POWER_NETLIST=$(IDLE_POWER_NETLIST) IDLE_POWER_SPEF=$(IDLE_POWER_SPEF) \
		scripts/idle_power/idle_power.sh

# Idle with the root gates held open by scan_en, on the full-load
# activity of the last check-idle-power. This run must fail.
check-idle-power-forced:
	IDLE_POWER_ODB=$(IDLE_POWER_ODB) IDLE_POWER_NETLIST=$(IDLE_POWER_NETLIST) IDLE_POWER_SPEF=$(IDLE_POWER_SPEF) \
	IDLE_POWER_IDLE_ARGS=+force_gates IDLE_POWER_LOAD_FROM=$(CURDIR)/build/idle_power \
	IDLE_POWER_WORK=$(CURDIR)/build/idle_power_forced \
		scripts/idle_power/idle_power.sh
