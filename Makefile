# Tumbes-ATTN attention score engine: RTL to GDS on ASAP7

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

LEVELS := score_tile attn_engine

.PHONY: all test model-test bench bench-tile bench-top function-tile function-top early early-tile early-top ci-flow ci-tile-flow ci-checks signoff help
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
	$(MAKE) --no-print-directory latency latency-selftest lanes-16 lanes-16-selftest reset-sim reset-sim-selftest \
	  scan-flush-tile scan-flush-selftest

-include flow/score_tile.mk
-include flow/score_tile_backend.mk
-include flow/attn_engine.mk
-include flow/attn_engine_backend.mk
-include flow/recovery.mk
-include flow/attn_engine_gds.mk
-include scripts/checks.mk
-include flow/views.mk
-include flow/trials.mk

# The function checks run beside the tile flow and the checks that follow it.
test: model-test
	$(MAKE) --no-print-directory -j 3 function-tile function-top ci-flow

ci-flow:
	$(MAKE) -j1 --no-print-directory ci-tile-flow ci-checks early

# Every level from its sources to GDS, the whole sign-off of each, the leakage
# recovery of each and its sign-off, the hand-off views, then the project's own checks.
# Once the tile is built, its sign-off runs, its recovery and the checks that need no
# routed top run beside the top's flow, which takes about four hours. A failing step
# is reported and the rest still run.
SIGNOFF_TILE_SCRIPTS := tile-utilization tile-check-floorplan check-floorplan-selftest \
  latency latency-selftest lanes-16 lanes-16-selftest reset-sim reset-sim-selftest \
  scan-flush-tile scan-flush-selftest tile-vt-mix tile-vt-check vt-check-selftest
SIGNOFF_SCRIPTS := top-utilization top-check-floorplan band-cuts scan-flush-top \
  flat-timing flat-timing-recovered flat-timing-selftest \
  top-vt-mix top-power-sources-selftest top-vt-check vt-report

.PHONY: signoff-tile-chain
signoff-tile-chain:
	@status=0; \
	  $(SIGNOFF) run signoff/score_tile.toml || { echo "make signoff: score_tile sign-off failed"; status=1; }; \
	  $(MAKE) --no-print-directory tile-recover-views || { echo "make signoff: tile-recover-views failed"; status=1; }; \
	  $(SIGNOFF) run signoff/score_tile_recovered.toml || { echo "make signoff: score_tile_recovered sign-off failed"; status=1; }; \
	  for check in $(SIGNOFF_TILE_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	  done; \
	  exit $$status

signoff:
	@mkdir -p build/signoff; status=0; \
	  $(MAKE) --no-print-directory tile-views || { echo "make signoff: tile-views failed"; status=1; }; \
	  $(MAKE) --no-print-directory signoff-tile-chain > build/signoff/tile-chain.log 2>&1 & chain=$$!; \
	  $(MAKE) --no-print-directory top-finish || { echo "make signoff: top-finish failed"; status=1; }; \
	  wait $$chain || status=1; \
	  cat build/signoff/tile-chain.log; \
	  $(SIGNOFF) run signoff/attn_engine.toml || { echo "make signoff: attn_engine sign-off failed"; status=1; }; \
	  $(MAKE) --no-print-directory top-recover || { echo "make signoff: top-recover failed"; status=1; }; \
	  $(SIGNOFF) run signoff/attn_engine_recovered.toml || { echo "make signoff: attn_engine_recovered sign-off failed"; status=1; }; \
	  $(MAKE) --no-print-directory views || { echo "make signoff: views failed"; status=1; }; \
	  for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	  done; \
	  exit $$status

# Bump feed points of the top's supplies for its IR analysis (Specification, Power,
# Bump plan), written from the floorplan database into signoff/attn_engine.power.toml,
# which is committed and included by signoff/attn_engine.toml. The selftest gives the
# script the synthesis database, which has no M9 straps, and it must fail.
POWER_SOURCES_DB ?= $(CURDIR)/build/attn_engine/results/asap7/attn_engine/base/2_floorplan.odb

.PHONY: top-power-sources top-power-sources-selftest
top-power-sources:
	@test -f $(POWER_SOURCES_DB) || { echo "top-power-sources: no $(POWER_SOURCES_DB); run make top-floorplan"; exit 1; }
	POWER_SOURCES_DB=$(POWER_SOURCES_DB) POWER_SOURCES_OUT=$(CURDIR)/signoff/attn_engine.power.toml \
	  openroad -no_init -no_splash -exit -threads 1 scripts/power_sources.tcl

top-power-sources-selftest:
	@mkdir -p build/checks/power-sources-selftest
	@test -f $(dir $(POWER_SOURCES_DB))1_synth.odb || { echo "top-power-sources-selftest: no synthesis database; run make top-synth"; exit 1; }
	@status=0; POWER_SOURCES_DB=$(dir $(POWER_SOURCES_DB))1_synth.odb \
	  POWER_SOURCES_OUT=$(CURDIR)/build/checks/power-sources-selftest/out.toml \
	  openroad -no_init -no_splash -exit -threads 1 scripts/power_sources.tcl \
	  > build/checks/power-sources-selftest/check.log 2>&1 || status=$$?; \
	  cat build/checks/power-sources-selftest/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^power_sources: VDD has no M9 straps' build/checks/power-sources-selftest/check.log \
	    && [ ! -f build/checks/power-sources-selftest/out.toml ]; then \
	    echo "top-power-sources-selftest PASS: the script refused a database without M9 straps"; \
	  else \
	    echo "top-power-sources-selftest FAIL: the script did not refuse a database without M9 straps"; exit 1; \
	  fi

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
