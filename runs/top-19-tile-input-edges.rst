top-19: the top's recovery keeps the tile inputs' edges, and the release run
============================================================================

Cause
-----

On top-18 the flat timing of the two recovered databases failed setup by 12.5 ps at 15
endpoints in ``tile[3]``, all behind the query load bus, while the routed top with the
recovered tile passed (+15.0 ps). The top's recovery had put the two repeaters ahead
of the tile pin into RVT, and the edge at the pin went from 452.6 to 492.2 ps
(``runs/top-18-third-round.rst``). The recovered tile's SS view, which the top's
recovery times against, shows why it did not see this. Every input carries its setup
and hold check as one figure, with no table over the input edge::

    pin("qload_data[63]") {
      ...
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-62.55389");

So an input's setup in the view is the same for a 20 ps and a 500 ps edge, while inside
the tile the slower edge delayed the path from the pin to the register by 40 ps. The
top's timing of such a pin is only as good as its edge is sharp.

Fix
---

The recovery script (``flow/common/vt_recover.tcl``, commit 26d28b2) now takes a
master name and an edge limit. Before its rounds, it finds every input pin of those
instances whose edge at SS is over the limit and takes every cell in the pins' fan-in
out of the candidates, so those paths reach the tiles as the flat timing of the routed
pair timed them. The top's recovery (``make top-recover``) gives it ``score_tile`` and
the library's 320 ps. The tile's own recovery is unchanged, since the tile has no block
instance.

Trial on top-18's routed database
---------------------------------

``make top-recover`` and ``make flat-timing-recovered`` in the main build, on the
routed top of top-18 and the tile of tile-12::

    inputs of score_tile: 207 with an edge over 320 ps, 116 candidates in their fan-in kept
    candidates: 5860 cells in SLVT or LVT; kept: 5080 flops, clock gates and latches, 1316 cells on clock networks
    swaps: L to R 5092, SL to L 123, SL to R 444

    flat timing: PASS func slow setup: worst slack 15.0 ps, 0 failing endpoints
    flat timing: PASS func fast hold: worst slack 2.5 ps, 0 failing endpoints
    flat timing: PASS func slow skew: 87.4 ps, earliest 499.4 ps at intake.beat_last$_DFF_P_/CLK (limit 100)

=========================================  ==========================  ==========================
recovered pair, flat                       top-18 recovery             top-19 recovery
=========================================  ==========================  ==========================
candidates                                 5,976                       5,860 (116 kept)
swaps L to R / SL to L / SL to R           5,162 / 131 / 442           5,092 / 123 / 444
top's own setup at SS, func (recovery)     +20.5 ps                    +20.5 ps
flat setup at SS, func                     -12.5 ps at 15 endpoints    +15.0 ps
flat hold at FF, func                      passes                      +2.5 ps
flat insertion / skew at SS                586.8 ps / 87.4 ps          586.8 ps / 87.4 ps
=========================================  ==========================  ==========================

All four runs of ``make flat-timing-recovered`` passed (``func`` and ``shift``, SS and
FF). The flat setup of the recovered pair is now that of the routed top with the
recovered tile, which is where the 116 kept cells leave it.

What this leaves open
---------------------

The edges themselves are unchanged: 207 tile input pins are still over 320 ps, up to
1,053 ps, and neither level checks them. The fix keeps the recovery from spending slack
that the views cannot show; it does not make the views hold for those edges. The
flat timing of the base pair, which passes, is the check that covers these paths.

Release run: make signoff from a clean checkout (commit 26d28b2)
----------------------------------------------------------------

A fresh clone of commit 26d28b2 with no ``build/`` ran ``make signoff`` in one run on
15 cores, started at 23:36 (UTC). The tile's flow and its sign-off chain came first
(both sign-offs passed by 00:59), then the top: synthesis to the clock tree by 00:36,
global route and its repair to 01:44, detailed route to 02:37 (one violation left, as
before), the route ECO's three rounds to 05:03, then the sign-off runs, the
recoveries, the views and the project's scripts.

The detailed route gave the same wire length as top-18 (686,844 um) and the ECO's
first round the same lines. Its second round's incremental route came out slightly
different (18 slew pins on its own extraction against 20), so the third round placed
44 path repeaters and one hold buffer instead of 45 and two, and routed 102 nets again
instead of 116, with no violation left::

    route ECO: round 3, 46 cells added or changed, 102 nets routed again: those of 45 placed or resized cells and of 28 cells abutting them, and 0 of the detailed route's violations
    route ECO: round 3, detailed route left no violation

    SIGNOFF PASS score_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS score_tile_recovered: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS attn_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ===================================  ===================================
item (``attn_engine``)         top-18 (main build, commit eab9573)  release run (clean, commit 26d28b2)
=============================  ===================================  ===================================
verdict                        SIGNOFF PASS, 30 passed              SIGNOFF PASS, 30 passed
setup at SS / hold at FF       +21.0 ps / +4.7 ps                   +20.9 ps / +3.8 ps
signal slew pins SS / TT / FF  0 / 0 / 0 (worst 315.7 ps at SS)     0 / 0 / 0 (worst 305.8 ps at SS)
clock slew at TT               59.991 ps                            59.951 ps
port skew, core_clk, SS        49.2 ps                              49.3 ps
static IR drop (estimate)      1.26%                                VDD 1.24%, VSS 1.26%
wire length (sign-off)         687,611 um                           687,427 um
=============================  ===================================  ===================================

The top's recovery on this route found 206 tile inputs over 320 ps and kept the 114
candidates in their fan-in::

    inputs of score_tile: 206 with an edge over 320 ps, 114 candidates in their fan-in kept
    swaps: L to R 5096, SL to L 133, SL to R 439

    SIGNOFF PASS attn_engine_recovered: 31 passed; not applicable: antenna, rebuilt, faults

The recovered top passes with setup +20.3 ps, hold +7.7 ps, the same clock slew
(59.951 ps), a worst signal slew of 319.2 ps at SS (at
``east.stat_block[1].stored[176]$_DFF_P_/D``, against 320 ps) and 223.9 mW
(estimate).

Release bars
------------

On the same build, outside ``make signoff``: ``signoff run --record`` on each of the
four configurations, each with its own ``--out``, wrote ``runs/signoff.csv`` (the
tile's rows came out as before, the top's changed with its route), and then
``signoff run --release`` on the two delivered configurations, which compares the
figures with that record::

    SIGNOFF PASS score_tile_recovered: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS attn_engine_recovered: 31 passed; not applicable: antenna, rebuilt, faults

A first attempt gave ``--release`` and ``--record`` in one run, which the command
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``).

End of the run
--------------

``make signoff`` ended at 06:52 with exit 0, 7 h 16 min after it started, and printed no
failing step. Every project script passed: utilization (0.541), the floorplan targets,
band cuts (84.5%, the listed miss), both scan flushes (8 top chains, the longest of 702
flops), the flat timing of both pairs and its selftest, the Vt-mix checks and
``make vt-report``. Flat timing of the recovered pair::

    flat timing: PASS func slow setup: worst slack 13.6 ps, 0 failing endpoints
    flat timing: PASS func fast hold: worst slack 2.5 ps, 0 failing endpoints

``make vt-report`` for the top's own cells::

                                             before        after       change
    SLVT share of 27350 cells                  3.6%         1.6%
    RVT share of 27350 cells                  54.8%        75.0%
    leakage SS uW                           352.468      268.866 -83.602 (-23.7%)
    leakage TT uW                            40.689       30.189 -10.500 (-25.8%)
    worst setup func_SS ps                     20.9         20.3
    worst hold func_FF ps                       2.2          2.2

This is the run that release 1.0 rests on. The layout pictures in ``runs/img`` and the
outline tables of the integration notes were written from this build afterwards.
