# Trials outside the flow: they read a stage's database, write into a folder of
# their own, and change nothing that make builds.

TRIAL_CORES ?= 3
TRIAL_SOURCE ?= $(TOP_RESULTS)
TILE_PIN_TRIAL_DIR ?= $(CURDIR)/build/trials/tile-pin-slew
TILE_PIN_TRIAL_RESULTS := $(TILE_PIN_TRIAL_DIR)/results/asap7/attn_engine/base

.PHONY: top-tile-pin-slew-trial

# path repeaters on the tiles' input nets (flow/attn_engine/tile_pin_slew_trial.tcl),
# on a copy of the route ECO's database and its own extraction
top-tile-pin-slew-trial:
	@test -f $(TRIAL_SOURCE)/5_2_route.odb || { echo "top-tile-pin-slew-trial: no $(TRIAL_SOURCE)/5_2_route.odb; run make top-route-eco"; exit 1; }
	mkdir -p $(TILE_PIN_TRIAL_RESULTS)
	cp $(TRIAL_SOURCE)/5_2_route.odb $(TRIAL_SOURCE)/3_place.sdc $(TRIAL_SOURCE)/5_1_grt.sdc $(TILE_PIN_TRIAL_RESULTS)/
	$(TOP_BACKEND_ORFS) WORK_HOME=$(TILE_PIN_TRIAL_DIR) NUM_CORES=$(TRIAL_CORES) ROUTE_ECO_INPUT=5_2_route.odb \
	  run RUN_SCRIPT=$(TOP_HOOKS)/route_extract.tcl RUN_LOG_NAME_STEM=5_2_route_extract
	$(TOP_BACKEND_ORFS) WORK_HOME=$(TILE_PIN_TRIAL_DIR) NUM_CORES=$(TRIAL_CORES) ROUTE_ECO_INPUT=5_2_route.odb \
	  run RUN_SCRIPT=$(TOP_HOOKS)/tile_pin_slew_trial.tcl RUN_LOG_NAME_STEM=5_2_route_tile_pins
