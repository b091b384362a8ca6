# attn_engine top: synthesis through placement, a first global route and the band cuts

FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD ?= $(CURDIR)/build/attn_engine
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/results/asap7/attn_engine/base
TOP_CORES ?= 4

# hardened score_tile views, from tile-abstract
TILE_VIEW_DIR ?= $(CURDIR)/build/score_tile/abstract
TOP_TILE_VIEWS := $(TILE_VIEW_DIR)/score_tile.lef $(TILE_VIEW_DIR)/score_tile_slow.lib $(TILE_VIEW_DIR)/score_tile_fast.lib

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command
# line. DFFHQx4 has no scan twin, so plain flops are mapped to DFFHQN.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/attn_engine/config.mk \
  WORK_HOME=$(TOP_BUILD) TILE_VIEW_DIR=$(TILE_VIEW_DIR) NUM_CORES=$(TOP_CORES) \
  'DONT_USE_CELLS=$(TOP_DONT_USE)'

# Settings given on make's command line count as inputs of every stage.
TOP_STAGE = STAGE_SETTINGS='$(TOP_DONT_USE) $(subst ',,$(MAKEOVERRIDES))' flow/common/run_stage.sh

# inputs of each stage; the tile's own RTL stays out, since the tile is a black box here
TOP_RTL := rtl/attn_pkg.sv $(filter-out rtl/attn_pkg.sv rtl/score_tile.sv rtl/tile_%.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SETTINGS := flow/attn_engine.mk flow/attn_engine/config.mk flow/common/run_stage.sh flow/common/util.tcl
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SETTINGS) $(TOP_TILE_VIEWS) constraints/attn_engine.sdc \
  flow/common/post_synth.tcl
TILE_DB ?= $(wildcard $(CURDIR)/build/score_tile/results/asap7/score_tile/base/3_place.odb)
TOP_OUTLINE_INPUTS := $(TOP_STAMPS)/synth.stamp $(TOP_SETTINGS) flow/attn_engine/outline.tcl $(TILE_DB)
TOP_FLOORPLAN_INPUTS := $(TOP_STAMPS)/outline.stamp $(TOP_SETTINGS) $(TOP_TILE_VIEWS) \
  flow/attn_engine/macro_place.tcl flow/attn_engine/pdn.tcl \
  flow/common/scan_swap.tcl flow/common/post_floorplan.tcl flow/common/post_pdn.tcl
TOP_PLACE_INPUTS := $(TOP_STAMPS)/floorplan.stamp $(TOP_SETTINGS) flow/attn_engine/pins.tcl \
  flow/common/scan_stitch.tcl flow/attn_engine/pre_resize.tcl flow/common/post_detail_place.tcl flow/attn_engine/post_detail_place.tcl
TOP_GROUTE_INPUTS := $(TOP_STAMPS)/place.stamp $(TOP_SETTINGS) flow/attn_engine/groute.tcl
TOP_CUTS_INPUTS := $(TOP_STAMPS)/groute.stamp scripts/band_cuts.tcl

.PHONY: top-synth top-outline top-floorplan top-place top-groute band-cuts

top-synth:
	$(TOP_STAGE) $(TOP_STAMPS)/synth.stamp $(TOP_RESULTS)/1_synth.odb $(TOP_SYNTH_INPUTS) -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# die and core from the synthesized area
top-outline: top-synth
	$(TOP_STAGE) $(TOP_STAMPS)/outline.stamp $(TOP_BUILD)/outline.mk $(TOP_OUTLINE_INPUTS) -- \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/attn_engine/outline.tcl RUN_LOG_NAME_STEM=2_0_outline

top-floorplan: top-outline
	$(TOP_STAGE) $(TOP_STAMPS)/floorplan.stamp $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOORPLAN_INPUTS) -- \
	  $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/place.stamp $(TOP_RESULTS)/3_place.odb $(TOP_PLACE_INPUTS) -- \
	  $(TOP_ORFS) do-place

# first global route of the placed top, for the band cuts
top-groute: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/groute.stamp $(TOP_RESULTS)/3_groute.odb $(TOP_GROUTE_INPUTS) -- \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/attn_engine/groute.tcl RUN_LOG_NAME_STEM=3_6_groute

band-cuts: top-groute
	$(TOP_STAGE) $(TOP_STAMPS)/band_cuts.stamp $(TOP_BUILD)/band_cuts.txt $(TOP_CUTS_INPUTS) -- \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/band_cuts.tcl RUN_LOG_NAME_STEM=3_7_band_cuts \
	    BAND_CUTS_DB=$(TOP_RESULTS)/3_groute.odb BAND_CUTS_REPORT=$(TOP_BUILD)/band_cuts.txt \
	    BAND_CUTS_IMAGE=$(TOP_BUILD)/band_congestion.png
	@tail -n 4 $(TOP_BUILD)/band_cuts.txt

# floorplan targets and utilization of the latest top database; the tiles count
# with the cells of the placed tile that set the outline
top_latest = $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

.PHONY: top-utilization top-check-floorplan

top-utilization:
	@test -n "$(top_latest)" || { echo "top-utilization: no placed top database; run make top-place"; exit 1; }
	@test -n "$(TILE_DB)" || { echo "top-utilization: no placed tile database; run make tile-place"; exit 1; }
	UTILIZATION_DB=$(top_latest) UTILIZATION_BLOCKS=score_tile=$(TILE_DB) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/utilization.tcl

top-check-floorplan:
	@test -n "$(top_latest)" || { echo "top-check-floorplan: no placed top database; run make top-place"; exit 1; }
	@test -n "$(TILE_DB)" || { echo "top-check-floorplan: no placed tile database; run make tile-place"; exit 1; }
	FLOORPLAN_TARGETS=scripts/floorplan_targets.txt FLOORPLAN_DB=$(top_latest) FLOORPLAN_LEVEL=attn_engine \
	  FLOORPLAN_CONFIG=flow/attn_engine/config.mk FLOORPLAN_BLOCKS=score_tile=$(TILE_DB) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

.PHONY: top-vt-mix
top-vt-mix:
	@test -n "$(top_latest)" || { echo "top-vt-mix: no placed top database; run make top-place"; exit 1; }
	@mkdir -p $(TOP_BUILD)/reports
	VT_MIX_DB=$(top_latest) $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/vt_mix.tcl \
	  | grep -v '^\[WARNING STA-1212\]' | tee $(TOP_BUILD)/reports/vt_mix_$(basename $(notdir $(top_latest))).txt
