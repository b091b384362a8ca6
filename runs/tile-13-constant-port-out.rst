score_tile: the constant port bit off, the chunk select in eight copies
=======================================================================

The tile's ``out_data[63]`` is zero in P beats and carries the sign of the running sum
in statistics, which is never negative, so synthesis tied it and its wire, and the
top's statistics register bits behind it, served no function. The first attempt to
take it off the port (``runs/tile-08-sum-sign-port.rst``) re-placed the tile, which
then missed setup by 44.6 ps, because the tile's margin (+14.7 ps) was smaller than
the spread between placements of a changed netlist.

This second attempt widens that margin at the signed-off tile's worst path group
first. On the routed tile of the release build, 101 endpoints lay within 60 ps of
failing on the path from ``chunk_in`` to ``dot.product_q``, the worst at +14.7 ps.
``chunk_in`` drove the select of all 256 multiplexers in front of the lanes. The
select now has a copy for each 32 of those bits, each in its own ``always_ff`` block
with a ``keep`` attribute, since a single 8-bit register was merged back into one
flop by synthesis. ``out_data`` ends at bit 62, and the top adds the zero bit in front
of ``out_collect``, so the top's ``stat_data[63]`` is a constant output, allowed in
its sign-off configurations with the reason. The tile and top benches pass, and the
mutant checks of both levels keep their survivors (92 in the tile's draw, 15 and 90
in the top's).

The tile was built from synthesis with the flow of commit 2db2b34 on 8 threads (build
folder of the branch, clock tree to detailed route about 35 minutes):

=============================== ======================== ========================
figure                          release build (tile-07)  this run
=============================== ======================== ========================
cells after synthesis           29,276                   29,051
setup at SS before the repair   -47.5 ps (13 endpoints)  -56.4 ps (12 endpoints)
setup at SS after the repair    +6.8 ps                  +12.3 ps
global route, setup at SS       +18.4 ps                 +15.1 ps
sign-off setup (SS)             +14.7 ps                 +21.0 ps
sign-off hold (FF)              +1.3 ps                  +3.4 ps
worst path group                chunk_in to product_q    g_chunk_select to product_q
endpoints within 60 ps there    101                      48
=============================== ======================== ========================

The first route of this netlist ended SIGNOFF FAIL on the electrical check alone, 27
of 28 checks passing, setup +19.2 ps::

    fail slew/func/SS: 2 pins over; worst _39556_/B 0.1693 ns (at most 0.16), _39551_/Y 0.1688 ns (at most 0.16)

The global route's repair had met the tile's 160 ps limit on its own estimate, with no
margin. It now keeps 10% of the limit in hand (``SLEW_MARGIN=10`` in
``flow/score_tile_backend.mk``), and the tile was run again from the global route::

    SIGNOFF PASS score_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: synth_cells=29051 ... setup_slack_ns=0.020992 hold_slack_ns=0.00343

The tile now has 65 outputs on the north edge, from x = 43.686 to 50.697 um (66 from
43.632 to 50.769 um before), with the inputs where they were.
