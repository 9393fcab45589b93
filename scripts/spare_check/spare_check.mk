# ----------------------------------------------------------------------
# spare_check.mk
# Spare cell check of a placed or routed database
# ----------------------------------------------------------------------

SPARE_CHECK_ODB   ?= build/flow/results/sky130hd/vce_top/base/3_place.odb
SPARE_STRIP_EVERY ?= 1
SPARE_STRIP_OUT   ?= build/spare_check/stripped.odb

.PHONY: check-spares spare-check-strip

check-spares:
	SPARE_ODB=$(SPARE_CHECK_ODB) openroad -exit -no_init -threads 1 scripts/spare_check/spare_check.tcl

# A copy without spares, to see the check fail
spare-check-strip:
	@mkdir -p $(dir $(SPARE_STRIP_OUT))
	STRIP_ODB=$(SPARE_CHECK_ODB) STRIP_EVERY=$(SPARE_STRIP_EVERY) STRIP_OUT=$(SPARE_STRIP_OUT) \
		openroad -exit -no_init -threads 1 scripts/spare_check/strip_spares.tcl
