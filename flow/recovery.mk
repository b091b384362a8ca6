# Leakage recovery of each routed level, its GDS, the tile's views after it, and
# the Vt-mix report

# Uses the tile's and the top's settings from flow/score_tile*.mk and flow/attn_engine*.mk.

RECOVER_CORES ?= 4
TILE_RECOVERED := $(TILE_BUILD)/results/asap7/score_tile/recovered
TOP_RECOVERED := $(TOP_BUILD)/results/asap7/attn_engine/recovered
TILE_RECOVERED_VIEWS := $(TILE_BUILD)/abstract_recovered
RECOVER_SCRIPTS := flow/recovery.mk flow/common/vt_recover.tcl flow/common/vt_scenes.tcl flow/common/run_stage.sh

# the margins that the back end repairs to, from its clock-tree settings
margin = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
TILE_SETUP_MARGIN := $(call margin,SETUP_SLACK_MARGIN,$(TILE_CTS_SETTINGS))
TILE_HOLD_MARGIN := $(call margin,HOLD_SLACK_MARGIN,$(TILE_CTS_SETTINGS))
TOP_SETUP_MARGIN := $(call margin,SETUP_SLACK_MARGIN,$(TOP_CTS_SETTINGS))
TOP_HOLD_MARGIN := $(call margin,HOLD_SLACK_MARGIN,$(TOP_CTS_SETTINGS))

# SRAM views for the top's timing; they have a typical corner only
SRAM_VIEWS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
TOP_MACRO_VIEWS = VT_MACRO_LIBS_SS='$(SRAM_VIEWS) $(TILE_RECOVERED_VIEWS)/score_tile_slow.lib' \
  VT_MACRO_LIBS_FF='$(SRAM_VIEWS) $(TILE_RECOVERED_VIEWS)/score_tile_fast.lib'

# The register groups whose cones the tile's report breaks out: the alignment
# shifters with the upper carry-save tree, and the last tree level with the
# carry-propagate adders.
TILE_RECOVER_GROUPS := {alignment and upper tree} dot.partial_q* {last level and adders} dot.total*

.PHONY: tile-recover tile-recover-swap tile-recover-views top-recover top-recover-swap

# swaps on the routed tile, written as the fill stage's database of the flow
# variant recovered, with the routed constraints beside it
tile-recover-swap:
	@test -f $(TILE_RESULTS)/6_final.odb || { echo "tile-recover: no routed tile $(TILE_RESULTS)/6_final.odb; run make tile-finish"; exit 1; }
	@mkdir -p $(TILE_RECOVERED) $(TILE_BUILD)/reports/recovered
	$(TILE_STAGE) $(TILE_STAMPS)/recover_swap.stamp $(TILE_RECOVERED)/6_1_fill.odb \
	  $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.sdc constraints/score_tile.sdc \
	  flow/score_tile/flow.sdc $(RECOVER_SCRIPTS) -- \
	  env VT_RECOVER_DB=$(TILE_RESULTS)/6_final.odb VT_RECOVER_SPEF=$(TILE_RESULTS)/6_final.spef \
	    VT_RECOVER_SDC=constraints/score_tile.sdc VT_RECOVER_FLOW_SDC=flow/score_tile/flow.sdc \
	    TILE_SDC=constraints/score_tile.sdc VT_RECOVER_OUT=$(TILE_RECOVERED)/6_1_fill.odb \
	    VT_RECOVER_REPORT=$(TILE_BUILD)/reports/recovered/vt_recover.txt \
	    SETUP_SLACK_MARGIN=$(TILE_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(TILE_HOLD_MARGIN) \
	    VT_RECOVER_GROUPS='$(TILE_RECOVER_GROUPS)' \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(RECOVER_CORES) flow/common/vt_recover.tcl

# The flow's final report extracts, reports slack and writes the database, DEF
# and netlist, and its GDS step streams them. The extraction must equal the
# routed tile's but for the cell names on its pins, since no wire changed.
tile-recover: tile-recover-swap
	$(TILE_STAGE) $(TILE_STAMPS)/recover.stamp $(TILE_RECOVERED)/6_final.gds $(TILE_STAMPS)/recover_swap.stamp -- \
	  $(TILE_BACKEND_ORFS) FLOW_VARIANT=recovered NUM_CORES=$(RECOVER_CORES) do-6_report do-gds
	cp $(TILE_RECOVERED)/6_1_fill.sdc $(TILE_RECOVERED)/6_final.sdc
	$(call same_extraction,$(TILE_RESULTS)/6_final.spef,$(TILE_RECOVERED)/6_final.spef)

same_extraction = cmp -s <(sed -e '/^\*DATE/d' -e 's/ \*D .*//' $(1)) <(sed -e '/^\*DATE/d' -e 's/ \*D .*//' $(2)) \
  || { echo "recover: the extraction of $(2) differs from $(1)"; exit 1; }

# LEF and one Liberty view a corner of the recovered tile, for the top
tile-recover-views: tile-recover
	for corner in slow typ fast; do \
	  $(TILE_ORFS) NUM_CORES=$(RECOVER_CORES) run RUN_SCRIPT=$(CURDIR)/flow/score_tile/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_recovered_$$corner \
	    FLOW_VARIANT=recovered CORNERS=$$corner ABSTRACT_DB=$(TILE_RECOVERED)/6_final.odb \
	    ABSTRACT_DIR=$(TILE_RECOVERED_VIEWS) || exit 1; \
	done
	cp $(TILE_RECOVERED_VIEWS)/score_tile_typ.lib $(TILE_RECOVERED_VIEWS)/score_tile_typical.lib

# swaps on the routed top, timed with the recovered tile's views
# The tile's views hold one setup and hold figure for each input, whatever its edge,
# so the fan-in of a tile input with an edge over the library's 320 ps limit keeps
# its Vt (runs/top-19-tile-input-edges.rst).
TOP_TILE_INPUT_EDGE := 320
top-recover-swap:
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "top-recover: no routed top $(TOP_RESULTS)/6_final.odb; run make top-finish"; exit 1; }
	@test -f $(TILE_RECOVERED_VIEWS)/score_tile_slow.lib || { echo "top-recover: no recovered tile views; run make tile-recover-views"; exit 1; }
	@mkdir -p $(TOP_RECOVERED) $(TOP_BUILD)/reports/recovered
	$(TOP_STAGE) $(TOP_STAMPS)/recover_swap.stamp $(TOP_RECOVERED)/6_1_fill.odb \
	  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc constraints/attn_engine.sdc \
	  $(TILE_RECOVERED_VIEWS)/score_tile_slow.lib $(TILE_RECOVERED_VIEWS)/score_tile_fast.lib $(RECOVER_SCRIPTS) -- \
	  env VT_RECOVER_DB=$(TOP_RESULTS)/6_final.odb VT_RECOVER_SPEF=$(TOP_RESULTS)/6_final.spef \
	    VT_RECOVER_SDC=constraints/attn_engine.sdc VT_RECOVER_FLOW_SDC=constraints/attn_engine.sdc \
	    VT_RECOVER_OUT=$(TOP_RECOVERED)/6_1_fill.odb \
	    VT_RECOVER_REPORT=$(TOP_BUILD)/reports/recovered/vt_recover.txt \
	    SETUP_SLACK_MARGIN=$(TOP_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_MACRO_VIEWS) \
	    VT_RECOVER_BLOCK_INPUTS=score_tile VT_RECOVER_BLOCK_INPUT_SLEW=$(TOP_TILE_INPUT_EDGE) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(RECOVER_CORES) flow/common/vt_recover.tcl

# the top's final report and GDS, with the recovered tile's views and GDS
top-recover: top-recover-swap
	$(TOP_STAGE) $(TOP_STAMPS)/recover.stamp $(TOP_RECOVERED)/6_final.gds $(TOP_STAMPS)/recover_swap.stamp \
	  $(TOP_TILE_RECOVERED_MERGE_GDS) flow/attn_engine_gds.mk -- \
	  $(TOP_BACKEND_ORFS) FLOW_VARIANT=recovered NUM_CORES=$(RECOVER_CORES) TILE_VIEW_DIR=$(TILE_RECOVERED_VIEWS) \
	    ADDITIONAL_GDS=$(TOP_TILE_RECOVERED_MERGE_GDS) do-6_report do-gds
	cp $(TOP_RECOVERED)/6_1_fill.sdc $(TOP_RECOVERED)/6_final.sdc
	$(call same_extraction,$(TOP_RESULTS)/6_final.spef,$(TOP_RECOVERED)/6_final.spef)

# Vt mix, leakage and worst slack of each level before and after recovery
VT_MIX_RUN = $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/vt_mix.tcl

.PHONY: vt-report tile-vt-check top-vt-check vt-check-selftest

vt-report:
	@mkdir -p build/reports
	@test -f $(TILE_RECOVERED)/6_final.odb || { echo "vt-report: no recovered tile; run make tile-recover"; exit 1; }
	VT_MIX_DB=$(TILE_RESULTS)/6_final.odb VT_MIX_SPEF=$(TILE_RESULTS)/6_final.spef VT_MIX_SDC=constraints/score_tile.sdc \
	  $(VT_MIX_RUN) > $(TILE_BUILD)/reports/vt_mix_before.txt
	VT_MIX_DB=$(TILE_RECOVERED)/6_final.odb VT_MIX_SPEF=$(TILE_RECOVERED)/6_final.spef VT_MIX_SDC=constraints/score_tile.sdc \
	  $(VT_MIX_RUN) > $(TILE_BUILD)/reports/vt_mix_after.txt
	levels="score_tile $(TILE_BUILD)/reports/vt_mix_before.txt $(TILE_BUILD)/reports/vt_mix_after.txt"; \
	if [ -f $(TOP_RECOVERED)/6_final.odb ]; then \
	  VT_MIX_DB=$(TOP_RESULTS)/6_final.odb VT_MIX_SPEF=$(TOP_RESULTS)/6_final.spef VT_MIX_SDC=constraints/attn_engine.sdc \
	    VT_MACRO_LIBS_SS='$(SRAM_VIEWS) $(TILE_BUILD)/abstract/score_tile_slow.lib' \
	    VT_MACRO_LIBS_FF='$(SRAM_VIEWS) $(TILE_BUILD)/abstract/score_tile_fast.lib' \
	    $(VT_MIX_RUN) > $(TOP_BUILD)/reports/vt_mix_before.txt; \
	  VT_MIX_DB=$(TOP_RECOVERED)/6_final.odb VT_MIX_SPEF=$(TOP_RECOVERED)/6_final.spef VT_MIX_SDC=constraints/attn_engine.sdc \
	    $(TOP_MACRO_VIEWS) $(VT_MIX_RUN) > $(TOP_BUILD)/reports/vt_mix_after.txt; \
	  levels="$$levels attn_engine $(TOP_BUILD)/reports/vt_mix_before.txt $(TOP_BUILD)/reports/vt_mix_after.txt"; \
	else \
	  echo "vt-report: no recovered top, so the report holds the tile alone"; \
	fi; \
	$(PYTHON) scripts/vt_report.py $$levels | tee build/reports/vt_report.txt

# the specification's Vt mix and timing targets on each recovered level
tile-vt-check:
	@test -f $(TILE_RECOVERED)/6_final.odb || { echo "tile-vt-check: no recovered tile; run make tile-recover"; exit 1; }
	VT_MIX_CHECK=1 VT_MIX_DB=$(TILE_RECOVERED)/6_final.odb VT_MIX_SPEF=$(TILE_RECOVERED)/6_final.spef \
	  VT_MIX_SDC=constraints/score_tile.sdc $(VT_MIX_RUN) | tee $(TILE_BUILD)/reports/vt_check.txt

top-vt-check:
	@test -f $(TOP_RECOVERED)/6_final.odb || { echo "top-vt-check: no recovered top; run make top-recover"; exit 1; }
	VT_MIX_CHECK=1 VT_MIX_DB=$(TOP_RECOVERED)/6_final.odb VT_MIX_SPEF=$(TOP_RECOVERED)/6_final.spef \
	  VT_MIX_SDC=constraints/attn_engine.sdc $(TOP_MACRO_VIEWS) $(VT_MIX_RUN) | tee $(TOP_BUILD)/reports/vt_check.txt

# The check must refuse the routed tile with every logic cell in SLVT, and the
# same tile with every logic cell in RVT, which misses setup.
vt-check-selftest:
	@test -f $(TILE_RESULTS)/6_final.odb || { echo "vt-check-selftest: no routed tile; run make tile-finish"; exit 1; }
	@mkdir -p build/checks/vt-check-selftest
	@for flavour in SL R; do \
	  log=build/checks/vt-check-selftest/$$flavour.log; \
	  VT_FORCE_DB=$(TILE_RESULTS)/6_final.odb VT_FORCE_FLAVOUR=$$flavour \
	    VT_FORCE_OUT=build/checks/vt-check-selftest/$$flavour.odb \
	    $(OPENROAD) -no_init -no_splash -exit -threads 1 tests/cases/vt_force.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	  status=0; VT_MIX_CHECK=1 VT_MIX_DB=build/checks/vt-check-selftest/$$flavour.odb \
	    VT_MIX_SPEF=$(TILE_RESULTS)/6_final.spef VT_MIX_SDC=constraints/score_tile.sdc \
	    $(VT_MIX_RUN) >> $$log 2>&1 || status=$$?; \
	  grep '^vt_mix: FAIL' $$log || true; \
	  if [ $$status -eq 0 ]; then echo "vt-check-selftest FAIL: the check passed a tile in $$flavour alone"; exit 1; fi; \
	  case $$flavour in \
	    SL) pattern='^vt_mix: FAIL SLVT' ;; \
	    R) pattern='^vt_mix: FAIL setup in func_SS' ;; \
	  esac; \
	  grep -q "$$pattern" $$log || { echo "vt-check-selftest FAIL: no '$$pattern' for the tile in $$flavour"; exit 1; }; \
	done; \
	echo "vt-check-selftest PASS: the check refused the tile in SLVT alone and in RVT alone"
