Both levels at LANES = 16, in simulation only
=============================================

The specification allows 16 multiply lanes a tile, with a key taking four cycles, a
tile latency of 18 cycles and 22 cycles from the key-buffer read to P at the port. We
set ``LANES`` to 16 in a copy of the RTL of commit 6f9dd25 and ran the tile bench and the
latency harness on it. The tile bench failed on P values in all five tile cases, for
example::

    BENCH FAIL: key 9: P 3f66 outside 3f62..3f63 (edge 78, 79000)
    BENCH FAIL: key 0: P 3f35 outside 3f0a..3f0b (edge 35, 36000)

and the harness measured 20 cycles::

    latency_cycles 20
    latency PASS: latency_cycles 20, limit 22, 16640 beats

``LANES`` only set the number of lane multipliers in ``tile_dot``, so at 16 the tile
multiplied elements 0 to 15 of each chunk and dropped the rest, and the pipeline and the
top ran as at 32 lanes. ``TILE_LATENCY`` in the package was already 18 at 16 lanes, so the
P tags would have come 14 cycles ahead of their beats instead of 16. The harness did not
check the tags and passed anything within the limit.

Fix
---

Commit c3311b4 builds the 16-lane configuration that the specification describes
(Tile datapath): two lane passes a chunk with the first pass's carry-save rows held,
the chunk's control entering with the second pass, chunk 1 held one cycle in
``key_broadcast``, and the issue resting one key time after each read. ``TILE_LATENCY``
is now ``KEY_CYCLES + 14``, with ``KEY_CYCLES`` derived from ``LANES``. The tile bench
drives each case line followed by an idle cycle at 16 lanes, and the latency harness
checks every tag's lead and the Latency table's figure for the built ``LANES``.

With that, the tile bench passed at 16 lanes, but the top bench failed 9 of its 12
runs, all on P values in the middle of a descriptor::

    BENCH FAIL: beat 543 tile 0: P 0000 outside 3b22..3b23 (core cycle 2719, 2719000)
    BENCH FAIL: beat 273 tile 2: P 0000 outside 314a..314b (core cycle 1835, 1835000)

A slot is refilled behind the read pointer of its last stream, which holds only while
the fill writes keys no faster than the stream reads them. At 16 lanes the stream reads
one key every four cycles and the fill still wrote one every two, so the refill overtook
the stream and replaced keys before they were read. Commit 4755b3a holds a key beat in
the fill intake for four cycles at 16 lanes, and the top bench expects ``fill_tready``
low for three cycles after a key beat.

Results
-------

================================================ ================== ===============
run (LANES = 16, copy of the RTL)                6f9dd25            822c13c
================================================ ================== ===============
tile bench, 5 cases                              0 pass             5 pass
top bench, 12 runs                               not run            12 pass
key-buffer read to P                             20 cycles          22 cycles
P tags 16 cycles ahead                           not checked        160 of 160
workload throughput (``macs_per_cycle``)         not run            127.19
================================================ ================== ===============

The figures come from ``make lanes-16``. At 32 lanes the RTL of commit 822c13c
elaborates to the same logic as that of 6f9dd25. Yosys read both with ``read_slang``,
ran ``proc``, ``memory``, ``async2sync``, ``flatten`` and ``opt``, and proved them equal
with ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2`` and
``equiv_status -assert``: all 17,645 matched signals of ``score_tile`` and all 143,338 of
``attn_engine`` with its eight tiles. The clock gate was modelled as ``CLK & (ENA | SE)``
and each SRAM macro by the same small register model in both designs, so the check
covers the logic around the macros, not their contents. A one-line change to
``key_broadcast`` (its output valid without chunk 1) was reported unproven by the same
script.
``make latency`` still measures 20 cycles, and the benches of both levels pass in
``signoff --only lock,design,bench`` with 252.73 MACs a cycle as before.

Not run at 16 lanes: synthesis, timing, the flow, mutants and coverage. The
16-lane configuration stays a simulation build, and its timing is unknown.

The synthesized 32-lane netlist of 822c13c still differed from that of 6f9dd25. The RTL
was rebuilt afterwards so that both levels synthesize to the same netlist at 32 lanes
(``runs/lanes-16-netlist.rst``).
