# Tumbes-ATTN attention score engine

The engine computes attention scores for packed training sequences and turns them into
softmax probabilities on the fly. Eight score tiles each hold one query row in MXFP8,
take a 256-bit key chunk every cycle from a broadcast spine, form the exact 32-element
dot product, scale it and run online softmax, and the top sends P and the rescale factor
of all eight rows to the neighbouring PV engine every two cycles, with a tag ahead of
each key range. The top holds the scheduler, which skips every empty
query-block/key-block pair of the block-diagonal causal mask, the query and key buffers
in 15 SRAM macros, the output collection and a register ring on its own clock. The
target is ASAP7 at 1.0 GHz, with `score_tile` hardened once and placed eight times in
`attn_engine`.

![routed top](runs/img/attn_engine.png)

## Status

Not signed off. The tile's whole sign-off run passes. The top is routed to GDS for the
first time and has had its whole sign-off run, which ends SIGNOFF OPEN (24 checks
passed; every failing item is on the pending list): hold and one setup path, clock
slew and skew, signal slew, static IR drop and a DRC rule in the power grid are open
(`runs/top-10-first-detailed-route.rst`, `signoff/pending`). The top's layout comes
from the flow as of commit c0c3937; the run record says which commits its stages ran on. Figures come from the
commits and runs named in the last column; the runs are recorded in
[runs/](runs/README.rst). Figures that involve the SRAMs rest on the kit's typical-only
fakeram model and are estimates.

RTL freeze is declared at commit fd7e231 (the RTL of every later commit is the same):
the review fixes R11 to R16 and the single fill write bus, with the tile routed to GDS
and passing its whole sign-off run (`runs/tile-07-review-fixes.rst`) and the top placed
with setup met after its first global route (`runs/top-05-band.rst`). After freeze an
RTL change needs a reason from a report, a review or a failing test, named in its
commit.

| target | limit | measured | source |
|---|---|---|---|
| workload throughput (`bench_macs_per_cycle`) | at least 250 | 252.73 | `signoff --only bench`, top, commit fd7e231 |
| key-buffer read to P at the east port | at most 22 cycles | 20 | `make latency`, commit fd7e231 |
| bench, mutants, coverage | pass, coverage at least 90% | pass at both levels; lines and branches 97.2% and 97.7% (tile), 99.0% and 99.2% (top) | `signoff --only lock,design,bench,mutants,coverage`, commit fd7e231 |
| control outputs known after reset (four-state) | none unknown | none unknown | `make reset-sim`, commit fd7e231 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, lock included (27 checks passed) | `signoff run signoff/score_tile.toml`, commit 0989728 on the tile of `runs/tile-07-review-fixes.rst` |
| tile setup / hold, SS and FF, extracted | met | +14.7 ps at SS / +1.3 ps (sign-off), +0.2 ps (flow) at FF | `runs/tile-07-review-fixes.rst` |
| tile cells | 28,000 planned, 56,000 ceiling | 29,276 at synthesis, 32,761 routed | `runs/tile-07-review-fixes.rst` |
| tile clock insertion and skew | 250 ps budget inside the tile | 205 to 244 ps (39 ps of spread), mean 227 ps at SS | `make tile-clock-insertion` |
| tile static IR drop | 0.75% of the supply | passes (sign-off `ir`) | `runs/tile-07-review-fixes.rst` |
| tile Vt mix, before recovery | SLVT at most 28%, RVT at least 30% | SLVT 9.1%, RVT 71.5%, leakage 323 uW at SS | `make tile-vt-mix` |
| top utilization at the start | 52%, outline about 2:1 | 50.2%, die 411.6 x 216.5 um (1.90:1): the band's height is set by its routing budget | `runs/top-05-band.rst` |
| top setup at SS, placed and first global route, ideal clocks | WNS no worse than -50 ps | +138.7 ps placed, +64.0 ps after the first global route | `runs/top-05-band.rst` |
| band cuts at the first global route | at most 75% of tracks | 3 of 718 cuts over: 88.0% worst (open) | `runs/top-05-band.rst` |
| tile scan chains (0, 1 in each tile) | two, flushed | two of 1,620 flops, flushed | `make scan-flush-tile`, commit fd7e231 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks passed; slack, electrical, clocks, ir and drc open | `runs/top-10-first-detailed-route.rst` |
| top setup / hold, SS and FF, extracted (sign-off) | met | setup -26.2 ps at one endpoint (SS); hold -34.4 ps at 120 (SS) to 202 (FF) of 14,149 endpoints | `runs/top-10-first-detailed-route.rst` |
| top detailed route | no violation | none left after 7 rounds (91 min on 12 threads); sign-off routing rules pass | `runs/top-10-first-detailed-route.rst` |
| top DRC and LVS (sign-off) | pass | LVS passes (the kit has no LVS deck: metal and vias traced to the cells' and blocks' pins); DRC 2,484 V6 spacing markers in the power grid's via arrays | `runs/top-10-first-detailed-route.rst` |
| top static IR drop, from bump feed points | 2.25% of the supply | VDD 2.81%, VSS 3.51% (estimate) | `runs/top-10-first-detailed-route.rst` |
| top power on the workload | none set | 225.5 mW, each tile counted with its own 17.06 mW (estimate) | `runs/top-10-first-detailed-route.rst` |
| insertion and skew, flat across both levels | at most 595 ps, at most 100 ps | SS: latest 637.1 ps, skew 221.1 ps; FF: 373.9 ps, 121.5 ps | `make flat-timing`, `runs/top-10-first-detailed-route.rst` |
| top Vt mix, before recovery | SLVT at most 28%, RVT at least 30% | SLVT 3.3%, RVT 59.1%, leakage 285.5 uW at SS (the top's own 27,211 cells) | `make top-vt-mix`, `runs/top-10-first-detailed-route.rst` |
| top utilization, routed | (52% at the start) | 52.0% by the project's measure | `make top-utilization`, `runs/top-10-first-detailed-route.rst` |
| top scan chains (16 to 23) | at most about 1,500 flops, one clock each, flushed | seven of 697 to 700 on core_clk, one of 137 on ring_clk, flushed | `make scan-flush-top`, placement of `runs/top-05-band.rst` |

### Closed

- Specification, interface and design review table (R1 to R16), with the reference model
  (exact arithmetic, exp2 bounds, P tags) and its self-checks.
- RTL of every unit at full size, `LANES` = 32, with the fixes of the second review: the
  softmax against an integer exponent reference, P tags, the sequence number on fill
  requests, the ring settings' valid bit, and registered statistics.
- Self-checking benches at both levels whose runs cover R1 to R16, with a tile workload
  run that gives the tile's power.
- The tile from RTL to GDS with its timing views, and its whole sign-off run.
- The top floorplan, placement and first global route from a clean checkout, with scan
  chains stitched by location and no chain ending on a synchronizer's first stage.
- The top from RTL to GDS: detailed route with no violation left, fill, the tile GDS
  merged, LVS passing, and its whole sign-off run with every miss listed
  (`runs/top-10-first-detailed-route.rst`).
- IR analysis of the top from bump feed points on the M9 straps
  (`make top-power-sources`, `signoff/attn_engine.power.toml`).
- The project's floorplan, latency, reset, scan-flush, flat-timing and power-source
  scripts, each seen to fail on a bad input; the flat-timing check has run on the
  routed top with both levels' netlists and SPEF.

### Open

- The top's whole sign-off run ends with these open, each listed in `signoff/pending`
  with its figure (`runs/top-10-first-detailed-route.rst`):
  - hold at up to 202 endpoints (-34.4 ps) and setup at one (-26.2 ps, `fill_tvalid` to
    the fill intake's data clock gate). The flow repairs no hold after the clock tree:
    the resizer's hold repair on the global route's estimate did not end in 90 minutes
    (`runs/top-08-sram-buffers.rst`), and a repair on the routed database could not be
    routed again incrementally (`runs/top-09-post-route-eco-trial.rst`). A repair by
    delay buffers on the global route's estimate (`flow/attn_engine/hold_fix.tcl`,
    not in the flow yet) took the estimate to -22.6 ps at five endpoints in one pass
    (`runs/top-11-leaf-balance.rst`).
  - clock skew and insertion: the engine's registers arrive 415.9 to 637.1 ps at SS once
    routed; flat across both levels the skew is 221.1 ps (SS) and 121.5 ps (FF) against
    100 ps, and the latest register is 42 ps over the 595 ps insertion limit; port
    registers and 38 clock pins of the fill intake miss the sign-off's port-skew and
    clock-slew limits. A leaf balance (`flow/attn_engine/leaf_balance.tcl`, not in the
    flow) brought the estimate within 80 ps but then overflowed the global route
    (`runs/top-11-leaf-balance.rst`).
  - signal slew on tile outputs along the outer strips (worst 0.87 ns on a tile's
    constant `out_data[63]`, which has no timing arc in the tile's view).
  - static IR drop of 2.81% (VDD) and 3.51% (VSS) against 2.25%, worst in the band.
  - DRC: V6 spacing in the power grid's via arrays; the likely cause, not yet checked
    marker by marker, is that the M5-to-M8 via stacks have no cut pitch set.
- Flat timing (`make flat-timing`) runs on the routed top and fails as above, with hold
  misses at both corners and clock pins behind clock gates unreached in shift mode
  (OpenSTA passes no edge through a gate whose test enable is held at 1), so shift-mode
  skew covers only the other 10,270 clock pins.
- Three band cuts stay over 75% at the first global route (`signoff/pending`); the
  back-end global route had no overflow.
- Leakage recovery has not run; both levels already meet the Vt mix before it.
- Only `LANES` = 32 is built and verified. With `LANES` set to 16 in a copy of the RTL,
  `scripts/latency/run_latency.sh` measures 20 cycles where the specification gives 22
  (18 in the tile) and the package's `TILE_LATENCY` is 18, so the P tags' lead would be off
  by two cycles; the 16-lane configuration is not consistent yet.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: function, schedule, buffers, tile datapath and arithmetic, floorplan, clocking, power, Vt plan, latency |
| [doc/interface.rst](doc/interface.rst) | ports, descriptor, records, P, tags and statistics formats, ring registers, resets |
| [doc/integration.rst](doc/integration.rst) | integration notes: hand-off views, outline and pins, clock insertion, port budgets by mode, scan, resets, power and bumps |
| [doc/design_review.rst](doc/design_review.rst) | the specification's review findings, their fixes and the runs that cover them |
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
| `scripts/` | the project's own checks (utilization, floorplan and scan targets, band cuts, flat timing, Vt mix, latency, reset and scan simulations) |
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
make tile-finish    # score_tile to GDS; make tile-views writes its LEF and a Liberty view a corner
make top-place      # attn_engine through detailed placement (needs the tile's views)
make top-finish     # attn_engine to GDS (global route and its repair about 70 min, detailed route about 90 min on TOP_ROUTE_CORES = 12 threads)
make top-power-sources   # the top's bump feed points for its IR analysis, into signoff/attn_engine.power.toml
make signoff        # every level from a clean checkout to GDS, the whole sign-off of each, and the project's checks (hours)
make flat-timing    # setup, hold, insertion and skew across both routed levels
make latency        # key-buffer read to P in simulation
make reset-sim      # four-state reset simulation (Icarus)
make scan-flush-tile scan-flush-top   # flush every scan chain of the placed netlists
make band-cuts      # track use at each cut across the band after a first top global route
make pictures       # the layout pictures in runs/img
make views          # hand-off views of both levels into build/views (GDS, LEF, netlist, SPEF and Liberty a corner, SDC a mode)
make integration-tables   # the outline and pin tables of doc/integration.rst, from the same databases
```

The test command is `make test`.
