attn_engine: placement from a clean checkout
============================================

Fourth top run, the first from an empty build folder and the first without
``SCAN_SYNC_FIRST_STAGE`` on make's command line. RTL of commit cb939c2, flow of commit
56792e6 except the outer strips, which were still 3 um (``TOP_STRIP = 3.0``). The tile's
views come from ``make tile-abstract`` on the tile placed from the same commit, with its
pins on M3 alone.

The scan stitch now follows a synchronizer's first stage through the reset gate of
``sync_bit`` to its second stage, so ``make top-place`` runs through. The chains are
seven of 601 to 603 flops on ``core_clk`` and one of 130 on ``ring_clk``::

    scan stitch: chain 21 on core_clk, 603 flops, from intake.query_beat_data\[246\]$_DFF_P_ to east.read_row\[2\]$_SDFFE_PN0P_
    scan stitch: chain 23 on ring_clk, 130 flops, from ring.registers.completed\[0\]$_SDFFE_PN0P_ to ring.registers.completed\[15\]$_SDFFE_PN0P_

=================== ============== ============== ========= ==========
stage               setup WNS ps   setup TNS ps   hold ps   overflow
=================== ============== ============== ========= ==========
placed              -10.5          -10.5          -0.2
first global route  -135.0         -671.2         -0.0      30,186
=================== ============== ============== ========= ==========

The worst paths after the route are the same two causes as in
``runs/top-02-placement.rst``: the table SRAM's ``wd_in`` behind the four-level
multiplexer of ``intake.table_entry`` (-135.0 ps) and the unregistered ``stat_data``
outputs (-18 to -19.5 ps). Both are RTL changes now in progress.

``make band-cuts``::

    band: worst cut 92.3% at x = 69.83 um, 40 of 725 cuts over 75%
    north strip: worst cut 94.8% at x = 209.47 um, 21 of 725 cuts over 75%
    south strip: worst cut 62.4% at x = 156.47 um, 0 of 725 cuts over 75%

The band is unchanged in cause (the fill data, see top-02). The north strip overflows
near the centre channel, where it carries the outputs of tiles 0 and 1 eastward. The
specification plans 4.5 um outer strips (272 tracks, 73% for three tiles' outputs), and
the flow had 3 um, so ``TOP_STRIP`` is now 4.5.

``make top-check-floorplan`` passes on this placement (utilization 0.530 with the tiles
counted by their placed cells, supply straps on M8 and M9 allowed above the M7 signal
layers).

Not run: the clock tree, hold at the fast corner, ``shift`` timing and IR drop.
