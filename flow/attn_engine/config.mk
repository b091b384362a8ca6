# ORFS configuration of the attn_engine top
TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = attn_engine
export DESIGN_NICKNAME = attn_engine
export PLATFORM = asap7

# hardened score_tile views, from the tile flow's abstract target
export TILE_VIEW_DIR ?= $(PROJECT_ROOT)/build/score_tile/abstract
TILE_LEF = $(TILE_VIEW_DIR)/score_tile.lef
TILE_SLOW_LIB = $(TILE_VIEW_DIR)/score_tile_slow.lib
TILE_FAST_LIB = $(TILE_VIEW_DIR)/score_tile_fast.lib

# The tile's placed database gives the cells that count in the top's utilization.
# Later stages add clock and repair buffers, which must not move the outline.
export TILE_DB ?= $(wildcard $(PROJECT_ROOT)/build/score_tile/results/asap7/score_tile/base/3_place.odb)

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
# The tile's own files (score_tile.sv, tile_*.sv) stay out: it is a hardened block here.
TOP_RTL_FILES = $(filter-out %/attn_pkg.sv %/score_tile.sv %/tile_%.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/attn_pkg.sv $(TOP_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/attn_engine.sdc
export CORNER = WC
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)
export POST_SYNTH_TCL = $(COMMON_FLOW_DIR)/post_synth.tcl

# The SRAMs have one typical view, so it stands in both corners (the SDC derates it by 10%).
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_FAST_LIB)

# floorplan: die and core from the outline rule, written after synthesis
-include $(WORK_HOME)/outline.mk
export TOP_UTILIZATION = 0.52
export TOP_STRIP = 4.5
# The band's height comes from its routing budget, not from the utilization alone.
# At 52% and 10.6 um channels the band was 52.8 um and its cuts over the key buffer
# reached 80 to 90% of their tracks; at 60 um the cuts have the room that the budget
# asks for, and the channels give up the width instead.
export TOP_BAND_MIN = 60.0
# The centre channel carries the clock trunk and about 140 descriptor, ring and
# reset wires from the north pins to the band, the others only the tiles' supply
# straps: 5.4 um leave over 300 vertical tracks on M3, M5 and M7 in each.
export TOP_CHANNEL_MIN = 5.4
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export RTLMP_ARGS = -halo_width 0 -halo_height 0
# no rows within 1 um of a tile or SRAM, the keep-out of the floorplan targets
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/post_floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW_DIR)/post_pdn.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export MACRO_ORIENTATIONS = R0 MY MX R180

# scan: chains 0 to 15 run inside the tiles, 16 to 22 through the top's core_clk
# registers and 23 through its ring_clk registers
export SCAN_CHAINS = core_clk:16 core_clk:17 core_clk:18 core_clk:19 core_clk:20 core_clk:21 core_clk:22 ring_clk:23

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# The placer diverged (GPL-0305) among the fixed tiles and SRAMs with its default
# grid of 512 x 512 bins, each smaller than a few cells; 128 x 128 converges. Its
# routability mode inflated the band's cells until it diverged as well, so the
# band's wiring is judged by the first global route and the band cuts instead.
export PLACE_DENSITY = 0.65
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 128
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
# out_collect's region from macro_place.tcl guides global placement only
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl
