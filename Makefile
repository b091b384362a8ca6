# Tumbes-ATTN attention score engine: RTL to GDS on ASAP7

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

LEVELS := score_tile attn_engine

.PHONY: all test model-test bench bench-tile bench-top early ci-flow signoff help
all: test

help:
	@echo "make test         CI checks: model, lock, design, bench, early constraints, tile flow to placement"
	@echo "make tile-place   score_tile through detailed placement"
	@echo "make top-place    attn_engine through detailed placement"
	@echo "make signoff      every level to GDS and the whole sign-off (hours)"

# model self-checks
model-test:
	$(PYTHON) -m pytest -q model

# bench and design rules at both levels
bench-tile:
	$(SIGNOFF) run signoff/score_tile.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/attn_engine.toml --only lock,design,bench

bench: bench-tile bench-top

-include flow/score_tile.mk
-include flow/score_tile_backend.mk
-include flow/attn_engine.mk
-include scripts/checks.mk

test: model-test bench
