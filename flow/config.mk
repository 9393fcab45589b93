# ----------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings for vce_top
# ----------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  ?= $(abspath $(FLOW_DIR)/..)
DESIGN_JSON  ?= $(PROJECT_DIR)/design.json
VIEWS_DIR    ?= $(PROJECT_DIR)/build/flow/views

# ----------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------

export DESIGN_NAME     = vce_top
export DESIGN_NICKNAME = vce_top
export PLATFORM        = sky130hd

JSON_DIR     := $(dir $(abspath $(DESIGN_JSON)))
DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_INC   := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))

export VERILOG_FILES        = $(addprefix $(JSON_DIR),$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS = $(addprefix $(JSON_DIR),$(DESIGN_INC))

# The flow reads the functional SDC with the test pins left free.
export SDC_FILE             = $(FLOW_DIR)/vce_top.func.sdc
export FLOW_SDC_FILE        = $(SDC_FILE)
export SDC_TEST_PINS        = free

SRAM       = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The SRAM views are run-time copies: the LEF with antenna gate area on
# its inputs, the Liberty without the 0.04 ns pin slew limit.
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND  = slang

# Register names and structure kept for the sign-off rtl check
# (flow/scripts/register_names.tcl).
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/register_names.tcl

# ABC maps each kept module alone. Mapped flat, ABC's area recovery let
# every path of the block grow to the delay of its deepest one, so 1,054
# endpoints came within 1 ns of the slow-corner limit before any wire,
# against 113 with the units kept (flow run 12). Modules under 2,000
# nand2 equivalents (adders, synchronizers, gate wrappers) are flattened
# into their parents. The layout is still flat.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# Adders are left to ABC, whose speed script restructures them for delay.
# The delay mapping of ABC_AREA=1 gave 128,756 cells, above the size limit.
# The speed script takes no delay target, so ABC_CLOCK_PERIOD_IN_PS is
# not set.
export SYNTH_ARGS          = -noabc
export ABC_AREA            = 0
export ADDER_MAP_FILE     :=

# Enable flops would become sedfxtp under scan, which costs 0.4 ns a path.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Sized at 46% and 1.6:1 from the cells placed at commit a873b93, as
# derived in Banian-VCE floorplan and clocking, section 1. The core is
# 7,870 sites by 832 rows.
export DIE_AREA  = 0 0 3640.40 2284.80
export CORE_AREA = 10.12 10.88 3630.28 2273.92

# The floorplan's own setup repair spent over ten minutes on the reset
# and enable nets before any buffering, so it only strips ABC's buffers.
export REMOVE_ABC_BUFFERS    = 1

export FOOTPRINT_TCL         = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/scripts/macros.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/scan_replace.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/scripts/tapcell.tcl
export POST_TAPCELL_TCL      = $(FLOW_DIR)/scripts/clock_root.tcl
export PDN_TCL               = $(FLOW_DIR)/scripts/pdn.tcl

export MACRO_HALO            = 10
export MACRO_CHANNEL         = 60
export MACRO_EDGE_GAP        = 20
export CENTRE_GAP            = 120
export RATEBUF_OFFSET        = 150
export CORNER_KEEPOUT        = 250

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL         = $(FLOW_DIR)/scripts/fastroute.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1

# With cells abutting (no padding), detailed routing of run 17 still had
# 1,492 violations after its sixth pass, 1,312 of them on met1, nearly all
# between nets of the index colour history and the entropy coder, the
# slices' densest logic, where every pin must be reached on met1 between
# neighbours. A site on each side of every cell leaves room for that
# access and spreads the dense units (flow run 18).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Routability-driven passes took most of the placement time, so congestion
# is judged by a global route of the placed design instead.
export GPL_ROUTABILITY_DRIVEN = 0

export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scripts/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/scripts/placement_padding.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/supply_connect.tcl
export TIE_SEPARATION         = 20

# Left to itself buffer_ports chose clkdlybuf4s15_1, a delay cell, which
# cost the port paths 0.5 to 0.8 ns.
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4

# Sign-off of run 17 found 1,308 slew and 150 capacitance misses that the
# flow's repair had not seen, so every repair_design keeps 20% in hand.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Setup repair after the tree ends after 3,000 moves. In run 9 it stalled
# at -2.83 ns after 1,500 of 2,710 moves, on paths that only the RTL can
# shorten.
export CTS_REPAIR_ARGS        = -max_iterations 3000
export HOLD_SLACK_MARGIN      = 0.15

# A clkbuf_4 stage driving 0.34 pF took 1.26 ns with a 1.1 ns slew at the
# slow corner in the first trial tree, so the tree uses the larger two.
export CTS_BUF_LIST           = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_BUF_DISTANCE       = 800

# A region of up to 250 sinks within 500 um gets a tree of two levels.
# Regions of equal count, 16 a slice, made trees of three levels over the
# sparse die ends and reached 4.1 ns (flow run 8).
export CLOCK_REGION_SINKS     = 250
export CLOCK_REGION_SIZE      = 500

# A region of 16 sinks or fewer gets no tree below its spine.
export CLOCK_DIRECT_SINKS     = 16

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/post_global_route.tcl
export SKIP_ANTENNA_REPAIR    = 1

# After detailed routing, antenna repair and another detailed route run
# at most three times: each round reroutes the whole block.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------
# Detailed routing and finishing
# ----------------------------------------------------------------------

# Rows are closed with filler cells. Metal density fill is left out: the
# stock stream puts its shapes on the wrong layers for sky130, and the
# sign-off deck does not read the density rules.
export USE_FILL               = 0

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# The stage reports took minutes each on the unbuffered netlist. Slack and
# clock figures come from the project's check and clock report instead.
export SKIP_REPORT_METRICS    = 1
