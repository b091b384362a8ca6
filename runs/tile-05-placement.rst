score_tile: placement at 1.0 GHz
================================

Runs 5 and 6 of the tile, on the RTL of commit c12bd99 with the flow of commit 349a056.
Both gave the same database.

Synthesis gave 31,193 cells and 3,901 um2. By Vt: LVT 11.8% (the flops), RVT 75.0% and
SLVT 13.2%. The floorplan kept the outline of the first synthesis (59.9% at the
floorplan, 64% after the scan swap and taps), and 3,282 flops were swapped to SDFH and
stitched into two chains of 1,641.

Placement gave 32,921 instances, 4,245 um2 and a utilization of 0.652
(``make tile-utilization``). Timing at the slow corner in ``func`` with ideal clocks:
WNS 0, TNS 0, worst setup slack +9.1 ps, worst hold +8.2 ps, ``check_setup`` clean and
no slew, capacitance or fanout violation.

========= ============================================= ===================================
slack ps  start to end                                  stage
========= ============================================= ===================================
9.1       ``scale.carry_q`` to ``scale.product``        softmax-scale multiply, final add
11.4      ``chunk_in`` to ``dot.product_q``             chunk select into the lane products
21.9      ``chunk_round.score`` to ``combine.sticky_q`` chunk-sum adder
22.8      ``exp2.power`` to ``sum.product_q``           exp2 into the l x r product
25.3      ``dot.shift_q`` to ``dot.partial_q``          alignment into the adder tree
26.6      ``sum.product_q`` to ``out_data``             running sum into the output register
========= ============================================= ===================================

The worst path has 29 cells, and a select of fanout 22 behind a ``BUFx2`` takes 110 ps
of it. That is the first place to look when the clock tree and routing take their
share.

Stage times at 8 threads: synthesis 3.6 min, floorplan 2.5 min, global placement
4.2 min, resize 2 min, detailed placement 2 min, 17.5 min in all. A rerun with nothing
changed takes under a second.

Not run: hold at the fast corner and the ``shift`` mode (clocks are ideal before the
tree, and the early sign-off check reads both modes but judges no slack).
