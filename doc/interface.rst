Interface
=========

This document gives what is seen at the ports of ``attn_engine`` and of ``score_tile``,
and the registers on the ring. It is written so that a testbench can be built from it.
Numeric rules of the score datapath are in the specification (``doc/spec.rst``,
section "Score arithmetic"). All ports are synchronous to the clock named in their
table, sampled on its rising edge.

Top ports
---------

======================= ===== ======= ========= ==========================================
port                    dir   width   clock     meaning
======================= ===== ======= ========= ==========================================
``core_clk``            in    1       -         core clock, 1.0 GHz
``core_rst_n``          in    1       async     core reset, active low
``ring_clk``            in    1       -         ring clock, 250 MHz, asynchronous to core
``ring_rst_n``          in    1       async     ring reset, active low
``fill_tvalid``         in    1       core      fill stream beat valid
``fill_tready``         out   1       core      fill stream beat accepted
``fill_tdata``          in    512     core      fill stream data
``fill_tuser``          in    64      core      fill stream side band
``fill_tlast``          in    1       core      last beat of a record
``fill_req_valid``      out   1       core      fill request valid
``fill_req_ready``      in    1       core      fill request accepted
``fill_req_kind``       out   2       core      record kind (table below)
``fill_req_index``      out   16      core      record index
``fill_req_seq``        out   2       core      sequence number of the record's sequence
``desc_valid``          in    1       core      descriptor valid
``desc_ready``          out   1       core      descriptor accepted
``desc_data``           in    64      core      descriptor
``ring_in_valid``       in    1       ring      ring word valid
``ring_in_data``        in    32      ring      ring word
``ring_out_valid``      out   1       ring      ring word valid
``ring_out_data``       out   32      ring      ring word
``p_valid``             out   1       core      P beat valid
``p_data``              out   256     core      eight P and eight rescale values
``p_tag_valid``         out   1       core      P tag valid, one cycle a pair
``p_tag_query_block``   out   13      core      query block of the pair
``p_tag_key_start``     out   16      core      first key of the pair
``p_tag_key_count``     out   8       core      keys of the pair, 1 to 128
``p_tag_first``         out   1       core      first pair of the query block
``p_tag_last``          out   1       core      last pair of the query block
``stat_valid``          out   1       core      row statistics valid
``stat_ready``          in    1       core      row statistics accepted
``stat_data``           out   64      core      FP32 max and sum of one row
``scan_en``             in    1       both      scan shift enable
``scan_in``             in    24      both      scan chain inputs
``scan_out``            out   24      both      scan chain outputs
======================= ===== ======= ========= ==========================================

A transfer on a valid/ready pair takes place in a cycle where both are high. A source
holds its valid and data until the transfer. ``p_valid`` has no ready and the receiver
must take every beat.

Scan chains 0 to 15 are the tiles' own (tile ``i`` holds chains ``2i`` and ``2i+1``),
chains 16 to 22 run through the top's core_clk registers and chain 23 through its
ring_clk registers. Outside scan shift, ``scan_en`` is held low.

Descriptor
----------

A descriptor starts work on a range of query blocks of one packed sequence. It is taken
when ``desc_valid`` and ``desc_ready`` are both high. ``desc_ready`` is high when no
descriptor is in progress, or when the one in progress has issued its last key. It
rises 21 cycles before the P beat of that key (23 at 16 lanes).

========= ================= =====================================================
bits      field             meaning
========= ================= =====================================================
16:0      ``seq_len``       sequence length in tokens, 1 to 65,536
24:17     ``doc_count``     documents in the table, 1 to 255
37:25     ``qblock_first``  first query block (8 rows a block)
50:38     ``qblock_last``   last query block, at least ``qblock_first``
51        ``load_table``    fetch the cumulative-length table before the first block
63:52     reserved          written as zero, ignored
========= ================= =====================================================

A descriptor with ``load_table`` set starts a new sequence: the table is requested and
written, the slot tags are cleared, and no key block held from before is reused.
A descriptor without it continues the sequence of the table already held, and key
blocks held in the slots may be reused. The first descriptor after a core reset must
set ``load_table``; the engine's behaviour is otherwise undefined. A descriptor whose
blocks are all skipped (section Score order and the P port) ends once its table, if it
loads one, is written, and counts as completed.

Cumulative-length table
-----------------------

Entry ``cu[d]`` (32 bits, values up to 65,536) is the first token of document ``d``.
``cu[0]`` is 0, ``cu[doc_count]`` is ``seq_len`` and the entries never decrease. A
document ``d`` with ``cu[d] = cu[d+1]`` is empty. Entries past ``doc_count`` are not read.

The document start of row ``q`` is ``start(q)``, the largest ``cu[d]`` with
``d < doc_count`` and ``cu[d] <= q``. Key ``k`` is visible to row ``q`` when the row is
valid (``q < seq_len``), the key's valid flag is set, and ``start(q) <= k <= q``.

Fill request and fill stream
----------------------------

The engine asks for one record per request. The fetcher answers requests in order, one
record each, and ends each record with ``fill_tlast`` on its last beat. The engine counts
the beats of each record by its kind and does not read ``fill_tlast``.

Every request names the sequence that it is for. The sequence number counts the
descriptors with ``load_table`` taken since the core reset, modulo 4, so the first one
is sequence 0, and every request of a descriptor (table, query and key) carries its
number. The fetcher numbers the table-loading descriptors that it hands the engine in
the same way and answers each request from the sequence with that number. At most two
sequences have requests outstanding at once, so two bits are enough. The number matters
where one sequence ends and the next begins. For example, when sequence 0 still has key
block 0 to fetch and sequence 1 starts on key block 0 as well, the two requests differ
only in ``fill_req_seq``.

The engine only requests a record that it has room for, so ``fill_tready`` never waits
for space. The engine holds one beat at a time and writes it into its SRAMs over one
256-bit bus, so it takes at most one beat every two cycles. After it takes a beat,
``fill_tready`` is low for one cycle after a key beat, for one cycle after a query beat
(two after rows 3 and 7, which also write the row scales), and for 15 cycles after a table
beat, whose sixteen entries are written one a cycle. While a request is outstanding and
no beat is held, ``fill_tready`` is high. In a build with ``LANES`` = 16 the engine takes
at most one key beat every four cycles, and ``fill_tready`` is low for three cycles after a
key beat (Specification, section Tile datapath).

===== ========= ============ ======= ==========================================
kind  record    index        beats   contents of beat ``i``
===== ========= ============ ======= ==========================================
0     key block key block    128     key ``128 * index + i``
1     query     query block  8       row ``8 * index + i``
2     table     0            16      ``cu[16 * i]`` to ``cu[16 * i + 15]``
===== ========= ============ ======= ==========================================

Beat layout:

=========== ================== ============================================================
record      ``fill_tdata``     ``fill_tuser``
=========== ================== ============================================================
key         element ``j`` of   [15:0] index echo, [17:16] kind echo, [25:18] scale of
            the key at         elements 0-31 (E8M0), [33:26] scale of elements 32-63,
            ``[8j+7:8j]``      [49:34] key position, [50] key valid, [61:51] zero,
                               [63:62] sequence echo
query       element ``j`` of   [15:0] index echo, [17:16] kind echo, [25:18] scale of
            the row at         elements 0-31, [33:26] scale of elements 32-63, [61:34] zero,
            ``[8j+7:8j]``      [63:62] sequence echo
table       ``cu[16i+m]`` at   [15:0] index echo, [17:16] kind echo, [61:18] zero,
            ``[32m+31:32m]``   [63:62] sequence echo
=========== ================== ============================================================

Elements are E4M3 and scales E8M0. The engine uses the key position and valid flag as
given. Every beat echoes the sequence number, kind and index of the request that it
answers. A beat whose sequence, kind or index echo differs from that request is still
written, and sets the sticky ``index_error`` bit of the status register. The bit is set
by the next status handshake, a few ring cycles after the beat, and a core reset before
then drops the error.

Score order and the P port
--------------------------

For each query block ``b`` from ``qblock_first`` to ``qblock_last``, rows ``8b`` to
``8b+7`` are held one per tile (tile ``i`` has row ``8b+i``). Let ``qe`` be the last
valid row, ``min(8b+7, seq_len-1)``, and ``lo = start(8b)``. A block with no valid row
(``8b >= seq_len``) is skipped: no request, no P beat and no statistics. Otherwise keys
``lo`` to ``qe`` are streamed, grouped by key block ``kb = k / 128``. The key blocks
from ``lo / 128`` to ``qe / 128`` are taken in ascending order for the first query block
after a table load and then in alternating direction: descending for the next block,
ascending for the one after. Within a key block the keys always go in ascending order.

Each streamed key gives exactly one P beat, in stream order:

================== ==================================================
``p_data``         meaning
================== ==================================================
[16i+15:16i]       P of tile ``i``'s row for this key (BF16)
[16i+143:16i+128]  rescale factor of tile ``i``'s row (BF16)
================== ==================================================

P beats are at least two cycles apart, or four in a build with ``LANES`` = 16
(Specification, section Tile datapath). A gap appears where the key fill falls behind.

P tags
------

Because the key-block order alternates and the first and last key blocks of a query
block are trimmed, the PV engine cannot work out from the P beats alone which keys and
rows they belong to. The engine therefore sends one tag for every streamed pair, that is
for every query block and key block whose keys are streamed, with the pair's keys
trimmed as in the previous section. The tag names the query block, the position of the
pair's first key and the number of keys streamed for it, and marks the query block's
first and last pair (ports ``p_tag_*``).

A tag is a single cycle of ``p_tag_valid``, exactly 16 core cycles before the P beat of
the pair's first key: a tag in cycle ``n`` belongs to the P beat in cycle ``n + 16``. The
pair's beats carry keys ``p_tag_key_start`` to ``p_tag_key_start + p_tag_key_count - 1``
in that order, and the next pair's beats follow them. Tags come in stream order and at
least two cycles apart (four at 16 lanes). The lead of 16 cycles is the same at both lane
counts.
Note that the tag of the next pair can come while up to eight beats of the current pair
are still to come. After the last P beat of a pair with ``p_tag_last`` set, the rows of
its query block are complete and their statistics follow on the statistics port. Between
tags the ``p_tag_*`` fields hold their last value. ``p_tag_valid`` is low during a core
reset.

For example, take one document of 144 tokens and a descriptor for query blocks 16 and 17
right after its table load. Block 16 (rows 128 to 135) streams keys 0 to 135 in ascending
key-block order, and block 17 (rows 136 to 143) streams keys 0 to 143 in descending
order, so key block 1 comes first. The descriptor gives 280 P beats and four tags
(beats counted from 1):

====== ============= =========== =========== ======= ====== ====================
tag    query block   key start   key count   first   last   first P beat
====== ============= =========== =========== ======= ====== ====================
1      16            0           128         1       0      key 0, beat 1
2      16            128         8           0       1      key 128, beat 129
3      17            128         16          1       0      key 128, beat 137
4      17            0           128         0       1      key 0, beat 153
====== ============= =========== =========== ======= ====== ====================

Row statistics
--------------

After the last key of a query block the eight rows' statistics are sent on the
statistics port, tile 0 first, one row per transfer: ``stat_data[31:0]`` is the row's
running max ``m`` and ``stat_data[63:32]`` its running sum ``l`` (both FP32). The sum is
referred to ``2^ceil(m)``, not to ``2^m``, so the softmax weight of key ``k`` is
``exp2(t_k - ceil(m)) / l``, and ``l`` equals the sum of the P values sent, each scaled by
the rescale factors sent after it. For example, a row whose last maximum is 2.56 ends
with ``l`` about 353.7, which is about 479.8 against ``2^m``. Rows past the
sequence end send ``m = 0xFF800000`` (minus infinity) and ``l = 0``. The port may be
held off by ``stat_ready``. The engine keeps a 16-entry FIFO and eight credits for each
query block in flight, so issue of a block's first key waits until eight entries are free
in the FIFO, counting rows still in the tiles. The FIFO never overflows.

Register ring
-------------

Ring words move on ``ring_clk``. A ring transaction is two valid words, a header and a
payload, one after the other (other cycles may have ``ring_in_valid`` low between them).
Every engine forwards each valid word to ``ring_out`` one ring cycle later. It forwards a
header with its hop count reduced by one (modulo 256). The engine that receives a header
with hop count zero is the target: it writes the payload into the register for a write,
and replaces the payload by the register's value for a read. Header layout: [31:24] hop
count, [23] write, [22:8] zero, [7:0] register address.

====== ================ ====== ============ ==============================================
addr   name             access reset        meaning
====== ================ ====== ============ ==============================================
0x00   ``id``           RO     0x41544E01   engine identity
0x01   ``score_scale``  RW     0x3E38AA3B   FP32 softmax scale, 1/8 times log2 e
0x02   ``status``       RO/W1C 0            [0] busy, [1] ``index_error`` (write 1 to
                                            clear), [2] ``settings_valid``, [31:16]
                                            descriptors completed
====== ================ ====== ============ ==============================================

Reads of other addresses return zero and writes to them are ignored. A write to
``score_scale`` sets ``settings_valid``, and only a ring reset clears it.

Configuration reaches the core as a snapshot. When the core takes a descriptor and the
ring side is out of reset, the core requests the ring side's register image. The ring
side copies ``score_scale`` and ``settings_valid`` into a held image and acknowledges.
The core takes the image's scale only when its ``settings_valid`` is 1, and otherwise
keeps the scale that it holds, which after a core reset is the reset value 0x3E38AA3B. A
ring write that lands during the handshake goes to the register and is taken at the next
descriptor, so writes are never lost or torn. If the snapshot differs from the setting in
use, the first key of the new descriptor waits until the last key of the old one has left
the tiles. Status crosses back by the same handshake, at each descriptor start, at each
descriptor end and after each beat with a wrong echo, so the ``busy`` bit,
``index_error`` and the descriptor count are those of the last handshake. The handshakes
at a descriptor's end and after a wrong echo carry status only and leave the core's
scale as it is.

A ring reset never blocks a descriptor. If the ring side is in reset when a descriptor
starts, or enters reset while the core waits for the acknowledge, the descriptor starts
at once with the scale that the core holds. A ring reset clears the status register, and
a handshake follows the end of every ring reset with ``busy`` as it is then. Status that
falls due while the ring side is in reset goes with that handshake: ``index_error`` if an
error fell due, and one count for every descriptor that ended. Status whose handshake the
reset cuts is sent again then too, while status that reached the register before the
reset is cleared with it. For example, a descriptor taken just after the ring reset ends
reads busy while it streams, and one that ends while ``ring_rst_n`` is low counts 1 once
the reset ends. Until the handshake after the reset reaches the register, about six ring
cycles after the reset ends, ``status`` reads its reset value.

Resets
------

Each reset is asynchronous at its pin, synchronized in its own clock domain (two stages),
and applied synchronously to all other registers of that domain. While a domain is in
reset, or while the other side of a crossing it needs is in reset, its ports accept
nothing: ``fill_tready``, ``fill_req_valid``, ``desc_ready``, ``p_valid``,
``p_tag_valid`` and ``stat_valid`` are low during a core reset, and ``ring_out_valid`` is
low during a ring reset.

A core reset alone ends all traffic. Records and requests in progress are dropped, and
the fetcher and the PV engine are reset with the engine (they share ``core_rst_n``).
The slot tags, the statistics FIFO and the credits are cleared. Ring registers keep their
values, and the first descriptor after the reset takes the current ring settings. Status
that the core has not yet sent is dropped, so a descriptor end or an index error not yet
in the register is lost, and ``busy`` keeps the value of the last handshake (1 if a
descriptor was in progress) until the next descriptor's handshake.
A ring reset alone sets the ring registers to their reset values, which clears
``settings_valid``, and leaves the core running with the configuration that it holds.
Descriptors keep that configuration until ``score_scale`` is written again (Register
ring). For example, with ``score_scale`` written to 0.25 (0x3E800000) and a descriptor
run, a ring reset alone returns the register to 0x3E38AA3B, and the next descriptor
still runs at 0.25. So does a descriptor taken while ``ring_rst_n`` is held low. The
first descriptor after a new write of 0.5 runs at 0.5.

In the first core cycle after the synchronized core reset ends, ``desc_ready`` is high
and a descriptor offered then is taken. In the first ring cycle after the ring reset
ends, a word on ``ring_in`` is taken and forwarded.

Score tile ports
----------------

=================== ===== ======= ==========================================
port                dir   width   meaning
=================== ===== ======= ==========================================
``core_clk``        in    1       clock
``rst_n``           in    1       synchronous reset from the top, active low
``score_scale``     in    32      FP32 softmax scale, static while keys stream
``key_valid``       in    1       a key chunk is on the bus
``key_chunk``       in    1       0 for elements 0-31, 1 for elements 32-63
``key_data``        in    256     32 E4M3 elements
``key_scale``       in    8       E8M0 scale of the chunk
``key_pos``         in    16      key position
``key_flag``        in    1       key valid
``key_first``       in    1       first key of a query block: swap to the shadow row
``key_last``        in    1       last key of a query block: send statistics after it
``qload_valid``     in    1       query word for this tile's shadow row
``qload_index``     in    4       word index, 0 to 8
``qload_data``      in    64      query word
``out_valid``       out   1       P beat on ``out_data[31:0]``
``out_stat``        out   1       statistics on ``out_data[62:0]``
``out_data``        out   63      P, rescale or statistics
``scan_en``         in    1       scan shift enable
``scan_in``         in    2       scan chain inputs
``scan_out``        out   2       scan chain outputs
=================== ===== ======= ==========================================

A key is two chunks, chunk 0 first, on consecutive cycles at 32 lanes. At 16 lanes the
chunks are two cycles apart with ``key_valid`` low in between, and keys are at least four
cycles apart. ``key_pos``, ``key_flag``, ``key_first`` and ``key_last`` are the same on
both chunks. Query words 0 to 7 hold
elements ``8w`` to ``8w+7`` of the row; word 8 holds [7:0] the scale of elements 0-31,
[15:8] the scale of elements 32-63, [31:16] the row position, [47:32] the document start,
[48] row valid, [63:49] zero. The shadow row becomes active with the chunk 0 that has
``key_first`` set, so all nine words must be loaded at least one cycle before that
chunk is on the pins.

A P beat has P in ``out_data[15:0]``, the rescale factor in ``out_data[31:16]`` and zero
in ``out_data[62:32]``. Between beats ``out_data`` holds its last value, except on the edge
that takes a reset, where it may load a beat or statistics that the reset cancels
(``out_valid`` and ``out_stat`` stay low).
Statistics have ``m`` in ``out_data[31:0]`` and ``l`` in ``out_data[62:32]``, without its
sign bit, since the sum is never negative (the top sends that bit as zero in
``stat_data[63]``). Every tile
fed the same key stream emits its P beats on the same cycles. The tile's latency from
capturing chunk 0 of a key to ``out_valid`` for it is given in the Specification, section
Latency, for both lane counts.
