# Score tile: clock tree, routing, GDS, timing views and Vt mix

# Uses TILE_ORFS, TILE_STAGE, TILE_STAMPS, TILE_RESULTS and tile_latest from flow/score_tile.mk.

TILE_HOOKS := $(CURDIR)/flow/score_tile

# clock tree
# The tree is built of BUFx12 in LVT, like the flops. The flow's own repair
# after the tree is skipped, because port budgets count from the built tree's
# mean arrival, so post_cts.tcl reads the constraints again and then repairs.
#
# Setup is repaired to 20 ps at the tree and at global route, because routing
# took up to 10 ps more than the global route's estimate on a long net (an ICG
# enable driven from the key inputs across 45 um).
#
# The hold margin covers the 4 to 6 ps that flat timing at the engine loses
# against the tile alone. A scan shift path (QN straight to SI) has only about
# 30 ps at the fast corner, so at 15 ps nearly every one took a buffer (2,790 in
# all, +4.7% area) and the legalization that followed cost 50 ps of setup.
TILE_CTS_SETTINGS := \
  PRE_CTS_TCL=$(TILE_HOOKS)/cts.tcl \
  CTS_BUF_LIST=BUFx12_ASAP7_75t_L \
  SKIP_CTS_REPAIR_TIMING=1 \
  POST_CTS_TCL=$(TILE_HOOKS)/post_cts.tcl \
  SETUP_SLACK_MARGIN=20 \
  HOLD_SLACK_MARGIN=8

# routing and finish
# The global route's repair keeps 10% of the slew limit in hand: with none, two pins
# of one net came out at 169 ps after the detailed route against the tile's 160 ps.
TILE_ROUTE_SETTINGS := \
  SLEW_MARGIN=10 \
  POST_GLOBAL_ROUTE_TCL=$(TILE_HOOKS)/groute.tcl \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/common/route_check.tcl \
  POST_FINAL_REPORT_TCL=$(CURDIR)/flow/common/final_report.tcl

TILE_BACKEND_ORFS = $(TILE_ORFS) $(TILE_CTS_SETTINGS) $(TILE_ROUTE_SETTINGS)

# inputs of each stage
TILE_BACKEND_SETTINGS := $(TILE_SETTINGS) flow/score_tile_backend.mk flow/common/slack_summary.tcl
TILE_CTS_INPUTS := $(TILE_STAMPS)/place.stamp $(TILE_BACKEND_SETTINGS) constraints/score_tile.sdc \
  flow/score_tile/flow.sdc flow/score_tile/cts.tcl flow/score_tile/post_cts.tcl
TILE_GRT_INPUTS := $(TILE_STAMPS)/cts.stamp $(TILE_BACKEND_SETTINGS) flow/score_tile/groute.tcl
TILE_ROUTE_INPUTS := $(TILE_STAMPS)/grt.stamp $(TILE_BACKEND_SETTINGS) flow/common/route_check.tcl
TILE_FINISH_INPUTS := $(TILE_STAMPS)/route.stamp $(TILE_BACKEND_SETTINGS) flow/common/final_report.tcl

.PHONY: tile-cts tile-grt tile-route tile-finish tile-views tile-vt-mix

tile-cts: tile-place
	$(TILE_STAGE) $(TILE_STAMPS)/cts.stamp $(TILE_RESULTS)/4_cts.odb $(TILE_CTS_INPUTS) -- \
	  $(TILE_BACKEND_ORFS) do-cts

tile-grt: tile-cts
	$(TILE_STAGE) $(TILE_STAMPS)/grt.stamp $(TILE_RESULTS)/5_1_grt.odb $(TILE_GRT_INPUTS) -- \
	  $(TILE_BACKEND_ORFS) do-grt

# detailed route and fill cells; the flow's do-route would run global route again
tile-route: tile-grt
	$(TILE_STAGE) $(TILE_STAMPS)/route.stamp $(TILE_RESULTS)/5_route.odb $(TILE_ROUTE_INPUTS) -- \
	  $(TILE_BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# extraction, final report, netlist and GDS
tile-finish: tile-route
	$(TILE_STAGE) $(TILE_STAMPS)/finish.stamp $(TILE_RESULTS)/6_final.gds $(TILE_FINISH_INPUTS) -- \
	  $(TILE_BACKEND_ORFS) do-finish do-gds

# LEF and a Liberty view a corner from the routed tile. The engine's sign-off
# names the typical view score_tile_typical.lib.
tile-views: tile-finish
	$(MAKE) --no-print-directory tile-abstract
	cp $(TILE_BUILD)/abstract/score_tile_typ.lib $(TILE_BUILD)/abstract/score_tile_typical.lib

tile-vt-mix:
	@test -n "$(tile_latest)" || { echo "tile-vt-mix: no placed tile database; run make tile-place"; exit 1; }
	@mkdir -p $(TILE_BUILD)/reports
	VT_MIX_DB=$(tile_latest) $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/vt_mix.tcl \
	  | grep -v '^\[WARNING STA-1212\]' | tee $(TILE_BUILD)/reports/vt_mix_$(basename $(notdir $(tile_latest))).txt

# mean clock arrival at the routed tile's registers, which the engine's tree allows for
.PHONY: tile-clock-insertion
tile-clock-insertion: tile-finish
	$(TILE_STAGE) $(TILE_STAMPS)/clock_insertion.stamp $(TILE_BUILD)/clock_insertion.txt \
	  $(TILE_STAMPS)/finish.stamp flow/score_tile/clock_insertion.tcl -- \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/score_tile/clock_insertion.tcl RUN_LOG_NAME_STEM=6_clock_insertion \
	    CORNERS=slow CLOCK_INSERTION_FILE=$(TILE_BUILD)/clock_insertion.txt
