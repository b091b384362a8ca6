top-18: route ECO with its third round, and the top's first SIGNOFF PASS
========================================================================

What ran
--------

The third route ECO round (commit cc137b5) places BUFx6f repeaters on the routed path
of each net still over 95% of the slew limit after the second round, at half the path
from the driver to the slowest load (a third and two thirds over 150 um), and gives
the driver of each clock leaf still over 65 ps at SS the SLVT cell of the same
footprint. The machine had been replaced, so the build began empty: ``make tile-views``
and ``make top-route-extract`` ran first (16:06 to 18:54, the tile's sign-off chain
beside them), then ``make signoff`` at commit eab9573 (the route ECO's script is that of
cc137b5) resumed from those stages, which its stamps found unchanged. It is therefore
not a single run from a clean checkout, although every stage was built in this build
from the same commit's files.

Before the route ECO the route matched top-17: setup -12.8 ps at SS before the ECO, 185
slew pins, and the first two rounds gave the same counts (71 slew pins after round 1;
91 nets repaired in round 2, with 277 tile input pins left). The third round's lines::

    route ECO: eco3, east.tile_data[63], 273.9 um from the driver to slew_fix_eco2_12/A (632.8 ps), 2 repeaters
    route ECO: round 3, 45 repeaters on the routed paths
    route ECO: round 3, clock leaf clock_leaf_delay_234 BUFx12_ASAP7_75t_L to SLVT, 67.2 to 64.5 ps at intake.write_data[125]$_DFF_P_/CLK
    route ECO: round 3, 48 cells added or changed, 116 nets routed again
    route ECO: round 3, detailed route left no violation
    route ECO: round 3 added 45 repeaters on routed paths and 2 hold buffers, and made 1 clock leaf drivers SLVT

Sign-off of the top
-------------------

``signoff run signoff/attn_engine.toml``, inside ``make signoff``::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS attn_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ====================================  ===================================
item                           top-17 (clean clone, commit 0eb0514)  top-18 (main build, commit eab9573)
=============================  ====================================  ===================================
verdict                        SIGNOFF OPEN, 28 passed               SIGNOFF PASS, 30 passed
setup / hold at sign-off       +21.5 ps / +5.0 ps                    +21.0 ps / +4.7 ps
signal slew pins SS / TT / FF  19 / 16 / 15                          0 / 0 / 0 (worst 315.7 ps at SS)
clock slew at TT               61.4 ps on 2 pins                     59.991 ps, 0 pins over 60 ps
port skew, core_clk, SS        49.8 ps                               49.2 ps
static IR drop (estimate)      passes                                1.26%
wire length                    687,440 um                            687,611 um
=============================  ====================================  ===================================

The clock slew passes by 0.009 ps at ``intake.write_address[7]$_DFF_P_/CLK``: the SLVT
driver took 2.7 ps from that leaf at SS, and what is left is its wire. The margin is
too thin to count on in another build; a split of that leaf is the fix if it fails
again. The worst signal slew, 315.7 ps against 320 ps, is at a repair buffer of the
global route's repair and not on a net that the rounds changed.

The pending rows for the top's signal and clock slew were taken out before this
sign-off ran, since the third round's own figures showed none left.

Recovery and the rest of the run
--------------------------------

The rest of ``make signoff`` ran on: the top's leakage recovery (5,162 cells L to R,
131 SL to L, 442 SL to R; setup at SS 21.0 to 20.5 ps, hold at FF 1.4 to 2.2 ps on its
own scenes), its sign-off, the views and the project's scripts::

    SIGNOFF PASS score_tile: 28 passed
    SIGNOFF PASS score_tile_recovered: 29 passed
    SIGNOFF PASS attn_engine: 30 passed
    SIGNOFF PASS attn_engine_recovered: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: flat-timing-recovered failed

The recovered top passes with setup +20.5 ps, hold +7.7 ps, the same clock slew
(59.991 ps) and 223.9 mW (estimate). Every other project script passed, the flat timing
of the base pair among them (setup +14.8 ps, hold +13.5 ps, insertion 586.8 ps and skew
87.4 ps at SS).

``make vt-report`` for the top's own cells (the tile's report is that of tile-12
again, 323.4 to 212.6 uW at SS)::

                                             before        after       change
    SLVT share of 27352 cells                  3.6%         1.5%
    LVT share of 27352 cells                  41.6%        23.2%
    RVT share of 27352 cells                  54.8%        75.3%
    leakage SS uW                           352.489      268.085 -84.404 (-23.9%)
    leakage TT uW                            40.691       30.102 -10.589 (-26.0%)
    worst setup func_SS ps                     21.0         20.5
    worst hold func_FF ps                       1.4          2.2

Flat timing of the recovered pair, traced
-----------------------------------------

``make flat-timing-recovered`` fails setup at SS in ``func`` by 12.5 ps at 15
endpoints in ``tile[3]``; FF and ``shift`` pass. Two more runs of the flat script at
SS, outside make, split the loss between the levels: the routed top with the recovered
tile passes (+15.0 ps), so the miss comes with the top's recovery. The worst path runs
from ``queries.qload_data[5]`` over the query load bus to
``tile[3].score/row.shadow_tail[5]``:

=========================================  ===========  ================
path to tile[3] row.shadow_tail[5], SS     base pair    recovered pair
=========================================  ===========  ================
place7981, place7980 (top)                 BUFx3 LVT    BUFx3 RVT
slew at the tile pin (hold8030/A)          452.6 ps     492.2 ps
delay of the first tile buffer (hold8030)  105.1 ps     110.1 ps
tile pin to register                       252.2 ps     292.7 ps
arrival at the register                    1288.2 ps    1411.3 ps
slack                                      +112.9 ps    -11.8 ps
=========================================  ===========  ================

The two top buffers took 79 ps more in RVT and the tile's input buffers 35 ps more. The
tile's recovery timed this input against its 500 ps budget with a BUFx4 driving the
pin, so with a sharp edge, and found 172 ps of slack after its swaps. The top's
recovery timed it against the recovered tile's Liberty view and kept its 20 ps margin
there, so the view gives this path at least 32 ps more slack than the tile's netlist
does. The view has no slew limit on its input pins; the arc at an edge of 490 ps was
not read out of the view in this session, so that the view's tables end below that edge
is the likely reading, not a measured one. Either way the edge is the cause, and
neither level checks it: 207 tile input pins are over 320 ps on this route, up to
1,053 ps.

The fix at the cause is to drive the tile inputs within the slew limit at the top, so
that the views are used within their range. A trial of the third round's path
repeaters on every net with a tile input pin over 95% of 320 ps
(``make top-tile-pin-slew-trial``, flow/attn_engine/tile_pin_slew_trial.tcl) placed 206
repeaters and routed 489 nets again; its first run stopped when the router reported a
pin with no access point, because the route ECO looked the pin up without the escapes
in its name (``east.p_tag_key_start\[14\]$_DFF_P_/SE``). The lookup now tries the
router's name first.

The second run of the trial (4 threads, on this run's ``5_2_route.odb``)::

    tile pin slew trial: input: 0 slew violations, 207 tile input pins over 320 ps, worst 1053.3 ps
    tile pin slew trial: 206 repeaters on the routed paths, 1 hold buffers
    route ECO: round 4, 207 cells added or changed, 489 nets routed again
    route ECO: no access point on east.p_tag_key_start\[14\]$_DFF_P_/SE, its net is routed again
    route ECO: no access point on spine.column\[2\].pos\[3\]$_DFF_P_/SE, its net is routed again
    [INFO DRT-0199]   Number of violations = 15896.

Its third attempt at the detailed route began with 15,896 violations after the first
iteration, against 3,225 for the third round's 116 nets, which cleared in eight
iterations. Each iteration took over ten minutes on four threads, so the trial was
stopped at the second iteration for the session's time, not because it diverged. It
gave no extraction, slew or timing figures. The next step is to run these repeaters as
part of the route ECO's third round, on the route's twelve threads, and to read the
flat timing of the recovered pair on the result.
