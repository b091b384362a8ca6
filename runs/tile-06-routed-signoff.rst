score_tile: clock tree, route, GDS and the first whole sign-off run
===================================================================

Run 2 of the tile back end (``make tile-cts tile-grt tile-route tile-finish tile-views``,
8 threads) on the placed tile of ``runs/tile-05-placement.rst``, with the back-end
fragment ``flow/score_tile_backend.mk`` committed with this record. Hold margin 8 ps and
setup margin 20 ps in the repairs. At a 15 ps hold margin nearly every scan shift path
took a buffer (2,790 hold buffers, +4.7% area) and setup ended at -50 ps.

=============================== ============ ============
figure                          run 1        run 2 (kept)
=============================== ============ ============
setup at SS after the tree      -10.8 ps     +17.1 ps
setup at SS after global route  -3.9 ps      +19.0 ps
setup at SS after routing       -13.6 ps     +21.0 ps
hold at FF after routing        +4.6 ps      +5.2 ps
hold buffers                    1,750        1,742
global route overflow           0            0
router violations               0            0
cell area                       4,462 um2    4,469 um2
=============================== ============ ============

``signoff run signoff/score_tile.toml`` on run 2 gave SIGNOFF OPEN: 24 checks pass and
``structure``, ``rtl`` and ``record`` are open, each listed in ``signoff/pending``.
Its figures: setup slack +21.0 ps, mean clock insertion 238.2 ps, skew 27.8 ps, port
skew 11.7 ps, clock slew 18.5 ps, static IR drop 0.294% (limit 0.75%), power 12.49 mW.
The DRC deck checked 36 of the die's 80 windows.

The open checks:

- ``structure``: ``out_data[63]`` is constant 0, by design (zero in P beats, and the
  sign of the running sum, which is never negative). It needs an ``[[allow]]`` entry
  with that reason.
- ``rtl``: 124 of 3,282 registers do not pair with the RTL, because synthesis names the
  flops of ``tile_dot``'s unpacked arrays ``product_q`` and ``shift_q`` in two halves
  rather than by lane. Equivalence and gate simulation pass on the same netlist.
  Declaring both arrays packed is the expected fix (not tried).
- ``record``: ``runs/signoff.csv`` has no row yet.

Vt mix before recovery (``make tile-vt-mix``): RVT 71.8%, LVT 18.7%, SLVT 9.5% of 34,538
cells; leakage 343.8 uW at SS and 46.2 uW at TT.

The tightest path, ``key_first`` and ``key_chunk`` to the active row's clock-gate enable,
has about 20 ps left over 45 um of wire. Detailed routing took 51 minutes.
