attn_engine: a 60 um band
=========================

Second top run on the merged review fixes (RTL of commit 0288a7f, the same as in
``runs/top-04-chunk-bus.rst``), with the flow of commit 553671f: the outline now keeps
the band at least 60 um tall. The tile's views come from the tile placed on the same RTL.

``outline.tcl``::

    outline: top cells 2449 um2, tile cells 4019 um2 each (.../score_tile/base/3_place.odb), SRAMs 9480 um2
    outline: core 409.48 x 214.38 um, die 411.64 x 216.54 um (1.90:1), utilization 50.2%
    outline: channels 10.64 um, band 60.12 um

=================== ============== ============== ========= ==========
stage               setup WNS ps   setup TNS ps   hold ps   overflow
=================== ============== ============== ========= ==========
placed              +138.7         0              -13.9
first global route  +64.0          0              -13.3     29,774
=================== ============== ============== ========= ==========

The worst path after the route is ``p_tag_first`` at the east port (+64.0 ps). The
statistics register that failed in top-04 now meets timing: its placement moved, and
nothing else changed in the RTL. The hold figures are with ideal clocks and are not
judged. The overflow is that of the one-round measuring route, which keeps its
congestion on purpose; the back end's own global route runs the full repair.

``make band-cuts``::

    band: worst cut 88.0% at x = 176.41 um, 3 of 718 cuts over 75%
    north strip: worst cut 50.9% at x = 200.35 um, 0 of 718 cuts over 75%
    south strip: worst cut 55.9% at x = 306.38 um, 0 of 718 cuts over 75%

A cut over an SRAM now has 1,719 free tracks. The three cuts over 75% lie in the key
buffer: 88.0% at x = 176.4 um, which runs through the M4 pin column on the west edge of
``keys.bank1_lane[1]`` (wires into its pins, 511 against 372 M4 tracks), and 75.0 and
78.0% at x = 196 to 200 um over the side pair next to the centre channel, where the spine
turns north and south to the column registers. Every other cut is at 72% or less. The
three stay listed in ``signoff/pending`` until the back end's global route shows whether
they route.

The congestion map of this route, as ``make band-cuts`` draws it, is
``runs/img/band_congestion.png`` (reduced to 16 colours).

Not run: the clock tree, hold at the fast corner, ``shift`` timing and IR drop.
