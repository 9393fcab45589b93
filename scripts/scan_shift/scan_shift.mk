# ----------------------------------------------------------------------
# scan_shift.mk
# Scan chain flush of the placed vce_top
# ----------------------------------------------------------------------

SCAN_SHIFT_DESIGN ?= build/flow/results/sky130hd/vce_top/base/3_place.odb

.PHONY: check-scan-shift check-scan-shift-bad

check-scan-shift:
	scripts/scan_shift/scan_shift.sh $(SCAN_SHIFT_DESIGN)

# Each bad copy must fail, and for its own reason: a moved SCD in the
# trace, a scan enable tied low in the simulation.
check-scan-shift-bad:
	@status=0; \
	for fault in move:'^scan_chains: ERROR chain 3' enable:'^scan_shift: ERROR  chain 3'; do \
		name=$${fault%%:*}; expected=$${fault#*:}; \
		SCAN_SHIFT_FAULT=$$name SCAN_SHIFT_WORK=build/scan_shift/bad_$$name \
			scripts/scan_shift/scan_shift.sh $(SCAN_SHIFT_DESIGN) > build/scan_shift_bad_$$name.log 2>&1; \
		if [ $$? = 0 ]; then \
			echo "check-scan-shift-bad: $$name copy passed"; status=1; \
		elif grep -q "$$expected" build/scan_shift_bad_$$name.log; then \
			echo "check-scan-shift-bad: $$name copy failed as expected"; \
		else \
			echo "check-scan-shift-bad: $$name copy failed for another reason, see build/scan_shift_bad_$$name.log"; status=1; \
		fi; \
	done; \
	exit $$status
