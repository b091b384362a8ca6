# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC

# Uses FLOW_HOME, OPENROAD and TILE_RESULTS from flow/score_tile.mk and TOP_RESULTS
# from flow/attn_engine.mk.

VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CORES ?= 2

# the delivered database of each level, after its leakage recovery
VIEWS_TILE_DB ?= $(TILE_RECOVERED)/6_final.odb
VIEWS_TOP_DB ?= $(TOP_RECOVERED)/6_final.odb

# Liberty of each corner. The SRAMs have a typical view only, which stands in
# every corner. The top reads the tile's view of the same corner.
VIEWS_TILE_LIBS := \
  'SS_LIB_FILES=$$(WC_NLDM_LIB_FILES)' \
  'TT_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
  'FF_LIB_FILES=$$(BC_NLDM_LIB_FILES)'
VIEWS_TOP_LIBS = \
  'SS_LIB_FILES=$$(WC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(VIEWS_DIR)/score_tile/score_tile_ss.lib' \
  'TT_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(VIEWS_DIR)/score_tile/score_tile_tt.lib' \
  'FF_LIB_FILES=$$(BC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(VIEWS_DIR)/score_tile/score_tile_ff.lib'

VIEWS_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/score_tile/config.mk \
  WORK_HOME=$(VIEWS_WORK)/score_tile NUM_CORES=$(VIEWS_CORES) $(VIEWS_TILE_LIBS)

# The top's GDS takes the tile's cells from the tile's own hand-off GDS, its via
# cells renamed so that the top's vias of the same names stay apart (flow/common/merge_gds.py).
VIEWS_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/attn_engine/config.mk \
  WORK_HOME=$(VIEWS_WORK)/attn_engine NUM_CORES=$(VIEWS_CORES) $(VIEWS_TOP_LIBS) \
  TILE_VIEW_DIR=$(VIEWS_DIR)/score_tile ADDITIONAL_GDS=$(VIEWS_WORK)/score_tile_merge.gds

VIEWS_FILES = $(1).gds $(1).lef $(1).v $(1)_func.sdc $(1)_shift.sdc \
  $(foreach corner,ss tt ff,$(1)_$(corner).spef $(1)_$(corner).lib)

# Steps of one level: $(call views_level,LEVEL,ORFS command,database,constraints).
# The Liberty views are written from the resolved functional constraints without
# set_driving_cell, because write_timing_model would count the driver into every
# arc. Each corner is written in an openroad session of its own.
define views_level
@test -f $(3) || { echo "views: $(1): no database $(3)"; exit 1; }
rm -rf $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)/results/asap7/$(1)/base
$(2) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_layout CORNERS=ss \
  VIEWS_DB=$(3) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_CORNERS='ss tt ff' \
  VIEWS_DEF=$(VIEWS_WORK)/$(1)/results/asap7/$(1)/base/6_final.def
$(2) do-klayout_tech do-klayout do-gds-merged
cp $(VIEWS_WORK)/$(1)/results/asap7/$(1)/base/6_1_merged.gds $(VIEWS_DIR)/$(1)/$(1).gds
for mode in func shift; do \
  $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode CORNERS=ss \
    VIEWS_DB=$(3) VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_ss.spef VIEWS_SDC=$(CURDIR)/$(4) \
    VIEWS_MODE=$$mode VIEWS_SDC_OUT=$(VIEWS_DIR)/$(1)/$(1)_$$mode.sdc || exit 1; \
done
grep -v '^set_driving_cell ' $(VIEWS_DIR)/$(1)/$(1)_func.sdc > $(VIEWS_WORK)/$(1)/liberty.sdc
for corner in ss tt ff; do \
  /usr/bin/time -f "views: $(1) $$corner Liberty took %e s, %M kB" \
  $(2) run RUN_SCRIPT=$(CURDIR)/flow/score_tile/abstract.tcl RUN_LOG_NAME_STEM=views_lib_$$corner \
    CORNERS=$$corner ABSTRACT_DB=$(3) ABSTRACT_DIR=$(VIEWS_DIR)/$(1) \
    ABSTRACT_SDC=$(VIEWS_WORK)/$(1)/liberty.sdc ABSTRACT_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
done
@missing=0; for file in $(call VIEWS_FILES,$(1)); do \
  test -s $(VIEWS_DIR)/$(1)/$$file || { echo "views: $(1): $$file was not written"; missing=1; }; \
done; test $$missing -eq 0
@echo "views: $(1) from $(3) in $(VIEWS_DIR)/$(1)"
endef

.PHONY: views views-tile views-top

views: views-top

views-tile:
	$(call views_level,score_tile,$(VIEWS_TILE_ORFS),$(VIEWS_TILE_DB),constraints/score_tile.sdc)

views-top: views-tile
	$(PYTHON_EXE) flow/common/merge_gds.py $(VIEWS_DIR)/score_tile/score_tile.gds $(VIEWS_WORK)/score_tile_merge.gds score_tile_
	$(call views_level,attn_engine,$(VIEWS_TOP_ORFS),$(VIEWS_TOP_DB),constraints/attn_engine.sdc)

# Outline and pin tables of the integration notes, from the same databases. The
# run records named here go into the tables' first line.
VIEWS_TILE_RUN ?= runs/tile-07-review-fixes.rst
VIEWS_TOP_RUN ?= runs/top-10-first-detailed-route.rst

.PHONY: integration-tables
integration-tables:
	@test -f $(VIEWS_TILE_DB) || { echo "integration-tables: no database $(VIEWS_TILE_DB)"; exit 1; }
	@test -f $(VIEWS_TOP_DB) || { echo "integration-tables: no database $(VIEWS_TOP_DB)"; exit 1; }
	mkdir -p doc/integration
	TABLES_DB=$(VIEWS_TILE_DB) TABLES_OUT=doc/integration/score_tile.inc TABLES_RUN=$(VIEWS_TILE_RUN) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/integration_tables.tcl
	TABLES_DB=$(VIEWS_TOP_DB) TABLES_OUT=doc/integration/attn_engine.inc TABLES_RUN=$(VIEWS_TOP_RUN) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/integration_tables.tcl
