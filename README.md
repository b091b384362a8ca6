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

Not signed off. The tile was rebuilt from its sources and its whole sign-off run passes
again, as does that of its recovered copy. The top is routed again at its 86,085 um2
outline (`runs/top-14-grid-offset.rst`, flow of commit 38f8aa5 on the RTL of commit
7aecda2): the tiles' M7 straps now stay inside the tiles and clear of the core's M5
straps, the design-rule repair on the global route keeps 20% of the slew and
capacitance limits in hand, and the tile's routed clock insertion is built before the
top's clock tree. Its whole sign-off run ends SIGNOFF FAIL with 24 checks passed, LVS, static IR
drop, hold and the die-area goal among them, and its DRC finds no marker in a judged
rule. It read top-13's
pending list, whose hold and M7 DRC rows no longer had anything under them, and one
M6 short that the detailed route left was not listed; the list is updated, and a run
of those checks on it gives DRC PASS and the rest OPEN. Open:
setup (-12.5 ps at 2 endpoints, from `fill_tvalid`), signal slew (181 pins), clock port
skew (one register) and clock slew (7 pins), the M6 short, and the flat insertion and
skew at SS. Two RTL changes were tried on the same flow and stopped at
the global route, because their placements filled the band's cuts: the beat data
select on `fill_tready` (for the setup miss at `fill_tvalid`, taken back) and a clock
gate for each statistics slice (37 ps off the latest clock arrival, on a branch only).
Figures come from the commits and runs named in the last column; the runs are recorded
in [runs/](runs/README.rst). Figures that involve the SRAMs rest on the kit's
typical-only fakeram model and are estimates.

RTL freeze is declared at commit fd7e231 (at `LANES` = 32 the RTL of later commits
elaborates to the same logic, and from commit c2d00ca it also synthesizes to the same
netlist at both levels, `runs/lanes-16-netlist.rst`):
the review fixes R11 to R16 and the single fill write bus, with the tile routed to GDS
and passing its whole sign-off run (`runs/tile-07-review-fixes.rst`) and the top placed
with setup met after its first global route (`runs/top-05-band.rst`). After freeze an
RTL change needs a reason from a report, a review or a failing test, named in its
commit. Two have been made since: the fill intake's beat and data clock gates open on
`fill_tready` (commit d513862, for the sign-off's setup miss at
`intake.data_gate.icg/ENA` from `fill_tvalid`), and the key spine's four columns keep
their own control registers, which synthesis had merged into one flop for all eight
tiles (commit 7aecda2, for the flat timing's worst setup path). A third, the beat data select on
`fill_tready` (commit 6a9b6aa, for the setup misses at `fill_tvalid`), was taken back in
commit 3a072e2, because its placement filled the band (`runs/top-14-grid-offset.rst`).

| target | limit | measured | source |
|---|---|---|---|
| workload throughput (`bench_macs_per_cycle`) | at least 250 | 252.73 | `signoff --only bench`, top, commit fd7e231 |
| key-buffer read to P at the east port | at most 22 cycles | 20 | `make latency`, commit fd7e231 |
| the same at `LANES` = 16 (copy of the RTL, simulation only) | at most 22 cycles | 22, P tags 16 cycles ahead; both benches pass, 127.19 MACs a cycle | `make lanes-16`, commit c2d00ca |
| bench, mutants, coverage | pass, coverage at least 90% | pass at both levels; lines and branches 97.2% and 97.7% (tile), 99.0% and 99.2% (top) | `signoff --only lock,design,bench,mutants,coverage`, commit fd7e231 |
| control outputs known after reset (four-state) | none unknown | none unknown | `make reset-sim`, commit fd7e231 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, lock included (28 checks passed), the tile rebuilt from its sources and equal to that of `runs/tile-07-review-fixes.rst` | `signoff run signoff/score_tile.toml`, commit 38f8aa5, `runs/top-14-grid-offset.rst` |
| tile setup / hold, SS and FF, extracted | met | +14.7 ps at SS / +1.3 ps (sign-off), +0.2 ps (flow) at FF | `runs/tile-07-review-fixes.rst` |
| tile cells | 28,000 planned, 56,000 ceiling | 29,276 at synthesis, 32,761 routed | `runs/tile-07-review-fixes.rst` |
| tile clock insertion and skew | 250 ps budget inside the tile | 205 to 244 ps (39 ps of spread), mean 227 ps at SS | `make tile-clock-insertion` |
| tile static IR drop | 0.75% of the supply | passes (sign-off `ir`) | `runs/tile-07-review-fixes.rst` |
| tile Vt mix, before recovery | SLVT at most 28%, RVT at least 30% | SLVT 9.1%, RVT 71.5%, leakage 323 uW at SS | `make tile-vt-mix` |
| tile after leakage recovery (ECO) | SLVT at most 28%, RVT at least 30%, setup and hold met at SS and FF | SLVT 3.4%, RVT 82.3%; leakage at SS 323.4 to 212.6 uW (-34.3%), at TT 43.0 to 25.0 uW; setup +14.9 ps, hold +2.1 ps | `signoff run signoff/score_tile_recovered.toml`: SIGNOFF PASS (29 checks), commit 38f8aa5; `runs/tile-12-leakage-recovery.rst` |
| top utilization at the start | 52%, outline about 2:1 | 52.0%, die 397.55 x 216.54 um (1.84:1), channels 5.94 um, band 60.12 um | `runs/top-12-outline-86k.rst` |
| top die area (goal) | at most 86,100 um2 | 86,085 um2, routed; the sign-off's goal passes | `runs/top-14-grid-offset.rst` |
| top setup at SS, placed and first global route, ideal clocks | WNS no worse than -50 ps | +138.7 ps placed, +64.0 ps after the first global route | `runs/top-05-band.rst` |
| band cuts at the first global route | at most 75% of tracks | 19 of 694 cuts over: 84.5% worst; 110.1% and 95.2% on two netlists with RTL changes (open) | `runs/top-14-grid-offset.rst`, `runs/top-12-outline-86k.rst` |
| clock tree, every sink within (estimate before routing) | 100 ps skew, 595 ps insertion | 504.0 to 584.2 ps at SS, tiles' registers included (80 ps); 488.4 to 569.1 ps with a clock gate for each statistics slice (branch, not routed) | `runs/top-14-grid-offset.rst` |
| top back-end global route | no overflow | none after 14 congestion iterations; on its estimate after repair setup +19.6 ps (SS), hold -2.5 ps at 3 endpoints (FF) | `runs/top-14-grid-offset.rst` |
| tile scan chains (0, 1 in each tile) | two, flushed | two of 1,620 flops, flushed | `make scan-flush-tile`, commit fd7e231 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; failed slack and drc only on the stale hold and M7 rows of the pending list it read, and routing on one M6 short; clocks and electrical open (see Status) | `signoff run signoff/attn_engine.toml --record`, commit 38f8aa5, `runs/top-14-grid-offset.rst` |
| top setup / hold, SS and FF, extracted (sign-off) | met | setup -12.5 ps at 2 of 14,209 endpoints (SS, `fill_tvalid`); hold met, +5.9 ps | `runs/top-14-grid-offset.rst` |
| top detailed route | no violation | one M6 short left after 64 iterations (1 h 18 min on 12 threads), at the east edge of tile 1 | `runs/top-14-grid-offset.rst` |
| top DRC and LVS (sign-off) | pass | LVS passes (metal and vias traced to the cells' and blocks' pins, the kit has no LVS deck); DRC has no marker in a judged rule (176 of 880 windows); top-13's 156 M7 and V7 markers are gone | `runs/top-14-grid-offset.rst` |
| top static IR drop, from bump feed points | 2.25% of the supply | VDD 1.23%, VSS 1.26% (estimate) | `runs/top-14-grid-offset.rst` |
| top power on the workload | none set | 225.4 mW, each tile counted with its own 17.06 mW (estimate) | `runs/top-14-grid-offset.rst` |
| insertion and skew, flat across both levels | at most 595 ps, at most 100 ps | SS: latest 611.6 ps, skew 114.2 ps; FF: 366.3 ps, 70.1 ps | `make flat-timing`, `runs/top-14-grid-offset.rst` |
| top Vt mix before and after recovery (ECO on the unsigned top) | SLVT at most 28%, RVT at least 30% | before SLVT 3.3%, RVT 55.1%, leakage 327.4 uW at SS; after SLVT 1.3%, RVT 74.3%, 251.1 uW (-23.3%), worst slacks unchanged (the top's own 27,195 cells) | `make top-recover vt-report`, `runs/top-14-grid-offset.rst` |
| top utilization, routed | (52% at the start) | 54.0% by the project's measure | `make top-utilization`, `runs/top-14-grid-offset.rst` |
| top scan chains (16 to 23) | at most about 1,500 flops, one clock each, flushed | seven of 697 to 700 on core_clk, one of 137 on ring_clk, flushed | `make scan-flush-top`, placement of `runs/top-05-band.rst` |

### Closed

- Specification, interface and design review table (R1 to R23, R17 to R23 from a reading
  of the new floorplan), with the reference model (exact arithmetic, exp2 bounds, P tags)
  and its self-checks.
- RTL of every unit at full size, `LANES` = 32, with the fixes of the second review: the
  softmax against an integer exponent reference, P tags, the sequence number on fill
  requests, the ring settings' valid bit, and registered statistics. The 16-lane
  configuration is consistent in simulation (22 cycles, tags 16 cycles ahead) and leaves
  the 32-lane netlist unchanged (`runs/lanes-16-netlist.rst`).
- Self-checking benches at both levels whose runs cover R1 to R16, with a tile workload
  run that gives the tile's power.
- The tile from RTL to GDS with its timing views, and its whole sign-off run.
- The top from RTL to GDS at its 86,085 um2 outline (top-14, after top-13 and top-10):
  detailed route with one M6 short left, fill, the tile GDS merged with its via cells
  kept apart, LVS passing, and its whole sign-off run with every miss listed.
- The die-area goal, the static IR drop (VDD 1.23%, VSS 1.26% against 2.25%, estimates),
  hold at every corner, and the power grid's DRC (V6 spacing, and the tiles' M7 straps
  now inside the tiles), each passing in the top's sign-off run.
- The top's clock tree on its estimate: every sink, the tiles' registers included,
  within 504.0 to 584.2 ps, and hold met after the tree with 895 cells.
- Hand-off views for both levels (`make views`) and the integration notes
  (`doc/integration.rst`).
- The tile's leakage recovery, an ECO on its routed database that swaps cells to higher
  Vt by slack, with the Vt-mix and leakage report (`make vt-report`) and its own whole
  sign-off run, which passes with the [frozen] proof of a Vt-only change
  (`runs/tile-12-leakage-recovery.rst`).
- The project's floorplan, latency, reset, scan-flush, flat-timing, lane and
  power-source scripts, each seen to fail on a bad input; flat timing now reaches every
  clock pin in shift mode too.

### Open

- The top's timing and electrical misses on the routed top-14 (`signoff/pending`): setup
  -12.5 ps at 2 endpoints from `fill_tvalid` through the select tree of the 512 beat
  data registers, 181 pins over the slew limit at SS on long data nets, one port
  register 62.1 ps from the mean, one clock leaf of the fill request registers at
  105.95 ps at TT, and one M6 short at the east edge of tile 1. A scripted ECO on the
  routed database (`flow/attn_engine/route_eco.tcl`, not in the flow) put in such
  repairs on top-13, but its incremental detailed route ended its first iteration with
  8,818 violations and was stopped.
- Clock skew and insertion flat across both levels: at SS the engine's leaves spread from
  497.4 to 611.6 ps after the detailed route (114.2 ps, where the tree's estimate gave
  80), the latest in the P tag stages; at FF both pass. A clock gate for each statistics
  slice took the tree's latest sink 37 ps earlier, but its run was stopped at the global
  route (`runs/top-14-grid-offset.rst`).
- Flat timing: setup -34.8 ps (75 endpoints, `fill_tvalid`), insertion and skew at SS
  (`signoff/pending`).
- Band cuts over 75% at the first global route: 19 of 694 (84.5% worst). Each RTL change
  tried so far moved the band's logic in placement and filled its cuts (110.1% and
  95.2%), so the select change for `fill_tvalid` was taken back.
- `make signoff` from a clean checkout has not been run; the top's recovered sign-off,
  `make views` on top-14 and the integration notes (still top-10's figures) wait for it.
- The tile's constant `out_data[63]`: taking it off the port re-placed the tile, which then
  missed setup by 44.6 ps and overflowed its global route, so the port stays
  (`runs/tile-08-sum-sign-port.rst`).
- The top's leakage recovery ran on the routed top-14 with the recovered tile's views
  (327.4 to 251.1 uW at SS for the top's own cells, worst slacks unchanged); its own
  sign-off run waits for a closed top.
- Only `LANES` = 32 is built. The 16-lane configuration is run in simulation only
  (`make lanes-16`); it has not been synthesized, so its timing is unknown.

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
make top-finish     # attn_engine to GDS (clock tree 5 min, global route and its repair about 35 min, detailed route about 2 h on TOP_ROUTE_CORES = 12 threads)
make top-power-sources   # the top's bump feed points for its IR analysis, into signoff/attn_engine.power.toml
make signoff        # every level from a clean checkout to GDS, the whole sign-off of each, and the project's checks (hours)
make flat-timing    # setup, hold, insertion and skew across both routed levels
make latency        # key-buffer read to P in simulation, with the P tags' lead
make lanes-16       # both benches and the latency on a copy of the RTL with LANES = 16
make reset-sim      # four-state reset simulation (Icarus)
make scan-flush-tile scan-flush-top   # flush every scan chain of the placed netlists
make band-cuts      # track use at each cut across the band after a first top global route
make pictures       # the layout pictures in runs/img
make views          # hand-off views of both levels into build/views (GDS, LEF, netlist, SPEF and Liberty a corner, SDC a mode)
make tile-recover   # the tile's leakage-recovery ECO on its routed database (make top-recover for the top)
make vt-report      # cells and leakage by Vt class, before and after recovery, with the worst slack
make integration-tables   # the outline and pin tables of doc/integration.rst, from the same databases
```

The test command is `make test`. On a clean checkout it took 25 to 27 minutes on a shared machine (commits b12fa3e and 1cd927e), and 14 minutes on a new machine of the same kind, at low priority beside a single-threaded flow step (commit b316432).
