attn_engine: the outline at 86,100 um2, the grid and a designed clock tree
===========================================================================

The locked limits now hold the top's die to 86,100 um2 (52% of the counted area plus the
pin ring); the routed top of ``runs/top-10-first-detailed-route.rst`` was 89,137 um2. This
run keeps the 60 um band that the routing budget asks for and gives up width in the
channels between the tile columns (Specification, Outlines). It also carries the power
grid's fixes, a tile branch built as an H-tree, stronger clock gates, a leaf balance,
hold repair after the global route, a driver at every tile output and the fill intake's
clock-gate enables taken from registers (commit d513862, RTL). The tile is the signed-off
one of ``runs/tile-07-review-fixes.rst`` (``runs/tile-08-sum-sign-port.rst`` says why).
The flow is that of commit c50efd0 (merged into main at f4688c6).

Outline
-------

``flow/attn_engine/outline.tcl``::

    outline: top cells 2449 um2, tile cells 4019 um2 each (.../score_tile/base/3_place.odb), SRAMs 9480 um2
    outline: core 395.39 x 214.38 um, die 397.55 x 216.54 um (1.84:1), utilization 52.0%
    outline: channels 5.94 um, band 60.12 um
    macro placement: tile channels 5.94 um, band 60.12 um, SRAM channels 7.18 um, fill intake 5.56 um

The die is 86,085 um2 against the 86,100 um2 goal. Three placements were judged at the
first global route (``make band-cuts``) before the one that went on:

============================================= =========== ============= ============
placement                                     band worst  north strip   south strip
============================================= =========== ============= ============
top-05 (411.6 um wide, 10.6 um channels)      88.0% (3)   50.9%         55.9%
north pins over the 5.9 um centre channel     80.6% (2)   108.4% (25)   55.9%
with an out_collect fence                     84.7% (7)   111.8% (10)   50.7%
north pins over the inner tile ends (taken)   78.2% (2)   81.9% (3)     61.8%
============================================= =========== ============= ============

(cuts over 75% in brackets). Over the 5.9 um channel the 132 descriptor, ring and reset
pins needed every M5 and M7 track, and their wires spread along the north strip: at
x = 196 um 36 ``desc_data`` nets and about 30 of their input buffers crossed the cut.
They now stand 30 um either side of the centre and drop to the band on M7 across tiles
1 and 2. A fence that held ``out_collect`` in the band's east end during global
placement (so that its P and statistics registers would not spread along the strips)
piled its cells against the fence's west edge, 61% of the area there against 3 to 7% in
the rest of the fence, and M2 at that cut went to 130%; it was dropped. The band's two
cuts over 75% lie in an SRAM's M4 pin column (x = 162 um, M4 510 of 372 tracks) and
over the key buffer's side pair (76.2%).

Power grid
----------

The first routed top's 2,484 V6 spacing markers were checked against the grid: they sit
on the core grid's M5 straps (x = 1.38 and 6.78 um, the first pair) where the M5-to-M8
stacks cross M8. ``pdngen`` built those stacks with a via6_7 array of 2 x 2 cuts 34 nm
apart (``via6_7_120_960_2_2_66_66``); with ``-cut_pitch 0.078`` it builds
``via6_7_120_960_2_1_78_78``, 46 nm apart, against the deck's 45 nm. The M8 pitch is
halved, the M5 straps are 0.216 um, M8 1.6 um and M9 2.0 um wide, and the SRAMs' M5
straps are spread to 4.32 um (Specification, Grid, where the analysis that chose them is
summed up). ``make top-power-sources`` gives VDD 324 and VSS 312 feed points from 72
bumps a rail.

Clock tree
----------

Measured on the clock tree's estimate (placement parasitics, SS), each trial built on
the same placement without repair (``post_cts.tcl`` cut before its repairs):

============================================ ================ ================ ==========
tree                                         engine regs ps   tile pins ps     all sinks
============================================ ================ ================ ==========
builder as before, tile branch as an H-tree  428.9 to 642.7   286.8 to 320.0   213.8 ps
gates ICGx4 LVT, builder's level balance     412.6 to 591.5   266.3 to 299.5   178.8 ps
the same with the leaf balance               511.5 to 591.5   308.3 to 335.3   79.9 ps
the same, builder without insertion delay    606.5 to 735.1   430.8 to 439.6   128.6 ps
============================================ ================ ================ ==========

("all sinks" counts each tile's registers as its pin plus 205.3 to 244.2 ps.) The
latest leaves are ``east.stat_block[*]``'s, whose registers the placer spreads along the
outer strips next to the tile outputs that feed them, so their gated trees span the die.

On this run's own placement the first clock-tree stage found the balance of the tile
branch against the engine broken: after the root moved to the band's middle the
repeaters joined the tile root to a branch with a small part of the engine behind it,
and 26 delay buffers there sent some registers to 1,110 ps. The balance now puts its
delay in front of each head of the early side in place (commit 28c61f7).
The stage then gave::

    clock balance: tree, tile pins 288.0 ps + tile tree 227.3 ps against the engine's registers 500.4 ps, gap 15.0 ps
    clock leaf balance: 773 delay buffers on leaves
    clock arrival: clock tree, after repair, tile clock pins: 8 pins, 333.8 to 341.7 ps, mean 337.7 ps
    clock arrival: clock tree, after repair, SRAM clock pins: 15 pins, 533.8 to 580.0 ps, mean 550.5 ps
    clock arrival: clock tree, after repair, engine registers: 4888 pins, 529.5 to 611.3 ps, mean 547.3 ps

so every sink, the tiles' registers included, lies within 529.5 to 611.3 ps (82 ps) on
the estimate, over the 595 ps insertion limit by 16 ps at its latest. The tree's hold
repair found 2,916 endpoints under its 10 ps margin, two thirds of them scan inputs.
With BUFx2 alone it put in 4,990 buffers (4,897 without the leaf balance, so the leaf
balance is not their cause), and the global route that followed was still clearing
overflow after two rounds of 30 iterations and an hour, when it was stopped. With the
kit's HB delay cells allowed for that repair, 2,543 cells left no hold endpoint failing
at either corner.

Global route
------------

The back-end global route of the HB variant (flow of commit c50efd0, run outside the
make stamps on the same placement) started at 23:29 and ran its congestion rounds:

====================================== ===================================================
variant                                global route
====================================== ===================================================
BUFx2 hold buffers (4,990)             30 iterations, then 30 more with the clock nets'
                                       non-default rule dropped (GRT-0273), stopped
HB hold cells (2,543)                  30, then 30 more, then a third round begun, stopped
                                       after 2 hours 10 minutes
====================================== ===================================================

Neither reached the flow's repair, the hold fix or the detailed route, so this outline
has no routed figures yet. The first global route of the placement (one round) shows
where the demand lies: 37,623 overflows against 29,774 on the 89,137 um2 outline of
top-05, most of the increase on M3 (20,737 against 8,117), in the band and the centre
and east channels. The band is 3.5% narrower at the same height, its SRAM channels are
7.18 um where they were 8.0 um, and the tile pins are on M3, so the spine's vertical
hops into the tiles crowd M3 at the band's edges. What follows from it, for the next
run: the scan chains stitched again after the tree by clock leaf, which removes most of
the hold cells, and the band's densest cuts relieved before anything else (the SRAM pin
columns' place against them, or a taller band with narrower tiles).

A hold ECO on the routed database (``flow/attn_engine/hold_eco.tcl``, not in the flow)
was tried on top-10's routed and extracted database, which it read back with the
sign-off's hold (-34.4 ps at 125 endpoints at SS and 202 at FF). At a 12 ps margin it put
1,538 buffers ahead of 1,121 endpoints and routed again only the nets they touched; its
detailed route stood at 30% of the first iteration with 1,421 violations after 18
minutes on 4 threads, and was stopped to leave the machine to the run above.

Not run on this outline: the detailed route, the sign-off, flat timing, the IR and DRC
checks of the new grid on a routed database.
