Design review
=============

Before design work started, the specification was worked through with concrete cases in
ordinary operation, at limits, errors and mode changes, and against its budgets. Each row
below is a fault that a case showed, the fix now in the specification, and the bench run
or project script that covers it. Bench runs are named by their plusargs. A change to the
architecture later gets the same treatment and a new row.

Rows R11 to R16 come from a second reading of the specification, again with worked cases
and no simulation, after the RTL existed. Each was then shown on the design by the test
named in its last column, and R16 turned up while fixing R15.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each key bank held a whole key block, so the next block could be requested only
       once a bank was free, and had to be written completely (256 cycles) before it
       streamed. Every fetched block then stalled the stream by the fetch latency. For one
       long document at a latency of 100 cycles this gave about 184 MACs a cycle against
       256.
     - serious
     - The key buffer is banked by chunk with two slots. The fill writes in the cycles
       that the stream leaves free, reads follow right behind the fill, and a slot is
       refilled while the other one streams (Specification, section Key buffer).
     - ``test=workload``: a long document with the fetcher answering after 100 cycles,
       ``bench_macs_per_cycle`` at least 250
   * - R2
     - Reuse compared the key-block index alone. After a sequence of 65,536 tokens ends on
       key block 0, the next sequence's first query blocks reused the old keys and gave
       wrong P and statistics with no error.
     - serious
     - Every table load and every core reset invalidates both slot tags, which has the
       effect of a sequence number in the tag (Specification, section Key-block order
       and reuse).
     - ``test=two_sequences``: two sequences back to back, the second starting on the key
       block that the first ended on
   * - R3
     - Ring writes held until a descriptor boundary could be overwritten or torn by a
       second write. After a core reset alone the core ran on reset defaults while the
       ring showed the programmed values.
     - serious
     - Configuration crosses as a snapshot that the core requests at each descriptor
       start, and a changed setting waits for the tiles to drain (Specification, section
       Configuration and resets).
     - ``test=ring_snapshot``: ring writes during a busy descriptor, and a core reset
       alone followed by a descriptor
   * - R4
     - A core reset in the middle of a record left the fetcher holding ``fill_tvalid`` on
       a stale beat. After the restart, stale table beats passed the index check and were
       written as the new table, and the real record then arrived unrequested, which
       corrupted the table or deadlocked the fill.
     - serious
     - The key fetcher and the PV engine share ``core_rst_n``, and a core reset drops
       every record and request in progress on both sides (Interface, section Resets).
       The testbench resets its fetcher model with the engine.
     - ``test=core_reset``: a core reset in the middle of a table record and in the middle
       of a key record, each followed by a full descriptor
   * - R5
     - With ``stat_ready`` low, the check for room in the statistics FIFO left out rows
       still in the tiles. Query blocks 0 to 2 all issued, and block 2's eight rows reached
       a full FIFO and were lost, since the tiles cannot stall.
     - serious
     - Credits: a query block takes eight when its first key issues, each statistics
       handshake returns one, and the FIFO is 16 deep (Specification, section Statistics
       credits).
     - ``test=stat_backpressure``: ``stat_ready`` held low over several query blocks,
       then released, and every row's statistics arrive
   * - R6
     - The latency table left out the hop from the column register into the tile. The
       real count was 21 cycles at 32 lanes with one in reserve, and 23 at 16 lanes, over
       the limit of 22.
     - serious
     - One top register fewer, with the key-buffer output register feeding the column
       registers directly: 20 cycles at 32 lanes and 22 at 16 lanes (Specification,
       section Latency).
     - ``make latency`` on the built configuration (20 cycles) and ``make lanes-16`` on
       a copy at 16 lanes (22 cycles), each with the P tags 16 cycles ahead
   * - R7
     - The running sum added the FP32 exp2 results while the PV engine adds the BF16 P and
       rescale values. For a row with rising scores the normalized output came to 0.897
       instead of 1.
     - serious
     - The sum is accumulated in FP32 from exactly the BF16 values sent on the P port
       (Specification, section Online softmax, rule 4).
     - ``test=rising_scores``: a row with rising scores, where the model and the bench
       check the sum against the BF16 values sent
   * - R8
     - The outline did not hold the tile row (4 x 88 + 3 x 10 = 382 um in a top 380 um
       wide), and top utilization was not defined, so 52% meant either about 72,000 or
       110,000 um2 of core.
     - serious
     - Top utilization is all standard cells, the tiles' included, plus SRAM area, over
       the top core. The estimates were redone from that, and the outlines are set from
       the first synthesis (Specification, section Outlines).
     - ``make utilization`` at the first placement of each level
   * - R9
     - Over the SRAM row only M6 runs east and west. A cut under tile column 1 needed
       about 804 wires (fill data 288, spine 284, query write 128, query read 64, table 40)
       against about 780 usable tracks.
     - serious
     - Every band cut is budgeted at 75% of its tracks. P runs in the outer strips, the
       tile input pins are grouped toward the band's centre with four tile orientations,
       and the query buffer sits beside the fill pins. If a cut still does not fit, the
       tiles are reshaped first (Specification, section Routing budget).
     - ``make band-cuts``: track use at each band cut from the first top global route,
       with the congestion map
   * - R10
     - With an eight-entry statistics FIFO, issue would stall about 28 cycles between
       query blocks even with ``stat_ready`` high, while the previous block's rows leave
       the tiles and drain.
     - minor
     - The 16-entry FIFO of R5 lets one query block stream while the previous one drains.
     - ``test=workload`` (throughput with ``stat_ready`` high) and
       ``test=stat_backpressure``
   * - R11
     - A row's scaled scores rise by 0.0025 a key over 1,025 keys. Each key is a new
       maximum, so P = 1, and the rescale factor 2^-0.0025 = 0.99827 rounds to BF16 1.0
       (the midpoint below 1.0 is 0.99805). The first key keeps weight 1 instead of
       2^-2.56 = 0.17, and the sum ends at 1,025 instead of about 480, in the tile and in
       the PV engine alike, while every value stays within its per-value bound.
     - serious
     - P and the rescale factor are taken against the integer reference ``c = ceil(m)``:
       P = exp2(t - c) with t - c formed exactly, and the rescale factor
       2^(c_old - c_new) is an exact power of two. The statistics carry the true
       maximum and the sum referred to 2^ceil(m) (Specification, section Online softmax).
     - ``test=rising`` (tile) and ``test=rising_scores`` (top, a 1,025-key row), and the
       model's 1,025-key test
   * - R12
     - One document of 144 tokens: query block 16 streams key blocks 0 then 1, and block
       17 streams 1 then 0, with no gap between them. The P port carried only P and the
       rescale factors, so a PV engine that reads values in ascending order multiplied the
       P of keys 128 to 255 by the values of keys 0 to 127, and could not tell when rows
       128 to 135 were complete.
     - serious
     - ``p_tag_*`` outputs: one tag a streamed pair with its query block, first key and
       key count and first and last flags, exactly 16 cycles before the pair's first P
       beat (Interface, section P tags).
     - the P-tag scoreboard of every top run, with the 144-token document in
       ``test=edge_lengths``
   * - R13
     - The top's 2.25% drop budget counted power for the SRAMs only (27 mW). The tiles are
       macros at the top and came with timing views alone, so about 224,000 of the
       242,000 cells drew no current in the top's analysis, and both levels could meet
       their budgets while a tile cell saw more than 3%.
     - serious
     - The top's drop analysis counts each tile instance with the power of the tile's own
       sign-off run, drawn at the tile's M6 supply pins (Specification, section Power).
       That power comes from the tile's ``test=workload`` run, the tile's share of the
       engine's sustained workload.
     - the top's sign-off ``power`` and ``ir`` checks, whose macro power includes the eight
       tiles
   * - R14
     - Fill requests did not name their sequence. With sequence A on its last query block
       and key blocks 300 down to 0 still to fetch, the engine may request sequence B's
       table and first query rows early. A fetcher that switched sequence at the table
       request returned B's keys for A, and one that switched later had no event marking
       B's first key request. The index echo matched either way.
     - serious
     - ``fill_req_seq`` on every request, the count of table-loading descriptors since the
       core reset modulo 4, echoed in ``fill_tuser[63:62]`` and checked like the index
       (Interface, section Fill request and fill stream).
     - ``test=two_sequences``: the next sequence's table and query requests go out while
       the fetcher still owes the last key record, the fetcher answers by sequence
       number, and one beat with a wrong sequence echo must set ``index_error``
   * - R15
     - The softmax scale is set to 0.25 and descriptor A runs. A ring reset alone returns
       the ring registers to their reset values, and descriptor B silently ran with 0.180
       although the core keeps its configuration through a ring reset. With
       ``ring_rst_n`` held low, the snapshot was never acknowledged and B never started.
     - serious
     - ``settings_valid`` in the status register, set by a write to ``score_scale`` and
       cleared by a ring reset. The core keeps its scale while the bit is clear or the
       ring side is in reset, and never waits for a ring side in reset (Interface,
       section Register ring).
     - ``test=ring_reset``
   * - R16
     - A scale is written just after the ring side has captured its image, then a core
       reset of one cycle, then a descriptor at once. The new descriptor took the
       acknowledge of the handshake cut by the reset, with the stale image.
     - serious
     - After a core reset the core starts no handshake for 24 core cycles, six ring
       cycles (Specification, section Crossings).
     - ``test=ring_snapshot``
   * - R17
     - A cut across the 60 um band has 1,745 tracks, so 75% is 1,309 wires, but the first
       global route of ``runs/top-05-band.rst`` carried up to 1,340 wires over the key
       buffer (76.8%). Raising the band to 61 um would take the channels to 5.40 um, where
       one row's 264 tile outputs fill 76% of a channel, and the die over its goal.
     - serious
     - Not fixed. The band stays at 60 um, since the die goal leaves no height for more.
       The first global route of the new outline has 2 of 694 band cuts over 75% (78.2%
       worst, in an SRAM's M4 pin column, and 76.2%), against 3 (88.0%) before; the
       tiles have not been reshaped. Listed in ``signoff/pending`` (``band_cuts``).
     - ``make band-cuts``, ``runs/top-12-outline-86k.rst``
   * - R18
     - The outline text said the die grows only at about 1,700 um2 more counted area.
       One 0.54 um step of the three channels is 181 um2 of counted area at 52%, and the
       exact channel (5.954 um) reaches 6.48 um after 177 um2 more, with the die then at
       86,436 um2, over the goal.
     - minor
     - The figure corrected (Specification, Outlines), and the limit stated: a larger
       tile needs the outline rule to hold the die instead of the utilization.
     - ``outline.tcl``'s report in the floorplan log
   * - R19
     - The 8 x 4,019 um2 of tile cells follows from none of the tile's stated areas
       (3,778 um2 first synthesis, 3,677 um2 current, 4,465 um2 after the tree), and only
       it gives 52.0%.
     - minor
     - The source named: the standard cells of the placed tile database that the outline
       script reads (Specification, Outlines).
     - ``make top-utilization``
   * - R20
     - The tool's own utilization counts each tile as its 6,856 um2 outline and reads
       78.8%, not the 52% of the measure.
     - minor
     - The measure is the project's own script, which counts the tile's placed cells and
       the SRAMs over the top core (Specification, Outlines); the tool's figure is not used.
     - ``make top-utilization``
   * - R21
     - The band cut table puts no spine wires at the west cuts, but column 0's pin group
       (about 400 pins, x = 51 to 94 um) lies over the second query pair and
       ``doc_table``, so those cuts may carry 105 to 285 more wires.
     - minor
     - The table stays the buses' first estimate; the measured figure at every cut is
       the first global route's (``make band-cuts``), which counts all wires, and it is
       the one held to 75%.
     - ``make band-cuts``
   * - R22
     - The section put the descriptor, ring and reset pins both above the centre channel
       and 30 um either side of the centre, with no layer for the north and south pins.
     - minor
     - Intro and pin table corrected: clocks over the channel, the 132 others over the
       inner tile ends, M5 and M7, scan below the channel.
     - ``make top-check-floorplan`` (pin sides)
   * - R23
     - The M3 alignment of mirrored tiles needs the tile width to be exactly 94.392 um
       (2,622 M3 pitches), which the text rounded to 94.39 and 94.4.
     - minor
     - Exact widths stated (Specification, Outlines); the tile's die in
       ``flow/score_tile/config.mk`` is 94.392 um.
     - ``make tile-check-floorplan``
