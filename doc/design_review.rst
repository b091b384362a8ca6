Design review
=============

Before design work started, the engine's plan was worked through with concrete cases in
ordinary operation, at limits, errors and mode changes, and against its budgets. Each row
below is a fault that a case showed, the fix now in the specification, and the bench run
or project script that covers it. Bench runs are named by their plusargs. A change to the
architecture later gets the same treatment and a new row.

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
     - ``make latency`` on the built configuration, at most 22 cycles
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
