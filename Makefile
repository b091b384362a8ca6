# Tumbes-ATTN attention score engine: RTL to GDS on ASAP7

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

LEVELS := score_tile attn_engine

.PHONY: all test model-test bench bench-tile bench-top function-tile function-top early early-tile early-top ci-tile-flow ci-checks signoff help
all: test

help:
	@echo "make test         CI checks: model, lock, design, bench, early constraints, tile flow to placement"
	@echo "make tile-place   score_tile through detailed placement"
	@echo "make top-place    attn_engine through detailed placement"
	@echo "make signoff      every level to GDS and the whole sign-off (hours)"

# model self-checks
model-test:
	$(PYTHON) -m pytest -q model

# lock, design, bench and mutants at both levels
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

function-tile:
	$(SIGNOFF) run signoff/score_tile.toml --only $(FUNCTION_CHECKS) --out build/signoff/function-tile

function-top:
	$(SIGNOFF) run signoff/attn_engine.toml --only $(FUNCTION_CHECKS) --out build/signoff/function-top

bench-tile:
	$(SIGNOFF) run signoff/score_tile.toml --only lock,design,bench --out build/signoff/bench-tile

bench-top:
	$(SIGNOFF) run signoff/attn_engine.toml --only lock,design,bench --out build/signoff/bench-top

bench: bench-tile bench-top

# constraints and taps of each level before routing
early-tile: tile-place
	$(SIGNOFF) run signoff/score_tile.toml --early build/score_tile/results/asap7/score_tile/base/3_place.odb \
	  --out build/signoff/early-tile

early-top: tile-place
	$(MAKE) --no-print-directory tile-abstract top-synth
	$(SIGNOFF) run signoff/attn_engine.toml --early build/attn_engine/results/asap7/attn_engine/base/1_2_yosys.v \
	  --out build/signoff/early-top

early: early-tile early-top

# The tile flow through placement with its floorplan and scan checks. The flow's
# own make runs its steps in order, so it is called with -j1 even under make -j.
ci-tile-flow:
	$(MAKE) -j1 --no-print-directory tile-place tile-utilization tile-check-floorplan check-floorplan-selftest

ci-checks: tile-place
	$(MAKE) --no-print-directory latency latency-selftest reset-sim reset-sim-selftest scan-flush-tile scan-flush-selftest

-include flow/score_tile.mk
-include flow/score_tile_backend.mk
-include flow/attn_engine.mk
-include flow/attn_engine_backend.mk
-include scripts/checks.mk

# The function checks run beside the tile flow; everything after the tile's
# placement waits for it.
test: model-test
	$(MAKE) --no-print-directory -j 3 function-tile function-top ci-tile-flow
	$(MAKE) -j1 --no-print-directory ci-checks early

# Every level from its sources to GDS, the whole sign-off of each, then the
# project's own checks. A failing step is reported and the rest still run.
SIGNOFF_SCRIPTS := tile-utilization tile-check-floorplan check-floorplan-selftest \
  top-utilization top-check-floorplan flat-timing flat-timing-selftest \
  latency latency-selftest reset-sim reset-sim-selftest scan-flush scan-flush-selftest \
  tile-vt-mix top-vt-mix

signoff:
	@status=0; \
	  $(MAKE) --no-print-directory tile-views || { echo "make signoff: tile-views failed"; status=1; }; \
	  $(SIGNOFF) run signoff/score_tile.toml || { echo "make signoff: score_tile sign-off failed"; status=1; }; \
	  $(MAKE) --no-print-directory top-finish || { echo "make signoff: top-finish failed"; status=1; }; \
	  $(SIGNOFF) run signoff/attn_engine.toml || { echo "make signoff: attn_engine sign-off failed"; status=1; }; \
	  for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	  done; \
	  exit $$status

# layout pictures for runs/img, reduced to sixteen colours to stay small
CONVERT ?= /usr/bin/convert
# the latest database of each level
PICTURE_DBS = score_tile:$(tile_latest) attn_engine:$(top_latest)

.PHONY: pictures
pictures:
	mkdir -p build/img runs/img
	for entry in $(PICTURE_DBS); do \
	  name=$${entry%%:*}; db=$${entry#*:}; \
	  test -f $$db || { echo "pictures: $$db is missing"; exit 1; }; \
	  LAYOUT_DB=$$db LAYOUT_PNG=$(CURDIR)/build/img/$$name.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads 1 scripts/layout_png.tcl > build/img/$$name.log 2>&1; \
	  $(CONVERT) build/img/$$name.png -colors 16 PNG8:runs/img/$$name.png; \
	done
