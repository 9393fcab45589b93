# ----------------------------------------------------------------------
# reset_crossings.mk
# Reset-domain crossing check of the vce_top RTL
# ----------------------------------------------------------------------

RESET_CROSSINGS_RTL ?= rtl

.PHONY: check-reset-crossings

check-reset-crossings:
	scripts/reset_crossings/reset_crossings.sh $(RESET_CROSSINGS_RTL)
