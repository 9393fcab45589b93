# ----------------------------------------------------------------------
# reset_xsim.mk
# Gate-level reset check of vce_top
# ----------------------------------------------------------------------

RESET_XSIM_NETLIST ?= build/flow/results/sky130hd/vce_top/base/1_2_yosys.v

.PHONY: check-reset-x

check-reset-x:
	scripts/reset_xsim/reset_xsim.sh $(RESET_XSIM_NETLIST)
