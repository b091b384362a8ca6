score_tile: review fixes to GDS, whole sign-off
===============================================

The tile on the frozen RTL (commit fd7e231: the softmax against ``c = ceil(m)``, the
sum as one rounded add, packed register arrays in ``tile_dot``), with the flow of commit
476aba8, from synthesis to GDS in one ``make tile-clock-insertion`` on an empty build
folder, then ``make tile-views`` and the whole ``signoff run signoff/score_tile.toml``.

The first try of this flow, with the pins on every other M3 track (commit 56792e6),
stopped in global route after timing repair::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its first global route had no overflow; the incremental route after 111 repair buffers
and a legalization that moved cells up to 22.5 um did not fit along the pin edge, where
every other M3 track held a pin. With the pins on every third track the same stage
routed with no overflow.

=================== ============== ============== ========================
stage               setup WNS ps   hold ps        other
=================== ============== ============== ========================
synthesis                                         29,276 cells, 3,677 um2
clock tree          +6.8 (SS)      +7.6 (FF)
global route        +18.4 (SS)     +7.1 (FF)      overflow 0
routed, extracted   +14.7 (SS)     +0.2 (FF)      0 DRC, 51 min detailed route
sign-off            +14.7          +1.3           17.06 mW on the workload
=================== ============== ============== ========================

The routed tile has 32,761 cells in 4,250 um2 (65.2% of its core). Its clock reaches the
registers 205 to 244 ps after the clock pin, mean 227 ps at SS
(``make tile-clock-insertion``), within the 250 ps budget. The Vt mix before recovery is
SLVT 9.1% and RVT 71.5% of the cells, with 323 uW of leakage at SS (``make
tile-vt-mix``).

The whole sign-off run (``signoff run signoff/score_tile.toml``) passed 24 checks and
failed one: ``rtl`` reported that nothing failed any more under the pending row for the
register names, which the packed arrays had fixed, and ``record`` was open. Both rows
left ``signoff/pending``, and the run with ``--record`` wrote ``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

The fast-corner hold margin is thin (+0.2 ps in the flow, +1.3 ps in sign-off), below
the 4 to 6 ps that flat timing at the engine is known to lose against the tile alone,
so ``make flat-timing`` is the check that decides it.
