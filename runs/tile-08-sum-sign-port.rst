score_tile: the sum's sign bit off the output port (not taken)
================================================================

The tile's ``out_data[63]`` is constant: zero in P beats and the sign of the running
sum, which is never negative, in statistics. It has no timing arc in the tile's view,
and at the routed engine its wire had the worst slew of the design (0.87 ns at
``east.stat_block[*].stored[63]/D``, ``runs/top-10-first-detailed-route.rst``). A trial
change to the RTL, not taken into this repository, dropped the bit from the port, so
``out_data`` was 62:0, and the engine tied ``tile_data[64t+63]`` low ahead of
``out_collect``. The tile bench passes on
it (8 of 8 items, ``signoff run signoff/score_tile.toml --only lock,design,bench``), and
so does the engine's (``bench_macs_per_cycle`` 252.73).

The tile was then run from synthesis with the flow of commit 6f9dd25 (8 threads):

=============================== ======================== ========================
figure                          tile-07 (signed off)     this run
=============================== ======================== ========================
cells after synthesis           29,276                   29,308
timing-driven placement area    +3.6%                    +7.5%
setup at SS before the repair   -47.5 ps (13 endpoints)  -71.1 ps (270 endpoints)
setup at SS after the repair    +6.8 ps                  -44.6 ps (9 endpoints)
global route                    no overflow              GRT-0116, 107 overflows
=============================== ======================== ========================

The worst path after the repair runs from ``dot.partial_q[8]`` to
``dot.total_minus_one[40]`` through 30 cells of the final carry, all in SLVT, and its
capture flop's clock comes 25 ps before the launch flop's::

    clock network delay (propagated)   270.9  (launch)
    clock network delay (propagated)   245.6  (capture)
    slack (VIOLATED)                   -47.4

The repair spent 1,500 iterations on that endpoint without moving it, and the global
route then overflowed at a few hot spots on M2 to M5 (usage 28% overall, at most 6
horizontal and 5 vertical overflows in a tile). The change to the port is small, but
the new netlist was placed differently, and the tile's margin on the adder tree's carry
is thin enough that the new placement missed setup.

The engine of this session is therefore built with the signed-off tile of
``runs/tile-07-review-fixes.rst``, whose ``out_data[63]`` stays, held at zero by case
analysis in the engine's constraints. Every tile output now drives a buffer beside its
pin at the engine (``flow/attn_engine/post_detail_place.tcl``), so the wire from that
pin no longer depends on the pin's missing arc. The port change stays open in
``signoff/pending`` until the tile is placed again with room on the carry path (for
example useful skew on ``dot.total_minus_one`` or a less crowded adder tree).
