# Score tile: synthesis to detailed placement, abstract views and floorplan checks

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

TILE_BUILD ?= $(CURDIR)/build/score_tile
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_RESULTS := $(TILE_BUILD)/results/asap7/score_tile/base
TILE_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command
# line. DFFHQx4 has no scan twin, so plain flops are mapped to DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/score_tile/config.mk \
  WORK_HOME=$(TILE_BUILD) NUM_CORES=$(TILE_CORES) \
  'DONT_USE_CELLS=$(TILE_DONT_USE)'

# Settings given on make's command line count as inputs of every stage.
TILE_STAGE = STAGE_SETTINGS='$(TILE_DONT_USE) $(subst ',,$(MAKEOVERRIDES))' flow/common/run_stage.sh

# inputs of each stage
TILE_RTL := rtl/attn_pkg.sv rtl/clock_gate.sv rtl/score_tile.sv $(sort $(wildcard rtl/tile_*.sv))
TILE_SETTINGS := flow/score_tile.mk flow/score_tile/config.mk flow/common/run_stage.sh flow/common/util.tcl
TILE_SYNTH_INPUTS := $(TILE_RTL) $(TILE_SETTINGS) constraints/score_tile.sdc \
  flow/score_tile/flow.sdc flow/common/post_synth.tcl
TILE_FLOORPLAN_INPUTS := $(TILE_STAMPS)/synth.stamp $(TILE_SETTINGS) flow/score_tile/pins.tcl \
  flow/score_tile/pdn.tcl flow/common/scan_swap.tcl flow/common/post_floorplan.tcl flow/common/post_pdn.tcl
TILE_PLACE_INPUTS := $(TILE_STAMPS)/floorplan.stamp $(TILE_SETTINGS) \
  flow/common/scan_stitch.tcl flow/common/post_detail_place.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-abstract
.PHONY: tile-utilization tile-check-floorplan check-floorplan-selftest

tile-synth:
	$(TILE_STAGE) $(TILE_STAMPS)/synth.stamp $(TILE_RESULTS)/1_synth.odb $(TILE_SYNTH_INPUTS) -- \
	  $(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

tile-floorplan: tile-synth
	$(TILE_STAGE) $(TILE_STAMPS)/floorplan.stamp $(TILE_RESULTS)/2_floorplan.odb $(TILE_FLOORPLAN_INPUTS) -- \
	  $(TILE_ORFS) do-floorplan

tile-place: tile-floorplan
	$(TILE_STAGE) $(TILE_STAMPS)/place.stamp $(TILE_RESULTS)/3_place.odb $(TILE_PLACE_INPUTS) -- \
	  $(TILE_ORFS) do-place

# latest tile database, for the abstract and the checks
tile_latest = $(lastword $(wildcard $(addprefix $(TILE_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

# LEF and one Liberty view a corner, each corner in an openroad session of its own
tile-abstract:
	@test -n "$(tile_latest)" || { echo "tile-abstract: no placed tile database; run make tile-place"; exit 1; }
	for corner in slow typ fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/score_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_DB=$(tile_latest) ABSTRACT_DIR=$(TILE_BUILD)/abstract || exit 1; \
	done

tile-utilization:
	@test -n "$(tile_latest)" || { echo "tile-utilization: no placed tile database; run make tile-place"; exit 1; }
	UTILIZATION_DB=$(tile_latest) $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/utilization.tcl

TILE_CHECK = FLOORPLAN_DB=$(tile_latest) FLOORPLAN_LEVEL=score_tile FLOORPLAN_CONFIG=flow/score_tile/config.mk \
  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

tile-check-floorplan:
	@test -n "$(tile_latest)" || { echo "tile-check-floorplan: no placed tile database; run make tile-place"; exit 1; }
	FLOORPLAN_TARGETS=scripts/floorplan_targets.txt $(TILE_CHECK)

# The check must reject every row of a deliberately wrong table.
check-floorplan-selftest:
	@test -n "$(tile_latest)" || { echo "check-floorplan-selftest: no placed tile database; run make tile-place"; exit 1; }
	@mkdir -p $(TILE_BUILD)/checks
	@status=0; \
	  FLOORPLAN_TARGETS=tests/cases/floorplan_targets_wrong.txt $(TILE_CHECK) > $(TILE_BUILD)/checks/selftest.log 2>&1 || status=$$?; \
	  cat $(TILE_BUILD)/checks/selftest.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-selftest: the wrong table passed"; exit 1; fi; \
	  for check in $$(awk '!/^#/ && NF { print $$2 }' tests/cases/floorplan_targets_wrong.txt | sort -u); do \
	    grep -q "^FAIL  $$check:" $(TILE_BUILD)/checks/selftest.log || \
	      { echo "check-floorplan-selftest: the wrong '$$check' row was not rejected"; exit 1; }; \
	  done; \
	  echo "check-floorplan-selftest: every wrong row was rejected"
