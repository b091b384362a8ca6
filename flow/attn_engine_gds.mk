# The tiles' GDS as the top's GDS merge reads it (flow/common/merge_gds.py)

TOP_TILE_MERGE_GDS := $(TOP_BUILD)/merge/score_tile.gds
TOP_TILE_RECOVERED_MERGE_GDS := $(TOP_BUILD)/merge/score_tile_recovered.gds
PYTHON_EXE ?= python3

$(TOP_TILE_MERGE_GDS): $(TILE_GDS) flow/common/merge_gds.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/common/merge_gds.py $(TILE_GDS) $@ score_tile_

$(TOP_TILE_RECOVERED_MERGE_GDS): $(TILE_RECOVERED)/6_final.gds flow/common/merge_gds.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/common/merge_gds.py $(TILE_RECOVERED)/6_final.gds $@ score_tile_

# The later ADDITIONAL_GDS on the flow's command line wins.
TOP_FINISH_INPUTS += flow/attn_engine_gds.mk flow/common/merge_gds.py
top-finish: $(TOP_TILE_MERGE_GDS)
top-finish: TOP_BACKEND_ORFS += ADDITIONAL_GDS=$(TOP_TILE_MERGE_GDS)
top-recover: $(TOP_TILE_RECOVERED_MERGE_GDS)
