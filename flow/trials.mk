# Trials outside the flow: they read a stage's database, write into a folder of
# their own, and change nothing that make builds.

TRIAL_CORES ?= 3
TRIAL_SOURCE ?= $(TOP_RESULTS)
SLEW_TRIAL_DIR ?= $(CURDIR)/build/trials/slew-eco
SLEW_TRIAL_RESULTS := $(SLEW_TRIAL_DIR)/results/asap7/attn_engine/base

.PHONY: top-slew-eco-trial

# A third route ECO round for signal slew (flow/attn_engine/slew_eco_trial.tcl), on a
# copy of the route ECO's database and its own extraction.
top-slew-eco-trial:
	@test -f $(TRIAL_SOURCE)/5_2_route.odb || { echo "top-slew-eco-trial: no $(TRIAL_SOURCE)/5_2_route.odb; run make top-route-eco"; exit 1; }
	mkdir -p $(SLEW_TRIAL_RESULTS)
	cp $(TRIAL_SOURCE)/5_2_route.odb $(TRIAL_SOURCE)/3_place.sdc $(TRIAL_SOURCE)/5_1_grt.sdc $(SLEW_TRIAL_RESULTS)/
	$(TOP_BACKEND_ORFS) WORK_HOME=$(SLEW_TRIAL_DIR) NUM_CORES=$(TRIAL_CORES) ROUTE_ECO_INPUT=5_2_route.odb \
	  run RUN_SCRIPT=$(TOP_HOOKS)/route_extract.tcl RUN_LOG_NAME_STEM=5_2_route_extract
	$(TOP_BACKEND_ORFS) WORK_HOME=$(SLEW_TRIAL_DIR) NUM_CORES=$(TRIAL_CORES) ROUTE_ECO_INPUT=5_2_route.odb \
	  run RUN_SCRIPT=$(TOP_HOOKS)/slew_eco_trial.tcl RUN_LOG_NAME_STEM=5_2_route_slew3
