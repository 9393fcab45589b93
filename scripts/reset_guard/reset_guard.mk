# ----------------------------------------------------------------------
# reset_guard.mk
# Race between the write commit guard and the handshake
# ----------------------------------------------------------------------

RESET_GUARD_ODB       ?= build/flow/results/sky130hd/vce_top/base/3_place.odb
RESET_GUARD_SPEF_SLOW ?=
RESET_GUARD_SPEF_FAST ?=

.PHONY: check-reset-guard

check-reset-guard:
	CHECK_ODB=$(RESET_GUARD_ODB) CHECK_SPEF_SLOW=$(RESET_GUARD_SPEF_SLOW) CHECK_SPEF_FAST=$(RESET_GUARD_SPEF_FAST) \
		openroad -exit -no_init -threads 1 scripts/reset_guard/reset_guard.tcl
