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
