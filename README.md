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

The top on the final RTL is signed off in its base configuration. One `make signoff`
in the build cache, whose stages all match the files of commit 096b7a3 (stages whose
inputs had not changed were kept from their content stamps, the top's clock tree and
everything after it ran in this run), ended `SIGNOFF PASS` on `score_tile` (28 checks)
and `score_tile_recovered` (29). Its run of `attn_engine` passed 29 checks and failed only
`record`, since the figures moved from release 1.0's (wire length 597,790 um against
687,427 um, 8 timing exceptions against 9). `signoff run --record` on the same build
ended `SIGNOFF PASS` (29 checks; `record` does not judge the run that writes it) and
wrote the new figures to `runs/signoff.csv` (`runs/top-23-beat-select.rst`). The top
meets setup at +15.8 ps (SS) and hold at +5.0 ps (FF) in both modes, with no slew,
capacitance or routing violation, LVS and DRC passing and a static IR drop of 1.25%
(estimate). The top's leakage recovery on the same build (5,888 cells L to R, 569 from SLVT)
ended its make run failing only `record` too, and its `--record` run ended `SIGNOFF
PASS` (30 checks, [frozen] among them) with setup +16.3 ps, hold +5.0 ps and 222.8 mW
(estimate). The views and the project's scripts (flat timing among them) of this build
had not ended at this writing, and the release bars (`--release`) were not run on it.

This build carries every change made after release 1.0: the tile without the constant
`out_data[63]` and with its chunk select in eight copies, the tile views' 320 ps input
slew limit, the ring node's status fixes (Interface, Register ring; Interface, Fill
request and fill stream), the placement region of `out_collect` at the band's east end,
the hold pass that places each chain where setup has room, the beat select's tree
centred where that gains (taken back on this placement), and the route ECO that starts
again in a new session when a pin has no access point. Its route ECO started four
times: each of the first three stopped on a different flop pin without an access point
in round 1's route, and the fourth routed all three rounds with no violation left.

Release 1.0 stays on commit 26d28b2, built by one `make signoff` from a clean checkout
(`runs/top-19-tile-input-edges.rst`), with `SIGNOFF PASS` on all four configurations
and the release bars passed on the two delivered ones. The table gives this build's
figures where a row names commit 096b7a3 and release 1.0's elsewhere. Figures that
involve the SRAMs rest on the kit's typical-only fakeram model and are estimates; the
runs are recorded in [runs/](runs/README.rst).

RTL freeze is declared at commit fd7e231 (at `LANES` = 32 the RTL of later commits
elaborates to the same logic, and from commit c2d00ca it also synthesizes to the same
netlist at both levels, `runs/lanes-16-netlist.rst`):
the review fixes R11 to R16 and the single fill write bus, with the tile routed to GDS
and passing its whole sign-off run (`runs/tile-07-review-fixes.rst`) and the top placed
with setup met after its first global route (`runs/top-05-band.rst`). After freeze an
RTL change needs a reason from a report, a review or a failing test, named in its
commit. Two were made before release 1.0: the fill intake's beat and data clock gates open on
`fill_tready` (commit d513862, for the sign-off's setup miss at
`intake.data_gate.icg/ENA` from `fill_tvalid`), and the key spine's four columns keep
their own control registers, which synthesis had merged into one flop for all eight
tiles (commit 7aecda2, for the flat timing's worst setup path). A third, the beat data select on
`fill_tready` (commit 6a9b6aa, for the setup misses at `fill_tvalid`), was taken back in
commit 3a072e2, because its placement filled the band (`runs/top-14-grid-offset.rst`).
Three more came after the release. The tile lost its constant `out_data[63]` and got its chunk select in
eight copies (commit c85ddf8, for the tile's worst path group and the constant port).
The ring node keeps status that falls due while the core sees the ring side in reset,
sends again the status of a handshake that a ring reset cuts, and sends its status after
every ring reset (commits 8bcb8f1, 018bce5 and 2c86c41, for the failing sections of the
top bench's `ring_reset` run). It also starts a status handshake for a beat with a wrong
echo (commit e8037af, for the failing section of the top bench's `core_reset` run).

| target | limit | measured | source |
|---|---|---|---|
| workload throughput (`bench_macs_per_cycle`) | at least 250 | 252.73 | `signoff --only bench`, top, commit fd7e231 |
| key-buffer read to P at the east port | at most 22 cycles | 20 | `make latency`, commit fd7e231 |
| the same at `LANES` = 16 (copy of the RTL, simulation only) | at most 22 cycles | 22, P tags 16 cycles ahead; both benches pass, 127.19 MACs a cycle | `make lanes-16`, commit c2d00ca |
| bench, mutants, coverage | pass, coverage at least 90% | pass at both levels; lines and branches 97.2% and 97.7% (tile), 99.0% and 99.2% (top) | `signoff --only lock,design,bench,mutants,coverage`, commit fd7e231 |
| control outputs known after reset (four-state) | none unknown | none unknown | `make reset-sim`, commit fd7e231 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed); setup +14.7 ps, hold +1.3 ps | clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| tile sign-off without `out_data[63]`, chunk select in eight copies | SIGNOFF PASS | SIGNOFF PASS (28 checks), recovered 29 | `make signoff` in the build cache on commit 096b7a3, `runs/top-23-beat-select.rst`; first on the branch build of commit 85dbdca, `runs/tile-13-constant-port-out.rst` |
| tile setup / hold, SS and FF, extracted | met | +14.7 ps at SS / +1.3 ps (sign-off), +0.2 ps (flow) at FF | `runs/tile-07-review-fixes.rst` |
| tile cells | 28,000 planned, 56,000 ceiling | 29,276 at synthesis, 32,761 routed | `runs/tile-07-review-fixes.rst` |
| tile clock insertion and skew | 250 ps budget inside the tile | 205 to 244 ps (39 ps of spread), mean 227 ps at SS | `make tile-clock-insertion` |
| tile static IR drop | 0.75% of the supply | passes (sign-off `ir`) | `runs/tile-07-review-fixes.rst` |
| tile Vt mix, before recovery | SLVT at most 28%, RVT at least 30% | SLVT 9.1%, RVT 71.5%, leakage 323 uW at SS | `make tile-vt-mix` |
| tile after leakage recovery (ECO) | SLVT at most 28%, RVT at least 30%, setup and hold met at SS and FF | SLVT 3.4%, RVT 82.3%; leakage at SS 323.4 to 212.6 uW (-34.3%), at TT 43.0 to 25.0 uW; setup +14.9 ps, hold +2.1 ps | `signoff run signoff/score_tile_recovered.toml`: SIGNOFF PASS (29 checks), commit 38f8aa5; `runs/tile-12-leakage-recovery.rst` |
| top utilization at the start | 52%, outline about 2:1 | 52.0%, die 397.55 x 216.54 um (1.84:1), channels 5.94 um, band 60.12 um | `runs/top-12-outline-86k.rst` |
| top die area (goal) | at most 86,100 um2 | 85,734 um2, routed; the sign-off's goal passes (release 1.0: 86,085 um2) | `make signoff` in the build cache on commit 096b7a3, `runs/top-23-beat-select.rst` |
| top setup at SS, placed and first global route, ideal clocks | WNS no worse than -50 ps | +138.7 ps placed, +64.0 ps after the first global route | `runs/top-05-band.rst` |
| band cuts at the first global route | at most 75% of tracks | 5 of 691 cuts over: 79.7% worst (listed miss), with `out_collect`'s region (111.9%, 153 over, without it on the same RTL); release build 84.5%, 19 of 694 over | `make band-cuts`, commit ea36290, `runs/top-22-east-port-region.rst`; clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| clock tree, every sink within (estimate before routing) | 100 ps skew, 595 ps insertion | 504.0 to 584.2 ps at SS, tiles' registers included (80 ps); 488.4 to 569.1 ps with a clock gate for each statistics slice (branch, not routed) | `runs/top-14-grid-offset.rst` |
| route ECO, clock | latest top register under 585 ps, tiles' mean within 10 ps of the top's | top registers and SRAMs 497.4 to 611.6 ps before, 497.5 to 581.9 ps after (73 clock cells to SLVT, 2 repeaters and 6 leaf drivers upsized); tiles' mean 562.0 to 535.8 ps against the top's 531.4 ps | route ECO log, `runs/top-15-route-eco.rst` |
| top back-end global route | no overflow | none after 7 congestion iterations on the final RTL (commit ea36290; none reached after 30 on 05e58be without the region); release build: none after 14, setup +19.6 ps (SS) and hold -2.5 ps at 3 endpoints (FF) on its estimate after repair | `runs/top-22-east-port-region.rst`, `runs/top-14-grid-offset.rst` |
| tile scan chains (0, 1 in each tile) | two, flushed | two of 1,620 flops, flushed | `make scan-flush-tile`, commit fd7e231 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (29 checks); in the make run `record` failed (figures moved from release 1.0's) and every other check passed (29); setup +15.8 ps at SS, hold +5.0 ps at FF; no signal slew pin (worst 303.7 ps at SS); clock slew 38.7 ps at TT; port skew 39.7 ps. Release 1.0: SIGNOFF PASS, 30 checks, setup +20.9 ps, hold +3.8 ps | `make signoff` in the build cache on commit 096b7a3, `runs/top-23-beat-select.rst`; release 1.0: clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| top sign-off after recovery (ECO) | SIGNOFF PASS, [frozen] Vt-only change | SIGNOFF PASS, 31 checks passed, [frozen] among them; setup +20.3 ps, hold +7.7 ps; worst signal slew 319.2 ps at SS; 5,096 cells L to R, 572 from SLVT, the fan-in of 206 tile inputs kept | clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| release bars on the delivered configurations | `signoff run --release` passes | SIGNOFF PASS on `score_tile_recovered` (29 checks) and `attn_engine_recovered` (31), against the figures that `--record` wrote to `runs/signoff.csv` on the same build | `signoff run signoff/NAME.toml --release` on the build of the clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| flat timing, recovered tile and top | setup, hold, insertion, skew met | met in `func` and `shift` at SS and FF: setup +13.6 ps and hold +13.5 ps at SS, hold +2.5 ps at FF (top-18: setup -12.5 ps at 15 endpoints in `tile[3]`, before the top's recovery kept the tile inputs' fan-in) | `make flat-timing-recovered` in the clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| top setup / hold, SS and FF, extracted (sign-off) | met | setup +15.8 ps (SS), hold +5.0 ps (FF), both modes | `make signoff` in the build cache on commit 096b7a3, `runs/top-23-beat-select.rst` |
| top detailed route and route ECO | no violation | the detailed route left none (setup -15.9 ps at 12 endpoints on its extraction); the route ECO started four times (three stops on a pin without an access point in round 1's route), and its last start routed 653, 52 and 15 nets again in three rounds and left none | `make signoff` in the build cache on commit 096b7a3, `runs/top-23-beat-select.rst` |
| top DRC and LVS (sign-off) | pass | LVS passes (metal and vias traced to the cells' and blocks' pins, the kit has no LVS deck); DRC has no marker in a judged rule | `make signoff` in the build cache on commit 096b7a3, `runs/top-23-beat-select.rst` |
| top static IR drop, from bump feed points | 2.25% of the supply | VDD 1.25%, VSS 1.16% (estimate) | `make signoff` in the build cache on commit 096b7a3, `runs/top-23-beat-select.rst` |
| top power on the workload | none set | 224.4 mW, each tile counted with its own sign-off's power (estimate); release 1.0: 225.6 mW, recovered 223.9 mW | `make signoff` in the build cache on commit 096b7a3, `runs/top-23-beat-select.rst` |
| insertion and skew, flat across both levels | at most 595 ps, at most 100 ps | SS: latest 586.7 ps, skew 87.3 ps; FF: 364.6 ps, 67.7 ps; both modes | `make flat-timing` in the clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| top Vt mix before and after recovery (ECO) | SLVT at most 28%, RVT at least 30%, setup and hold met at SS and FF | before SLVT 3.6%, RVT 54.8%, leakage 352.5 uW at SS; after SLVT 1.6%, RVT 75.0%, 268.9 uW (-23.7%); setup +20.3 ps at SS, hold +2.2 ps at FF (the top's own 27,350 cells) | `make vt-report` in the clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| flat timing, setup and hold across both levels | met in `func` and `shift` at SS and FF | met: setup +14.8 ps and hold +13.5 ps at SS in `func`, hold +2.5 ps at FF | `make flat-timing` in the clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| top utilization, routed | (52% at the start) | 54.1% by the project's measure; `make top-check-floorplan` passes | `make top-utilization` in the clean-checkout `make signoff`, commit 26d28b2, `runs/top-19-tile-input-edges.rst` |
| top scan chains (16 to 23) | at most about 1,500 flops, one clock each, flushed | eight chains, the longest of 702 flops, seven on core_clk and one of 137 on ring_clk, flushed | `make scan-flush-top` in the clean-checkout `make signoff`, commit 26d28b2 |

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
- The top from RTL to GDS at its 86,085 um2 outline: detailed route, a route ECO stage
  of three rounds that repairs on the route's own extraction and routes the changed nets
  again with no violation left, fill, the tile GDS merged, LVS passing, and its whole
  sign-off run ending SIGNOFF PASS, before and after the leakage recovery (top-18).
- Setup and hold at every corner in both modes, the routing rules, the clock port
  skew, the die-area goal, the static IR drop (estimates) and the DRC, each passing in
  the top's sign-off run (`runs/top-15-route-eco.rst`).
- Clock insertion and skew flat across both levels: at most 588.2 ps and 88.6 ps at SS,
  365.4 ps and 68.8 ps at FF, in both modes (`make flat-timing`), after the route ECO
  put the late branches and the tile branch into SLVT.
- The top's clock tree on its estimate: every sink, the tiles' registers included,
  within 504.0 to 584.2 ps, and hold met after the tree with 895 cells.
- Hand-off views for both levels (`make views`), built inside the release run's `make
  signoff` from the recovered databases, and the integration notes
  (`doc/integration.rst`).
- The top's leakage recovery on top-16 (350.8 to 268.3 uW at SS for the top's own cells,
  SLVT 1.6%, RVT 75.1%, setup and hold still met) and its own whole sign-off run, whose
  [frozen] check proves a Vt-only change (`runs/top-16-make-rebuild.rst`). Its fan-in
  search now traces every arc, after it missed a repeater behind the tiles' constant
  output; the tile's recovery, run again with it, wrote the same database and passes
  its sign-off again.
- The tile's leakage recovery, an ECO on its routed database that swaps cells to higher
  Vt by slack, with the Vt-mix and leakage report (`make vt-report`) and its own whole
  sign-off run, which passes with the [frozen] proof of a Vt-only change
  (`runs/tile-12-leakage-recovery.rst`).
- The project's floorplan, latency, reset, scan-flush, flat-timing, lane and
  power-source scripts, each seen to fail on a bad input; flat timing now reaches every
  clock pin in shift mode too.
- The three mutants that survive the mutant checks (which allow 15% and 30% survivors)
  give the design's outputs for every input that the Interface document allows, so no
  test was added for them. At `rtl/tile_chunk_round.sv` line 73 the mutated flush
  constant lets a chunk score with an exponent of exactly 0 leave with some fraction bits,
  which the chunk adder, its only reader, takes as a zero of the same sign. At
  `rtl/tile_fp_add.sv` line 91 the leading-zero count of a sum whose leading one is bit 1
  changes, and the adder never forms such a sum. Yosys SAT runs on the two stages found
  no difference (the runs are not kept in the repository), and a copy of the RTL with
  the other reading of the first constant fails the tile bench's `special` run. At
  `rtl/score_tile.sv` line 192 the held chunk score is also loaded on chunk 1, which only
  a chunk 1 without its chunk 0 just before it could show, and the interface does not
  allow that stream (Interface, Score tile ports). The mutant draws of both levels on
  commit de0b742 are unchanged: survivor 92 in the tile's, 15 and 90 in the top's. With
  the ring node's handshake for a wrong echo (commit e8037af) the top's draw also left
  mutant 96 (`ring.status_dirty` read inverted, so that status handshakes run back to
  back) alive; a read of busy after a core reset in the top bench's `core_reset` run
  now catches it (Interface, Resets), and 15 and 90 are again the top's only survivors
  (`runs/top-23-beat-select.rst`).

### Open

- The hand-off views and the project's scripts (flat timing, Vt mix, scan flush,
  utilization) on the build of commit 096b7a3 had not ended at this writing, and the
  release bars (`--release`) were not run on it. Until they pass, the delivered
  configurations are those of release 1.0.
- Band cuts over 75% at the first global route: 5 of 691 (79.7% worst) with
  `out_collect`'s region (commit ea36290), 19 of 694 (84.5%) on the release build. The
  tiles have not been reshaped.
- A route ECO round whose detailed route stops on a pin without an access point
  (`DRT-1231`) can't be routed again in the same session (builds of ea36290 and
  0c79222). The stage now starts over in a new session with the pin's nets routed
  again (commit 096b7a3). On the build of 096b7a3 each of the first three starts
  stopped on a different flop pin in round 1's route and the fourth, the last allowed,
  routed clean, so the cause of the stops is not known and a build can still run out
  of starts (`runs/top-23-beat-select.rst`).
- Stated in the Interface document and not changed: after a core reset in
  mid-descriptor `status` reads busy until the next descriptor's handshake, a core reset
  drops status not yet sent, and after a ring reset the register reads its reset value
  for about six ring cycles, until the handshake after the reset reaches it.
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
make top-finish     # attn_engine to GDS (clock tree 5 min, global route and its repair about 75 min, detailed route about 80 min and the route ECO about 45 min on TOP_ROUTE_CORES = 12 threads)
make top-power-sources   # the top's bump feed points for its IR analysis, into signoff/attn_engine.power.toml
make signoff        # every level from a clean checkout to GDS, the whole sign-off of each, and the project's checks (7 h 16 min on 15 cores)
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

The test command is `make test`. On a clean checkout it took 25 to 27 minutes on a shared machine (commits b12fa3e and 1cd927e), and 14 minutes on a new machine of the same kind, at low priority beside a single-threaded flow step (commit b316432), and 29 minutes at low priority beside two sign-off runs and a detailed route (commit 0716505), and 10 to 16 minutes at low priority beside route ECO and sign-off runs (commits f1be50a, db06a0f, 60387a8 and 433ca25), and 19 min 27 s at low priority beside a 12-thread detailed route (commit 0eb0514).
