score_tile: leakage recovery on the routed tile
===============================================

The leakage-recovery stage (``make tile-recover``, scripts of commit de509e8) on the
signed-off routed tile of ``runs/tile-07-review-fixes.rst`` (RTL of commit fd7e231,
flow of commit 476aba8, 64 output bits), copied unchanged into the build folder as
``results/asap7/score_tile/base``. The recovered tile is that database with cells
moved to a higher Vt, written as the flow variant ``recovered``.

The stage timed the tile in ``func`` and ``shift`` at SS and FF and in the flow's own
constraints, with the back end's margins (setup 20 ps, hold 8 ps). Of 32,761 cells,
5,545 SLVT and LVT cells were candidates. The 3,240 LVT flops and 550 cells on the
clock network stayed as they were. Eight rounds, falling from 300 ps of slack above
the margin to 2 ps, and a retry of the cells they had put back, moved 4,282 cells in
about 29 minutes on 4 threads::

    before: 2 endpoints under the setup margin of 20 ps, 125 under the hold margin of 8 ps, 0 pins over a slew or capacitance limit
    round 4 (step 40 ps): 1727 cells tried, 265 put back, 1462 kept
    round 5 (step 20 ps): 1843 cells tried, 1045 put back, 798 kept
    retry: 1953 closed cells tried again, 414 kept
    swaps: L to R 2405, SL to L 747, SL to R 1130

A round puts back every cell of its own on a path that lost too much, so round 5 put
back more than half of what it tried. The retry, in batches of 100 by slack, kept 414
of them, worth 10.8 uW at SS over the rounds alone (212.6 against 223.4 uW from the
same rounds in the first run of the stage, commit daef292).

A first version timed only sign-off's two modes, where ``scan_en`` is constant. It
moved the ``scan_en`` buffers too, and the flow's final report, whose constraints leave
``scan_en`` free at the functional clock, then read -83.2 ps from ``scan_en`` to the
row store's clock gates. Sign-off does not time that path, but the stage now also
keeps the flow's own constraints, and the flow's report reads +14.9 ps.

The flow's final report and GDS step then wrote the database, netlist, parasitics and
GDS. The extraction equals the routed tile's line for line, except for the cell names
on its pins, so no wire changed. One extraction serves both corners, as in the base
flow.

Vt mix and leakage (``make vt-report``, on the two databases):

=========================== ============ ============
figure                      before       after
=========================== ============ ============
SLVT cells                  2,990 (9.1%) 1,113 (3.4%)
LVT cells                   6,345        4,687
RVT cells                   23,426       26,961
                            (71.5%)      (82.3%)
leakage at SS               323.4 uW     212.6 uW
leakage at TT               43.0 uW      25.0 uW
setup, func SS              +14.7 ps     +14.9 ps
hold, func FF               +2.4 ps      +2.6 ps
hold, shift FF              +0.4 ps      +2.6 ps
=========================== ============ ============

That recovers 110.9 uW (34.3%) at SS and 18.0 uW (41.8%) at TT. Most of what is left
is in the LVT flops (about 78 uW at SS, 24 nW each) and the SLVT cells on the
tightest paths.

The alignment shifters with the upper carry-save tree, and the last tree level with
the carry-propagate adders, took their share. Their cones of candidates went down to
the 20 ps margin at SS:

======================== ===== ========== ========== ============== ==========
cone                     cells SLVT, LVT  SLVT, LVT, setup ps at   setup ps at
                               before     RVT after  SS before     SS after
======================== ===== ========== ========== ============== ==========
alignment, upper tree    1,306 849, 457   204, 359,  +34.7          +20.1
                                          743
last level and adders    275   181, 94    106, 63,   +40.9          +20.1
                                          106
======================== ===== ========== ========== ============== ==========

The tile's views were written again from the recovered database (the recipe of
``make tile-recover-views`` on 2 threads, into ``abstract_recovered``). The LEF is the
same as before.

Sign-off
--------

``signoff run signoff/score_tile_recovered.toml --record`` on the recovered tile ended
``SIGNOFF PASS`` (28 checks passed). Its ``[frozen]`` table held the logic, the
placement, the clock tree, the ports, pins and outline, and M1 to M6 with V0 to V6
against the routed tile, and found 4,282 cells resized and nothing added, removed,
moved or rerouted::

    PASS  slack        30 of 30 items passed, 194 s
    PASS  frozen       20 of 20 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 357 s
    PASS  drc          3 of 3 items passed, 682 s
    SIGNOFF PASS score_tile_recovered: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

======================= ============== ==============
sign-off figure         routed tile    recovered tile
======================= ============== ==============
setup slack (SS)        +14.7 ps       +14.9 ps
hold slack (worst)      +1.3 ps        +2.1 ps
power on the workload   17.06 mW       16.86 mW
======================= ============== ==============

The first sign-off run, on the tile of the stage's first run, failed ``frozen``, whose
layer list had named ``via``. The check knows the via layers only by their names (V0
to V9). With those, that tile also passed the whole run (28 checks, 16.88 mW). The
run with ``--record`` on the tile above wrote its rows of ``runs/signoff.csv``.

The specification's Vt targets are checked by ``make tile-vt-check``, which passed on
the recovered tile::

    vt_mix: PASS SLVT 3.4% (at most 28%), RVT 82.3% (at least 30%), setup and hold met in func_SS, func_FF, shift_SS, shift_FF

Its selftest (``make vt-check-selftest``) gives the check the routed tile with every
cell moved to SLVT, and then to RVT, and both were refused (SLVT 100.0% of the cells,
and setup -549.3 ps in ``func`` at SS).

The tile was not re-signed with 63 output bits in this run. The stage and its checks
name no port, so they run unchanged on that tile.

Trial on the first routed top
-----------------------------

The top's stage (``make top-recover``, scripts of commit fc735b4 but for the group
table's header) ran on the routed top of ``runs/top-10-first-detailed-route.rst``,
copied unchanged, with the views and GDS of the tile from the stage's first run (commit
daef292, rounds without the retry). Its hold is not met yet, so this run only shows that
the stage works at the top: endpoints already under the margins (23 for setup, 790 for
hold at 10 ps) only had to lose no slack. It moved 4,619 of 5,098 candidates in 466 s on
3 threads (L to R 4,108, SL to L 89, SL to R 422), and the extraction again equals the
routed top's. ``signoff run signoff/attn_engine_recovered.toml --only frozen,levels``
passed both checks (26 frozen items, M1 to M9 and V0 to V9 among them, 4,619 cells
resized and nothing else changed). The whole sign-off of the recovered top was not run.

=========================== ============= =============
top figure                  before        after
=========================== ============= =============
SLVT cells                  903 (3.3%)    392 (1.4%)
RVT cells                   16,077        20,607
                            (59.1%)       (75.7%)
leakage at SS               298.4 uW      237.8 uW
leakage at TT               34.0 uW       26.0 uW
setup, func SS              -26.2 ps      -25.8 ps
hold, func SS               -34.4 ps      -25.2 ps
hold, func FF               -29.0 ps      -25.0 ps
=========================== ============= =============

The top's own cells save 60.6 uW (20.3%) at SS. Its hold improves by 9 ps because the
recovered tile's output buffers, now RVT, give the tile's outputs a later earliest
arrival in its views, and the worst hold paths run from tile outputs into the
statistics block. The top's leakage here is 298.4 uW where ``make top-vt-mix`` gave
285.5 uW for the top of top-10; the figures above are of this run's copy of the
database, and the tile's leakage is not in them. Both rest on the SRAMs' typical-only
views for timing and are estimates at the top.

The flow's final report for the recovered top gives a slow-corner setup of +420.2 ps,
because its summary takes the first path group's worst path (reset recovery), as
``flow/common/slack_summary.tcl`` does at every stage. The Vt scripts take the least
over all path groups.

Not run
-------

- The recovered tile's flat timing with the top, its clock insertion, and its scan
  flush: recovery moves no flop or clock cell, and the views were written again.
- Flops in a higher Vt. The 3,240 LVT flops hold about 78 uW of the tile's 212.6 uW
  at SS (about 24 nW each). A trial that let the stage move them (with the rounds
  only) stopped in its first round: an RVT flop loads its clock net differently,
  which moves other registers' clock arrival, and a scan-path hold endpoint lost
  1.9 ps with no moved cell in its data fan-in. Flops stay in LVT until the clock tree
  is checked after such a move. The trial's option is not in the committed stage.
