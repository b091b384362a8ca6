attn_engine: the channels between the tile columns kept to wires
=================================================================

The 86,085 um2 outline of ``runs/top-12-outline-86k.rst`` did not finish its back-end
global route: with either set of hold cells its overflow was still there after two
rounds of 30 iterations. This run reads where that overflow stayed, keeps the cells
out of the channels between the tile columns, and takes the top from the same outline
to the route and the sign-off. The tile is the signed-off one of
``runs/tile-07-review-fixes.rst``. The RTL adds one change (commit 7aecda2): the key
spine's four column copies of its control registers are kept, where synthesis had
merged them into one flop for all eight tiles.

Cause
-----

In the last congestion report of the top-12 global route (iteration 25 of its second
round, BUFx2 hold buffers) 2,036 overflows were left, 903 of them on gcells with no
capacity at all, and nearly all lay beside the centre and east channels at the die's
north and south ends. The nets there were ring registers and the statistics FIFO's
storage (``east.stat_block[0].stored[*]``), placed in the channels themselves::

    _00459_: ring.registers.score_scale[27]/SI (SDFHx1 201,213) ... _14597_/A (INVx1 200,170)
    _01046_: east.stat_block[0].stored[418]/SI (SDFHx1 298,26) ... _23735_/B (NOR2x1 200,18)

A channel is 5.94 um wide, and with the 1.08 um keep-out on each side it has 3.8 um of
rows between two tiles that block M1 to M6. A cell there can leave its gcell only
vertically, so its horizontal wires had nowhere to go. The placement held these
cells outside the band (um2 of cells, ``3_place.odb``):

=================================== ============= =============
region                              top-12        top-13
=================================== ============= =============
centre channel (both tile rows)     163.9         5.2
east channel (both tile rows)       273.3         1.6
west channel                        5.1           3.8
north strip                         90.1          120.3
south strip                         61.4          45.2
=================================== ============= =============

In top-12 the centre channel held the ring registers (50.4 um2), part of the statistics
FIFO (39.4 um2) and the scheduler's control (19.9 um2), and the east channel 171.7 um2
of the statistics FIFO.

Fix
---

``flow/attn_engine/macro_place.tcl`` puts a soft placement blockage over each channel,
the height of a tile row. Global placement keeps out of it, and a repeater on a wire
through a channel can still be legalized there. A hard blockage was tried first: the
placement's repair put two repeaters on tile output wires (``place10570`` at 200.5,
181.4 um) in the middle of the centre channel, 36 um from either end, and the
legalizer, which reaches 27 um, failed (DPL-0036). The ring registers now sit in the
north strip under their pins, and the statistics FIFO in the band.

Placement and clock tree
------------------------

=================================================== ================== ==================
figure                                              top-12             top-13
=================================================== ================== ==================
first global route, overflow (M2 / M3 / M6)         37,623 (8,001 /    39,892 (1,883 /
                                                    20,737 / 1,592)    31,753 / 2,223)
first global route, setup WNS at SS                 -43.2 ps           +48.6 ps
band, worst cut (cuts over 75%)                     78.2% (2)          87.1% (18)
north strip, worst cut                              81.9% (3)          58.6% (0)
south strip, worst cut                              61.8% (0)          43.8% (0)
clock tree: tile clock pins                         333.8 to 341.7 ps  299.4 to 334.0 ps
clock tree: engine registers                        529.5 to 611.3 ps  504.0 to 584.2 ps
clock tree: SRAM clock pins                         533.8 to 580.0 ps  516.6 to 568.3 ps
clock tree: hold endpoints before repair (FF)       2,916              2,032
clock tree: hold cells                              2,543 (HB)         895
clock tree stage                                    about 15 min       281 s
=================================================== ================== ==================

(Clock figures are at SS on the clock tree's estimate, after its repair. The tiles'
registers lie 205.3 to 244.2 ps behind their pins, so every sink of top-13, the tiles'
registers included, lies within 504.0 to 584.2 ps, 80 ps apart, under the 595 ps
insertion limit.)

The band's cuts are fuller, because the tile outputs that used to come down the
channels now join the band near their columns and run east inside it. The worst cut is
at x = 121 um, over the query buffer's east pair, where M2 and M4 are full.

Global route
------------

The back-end global route on the platform's layer adjustment (a quarter of every layer
held back) cleared the channels in its first iterations, and what stayed was in the
band: at iteration 15 of the first round, 726 of the 1,120 overflows lay on gcells with
6 horizontal tracks, the M6 tracks over the SRAM row, the only east-west layer there.
The count fell slowly (overflows left, from the congestion reports):

=================== ============================ ================================
iteration           platform adjustment (0.25)   own adjustment (commit b77cf16)
=================== ============================ ================================
5                   13,905                       10,435
10                  2,243                        10
15                  1,120                        1
20                  1,072
25                  806
second round, 5     12,864
second round, 10    1,939
=================== ============================ ================================

M6 over an SRAM and M7 over a tile carry only long straight wires and no pin access,
so the hook ``flow/attn_engine/groute_layers.tcl`` now holds back 10% there, 15% on
M5, 20% on M4 and the quarter on M2 and M3, where the cells' pins are. The run on the
platform's adjustment was stopped in its second round. Both runs started from the same
clock-tree database (the stage is repeatable: the two ``4_cts.odb`` files are equal).

Detailed route and sign-off
---------------------------

The detailed route (``make top-route``, 12 threads) took 2 hours 16 minutes and ended
with no violation after eight iterations (18,028, 4,249, 3,579, 587, 206, 28, 22, 22,
0); top-10's took 91 minutes from 12,922. The fill and the final report took 5 minutes.
The flow's own report on the extracted database::

    slack: routed, extracted, slow: setup worst -4.1 ps, total -7.8 ps over 5 endpoints; hold worst 18.5 ps
    slack: routed, extracted, fast: setup worst 193.1 ps; hold worst -0.1 ps, total -0.1 ps over 1 endpoints

The whole sign-off run (``signoff run signoff/attn_engine.toml``, 1.6d) gave, against
top-10:

================================== =============================== ===============================
item                               top-10 (89,137 um2)             top-13 (86,085 um2)
================================== =============================== ===============================
setup, SS                          -26.2 ps, 1 endpoint            -21.9 ps, 42 of 14,209
hold, FF                           -34.4 ps, 202 endpoints         -0.05 ps, 1 of 14,173
signal slew over 0.32 ns, SS       256 pins                        400 pins
clock port skew, SS (limit 50 ps)  85 of 1,041 over, 111 ps        1 of 1,037 over, 64.9 ps
clock slew, TT (limit 60 ps)       38 pins, 123 ps                 3 pins, 70.6 ps
static IR drop (limit 2.25%)       VDD 2.81%, VSS 3.51%            VDD 1.21%, VSS 1.23%
================================== =============================== ===============================

The IR figures rest on the SRAMs' typical-only model and are estimates. The setup
misses are all ``fill_tvalid`` into ``intake.beat_data[*]``: the port arrives 375 ps
after the reference clock pin's arrival (555.6 ps) and selects the 512 beat data
registers' D through a buffer tree of about 300 ps, whose capture clock arrives at
476.1 ps. The one hold miss is a scan shift path between two spine column registers
(``spine.column[1].data[132]`` to ``spine.column[0].scale[6]/SI``). The slew misses are
on long data nets that the detailed route made slower than the global route's estimate:
the spine's column data, the statistics FIFO's D pins and repeaters of the placement's
repair (worst ``place9138/A``, 0.66 ns).

``make flat-timing`` on both routed netlists with their SPEF:

======================= ========================== ==========================
item                    top-10                     top-13
======================= ========================== ==========================
func SS setup           -46.2 ps (2)               -39.0 ps (75)
func SS hold            -44.5 ps (150)             +13.5 ps
func FF hold            -38.8 ps (766)             -0.1 ps (1)
SS insertion, latest    637.1 ps                   624.2 ps
SS skew                 221.1 ps                   126.3 ps
FF skew                 121.5 ps                   89.0 ps
======================= ========================== ==========================

The worst setup path is now ``fill_tvalid`` as above; the spine's column registers are
no longer among the misses. The latest register, 624.2 ps at SS, is in the scheduler
(``control.issue.entry[0].stored_key_block[4]``), and the earliest 497.9 ps
(``control.doc_search.next_start[9]``): after the detailed route the engine's leaves
spread over 126 ps where the clock tree's estimate gave 80. ``make top-utilization``
gives 53.9%, and ``make top-check-floorplan`` passes.

The first sign-off run also failed its DRC on 8,010 M4 markers (M4.W.3, M4.S.1,
M4.AUX.3) and its LVS on ``score_tile is not drawn as in its library``. Every M4
marker lay inside a tile, most within the tile's pin corner (tile coordinates x 77 to
93 um, y 2 to 9 um), where the top draws no M4. A comparison of the cells of the top's
GDS with those of the tile's own GDS found one that differed, ``VIA_VIA45_1_2_58_58``:
the GDS merge reads the top's DEF, which defines a cell for each of its vias, and then
the tile's GDS, whose vias are cells of the same names, and the top's detailed route had
given that name another shape. The merge drew both into every such via of the tiles.
top-10's routes happened to agree on every shared name. The tile's via cells are now
renamed in a copy of its GDS before the merge (``flow/common/merge_gds.py``, commit
4a72b2b), and the finish was run again; after it the top's GDS draws every cell of the
tile's GDS as the tile's GDS does.

The second whole sign-off run, on the GDS merged again (``signoff run
signoff/attn_engine.toml --record``), ends SIGNOFF FAIL with 24 checks passed: LVS
passes, DRC has no M4 marker left and no V6 marker (the 78 nm cut pitch of the
M5-to-M8 stacks holds), and the die-area goal passes at 86,085 um2. Open, and listed in
``signoff/pending``: setup, hold, signal slew, clock port skew and clock slew as in the
table above, and 156 DRC markers in four rules of the tiles' M7 straps and M7-to-M8 via
arrays over tile column 1 (V7.S.1-2-3 108, V7.W.1 24, M7.AUX.3 16, M7.W.2 8). Read
from the routed database, the tiles' last M7 strap of column 1 runs at x 195.44 to
195.98 um, past the tile's east edge at 195.80 um, and the core grid's M5 strap in the
channel (195.96 to 196.17 um) climbs to M8 right beside it, so the two grids' M7 shapes
and V7 arrays touch; in the other columns the grids' phases keep them apart. The one failed check is ``levels``: this build reused the tile's
sign-off report of ``runs/tile-07-review-fixes.rst``, and the tile's RTL text has
changed since (the 16-lane work, which leaves its netlist the same), so the check found
the report stale. ``make signoff`` runs the tile's own sign-off first, and that was not
run here. The DRC reads 176 of the die's 880 windows.

Leakage recovery
----------------

``make top-recover`` ran on this routed top with the recovered tile's views. It stopped
at first on its own check (a pin's slew grew with no swapped cell within eight levels
of its fan-in); the search now takes the whole fan-in and the loads of the path's nets
(commit 1cd927e). ``make vt-report`` then gave for the top's own 26,720 cells:

=============================== ============ ============
figure                          before       after
=============================== ============ ============
SLVT cells                      886 (3.3%)   354 (1.3%)
LVT cells                       11,227       6,810
RVT cells                       14,607       19,556 (73.2%)
leakage at SS                   322.2 uW     252.2 uW (-21.7%)
leakage at TT                   36.4 uW      27.5 uW (-24.4%)
worst setup, func SS            -21.9 ps     -21.9 ps
worst hold, func FF             -1.6 ps      -1.6 ps
=============================== ============ ============

(The recovery's own timing; the slacks are those of the top before recovery, which
does not meet them, so the recovered top is not signed off either, and its sign-off
run, ``signoff/attn_engine_recovered.toml``, was not run.)

Not run on this layout: ``make views``, ``make integration-tables`` and the scan-flush
and reset simulations of the routed netlist.
