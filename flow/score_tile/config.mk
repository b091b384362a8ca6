# ORFS settings of the score tile

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = score_tile
export DESIGN_NICKNAME = score_tile
export PLATFORM = asap7

# design
TILE_RTL ?= $(PROJECT_ROOT)/rtl/attn_pkg.sv $(PROJECT_ROOT)/rtl/clock_gate.sv $(PROJECT_ROOT)/rtl/score_tile.sv $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile_*.sv))
export VERILOG_FILES = $(TILE_RTL)
export TILE_SDC = $(PROJECT_ROOT)/constraints/score_tile.sdc
export SDC_FILE = $(TILE_FLOW_DIR)/flow.sdc

# synthesis
# Adders are mapped by ABC's delay script rather than the kit's full-adder map,
# which gave slow adder trees on this kit. LVT comes first, so flops and clock
# buffers are LVT, and SLVT is taken only where ABC needs the speed.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export POST_SYNTH_TCL = $(COMMON_FLOW_DIR)/post_synth.tcl

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# floorplan
# The first synthesis gave 3,778 um2 of cells, so a 58% start needs a core of
# 6,514 um2. At the planned aspect of about 1.3 that is 1,712 sites by 261 rows
# (92.448 x 70.47 um). The die adds 18 sites and 4 rows on each side for the pins.
export DIE_AREA = 0 0 94.392 72.63
export CORE_AREA = 0.972 1.08 93.42 71.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(TILE_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW_DIR)/post_pdn.tcl

# scan: two core_clk chains through the tile's own scan ports, both starting
# and ending at the east end, where the scan pins are
export SCAN_CHAINS = core_clk:0 core_clk:1
export SCAN_PIN_SIDE = east

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.70
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/post_detail_place.tcl
