top-19: the top's recovery keeps the tile inputs' edges, and the release run
============================================================================

Cause
-----

On top-18 the flat timing of the two recovered databases failed setup by 12.5 ps at 15
endpoints in ``tile[3]``, all behind the query load bus, while the routed top with the
recovered tile passed (+15.0 ps). The top's recovery had put the two repeaters ahead
of the tile pin into RVT, and the edge at the pin went from 452.6 to 492.2 ps
(``runs/top-18-third-round.rst``). The recovered tile's SS view, which the top's
recovery times against, shows why it did not see this. Every input carries its setup
and hold check as one figure, with no table over the input edge::

    pin("qload_data[63]") {
      ...
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-62.55389");

So an input's setup in the view is the same for a 20 ps and a 500 ps edge, while inside
the tile the slower edge delayed the path from the pin to the register by 40 ps. The
top's timing of such a pin is only as good as its edge is sharp.

Fix
---

The recovery script (``flow/common/vt_recover.tcl``, commit 26d28b2) now takes a
master name and an edge limit. Before its rounds, it finds every input pin of those
instances whose edge at SS is over the limit and takes every cell in the pins' fan-in
out of the candidates, so those paths reach the tiles as the flat timing of the routed
pair timed them. The top's recovery (``make top-recover``) gives it ``score_tile`` and
the library's 320 ps. The tile's own recovery is unchanged, since the tile has no block
instance.

Trial on top-18's routed database
---------------------------------

``make top-recover`` and ``make flat-timing-recovered`` in the main build, on the
routed top of top-18 and the tile of tile-12::

    inputs of score_tile: 207 with an edge over 320 ps, 116 candidates in their fan-in kept
    candidates: 5860 cells in SLVT or LVT; kept: 5080 flops, clock gates and latches, 1316 cells on clock networks
    swaps: L to R 5092, SL to L 123, SL to R 444

    flat timing: PASS func slow setup: worst slack 15.0 ps, 0 failing endpoints
    flat timing: PASS func fast hold: worst slack 2.5 ps, 0 failing endpoints
    flat timing: PASS func slow skew: 87.4 ps, earliest 499.4 ps at intake.beat_last$_DFF_P_/CLK (limit 100)

=========================================  ==========================  ==========================
recovered pair, flat                       top-18 recovery             top-19 recovery
=========================================  ==========================  ==========================
candidates                                 5,976                       5,860 (116 kept)
swaps L to R / SL to L / SL to R           5,162 / 131 / 442           5,092 / 123 / 444
top's own setup at SS, func (recovery)     +20.5 ps                    +20.5 ps
flat setup at SS, func                     -12.5 ps at 15 endpoints    +15.0 ps
flat hold at FF, func                      passes                      +2.5 ps
flat insertion / skew at SS                586.8 ps / 87.4 ps          586.8 ps / 87.4 ps
=========================================  ==========================  ==========================

All four runs of ``make flat-timing-recovered`` passed (``func`` and ``shift``, SS and
FF). The flat setup of the recovered pair is now that of the routed top with the
recovered tile, which is where the 116 kept cells leave it.

What this leaves open
---------------------

The edges themselves are unchanged: 207 tile input pins are still over 320 ps, up to
1,053 ps, and neither level checks them. The fix keeps the recovery from spending slack
that the views cannot show; it does not make the views hold for those edges. The
flat timing of the base pair, which passes, is the check that covers these paths.
