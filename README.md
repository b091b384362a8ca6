# Tumbes-ATTN attention score engine

The engine computes attention scores for packed training sequences and turns them into
softmax probabilities on the fly. Eight score tiles each hold one query row in MXFP8,
take a 256-bit key chunk every cycle from a broadcast spine, form the exact 32-element
dot product, scale it and run online softmax, and the top sends P and the rescale factor
of all eight rows to the neighbouring PV engine every two cycles. The top holds the
scheduler, which skips every empty query-block/key-block pair of the block-diagonal
causal mask, the query and key buffers in 15 SRAM macros, the output collection and a
register ring on its own clock. The target is ASAP7 at 1.0 GHz, with `score_tile`
hardened once and placed eight times in `attn_engine`.

![placed top](runs/img/attn_engine_place.png)

## Status

The engine stands at full size in RTL, with both levels synthesized and placed.
Figures come from the commits and runs named in the last column; the runs are recorded in
[runs/](runs/README.rst). Nothing is signed off yet: the sign-off command has been run on
the function checks (lock, design, bench, mutants, coverage) and the early constraint
checks only.

| target | limit | measured | source |
|---|---|---|---|
| workload throughput (`bench_macs_per_cycle`) | at least 250 | 252.76 | `signoff --only bench`, top, commit f36a694 |
| key-buffer read to P at the east port | at most 22 cycles | 20 | `make latency`, commit f36a694 |
| bench, mutants, coverage | pass | pass at both levels | `signoff --only lock,design,bench,mutants,coverage`, commit f36a694 |
| control outputs known after reset (four-state) | none unknown | none unknown | `make reset-sim`, commit f36a694 |
| tile cells | 28,000 planned, 56,000 ceiling | 31,193 after synthesis | `runs/tile-05-placement.rst` |
| tile utilization at the start | 58% | 58.0% at first synthesis, 65.2% placed with scan and taps | `runs/tile-01-first-synthesis.rst`, `runs/tile-05-placement.rst` |
| tile setup at SS, placed, ideal clocks | WNS no worse than -50 ps | WNS 0, worst +9.1 ps | `runs/tile-05-placement.rst` |
| tile scan chains | two, flushed | two of 1,641 flops, flushed | `make scan-flush-tile` |
| top utilization at the start | 52%, outline about 2:1 | 53.0% placed, die 415.7 x 214.4 um | `runs/top-01-first-placement.rst` |
| top setup at SS, placed, ideal clocks | WNS no worse than -50 ps | WNS +9.5 ps (-75.3 ps after the first global route), with a command-line scan setting | `runs/top-02-placement.rst` |
| band cuts at the first global route | at most 75% of tracks | 93.7% band, 103.4% north strip (open) | `runs/top-02-placement.rst` |
| top scan chains (16 to 23) | at most about 1,500 flops, one clock each | seven of 601 to 602 on core_clk, one of 130 on ring_clk, flushed | `make scan-flush-top` |

### Closed

- Specification, interface and design review table, with the reference model (exact
  arithmetic, exp2 bounds) and its self-checks.
- RTL of every unit at full size, `LANES` = 32, and self-checking benches at both levels
  whose runs cover the review findings R1 to R7.
- Tile constraints and flow through placement on its designed floorplan, with scan
  chains stitched by location, and the project's floorplan, latency, reset and scan checks,
  each seen to fail on a bad input.

### Open

- `make top-place` does not run through from a clean checkout: the scan stitch stops on
  the ring's synchronizers (FLW-0900). The recorded top runs set
  `SCAN_SYNC_FIRST_STAGE=no_synchronizer_match` on the command line (`signoff/pending`).
- The first top global route overflows: the band and the north strip are over their 75%
  track budget, mainly because the fill carries whole 512-bit beats to both buffers
  (`signoff/pending`, `runs/top-02-placement.rst`).
- The tile is routed to GDS and its whole sign-off run gives SIGNOFF OPEN: setup +21.0
  ps, hold +5.2 ps, insertion 238 ps, skew 28 ps, IR drop 0.29%, with `structure`
  (constant `out_data[63]`), `rtl` (124 register names) and `record` open
  (`runs/tile-06-routed-signoff.rst`, `signoff/pending`). The top has no clock tree,
  route or whole sign-off run yet.
- The tile's timing views come from its placed database (`make tile-abstract`); the top
  is timed against them.
- Figures that involve the SRAMs rest on the kit's typical-only fakeram model and are
  estimates.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: function, schedule, buffers, tile datapath and arithmetic, floorplan, clocking, power, Vt plan, latency |
| [doc/interface.rst](doc/interface.rst) | ports, descriptor, records, P and statistics formats, ring registers, resets |
| [doc/design_review.rst](doc/design_review.rst) | the plan's review findings, their fixes and the runs that cover them |
| [runs/README.rst](runs/README.rst) | the run table and a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `attn_pkg.sv` sets `LANES` |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | the top and tile testbenches |
| `model/` | the Python reference model and its self-checks |
| `tests/cases/` | the benches' case files and their generator `gen_cases.py` |
| `constraints/` | one SDC per level; the mode (`func`, `shift`) comes from `SIGNOFF_MODE` |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks per level, common hooks in `flow/common/` |
| `scripts/` | the project's own checks (utilization, floorplan and scan targets, band cuts) |
| `signoff/` | sign-off configuration per level, the specification's locked limits, and `pending` |
| `designs/` | the design description of each level for the sign-off tool |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the tools installed on the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3.11 with `pytest`, and the `signoff` command,
which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed
off. `.ci/run` installs `pytest` where it is missing.

## Building and testing

`build/` holds every result. It is made on first use and may be a link to a cache folder.

```
make test           # the CI checks: model, lock, design, bench, mutants, coverage, early constraints, tile to placement, own checks
make tile-place     # score_tile through detailed placement
make top-place      # attn_engine through detailed placement (needs the tile's abstract)
make latency        # key-buffer read to P in simulation
make reset-sim      # four-state reset simulation (Icarus)
make scan-flush-tile scan-flush-top   # flush every scan chain of the placed netlists
make band-cuts      # track use at each cut across the band after a first top global route
make pictures       # the layout pictures in runs/img
```

The test command is `make test`.
