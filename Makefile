# ----------------------------------------------------------------------
# Makefile
# Build targets of Banian-VCE
# ----------------------------------------------------------------------

NUM_CORES ?= 8
BUILD     := build/flow
STAMPS    := $(BUILD)/stamps
VIEWS     := $(BUILD)/views
RESULTS   := $(BUILD)/results/sky130hd/vce_top/base
PYTHON    ?= python3

# Yosys's abc hangs under a long TMPDIR when TERM is unset, as in CI.
# The platform sets MATCH_CELL_FOOTPRINT, which lets every repair of the
# flow swap a cell only for one of equal width, and its config.mk is read
# after the design's, so the setting is overridden here.
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) MATCH_CELL_FOOTPRINT=0

.PHONY: all synth floorplan place cts route eco fix finish handoff signoff flow-ci check-floorplan check-early clock-report clean-flow layout-image FORCE

all: place

# ----------------------------------------------------------------------
# SRAM views for the flow
# ----------------------------------------------------------------------

SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# The kit's LEF has no antenna values on the SRAM inputs, so the flow would
# never protect them. Each input gets the gate area of a small buffer.
$(VIEWS)/$(SRAM).lef: $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The 0.04 ns slew limit on the address and mask pins stops repair_design,
# since no cell meets it. The SDC holds those pins instead.
$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

SRAM_VIEWS := $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

# ----------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, whatever their dates.
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_DIRS  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
RTL_FILES += $(sort $(wildcard $(addsuffix /*.svh,$(RTL_DIRS)) $(addsuffix /*.vh,$(RTL_DIRS))))

SYNTH_INPUTS     := design.json $(RTL_FILES) flow/config.mk flow/vce_top.func.sdc flow/scripts/register_names.tcl $(SRAM_VIEWS)
FLOORPLAN_INPUTS := $(addprefix flow/scripts/,pins.tcl macros.tcl scan_replace.tcl tapcell.tcl clock_root.tcl pdn.tcl fastroute.tcl)
PLACE_INPUTS     := $(addprefix flow/scripts/,pre_global_place.tcl post_global_place.tcl port_moves.tcl port_registers.tcl spares.tcl scan_stitch.tcl scan_out_gate.tcl placement_padding.tcl supply_connect.tcl)
CTS_INPUTS       := $(addprefix flow/scripts/,clock_trunk.tcl post_cts.tcl placement_padding.tcl) flow/vce_top.func.sdc
ROUTE_INPUTS     := $(addprefix flow/scripts/,fastroute.tcl placement_padding.tcl pre_global_route.tcl post_global_route.tcl)
ECO_INPUTS       := $(addprefix flow/scripts/,eco_extract.tcl eco_route.tcl eco_detail.tcl clock_guides.tcl eco_wires.tcl spare_clocks.tcl fastroute.tcl pre_global_route.tcl placement_padding.tcl port_min_area.tcl scan_out_gate.tcl supply_connect.tcl)
FIX_INPUTS       := $(addprefix flow/scripts/,eco_extract.tcl eco_fix.tcl branch_balance.tcl clock_guides.tcl eco_detail.tcl eco_wires.tcl port_registers.tcl spare_clocks.tcl placement_padding.tcl port_min_area.tcl supply_connect.tcl)

define stage_hash
$(STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_hash,synth,$(SYNTH_INPUTS)))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stage_hash,place,$(PLACE_INPUTS)))
$(eval $(call stage_hash,cts,$(CTS_INPUTS)))
$(eval $(call stage_hash,route,$(ROUTE_INPUTS)))
$(eval $(call stage_hash,eco,$(ECO_INPUTS)))
$(eval $(call stage_hash,fix,$(FIX_INPUTS)))

# ----------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# The flow's do-route runs global routing, then detailed routing and fill
# (5_3_fillcell.odb).
$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

# The scripted ECO stage extracts 5_3_fillcell.odb at both corners in a
# session of its own, repairs on those parasitics and routes the changes
# globally (5_4_eco_grt.odb), then routes them in detail and writes
# 5_route.odb. It restarts from the routed database when only its own
# scripts change.
$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_detail.tcl RUN_LOG_NAME_STEM=5_5_eco_detail
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_5_eco.odb
	touch $@

# A later round of the fix stage: $(1) the round, $(2) the name under
# which the last routed database (5_route.odb) is kept for it, $(3) the
# stem of its extraction, logs and output.
define fix_later_round
	cp $(RESULTS)/5_route.odb $(RESULTS)/$(2)
	ECO_EXTRACT_IN=$(2) ECO_EXTRACT_STEM=$(3) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=$(3)_extract
	FIX_ROUND=$(1) FIX_IN=$(2) FIX_STEM=$(3) FIX_OUT=$(3)_grt.odb \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=$(3)
	if [ -f $(RESULTS)/$(3)_grt.odb ]; then \
		ECO_DETAIL_IN=$(3)_grt.odb ECO_DETAIL_STEM=$(3) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_detail.tcl RUN_LOG_NAME_STEM=$(3)_detail; \
	fi
endef

# A closing round: $(1) to $(3) as above, $(4) the output of the round
# before, without which it does not run (a round that changed nothing
# left the routed result as read). It extracts the last routed database
# and repairs only the slew, capacitance, setup and hold misses that
# this extraction shows (FIX_CLOSE=1, eco_fix.tcl).
define fix_close_round
	if [ -f $(RESULTS)/$(4) ]; then \
		cp $(RESULTS)/5_route.odb $(RESULTS)/$(2) && \
		ECO_EXTRACT_IN=$(2) ECO_EXTRACT_STEM=$(3) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=$(3)_extract && \
		FIX_ROUND=$(1) FIX_CLOSE=1 FIX_IN=$(2) FIX_STEM=$(3) FIX_OUT=$(3)_grt.odb \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=$(3) || exit 1; \
		if [ -f $(RESULTS)/$(3)_grt.odb ]; then \
			ECO_DETAIL_IN=$(3)_grt.odb ECO_DETAIL_STEM=$(3) \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_detail.tcl RUN_LOG_NAME_STEM=$(3)_detail || exit 1; \
		fi; \
	fi
endef

# The last fixes on the ECO's routed database (eco_fix.tcl): its
# extraction, then local clock and sizing fixes that keep every other
# wire, and detailed routing of the nets that they touch. It reads
# 5_5_eco.odb, the ECO's own result, so it can run again on its own.
# A second round extracts the first round's routed database (its rerouted
# nets are known only then), moves clock sinks off slow leaves again
# and sizes for slew, capacitance, setup and hold; where it changes
# nothing it writes no database, and the first round's 5_route.odb
# stands. A third and a fourth round do the same, each on the round
# before's result. Up to two closing rounds follow, each only where the
# round before changed something: the extraction of the last routed
# result is read, and only the misses that it shows are repaired, so
# that the stage ends on a routed result that its own timer has read.
$(STAMPS)/fix.done: $(STAMPS)/eco.done $(STAMPS)/fix.sha
	rm -f $(RESULTS)/5_6_fix_grt.odb $(RESULTS)/5_7_fix2_grt.odb $(RESULTS)/5_9_fix3_grt.odb $(RESULTS)/5_9_fix4_grt.odb \
		$(RESULTS)/5_9_fix5_grt.odb $(RESULTS)/5_9_fix6_grt.odb
	ECO_EXTRACT_IN=5_5_eco.odb ECO_EXTRACT_STEM=5_6_fix \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_fix
	ECO_DETAIL_IN=5_6_fix_grt.odb ECO_DETAIL_STEM=5_6_fix \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_detail.tcl RUN_LOG_NAME_STEM=5_7_fix_detail
	$(call fix_later_round,2,5_7_fix1.odb,5_7_fix2)
	$(call fix_later_round,3,5_9_fix2.odb,5_9_fix3)
	$(call fix_later_round,4,5_9_fix3.odb,5_9_fix4)
	$(call fix_close_round,5,5_9_fix4.odb,5_9_fix5,5_9_fix4_grt.odb)
	$(call fix_close_round,6,5_9_fix5.odb,5_9_fix6,5_9_fix5_grt.odb)
	@if [ -f $(RESULTS)/5_9_fix6_grt.odb ]; then \
		echo "fix: the second closing round changed the block, and its routed result is not read again"; \
	fi
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/fix.done
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# The final database extracted at each corner with the kit's maximum and
# minimum rules (eco_extract.tcl), for the clock report: the flow's own
# 6_final.spef uses one set of rules for both corners.
$(RESULTS)/6_final_rc_slow.spef: $(STAMPS)/finish.done
	ECO_EXTRACT_IN=6_final.odb ECO_EXTRACT_STEM=6_final_rc \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_extract

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
fix:       $(STAMPS)/fix.done
finish:    $(STAMPS)/finish.done

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC of the
# routed block, copied under build/handoff. Each timing view is written
# in a session of its own, since with both corners loaded the fast view
# takes the slow corner's clock-to-output.
HANDOFF := build/handoff

handoff: $(STAMPS)/finish.done
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
		$(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
		cp $(RESULTS)/vce_top.lib $(HANDOFF)/vce_top_$$corner.lib || exit 1; \
	done
	cp $(RESULTS)/vce_top.lef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc $(HANDOFF)/

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Both modes are checked before the target fails.
check-floorplan: $(STAMPS)/place.done
	status=0; \
	for mode in func shift; do \
		CHECK_ODB=$(RESULTS)/3_place.odb CHECK_MODE=$$mode \
			openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

check-early: $(STAMPS)/place.done
	signoff run signoff/vce_top.toml --early $(RESULTS)/3_place.odb

CLOCK_ODB  ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=

clock-report: $(STAMPS)/cts.done
	status=0; \
	for mode in func shift; do \
		CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) \
		CHECK_SPEF_FAST=$(CLOCK_SPEF_FAST) CHECK_MODE=$$mode \
			openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Four-state reset simulation of the synthesized netlist
include scripts/reset_xsim/reset_xsim.mk

check-reset-x: $(STAMPS)/synth.done

# Reset-domain crossings of the RTL
include scripts/reset_crossings/reset_crossings.mk

# The write commit guard against the handshake on a placed or routed database
include scripts/reset_guard/reset_guard.mk

check-reset-guard: $(STAMPS)/place.done

# Bench runs with the RTL assertions enabled
include scripts/assertions/assertions.mk

# Scan shift simulation through every chain of the placed database
include scripts/scan_shift/scan_shift.mk

check-scan-shift: $(STAMPS)/place.done

# Spare cells of a placed or routed database
include scripts/spare_check/spare_check.mk

check-spares: $(STAMPS)/place.done

# Idle against full-load standard-cell power
include scripts/idle_power/idle_power.mk

check-idle-power: $(STAMPS)/place.done

# The placement check, early sign-off and reset simulation each run when
# another fails.
flow-ci:
	$(MAKE) --no-print-directory -k check-floorplan check-early check-reset-x

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole build from RTL to GDS, the sign-off command in both modes and
# the project's own checks on the final database. Every check runs when
# another fails, and the target fails when any did.
signoff: $(STAMPS)/finish.done
	status=0; \
	signoff run signoff/vce_top.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan check-reset-x check-reset-crossings check-assertions || status=1; \
	$(MAKE) --no-print-directory $(RESULTS)/6_final_rc_slow.spef || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(RESULTS)/6_final.odb \
		CLOCK_SPEF_SLOW=$(RESULTS)/6_final_rc_slow.spef CLOCK_SPEF_FAST=$(RESULTS)/6_final_rc_fast.spef || status=1; \
	$(MAKE) --no-print-directory check-reset-guard RESET_GUARD_ODB=$(RESULTS)/6_final.odb \
		RESET_GUARD_SPEF_SLOW=$(RESULTS)/6_final_rc_slow.spef RESET_GUARD_SPEF_FAST=$(RESULTS)/6_final_rc_fast.spef || status=1; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_DESIGN=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-spares SPARE_CHECK_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-idle-power IDLE_POWER_ODB=$(RESULTS)/6_final.odb IDLE_POWER_SPEF=$(RESULTS)/6_final.spef || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

# doc/layout.png is generated by scripts/layout_image/ from the final
# database, or from another given as LAYOUT_ODB.
LAYOUT_ODB ?= $(RESULTS)/6_final.odb

layout-image: $(VIEWS)/$(SRAM).lef
	mkdir -p build/image
	IMAGE_ODB=$(LAYOUT_ODB) IMAGE_DEF=build/image/vce_top.def \
		openroad -exit -no_init scripts/layout_image/write_def.tcl
	IMAGE_DEF=build/image/vce_top.def IMAGE_SRAM_LEF=$(CURDIR)/$(VIEWS)/$(SRAM).lef IMAGE_PNG=doc/layout.png \
		klayout -zz -r scripts/layout_image/render.py
