# attn_engine top: clock tree, routing and GDS

# Uses TOP_ORFS, TOP_STAGE, TOP_STAMPS, TOP_RESULTS and TOP_SETTINGS from flow/attn_engine.mk.

TOP_HOOKS := $(CURDIR)/flow/attn_engine
TILE_GDS ?= $(CURDIR)/build/score_tile/results/asap7/score_tile/base/6_final.gds
TILE_CLOCK_INSERTION ?= $(CURDIR)/build/score_tile/clock_insertion.txt

# clock tree
# BUFx12 in LVT, like the flops. The flow's own repair after the tree is skipped,
# because port budgets count from the built tree's mean arrival, so post_cts.tcl
# reads the constraints again (from TOP_SDC, since SDC_FILE is unset by then)
# and then repairs. Setup is repaired to 20 ps for the routing that follows, and
# hold to 10 ps.
TOP_CTS_SETTINGS := \
  PRE_CTS_TCL=$(TOP_HOOKS)/cts.tcl \
  'CTS_ARGS=-sink_clustering_enable -balance_levels -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L' \
  SKIP_CTS_REPAIR_TIMING=1 \
  POST_CTS_TCL=$(TOP_HOOKS)/post_cts.tcl \
  TOP_SDC=$(CURDIR)/constraints/attn_engine.sdc \
  TILE_CLOCK_INSERTION=$(TILE_CLOCK_INSERTION) \
  SETUP_SLACK_MARGIN=20 \
  HOLD_SLACK_MARGIN=10

# routing and finish
# Clock nets route on M4 and up, where the global route had taken the tile branch's
# long segments through M2 and M3 (runs/top-06-clock-tree.rst). The flow's repair
# after the global route is replaced by groute_repair.tcl (design rules and setup
# only). What the detailed route leaves, violations included, goes to the route ECO
# (route_eco.tcl), which checks that its own detailed route leaves none. eco.tcl,
# ahead of the fill cells, only fixes the names that the clock-tree hooks made.
#
# The design-rule repair on the global route's estimate keeps 20% of the slew and
# capacitance limits in hand, because top-13's detailed route made 400 pins slower
# than the limit that the estimate had met (runs/top-13-channel-blockages.rst).
TOP_ROUTE_SETTINGS := \
  MIN_CLK_ROUTING_LAYER=M4 \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20 \
  PRE_GLOBAL_ROUTE_TCL=$(TOP_HOOKS)/groute_layers.tcl \
  SKIP_INCREMENTAL_REPAIR=1 \
  POST_GLOBAL_ROUTE_TCL=$(TOP_HOOKS)/groute_repair.tcl \
  PRE_FILLCELL_TCL=$(TOP_HOOKS)/eco.tcl \
  POST_FINAL_REPORT_TCL=$(TOP_HOOKS)/final_report.tcl \
  ADDITIONAL_GDS=$(TILE_GDS)

TOP_BACKEND_ORFS = $(TOP_ORFS) $(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS)

# The detailed route runs on more threads than the other stages; the count is
# fixed, since the router's result follows it.
TOP_ROUTE_CORES ?= 12

# inputs of each stage
TOP_BACKEND_SETTINGS := $(TOP_SETTINGS) flow/attn_engine_backend.mk flow/common/slack_summary.tcl \
  flow/attn_engine/clock_report.tcl
TOP_CTS_INPUTS := $(TOP_STAMPS)/place.stamp $(TOP_BACKEND_SETTINGS) constraints/attn_engine.sdc \
  flow/attn_engine/cts.tcl flow/attn_engine/post_cts.tcl flow/attn_engine/leaf_balance.tcl $(TILE_CLOCK_INSERTION)
TOP_GRT_INPUTS := $(TOP_STAMPS)/cts.stamp $(TOP_BACKEND_SETTINGS) flow/attn_engine/groute_layers.tcl flow/attn_engine/groute_repair.tcl \
  flow/attn_engine/hold_fix.tcl
TOP_ROUTE_INPUTS := $(TOP_STAMPS)/grt.stamp $(TOP_BACKEND_SETTINGS) flow/common/keep_route.sh
TOP_ROUTE_EXTRACT_INPUTS := $(TOP_STAMPS)/route.stamp $(TOP_BACKEND_SETTINGS) flow/attn_engine/route_extract.tcl \
  flow/attn_engine/via_rc.tcl
TOP_ROUTE_ECO_INPUTS := $(TOP_STAMPS)/route_extract.stamp $(TOP_BACKEND_SETTINGS) flow/attn_engine/route_eco.tcl \
  flow/attn_engine/route_eco_restart.sh \
  flow/attn_engine/hold_fix.tcl flow/attn_engine/groute_layers.tcl constraints/attn_engine.sdc $(TILE_CLOCK_INSERTION)
TOP_ECO_INPUTS := $(TOP_STAMPS)/route_eco.stamp $(TOP_BACKEND_SETTINGS) flow/attn_engine/eco.tcl
TOP_FINISH_INPUTS := $(TOP_STAMPS)/eco.stamp $(TOP_BACKEND_SETTINGS) flow/attn_engine/final_report.tcl \
  flow/common/final_report.tcl flow/attn_engine/layer_rc.tcl flow/attn_engine/via_rc.tcl $(TILE_GDS)

# route ECO (route_eco.tcl, which holds its own limits)
TOP_ROUTE_ECO_SETTINGS := \
  ROUTE_ECO_INPUT=5_2_route_drt.odb \
  ROUTE_ECO_DRC_INPUT=$(TOP_BUILD)/reports/asap7/attn_engine/base/5_route_drt_drc.rpt \
  ROUTE_ECO_OUTPUT=5_2_route.odb

.PHONY: top-cts top-grt top-route top-route-extract top-route-eco top-eco top-finish

top-cts: top-place tile-clock-insertion
	$(TOP_STAGE) $(TOP_STAMPS)/cts.stamp $(TOP_RESULTS)/4_cts.odb $(TOP_CTS_INPUTS) -- \
	  $(TOP_BACKEND_ORFS) do-cts

top-grt: top-cts
	$(TOP_STAGE) $(TOP_STAMPS)/grt.stamp $(TOP_RESULTS)/5_1_grt.odb $(TOP_GRT_INPUTS) -- \
	  $(TOP_BACKEND_ORFS) do-grt

# detailed route; the flow's do-route would run global route again. Its database and
# violation report are kept under their own names for the route ECO.
top-route: top-grt
	$(TOP_STAGE) $(TOP_STAMPS)/route.stamp $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_ROUTE_INPUTS) -- \
	  flow/common/keep_route.sh $(TOP_RESULTS) $(TOP_BUILD)/reports/asap7/attn_engine/base \
	  $(TOP_BACKEND_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route

# extraction in a session of its own, then the ECO and its incremental route
top-route-extract: top-route
	$(TOP_STAGE) $(TOP_STAMPS)/route_extract.stamp $(TOP_RESULTS)/5_2_route_drt.spef $(TOP_ROUTE_EXTRACT_INPUTS) -- \
	  $(TOP_BACKEND_ORFS) $(TOP_ROUTE_ECO_SETTINGS) \
	  run RUN_SCRIPT=$(TOP_HOOKS)/route_extract.tcl RUN_LOG_NAME_STEM=5_2_route_extract

top-route-eco: top-route-extract
	$(TOP_STAGE) $(TOP_STAMPS)/route_eco.stamp $(TOP_RESULTS)/5_2_route.odb $(TOP_ROUTE_ECO_INPUTS) -- \
	  flow/attn_engine/route_eco_restart.sh $(TOP_RESULTS) $(TOP_BUILD)/logs/asap7/attn_engine/base/5_2_route_eco.log \
	  $(TOP_BACKEND_ORFS) $(TOP_ROUTE_ECO_SETTINGS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  run RUN_SCRIPT=$(TOP_HOOKS)/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco

# the post-route hook (eco.tcl: names only), then fill cells
top-eco: top-route-eco
	$(TOP_STAGE) $(TOP_STAMPS)/eco.stamp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_INPUTS) -- \
	  $(TOP_BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# extraction, final report, netlist and GDS with the tile's own GDS merged in
top-finish: top-eco
	$(TOP_STAGE) $(TOP_STAMPS)/finish.stamp $(TOP_RESULTS)/6_final.gds $(TOP_FINISH_INPUTS) -- \
	  $(TOP_BACKEND_ORFS) do-finish do-gds
