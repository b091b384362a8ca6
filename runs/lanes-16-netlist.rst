The 16-lane RTL and the 32-lane netlist
=======================================

The 16-lane configuration (``runs/lanes-16-simulation.rst``) was proven equivalent to the
earlier RTL at 32 lanes, but it did not synthesize to the same netlist. ``make
tile-synth`` on commit 822c13c gave 26,159 cell lines in ``1_2_yosys.v`` against 26,023
for commit 4ca90a5, which has the RTL of the routed tile. The routed tile meets setup by
14.7 ps at SS (``runs/tile-07-review-fixes.rst``), so a different netlist at 32 lanes
would have meant placing the tile again and closing its timing anew.

Cause
-----

At 32 lanes the RTL of 822c13c had signals tied to zero (``upper_pass``, ``key_rest``,
``nan_held``), conditionals on ``KEY_CYCLES`` inside expressions, and new wires
(``pass_row``, ``late_data1``, ``key_send``). Synthesis removes that logic, but the netlist
follows the order in which the slang front end builds the design, and the extra
declarations and expressions change that order. We tried single changes on copies of the
RTL of 4ca90a5 and compared the elaborated design (Yosys ``read_slang`` with the flow's
options, ``hierarchy``, ``opt_clean -purge``, ``write_rtlil``, source attributes removed),
and ran the tile synthesis on two of them.

=================================================================== ================= ===============
change at 32 lanes (copy of the RTL of 4ca90a5)                     elaborated design tile cell lines
=================================================================== ================= ===============
none                                                                same              26,023
one unused ``logic`` declared at the end of ``score_tile``          order changed     26,251
``(LANES == 32) ? x : (x | y)`` in the ports of ``tile_dot``        cells renumbered  26,029
statements moved into an ``if (LANES == 32)`` generate branch       same              not run
a ``localparam``, or ``logic [LANE_PASSES-1:0]`` for a 1-bit signal same              not run
``(LANES == 32) ? x : y`` with a bare signal or select for ``y``    same              not run
=================================================================== ================= ===============

The declaration needs no use at all to change the order. A conditional whose unused side
holds an operator takes cell numbers for it, and every later cell of the module is
numbered differently.

Fix
---

Commit c2d00ca keeps every 32-lane statement of 4ca90a5 as it was and puts the 16-lane
logic in generate branches of its own, with its registers declared inside them:

- ``score_tile``: ``valid_in`` is ``LANE_PASSES`` bits wide. At 16 lanes bit 0 is set in
  both cycles of a chunk and bit 1 in the second, and ``chunk_valid[0]`` takes bit
  ``LANE_PASSES - 1``. The ports of ``tile_dot`` are connected as before.
- ``tile_dot``: ``lane_load`` is ``LANE_PASSES`` bits wide. At 16 lanes the lanes are
  placed in the 16-lane branch behind the choice of half, and the tree register has a
  clock gate of its own that opens in both passes. The first pass's rows are rows 3 to 5
  of ``partial_q``.
- ``key_broadcast``: chunk 1 enters the output register in the cycle after chunk 0, as at
  32 lanes, and is marked valid one cycle later. One register bit replaces the 282 that
  held chunk 1 in 822c13c.
- ``fill_intake`` and ``scheduler_issue``: ``key_beat``, ``beat_done`` and ``go`` have one
  assignment for each lane count.

Results
-------

The reference for the tile is commit 4ca90a5. For the top it is 4ca90a5 with commit
d513862 applied (the fill intake's clock gates open on ``fill_tready``), and the same
change was applied to a copy of the RTL of c2d00ca. Both levels ran ``make tile-synth``
and ``make top-synth`` on one thread, the top with the tile views of the signed-off tile.
The netlists were compared with ``diff`` after the ``(* src = ... *)`` lines were removed,
which also compares every instance and net name.

====================================== ============ ============ ============
figure                                 reference    822c13c      c2d00ca
====================================== ============ ============ ============
tile cell lines in ``1_2_yosys.v``     26,023       26,159       26,023
tile diff output, src lines removed    (none)       227,052      0
tile ``1_synth.odb`` sha1              4e30698b     not compared 4e30698b
top cell lines in ``1_2_yosys.v``      12,073       not run      12,073
top diff output, src lines removed     (none)       not run      0
top ``1_synth.odb`` sha1               120c74d8     not compared 120c74d8
====================================== ============ ============ ============

Only the source line numbers differ (2,556 changed lines in the tile netlist and 4,928 in
the top's, all of them ``src`` attributes). The synthesis databases are the same files.
Commit e27a595 (a check on ``LANES``, declarations aligned) gave the same figures at both
levels. Without d513862 the elaborated top of c2d00ca is the same as that of 4ca90a5, but
its synthesis was not run. A second tile synthesis of 4ca90a5 gave the same netlist as
the first, so the flow is repeatable here.

At 16 lanes ``make lanes-16`` passes as before (both benches on every case, 22 cycles and
the P tags 16 cycles ahead). Not run: synthesis at 16 lanes, and an equivalence check
between the 16-lane RTL of 822c13c and that of c2d00ca. The benches are the only check
of the new 16-lane structure.
