attn_engine: placement on the tile's own views
==============================================

Third top run, on the RTL of commit f36a694 and the flow of commit 40d9cfd with one
congestion round in the first global route (the committed ``groute.tcl`` after it). The
tile's views are those of ``make tile-abstract`` on ``runs/tile-05-placement.rst``. The
run sets ``SCAN_SYNC_FIRST_STAGE=no_synchronizer_match`` on make's command line, since
the stitch script stops on the ring's synchronizers otherwise (``signoff/pending``).

Against ``runs/top-01-first-placement.rst`` it takes the tile's real timing views in
place of an estimated one, gives the scan ports 20% of the period, sets the port drivers
and holds the tiles' constant ``out_data[63]`` by case analysis, since the tile's view
has no arc for it.

=================== ============== ============== =========
stage               setup WNS ps   setup TNS ps   hold ps
=================== ============== ============== =========
placed              +9.5           0              -1.8
first global route  -75.3          -258.1         -4.8
=================== ============== ============== =========

The placed hold miss is a ``p_data`` register behind a tile output before the clock
tree. After the route the worst path runs from ``intake.table_entry`` through a
four-level multiplexer to the table SRAM's ``wd_in[16]``, and the next are the
``stat_data`` outputs (-11 to -18 ps), which leave the FIFO's read multiplexer
unregistered. The outline is 415.7 x 214.4 um (1.94:1 at 52.0% of the synthesized
area); channels are at the 12 um cap because the tile is wider than planned, and the
band takes the rest.

``make band-cuts``::

    band: worst cut 93.7% at x = 69.83 um, 43 of 725 cuts over 75%
    north strip: worst cut 103.4% at x = 213.47 um, 27 of 725 cuts over 75%
    south strip: worst cut 69.1% at x = 156.47 um, 0 of 725 cuts over 75%

The band's over-limit cuts lie from x = 69 to 137 um (the east query-buffer pair, the
table SRAM and the first key pair). M6 over the SRAMs is at about 65%; what overflows is
M2 and M4 in the strips above and below them. About 820 wires from the fill intake and
550 from the query buffer cross x = 69.8 um, because the RTL carries the whole 512-bit
beat to both buffers where the routing budget counted about 416. Writing one 256-bit
chunk a cycle into each buffer is the first fix, before reshaping the tiles.

Not run: the clock tree, hold at the fast corner, ``shift`` timing and IR drop.
