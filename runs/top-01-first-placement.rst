attn_engine: first placement and band cuts
==========================================

Run of the top on the RTL of commit f36a694 with the flow as committed after it
(``make top-place band-cuts``, 4 threads), on the tile's placed abstract of
``runs/tile-05-placement.rst``.

The outline comes from the top's first synthesis at 52% by the project's measure (all
standard cells, the tiles' included, plus the SRAMs, over the core): die 415.7 x
214.4 um, aspect 1.94. After placement ``scripts/utilization.tcl`` gives::

    standard cells   3112.6 um2 (27252 instances)
    hardened blocks  33960.8 um2 of standard cells
    SRAM macros      9480.2 um2
    core             87759.8 um2
    utilization      0.530

Timing at the slow corner in ``func`` (ideal clocks)::

    placed timing
    worst slack max -55.3
    tns max -1561.6
    worst slack min 6.0
    routed timing
    worst slack max -90.2
    tns max -3090.4

The placed WNS is 5 ps outside the -50 ps bound of this stage. The first global route
finished with congestion (15,808 overflow over M2 to M7, 9,734 of it on M3), and
``make band-cuts`` reports::

    band: worst cut 97.5% at x = 69.83 um, 56 of 725 cuts over 75%
    north strip: worst cut 98.3% at x = 211.75 um, 27 of 725 cuts over 75%
    south strip: worst cut 76.4% at x = 202.63 um, 1 of 725 cuts over 75%

The worst band cut lies in the western part of the band, at x = 69.8 um, and the north
strip is over budget east of the centre. The use per bus at those cuts has not been
broken down yet. Both stand in ``signoff/pending``. The next step, as the
specification's routing budget says, is to break the use down by bus and then reshape
the tiles (narrower and taller), which makes the band taller at the same utilization.

Scan: ``make scan-flush-top`` flushed the top's chains 16 to 23 on this database (seven
chains of 601 to 602 flops on ``core_clk`` and one of 130 on ``ring_clk``).

Not run: hold at the fast corner, the ``shift`` mode, and the clock tree.
