# Project simulation checks: latency, four-state reset and scan flush, each with a selftest on a bad input

CHECKS_BUILD ?= $(CURDIR)/build/checks

# Latency section of the specification: key-buffer read to P at the port, at most 22
# cycles, and its table for each lane count
LATENCY_LIMIT := 22
LATENCY_CYCLES_32 := 20
LATENCY_CYCLES_16 := 22

# LANES as set in the package of an RTL folder
rtl_lanes = $(shell sed -n 's/^  localparam int LANES = \([0-9]*\);.*/\1/p' $(1)/attn_pkg.sv)

SCAN_FLUSH_TILE_DB ?= $(CURDIR)/build/score_tile/results/asap7/score_tile/base/3_place.odb
SCAN_FLUSH_TOP_DB ?= $(CURDIR)/build/attn_engine/results/asap7/attn_engine/base/3_place.odb

# stage of tile chain 0 whose scan input the selftest cuts
SCAN_FLUSH_CUT := 0:100

.PHONY: checks-sim checks-selftest latency latency-selftest reset-sim reset-sim-selftest
.PHONY: lanes-16 lanes-16-selftest
.PHONY: scan-flush scan-flush-tile scan-flush-top scan-flush-selftest

checks-sim: latency reset-sim scan-flush

checks-selftest: latency-selftest reset-sim-selftest scan-flush-selftest

latency:
	scripts/latency/run_latency.sh rtl $(CHECKS_BUILD)/latency $(LATENCY_LIMIT) $(LATENCY_CYCLES_$(call rtl_lanes,rtl))

# three extra P stages must take the latency over the limit
latency-selftest:
	@rm -rf $(CHECKS_BUILD)/latency-selftest && mkdir -p $(CHECKS_BUILD)/latency-selftest
	@cp -r rtl $(CHECKS_BUILD)/latency-selftest/rtl
	@patch -s -p1 -d $(CHECKS_BUILD)/latency-selftest < tests/cases/checks_latency_bad.patch || \
	  { echo "latency-selftest FAIL: tests/cases/checks_latency_bad.patch does not apply"; exit 1; }
	@status=0; scripts/latency/run_latency.sh $(CHECKS_BUILD)/latency-selftest/rtl $(CHECKS_BUILD)/latency-selftest \
	  $(LATENCY_LIMIT) $(LATENCY_CYCLES_32) > $(CHECKS_BUILD)/latency-selftest/check.log 2>&1 || status=$$?; \
	  cat $(CHECKS_BUILD)/latency-selftest/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^latency FAIL: latency_cycles [0-9]* over the limit' $(CHECKS_BUILD)/latency-selftest/check.log; then \
	    echo "latency-selftest PASS: the check rejected the RTL with three extra P stages"; \
	  else \
	    echo "latency-selftest FAIL: the check did not reject the RTL with three extra P stages"; exit 1; \
	  fi

# The 16-lane configuration on a copy of the RTL with LANES set to 16: both benches on
# every case of their sign-off runs, then the latency and the P tags' lead through the top.
LANES16_BUILD := $(CHECKS_BUILD)/lanes-16
TILE_CASES := stream special rising reset workload
TOP_CASES := workload two_sequences ring_snapshot core_reset stat_backpressure rising_scores ring_reset \
  edge_lengths special_values "random +seed=1" "random +seed=2" "random +seed=3"

lanes16_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && \
  sed -i 's/^  localparam int LANES = 32;/  localparam int LANES = 16;/' $(1)/rtl/attn_pkg.sv && \
  grep -q '^  localparam int LANES = 16;' $(1)/rtl/attn_pkg.sv || \
  { echo "lanes-16 FAIL: LANES could not be set to 16 in $(1)/rtl/attn_pkg.sv"; exit 1; }

lanes-16:
	@$(call lanes16_copy,$(LANES16_BUILD))
	scripts/lanes/run_bench.sh score_tile $(LANES16_BUILD)/rtl $(LANES16_BUILD)/tile $(TILE_CASES)
	scripts/lanes/run_bench.sh attn_engine $(LANES16_BUILD)/rtl $(LANES16_BUILD)/top $(TOP_CASES)
	scripts/latency/run_latency.sh $(LANES16_BUILD)/rtl $(LANES16_BUILD)/latency $(LATENCY_LIMIT) $(LATENCY_CYCLES_16)

# At 16 lanes, a tile latency set by hand to its 32-lane figure must give a wrong tag
# lead, and the measured 22 cycles must not pass for the 32-lane figure of 20.
lanes-16-selftest: lanes-16
	@$(call lanes16_copy,$(CHECKS_BUILD)/lanes-16-selftest)
	@patch -s -p1 -d $(CHECKS_BUILD)/lanes-16-selftest < tests/cases/checks_lanes16_bad.patch || \
	  { echo "lanes-16-selftest FAIL: tests/cases/checks_lanes16_bad.patch does not apply"; exit 1; }
	@status=0; scripts/latency/run_latency.sh $(CHECKS_BUILD)/lanes-16-selftest/rtl $(CHECKS_BUILD)/lanes-16-selftest \
	  $(LATENCY_LIMIT) $(LATENCY_CYCLES_16) > $(CHECKS_BUILD)/lanes-16-selftest/check.log 2>&1 || status=$$?; \
	  cat $(CHECKS_BUILD)/lanes-16-selftest/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^latency FAIL: tag_lead_cycles 18, expected 16' $(CHECKS_BUILD)/lanes-16-selftest/check.log; then \
	    echo "lanes-16-selftest PASS: the check rejected P tags 18 cycles ahead of their beats"; \
	  else \
	    echo "lanes-16-selftest FAIL: the check did not reject P tags 18 cycles ahead of their beats"; exit 1; \
	  fi
	@status=0; $(LANES16_BUILD)/latency/obj/Vlatency_tb +limit=$(LATENCY_LIMIT) +expected=$(LATENCY_CYCLES_32) \
	  > $(CHECKS_BUILD)/lanes-16-selftest/expected.log 2>&1 || status=$$?; \
	  grep '^latency' $(CHECKS_BUILD)/lanes-16-selftest/expected.log; \
	  if grep -q '^latency FAIL: latency_cycles 22 where the specification gives 20' $(CHECKS_BUILD)/lanes-16-selftest/expected.log \
	    && ! grep -q '^latency PASS' $(CHECKS_BUILD)/lanes-16-selftest/expected.log; then \
	    echo "lanes-16-selftest PASS: the check rejected 22 cycles against an expected 20"; \
	  else \
	    echo "lanes-16-selftest FAIL: the check did not reject 22 cycles against an expected 20"; exit 1; \
	  fi

reset-sim:
	scripts/reset_sim/run_reset_sim.sh rtl $(CHECKS_BUILD)/reset-sim

# the statistics FIFO without its reset must leave stat_valid unknown
reset-sim-selftest:
	@rm -rf $(CHECKS_BUILD)/reset-sim-selftest && mkdir -p $(CHECKS_BUILD)/reset-sim-selftest
	@cp -r rtl $(CHECKS_BUILD)/reset-sim-selftest/rtl
	@patch -s -p1 -d $(CHECKS_BUILD)/reset-sim-selftest < tests/cases/checks_reset_bad.patch || \
	  { echo "reset-sim-selftest FAIL: tests/cases/checks_reset_bad.patch does not apply"; exit 1; }
	@status=0; scripts/reset_sim/run_reset_sim.sh $(CHECKS_BUILD)/reset-sim-selftest/rtl \
	  $(CHECKS_BUILD)/reset-sim-selftest > $(CHECKS_BUILD)/reset-sim-selftest/check.log 2>&1 || status=$$?; \
	  cat $(CHECKS_BUILD)/reset-sim-selftest/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^reset-sim: stat_valid unknown' $(CHECKS_BUILD)/reset-sim-selftest/check.log; then \
	    echo "reset-sim-selftest PASS: the check found stat_valid unknown with the FIFO flags unreset"; \
	  else \
	    echo "reset-sim-selftest FAIL: the check did not find stat_valid unknown with the FIFO flags unreset"; exit 1; \
	  fi

scan-flush: scan-flush-tile scan-flush-top

scan-flush-tile:
	@test -f $(SCAN_FLUSH_TILE_DB) || \
	  { echo "scan-flush FAIL: score_tile: not checked, no placed tile database (make tile-place)"; exit 1; }
	scripts/scan_flush/run_scan_flush.sh score_tile $(SCAN_FLUSH_TILE_DB) $(CHECKS_BUILD)/scan-flush-tile

scan-flush-top:
	@test -f $(SCAN_FLUSH_TOP_DB) || \
	  { echo "scan-flush FAIL: attn_engine: the top is not checked yet, no placed top database (make top-place)"; exit 1; }
	scripts/scan_flush/run_scan_flush.sh attn_engine $(SCAN_FLUSH_TOP_DB) $(CHECKS_BUILD)/scan-flush-top

# With one scan input of chain 0 cut, chain 0 must fail and chain 1 still pass.
scan-flush-selftest:
	@test -f $(SCAN_FLUSH_TILE_DB) || \
	  { echo "scan-flush-selftest FAIL: no placed tile database (make tile-place)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/scan-flush-selftest
	@status=0; scripts/scan_flush/run_scan_flush.sh score_tile $(SCAN_FLUSH_TILE_DB) \
	  $(CHECKS_BUILD)/scan-flush-selftest $(SCAN_FLUSH_CUT) > $(CHECKS_BUILD)/scan-flush-selftest/check.log 2>&1 || status=$$?; \
	  cat $(CHECKS_BUILD)/scan-flush-selftest/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^scan-flush: score_tile: chain 0 failed' $(CHECKS_BUILD)/scan-flush-selftest/check.log \
	    && grep -q '^scan-flush: score_tile: chain 1 passed' $(CHECKS_BUILD)/scan-flush-selftest/check.log; then \
	    echo "scan-flush-selftest PASS: the check rejected tile chain 0 with its scan input cut at stage $(lastword $(subst :, ,$(SCAN_FLUSH_CUT)))"; \
	  else \
	    echo "scan-flush-selftest FAIL: the check did not reject tile chain 0 with one scan input cut"; exit 1; \
	  fi

# Flat timing across both levels in OpenSTA: the routed engine's netlist and SPEF
# with the routed tile's netlist and SPEF read into each of the eight tile
# instances, one corner and one mode a session. The cell libraries are the flow's
# own lists for each corner, without the tile's view.
FLAT_TOP_RESULTS ?= $(CURDIR)/build/attn_engine/results/asap7/attn_engine/base
FLAT_TILE_RESULTS ?= $(CURDIR)/build/score_tile/results/asap7/score_tile/base
FLAT_RUNS := func:slow func:fast shift:slow shift:fast
FLAT_DIR ?= $(CHECKS_BUILD)/flat-timing
STA ?= sta

flat_libs = $(shell $(TOP_ORFS) print-$(1)_LIB_FILES 2>/dev/null | sed -n 's/^$(1)_LIB_FILES: //p')

flat_timing = SLOW_LIB_FILES='$(call flat_libs,SLOW)' FAST_LIB_FILES='$(call flat_libs,FAST)' \
  FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_SDC=$(CURDIR)/constraints/attn_engine.sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef \
  FLAT_TILE_NETLIST=$(FLAT_TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(FLAT_TILE_RESULTS)/6_final.spef \
  FLAT_REPORT=$(FLAT_DIR)/flat_$(1)_$(2)$(4).txt $(3) \
  $(STA) -no_splash -exit $(CURDIR)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-recovered flat-timing-selftest

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  $(call flat_timing,$${mode},$${corner}) > $(FLAT_DIR)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep '^flat timing:' $(FLAT_DIR)/flat_$${mode}_$${corner}.log || \
	    { echo "flat timing: FAIL $$mode $$corner did not run, see $(FLAT_DIR)/flat_$${mode}_$${corner}.log"; status=1; }; \
	done; exit $$status

# the same on the delivered pair, both levels after their leakage recovery
flat-timing-recovered:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RESULTS=$(TOP_RECOVERED) FLAT_TILE_RESULTS=$(TILE_RECOVERED) \
	  FLAT_DIR=$(CHECKS_BUILD)/flat-timing-recovered

# A skew limit of 1 ps must fail, and so must a missing tile SPEF and, in shift mode, an
# engine netlist with one clock gate that the timer cannot pass (its enable tied high).
flat-timing-selftest:
	@mkdir -p $(CHECKS_BUILD)/flat-timing
	@status=0; $(call flat_timing,func,slow,FLAT_SKEW_LIMIT_PS=1,_tight) > $(CHECKS_BUILD)/flat-timing/selftest_skew.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^flat timing: FAIL func slow skew' $(CHECKS_BUILD)/flat-timing/selftest_skew.log; then \
	    echo "flat-timing-selftest PASS: a 1 ps skew limit was rejected"; \
	  else \
	    echo "flat-timing-selftest FAIL: a 1 ps skew limit was not rejected"; exit 1; \
	  fi
	@status=0; $(call flat_timing,func,slow,FLAT_TILE_SPEF=$(CHECKS_BUILD)/flat-timing/missing.spef,_missing) \
	  > $(CHECKS_BUILD)/flat-timing/selftest_missing.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'FLAT_TILE_SPEF .* is missing' $(CHECKS_BUILD)/flat-timing/selftest_missing.log; then \
	    echo "flat-timing-selftest PASS: a missing tile SPEF stopped the check"; \
	  else \
	    echo "flat-timing-selftest FAIL: a missing tile SPEF did not stop the check"; exit 1; \
	  fi
	@test -f $(FLAT_TOP_RESULTS)/6_final.v || \
	  { echo "flat-timing-selftest FAIL: no routed engine netlist $(FLAT_TOP_RESULTS)/6_final.v"; exit 1; }
	@sed -f tests/cases/flat_timing_gate_tied.sed $(FLAT_TOP_RESULTS)/6_final.v > $(CHECKS_BUILD)/flat-timing/gate_tied.v
	@changed=$$(diff $(FLAT_TOP_RESULTS)/6_final.v $(CHECKS_BUILD)/flat-timing/gate_tied.v | grep -c '^>' || true); \
	  if [ "$$changed" -ne 1 ]; then \
	    echo "flat-timing-selftest FAIL: tests/cases/flat_timing_gate_tied.sed changed $$changed netlist lines, 1 expected"; exit 1; \
	  fi
	@status=0; $(call flat_timing,shift,slow,FLAT_TOP_NETLIST=$(CHECKS_BUILD)/flat-timing/gate_tied.v,_gate_tied) \
	  > $(CHECKS_BUILD)/flat-timing/selftest_gate_tied.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^flat timing: FAIL shift slow unreached: [1-9][0-9]* clock pins' \
	    $(CHECKS_BUILD)/flat-timing/selftest_gate_tied.log; then \
	    echo "flat-timing-selftest PASS: $$(sed -n 's/^flat timing: FAIL shift slow unreached: \([0-9]*\) clock pins.*/\1/p' \
	      $(CHECKS_BUILD)/flat-timing/selftest_gate_tied.log) clock pins behind a gate with its enable tied high were rejected as unreached"; \
	  else \
	    echo "flat-timing-selftest FAIL: a clock gate with its enable tied high did not fail the reach check"; exit 1; \
	  fi
