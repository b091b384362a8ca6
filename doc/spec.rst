Attention score engine
======================

The engine computes attention scores for packed training sequences and turns them
into softmax probabilities as they are produced. A packed sequence holds up to 65,536
tokens in up to 255 documents, and a token attends only to earlier tokens of its own
document, so the mask is block-diagonal and causal. We hold eight query rows at a time,
one in each of eight score tiles, and broadcast every needed key to all of them. Each
tile forms the MXFP8 dot product of its row with the key, scales it and runs online
softmax, so the neighbouring PV engine receives a probability P and a rescale factor for
every row and key, and the running max and sum of each row when its keys are done.

The engine is built at two levels. ``score_tile`` is hardened once and placed eight
times, and the top ``attn_engine`` holds the scheduler, the buffers with their 15 SRAM
macros, the key broadcast, the output collection and the register ring. It runs at
1.0 GHz on ASAP7. The ports and registers are given in the Interface document, and this
document refers to it by section.

At 32 multiply lanes a key takes two cycles, so the engine does 8 x 64 multiplies every
two cycles, which is 256 MACs a cycle. The key data is 512 bits a key, so the fill
stream carries 256 bits a cycle on average. That is one HBM pseudo-channel of 32 pins at
8.0 Gb/s, and it is why ``core_clk`` is one eighth of the pin rate.

Data and block sizes
--------------------

================== ==================================================================
item               size
================== ==================================================================
head dimension     64 elements, E4M3, in two MX blocks of 32 with one E8M0 scale each
key chunk          one MX block: 256 bits of elements, 8-bit scale, 16-bit position,
                   valid flag
key                two chunks, streamed one after the other
key block          128 keys, one slot of the key buffer
query block        8 consecutive rows, one per tile
sequence           up to 65,536 tokens, so 512 key blocks and 8,192 query blocks
documents          up to 255, in a table of 256 cumulative lengths
query buffer       15 query blocks (120 rows)
key buffer         two slots of one key block each
statistics FIFO    16 rows
================== ==================================================================

The work grows with the square of the document length. A single document of 4,096
tokens has 512 query blocks, and block ``b`` streams keys 0 to ``8b + 7``, so the whole
document streams 1,050,624 keys and takes about 2.1 ms at one key every two cycles. A
sequence of many short documents costs far less, because each query block streams only
the keys of its own documents.

Units
-----

=================== ====== ===========================================================
unit                level  job
=================== ====== ===========================================================
``fill_intake``     top    fill requests, AXI4-Stream receive, echo check, the write
                           bus into the query buffer, table and key buffer
``doc_table``       top    one 256x32 SRAM with the cumulative lengths
``query_buffer``    top    four 256x64 SRAMs, a FIFO of query rows and their scales
``key_buffer``      top    eight 256x64 and two 256x32 SRAMs in two chunk banks, with
                           two key-block slots
``scheduler``       top    descriptor intake, document search, key ranges, slot
                           allocation, fill requests, key issue, query loading, credits
``key_broadcast``   top    key-buffer output register and column registers from the
                           key buffer to the tile pins
``out_collect``     top    P beat assembly, P tags, the statistics FIFO and its output
                           register at the east edge
``ring_node``       top    ring hop and register file on ``ring_clk``, snapshot and
                           status crossings
``score_tile``      tile   row store, masking, dot product, FP32 conversion, scaling,
                           online softmax, P and statistics output
wrappers            both   ``sram_256x64``, ``sram_256x32``, ``clock_gate``,
                           ``sync_bit``, ``reset_sync``
=================== ====== ===========================================================

The scheduler is the one control-heavy unit. The tile is the largest and the one whose
timing decides the lane count. Everything else is storage and wiring.

Schedule
--------

A descriptor names a range of query blocks of one sequence (Interface, section
Descriptor). The scheduler walks the blocks in ascending order and, for each, finds the
documents of its rows, works out the keys that it needs, makes sure those keys are in
the key buffer and issues them one key every two cycles.

Document search
~~~~~~~~~~~~~~~

Every row needs its document start ``start(q)`` (Interface, section Cumulative-length
table). Rows only increase within a descriptor, so the scheduler keeps a table pointer
that walks forward: it advances while the next entry is at or below the row, one table
read a step. The pointer restarts at entry 0 with each descriptor. Over a whole sequence
it takes at most ``doc_count`` steps more than there are rows searched, and the search
for the next block runs while the current block streams.

Key range and pair list
~~~~~~~~~~~~~~~~~~~~~~~

For query block ``b`` the keys visible to any of its rows form one interval, from
``lo = start(8b)`` to the last valid row ``qe``. Every key in it is visible to some row
(a key at or below ``8b`` to row ``8b``, a later one to the row at its own position), so
the pairs of this query block with key blocks ``lo / 128`` to ``qe / 128`` are exactly
the non-empty ones. The scheduler therefore keeps only the two ends of the pair list,
and compaction comes for free: no empty pair is ever visited or issued. The first and
last key blocks of the range are trimmed, so streaming starts at key ``lo`` and ends at
key ``qe``. Keys inside the range that a row must not see are masked in its tile and
give ``P = +0``.

For example, with documents starting at 0, 5 and 300 in a sequence of 350 tokens,
query block 37 (rows 296 to 303) streams keys 5 to 127 of key block 0, all of block 1
and keys 256 to 303 of block 2. Rows 300 to 303 belong to the third document and see
only keys 300 and up. Query block 38 (rows 304 to 311) streams keys 300 to 311 only.

Key-block order and reuse
~~~~~~~~~~~~~~~~~~~~~~~~~

The first query block after a table load takes its key blocks in ascending order, the
next one in descending order, and so on, alternating (Interface, section Score order and
the P port). A query block that is skipped because it has no valid row does not change
the direction. Keys within a key block always stream in ascending order.

Alternating makes the key block at the turn the same for both query blocks, and with
two slots the one before it is usually held as well. A key block is reused, with no
fill, whenever the slot tag matches the block that the next pair needs. The slot tag is
the key-block index with a valid bit. Every table load clears both valid bits, and so
does a core reset, so a block of an earlier sequence never matches. This has the effect
of a sequence number in the tag without its width or its wrap. Without it, a sequence
of 65,536 tokens that ends on key block 0 followed by a new sequence starting at block 0
would reuse stale keys.

P tags
~~~~~~

The PV engine needs to know which query block and which keys each P beat belongs to, and
the alternating order and the trimmed ends make that hard to work out at the far side.
So every pair sends a tag with its query block, its first key, its key count and whether
it is the first or the last pair of its query block (Interface, section P tags). The
pair list already carries the key range, and we add the query block and the key-block
index to each entry of the issue's pair queue. The issue registers the tag together with
the read of the pair's first key, and ``out_collect`` delays it so that it reaches the
port 16 cycles before that key's P beat (section Latency).

Query rows
~~~~~~~~~~

Query rows come in records of one query block (eight rows), requested in block order,
at most four at a time, while the query buffer has room for another. The query buffer holds 15 blocks. Each
address of it is 256 bits across its four macros, a row takes two addresses and the
15 blocks take addresses 0 to 239. The scales (16 bits a row) go into addresses 240 to
247, where a record's 128 bits of scales fill exactly two of the four macros at one
address, so no read-modify-write is needed.

While a query block streams, the scheduler reads the next block's rows and sends them
over the query load bus into the tiles' shadow rows, nine 64-bit words a row (Interface,
section Score tile ports). The swap travels with the first key of the next query block
(``key_first``), so consecutive blocks stream without a gap. A query block with fewer
than 36 keys streams in less than the 72 cycles of the next block's load, and the next
block's first key then waits. This only happens at the start of a document.

Fill path
---------

The fill port is on the west edge, and the SRAMs that it writes are spread along the
band: the query buffer beside the pins, then the table, then the key buffer at the band's
centre. ``fill_intake`` therefore keeps the whole 512-bit beat in one register at the
west edge and sends it east a chunk at a time, on one 256-bit write bus that the query
buffer, the table and the key buffer share. The bus is itself a register at the west
edge, and every SRAM data pin that it reaches is driven straight from it.

=========== ========== ===============================================================
beat        bus cycles what the bus carries, one item a cycle
=========== ========== ===============================================================
key         2          chunk 0 and chunk 1 with their scale, position and valid flag,
                       each in the cycle before its bank is free
query       2 or 3     the two halves of the row, then after rows 3 and 7 the scales
                       of the last four rows
table       16         one 32-bit entry
=========== ========== ===============================================================

The bus carries 256 data bits, 25 bits of key scale, position and flag, an 8-bit
address and five write strobes (key bank 0, key bank 1, query data, query scales, table).
The intake holds one beat at a time and takes the next one in the last bus cycle of the
current one, so it takes at most one beat every two cycles. The exact ``fill_tready``
timing is in the Interface document, section Fill request and fill stream.

A key chunk goes on the bus in the cycle before the stream leaves its bank free, and is
written in the next cycle. Chunk 0 goes out in an even cycle and is written in the odd
cycle after it, while the stream reads bank 1, and chunk 1 the other way round. Even and
odd cycles alternate, so a key beat always leaves in exactly two cycles, whichever chunk
goes first, and the fill keeps up with the stream at one key every two cycles. Both chunks of
a key are written three cycles after its beat is taken, and the slot's fill count moves
on at that same edge, so reads can follow right behind (section Key buffer).

The scales of a query record go into the reserved addresses of the query buffer as one
64-bit word for four rows (section Query rows). The intake keeps the scales of rows 0 to
2 (and 4 to 6) as their beats arrive and sends the word after the second half of row 3
(and 7), on all four lanes of the bus. The query buffer enables only the macro that
holds it. The table beat shifts down by one entry a cycle in its register, so each entry
leaves from the lowest 32 bits and no multiplexer sits between the bus register and the
table SRAM's data pins.

Every request names the sequence that it is for, and every beat echoes that number with
the kind and index. The order of the requests alone does not tell the fetcher where one
sequence ends and the next begins, because two sequences back to back may both ask for
the same key block. The scheduler counts the table loads in two bits, from 0 for the
first one after a core reset. A descriptor is taken only after the previous one
has issued its last key, and by then it has made all its requests, so one count numbers
every request correctly. The intake keeps the number with each outstanding request, and
a beat whose sequence, kind or index echo differs sets ``index_error``. Such a beat starts
a status handshake of its own in the ring node, since the rest of a descriptor's last key
record arrives after the descriptor's end handshake.

Key buffer
----------

The key buffer is banked by chunk. Bank 0 holds chunk 0 of every key in four 256x64
macros (64 elements' bits each) and one 256x32 macro with the chunk's scale, position
and valid flag at the same address. Bank 1 holds chunk 1 in the same way. Addresses 0
to 127 are slot 0 and 128 to 255 are slot 1, and key ``i`` of a block is at address
``128 x slot + i`` in both banks.

The stream reads bank 0 in even cycles and bank 1 in odd cycles, so a key's two chunks
come out on consecutive cycles and each single-ported bank has every other cycle free.
The fill owns those free cycles. A 512-bit key beat comes over the write bus as two
chunk writes on consecutive cycles, each while the stream reads the other bank, so the
fill sustains one key every two cycles, the same rate as the stream. A stream that
pauses resumes on an even cycle.

Reads follow the fill. A stream may read key ``i`` of a slot as soon as both its chunks
have been written, so a block starts streaming when its first key arrives rather than
when the whole record is in. A stream that has caught up with the fill reads a key six
or seven cycles after its beat is taken, since the read waits for an even cycle, so the
key's P beat comes 26 or 27 cycles after the beat (28 or 29 at 16 lanes). Where the fill falls behind, the stream waits and the P
port shows a gap of one or more beats.

A slot is refilled only when every pair still queued that needs the block it holds has
started streaming, and the request goes out at the first read of that block's last
stream. A stream that has started never stalls, and records arrive in order at one key
every two cycles, the rate at which the stream reads, so the fill trails the last read
and never overtakes it. ``fill_tready`` therefore never waits for space. The refill
runs while the other slot streams, and a full key block streams for 256 cycles, so a fetch latency of up to about 250 cycles is hidden. For a single long
document at a fetch latency of 100 cycles, the stream waits for keys only in the first
query block after a table load, before its first key block and wherever query records
are fetched ahead of one of its key blocks.

Statistics credits
------------------

The statistics port can be held off by ``stat_ready``, while the tiles cannot stall, so
``out_collect`` keeps a 16-entry FIFO and the scheduler keeps 16 credits for it. A query
block takes eight credits when its first key issues, and each statistics handshake
returns one. The first key of a query block waits while fewer than eight credits are
left, so rows still inside the tiles are counted and the FIFO never overflows.

Sixteen entries let one query block stream while the previous block's statistics drain.
With eight, every query block would wait about 28 cycles for the previous block's rows to
leave the tiles and the FIFO, even with ``stat_ready`` high.

The FIFO pops into an output register, which drives ``stat_valid`` and ``stat_data``,
whenever that register is empty or being taken. A row in the output register has left
the FIFO but still holds its credit until its handshake, so the count above still
covers every row and the FIFO still never overflows. The register costs a row one cycle
on its way out and nothing in throughput.

Configuration and resets
------------------------

The softmax scale and the status cross between the register ring on ``ring_clk`` and the
core as a snapshot. At each descriptor start the core requests the ring side's image,
the ring side copies its registers into a held image and acknowledges, and the core then
takes the image. Ring writes are therefore never lost or torn, and the first descriptor
after a core reset runs with the current ring settings. When the snapshot's scale differs
from the one in use, the new descriptor's first key waits until the last key of the old
descriptor has left the tiles, which is what keeps ``score_scale`` static at the tile
while keys stream. The register map and the handshake as seen from the ports are in the
Interface document, section Register ring.

The ring side can be reset alone, and then its ``score_scale`` goes back to its default
while the core keeps running. A snapshot taken after that would silently hand the core
the default, and a snapshot requested while ``ring_rst_n`` is held low would never be
acknowledged, so the descriptor would never start. We therefore keep a
``settings_valid`` bit in the status register, set by every write of ``score_scale`` and
cleared only by a ring reset, and send it with the image. The core takes the image's
scale only when the bit is set, and otherwise keeps its own. The core also watches the
ring side's reset through a ``sync_bit``. When the ring side is in reset at a descriptor
start, or goes into reset while the core waits for the acknowledge, the core answers the
snapshot itself with the scale it holds, so the descriptor starts at once. The core
sees the reset end a ring cycle and two or three core cycles after the ring side runs
again, so it keeps any status that falls due while it sees the reset and sends it with
the first handshake after. That handshake comes after every ring reset, so that ``busy``
is right again even for a descriptor that started well before the reset. A handshake
that the reset cuts gives its status back to be sent again, which covers a descriptor
taken in the cycles before the core sees the reset. Descriptor ends therefore cross as a 16-bit count rather than
a flag, because several descriptors can end during one ring reset.

Each reset is synchronized in its own domain, and every register other than those of
``reset_sync`` takes a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. A core reset alone ends all traffic, clears the slot tags, the statistics FIFO and
the credits, and leaves the ring registers as they are. The key fetcher and the PV engine
share ``core_rst_n``, so an unfinished record or request is dropped on both sides. A ring
reset alone leaves the core running with the configuration it holds. The exact outcome at
the ports is in the Interface document, section Resets.

Tile datapath
-------------

Each tile holds an active row and a shadow row. Every key chunk arriving on the broadcast
is masked against the active row, multiplied lane by lane, aligned into one exact
fixed-point sum, converted to FP32 and scaled by both block scales. The two chunk scores
of a key are added, multiplied by ``score_scale``, and passed to the online softmax,
which keeps the running max and sum and produces P and the rescale factor in BF16.

``LANES`` in ``attn_pkg`` sets the number of multipliers. At 32 lanes a chunk is reduced
in one cycle and a key takes two cycles. At 16 lanes a chunk takes two cycles, chunk 1
reaches the tile two cycles after chunk 0 and a key takes four cycles, which halves the
throughput. The numeric result is the same at both lane counts.

At 16 lanes a chunk stays in the tile's input register for two cycles and passes through
the lanes twice, elements 0 to 15 first. The three carry-save rows of the first pass are
held while the second pass reaches the tree register, and the last carry-save levels add
all six, so the exact sum is the one formed at 32 lanes. The chunk's mask, scales and
control enter the tile pipeline with the second pass.

In the top, the issue leaves one key time free after every read. ``key_broadcast`` takes
chunk 1 into its output register in the cycle after chunk 0, as at 32 lanes, because the
fill may write bank 1 in the next cycle and change the SRAM output. It marks chunk 1
valid one cycle later, and the column registers take it then from the output register,
which is not loaded again before the next key's read four cycles after this one. The
fill intake holds a key beat for four cycles and writes its chunks in the first two, so
the fill writes keys no faster than the stream reads them and still trails the read
pointer of a slot's last stream (section Key buffer). Without that pacing the refill of
a slot would overtake its last stream and overwrite keys before they are read.
Everything else works as at 32 lanes. P beats then come at least four cycles apart, and
the engine does 128 MACs a cycle, about half the specification's workload goal.

The delivered design is built at 32 lanes. The 16-lane configuration is run in
simulation only, by ``make lanes-16`` on a copy of the RTL with ``LANES`` set to 16 (both
benches on every case, and the latency check of section Latency).

The 16-lane logic sits in generate branches of its own, and at 32 lanes the RTL
elaborates to exactly the logic that it had before the 16-lane configuration was added.
No signal, register or expression is added outside those branches. Where an instance
needs another input at 16 lanes, a wider existing signal carries it (``valid_in`` in the
tile, ``lane_load`` into ``tile_dot``), and ``tile_dot`` places its 16 lane multipliers
in its own 16-lane branch. We keep to this because synthesis follows the order in which
the front end elaborates the design, and that order changes with every added
declaration. One unused signal in ``score_tile`` gave 26,251 cells at synthesis instead
of 26,023, which would re-place the tile and reopen its timing closure
(``runs/lanes-16-netlist.rst``).

================= ===================================================================
step              work
================= ===================================================================
mask              key flag and key position against the row's document start, row
                  position and row valid bit
multiply          4x4-bit significand products, exponent sums and signs, per lane
align             each product shifted into one exact 41-bit field
reduce            32-input adder tree, exact, 42 bits with the sign
convert           leading-zero count, normalize, round to nearest even to FP32
scale             add both E8M0 exponents, with the overflow and flush rules
combine           FP32 sum of the two chunk scores of a key
softmax scale     FP32 product with ``score_scale``
max               running max ``m`` of the row and its ceiling ``c``, one compare a key
exp2              one exp2 a key, for P, of ``t - c`` (exact, in fixed point)
rescale           ``2^(c_old - c_new)``, an exponent alone
output            P and the rescale factor in BF16, running sum from those values off
                  the P path
================= ===================================================================

The rescale factor needs no exp2, because it is a power of two (see Online softmax). The
tile sends it as a BF16 word with a zero fraction and takes its exponent from the integer
part of ``c - t``. One exp2 a key then serves P. It is taken of ``t - c`` for a key that
leaves the reference as it is, and of ``t - ceil(t)`` for a key that raises the max. Both
differences are formed in one signed fixed-point field with 18 fraction bits and a
sticky bit for the bits of ``t`` below ``2^-18``. Where ``|t|`` or ``|c|`` is 256 or
more, ``c - t`` is formed from the two significands instead. A difference of 126 or less
is then only reachable with equal signs and exponents at most one apart, and every other
case gives ``P = +0`` or ``r = +0``.

The running max with its reference, and the running sum, are the two loops in the tile.
Both must close in one key time, which is two cycles at 32 lanes. The sum is computed
from the BF16 values actually sent, because the PV engine adds up exactly those. An FP32
sum of the unrounded exp2 values gives 0.897 instead of 1 for the normalized output of a
row with rising scores. Since ``r`` is a power of two, ``l x r`` only moves the exponent
of ``l``, and the loop holds one FP32 add of two non-negative values, aligned in its first
cycle and rounded in its second.

Score arithmetic
----------------

The rules below fix the tile's results bit for bit, except for exp2, which has a
stated bound. The reference model (``model.numerics``) implements them.

Formats
~~~~~~~

An E4M3 element has a sign, four exponent bits ``e`` (bias 7) and three mantissa bits
``f``. Its value is ``2^(e-7) x 1.f`` for ``e >= 1`` and ``2^-6 x 0.f`` for ``e = 0``.
The code ``S.1111.111`` is NaN, and there is no infinity. An E8M0 scale ``x`` stands for
``2^(x-127)``, and ``x = 0xFF`` is NaN. BF16 is the upper half of an FP32 word. All FP32
and BF16 results below are rounded to nearest, ties to even. A result whose rounded
magnitude is below ``2^-126`` is flushed to zero of the same sign, so no subnormals are
produced. For example, ``2^-126 x (1 - 2^-25)`` rounds to ``2^-126`` and is kept, while
``2^-126 x (1 - 2^-24)`` needs no rounding and is flushed. A subnormal FP32 input
(``score_scale``) is read as zero of its sign. A result whose rounded magnitude is
``2^128`` or more is an infinity of its sign.

Chunk score
~~~~~~~~~~~

For one chunk (32 elements ``a_j`` of the row and ``b_j`` of the key) each element is
written as an integer significand ``n`` (``8 + f`` for ``e >= 1``, ``f`` for ``e = 0``)
and an exponent ``E = max(e, 1)``, so its value is ``n x 2^(E-10)``. The product of two
elements is ``n_a n_b x 2^(E_a + E_b - 20)``. The products are aligned into one integer

``S = sum_j (+/-) n_a n_b x 2^(E_a + E_b - 2)``

which needs 41 bits of magnitude and a sign, and is exact. The largest case is 32
products of ``14 x 14 x 2^28``. The chunk score is
``c = S x 2^(x_a + x_b - 254 - 18)``, where ``x_a`` is the row's scale of the chunk and
``x_b`` the key's. It is formed by rounding ``S x 2^-18`` to 24 significant bits and then
adding ``x_a + x_b - 254`` to its exponent, with the overflow and flush rules above.
``S = 0`` gives ``+0``. A NaN element on either side or a NaN scale makes ``c`` NaN.

Key score
~~~~~~~~~

``s = c0 + c1`` (FP32 add of the two chunk scores) and ``t = s x score_scale`` (FP32
multiply). The key's score ``t`` is finite, or the key is non-finite (infinity or NaN in
any step). Note that a non-finite step always leaves ``t`` non-finite, so testing ``t``
alone is enough.

Online softmax
~~~~~~~~~~~~~~

Each row holds a running max ``m`` (FP32), an exponent reference ``c``, a running sum
``l`` (FP32) and a NaN flag, set at the first key of each query block to ``m = -inf``,
``c = -inf``, ``l = +0`` and clear. The reference is the integer ``c = ceil(m)``, and P
is taken against ``2^c`` rather than ``2^m``, so that the rescale factor is an exact power
of two. For each key the tile produces P and a rescale factor ``r``, both BF16:

1. A masked key (not visible to the row, see Interface, section Cumulative-length
   table) gives ``P = +0`` and ``r = 1.0`` (0x3F80), and changes nothing.
2. A visible key whose row has its NaN flag set, or whose score is non-finite, sets the
   flag and gives ``P = r = 0x7FC0``.
3. Otherwise ``m_new = max(m, t)`` (``m`` is kept when ``t <= m``, with ``-0 = +0``) and
   ``c_new = ceil(m_new)``, which is ``ceil(t)`` when ``t`` raises the max and ``c``
   otherwise. ``P = exp2(t - c_new)`` and ``r = 2^(c - c_new)``, where ``r = +0`` when
   ``c = -inf`` or ``c - c_new < -126``. Then ``m = m_new`` and ``c = c_new``.
4. ``l = (l x r) + P`` in FP32, two rounded operations, with P and ``r`` the BF16 values
   sent. For a masked key this leaves ``l`` unchanged.

The difference ``t - c`` is exact. It is the real difference, not an FP32 subtraction,
which could round ``2^-100 - 1`` to ``-1``. Because ``c`` is an integer, its bits below
``2^0`` are those of ``t`` alone, and the tile holds them to ``2^-18`` with a sticky bit
for the rest. That decides every result exactly, because exp2 reads 11 fraction bits
and the sticky bit matters only to tell a difference of exactly -126 from one just below.

``exp2(d)`` for ``d <= 0`` is ``+0`` when ``d < -126``. Otherwise it is faithfully
rounded to BF16: ``2^d`` itself when that is a BF16 number (so ``exp2(0) = 1.0``), and
else one of the two BF16 numbers on either side of ``2^d``. This is the whole error bound
(below one BF16 ulp), which the testbench checks.

The reference always fits an FP32 word. A finite ``m`` is below ``2^128`` in magnitude,
every FP32 value of magnitude ``2^23`` or more is already an integer, and below ``2^23``
the ceiling is an integer of at most ``2^23``. So ``c`` is an FP32 number of magnitude at
most ``2^128 - 2^104``, and the tile holds it as one, with a 9-bit two's complement copy
while ``|c| < 256``.

A key that does not raise ``c`` gives ``r = 1.0`` exactly, and since ``r`` is always a
power of two, ``l x r`` is exact except where it flushes to zero. The key that holds the
max has ``t - c`` in ``(-1, 0]``, so its P lies between 0.5 and 1.0. The first visible key
of a row gives ``P = exp2(t - ceil(t))``, ``r = +0`` and ``l = P``, and ``l`` never falls
below one half after that.

As an example, take a row whose scores rise by 0.0025 a key from 0 to 2.56 over 1,025
keys, each one a new max. Against ``2^m`` the rescale factor would be
``exp2(-0.0025) = 0.99827``, which rounds to 1.0 in BF16 (its neighbours are 1.0 and
0.99609), so the first key would keep weight 1 against the last instead of
``2^-2.56 = 0.17``, and the sum would end at 1,025 instead of about 480. With
``c = ceil(m)`` the reference steps to 1, 2 and 3 at keys 1, 401 and 801. Each step
sends ``r = 0.5`` exactly, every other key sends ``r = 1.0``, and every P lies between
0.5 and 1.0. The reference model (``test_slow_rise_over_1025_keys``) ends the row at
``m = 2.56`` (0x4023D70A) and ``l = 353.70`` (0x43B0D9C0), against 353.68 for the exact
sum of ``2^(t - 3)``, and ``353.70 x 2^(3 - 2.56) = 479.8`` against the true max.

The statistics of a row are ``m`` and ``l`` after its last key. The sum is referred to
``2^c`` with ``c = ceil(m)``, not to ``2^m``, so the softmax weight of key ``k`` is
``exp2(t_k - ceil(m)) / l``. That way ``l`` is formed from exactly the values that the PV
engine adds up, and no change of reference adds a rounding. A row with its NaN flag set
sends ``m = l = 0x7FC00000``. A row past the sequence end sees only masked keys and sends
``m = 0xFF800000`` and ``l = 0``.

Floorplan
---------

The floorplan follows the data flow. Keys come in on the west edge, are stored in a
row of SRAMs along the middle of the top, and are broadcast north and south to two rows
of four tiles. P and the statistics leave on the east edge. We call the strip between the
tile rows the band. Descriptors, the ring, the clocks and the resets enter on the north
edge around the centre, and scan on the south edge.

Outlines
~~~~~~~~

The outlines are estimated at 0.115 um2 a cell and fixed from the first synthesis at the
starting utilizations. Tile utilization is tile cells over the tile core. Top
utilization is all standard cells, the tiles' included, plus the SRAM area, over the top
core. The SRAM areas come from the kit's abstracts (``fakeram_256x64`` 16.72 x 42.0 um,
``fakeram7_256x32`` 8.36 x 42.0 um).

================================ ==========================================================
item                             estimate
================================ ==========================================================
tile cells                       28,000 x 0.115 = 3,220 um2
tile core at 58%                 5,550 um2, so 85 x 65 um (58.3%)
tile outline                     87 x 67 um, 1 um around the core for pins
top cells                        18,000 x 0.115 = 2,070 um2
SRAMs                            12 x 702.2 + 3 x 351.1 = 9,480 um2
top area counted                 8 x 3,220 + 2,070 + 9,480 = 37,310 um2
top core at 52%                  71,750 um2
top width                        2 + 4 x 87 + 3 x 10 + 2 = 382 um
top height                       4.5 + 67 + 46 + 67 + 4.5 = 189 um
top core                         382 x 189 = 72,200 um2, 51.7%, aspect 2.0
================================ ==========================================================

The first synthesis of the tile gave 30,112 cells and 3,778 um2 (17% more area than the
estimate), so its core is 92.4 x 70.5 um at 58% and its die 94.4 x 72.6 um
(``runs/tile-01-first-synthesis.rst``). A row of four tiles with three 10 um channels is
then 407.6 um wide, and the top outline is set from the top's own first synthesis by
the same rule.

The tile keeps that outline. With the softmax and sum of section Online softmax it
synthesizes to 29,276 cells and 3,677 um2, and it is 68.7% full after its clock tree.

The top's height is set by the tiles, the outer strips and the band, whose height
comes from the routing budget below. At 52% of the synthesized area with 10.6 um
channels the band came out 52.8 um tall, and its cuts over the key buffer carried 75 to
90% of their tracks (``runs/top-04-chunk-bus.rst``). The outline script therefore fixes
the band at 60 um and takes the width from the area at 52%, so the channels between
the tile columns give up the width instead. The synthesized top counts 2,449 um2 of its
own cells, 9,480 um2 of SRAMs and 8 x 4,019 um2 of tile cells, the standard cells of the
placed tile database that the outline script reads (its clock tree and repairs later add
about 5% more), 44,081 um2 in all. The tile's die is 94.392 x 72.63 um, a whole number
of M3 pitches wide (2,622), so that mirrored tiles keep their pins on the engine's
tracks.

================================ ==========================================================
item                             outline
================================ ==========================================================
core height                      2 x 72.63 + 2 x 4.5 + 60.12 = 214.38 um
core width at 52%                44,081 / 0.52 / 214.38 = 395.4 um
channels                         (395.4 - 4 x 94.39) / 3 = 5.95, so 5.94 um (0.54 um steps)
core                             395.388 x 214.38 um, 52.0%
die                              397.548 x 216.54 um = 86,085 um2, 1.84:1
================================ ==========================================================

The pin ring is 1.08 um wide, four rows. The channels are rounded down to 0.54 um
steps, so the die stays at 86,085 um2, under its 86,100 um2 goal (52% of the counted
area plus the ring), while the counted area grows by up to 177 um2 (22 um2 a tile);
beyond that the channels step to 6.48 um and the die to 86,436 um2, over the goal, so
a larger tile needs the outline rule to hold the die at the goal instead of the
utilization. The outline script prints the die and the utilization it gives.

Placement
~~~~~~~~~

The tiles sit in two rows of four. The north row is R0 in columns 0 and 1 and MY in
columns 2 and 3, and the south row is MX and R180 in the same columns. Every tile then
faces the band, and its input pin group sits at the end of its band-facing edge nearest
the band's centre.

The band is 60 um tall: one row of 15 SRAMs (42 um) with a 9 um strip above and below.
The SRAM pins are all on one edge, so the macros are placed in facing pairs (R0 and MY)
with their pins in a shared channel. From west to east:

#. ``fill_intake`` beside the fill pins.
#. The query buffer, two pairs.
#. ``doc_table``, pins facing east.
#. The key buffer, centred on the band: the lane 0 pair, the lane 1 pair, the pair of
   256x32 side macros, the lane 2 pair and the lane 3 pair. Each pair holds one 64-bit
   lane of bank 0 facing the same lane of bank 1, so a lane's write data and read data
   stay in its own channel. Each lane's output register sits beside its pair.
#. The scheduler, then ``out_collect`` and the P and statistics pins at the east end.

The channels between the tile columns carry wires only: the clock trunk and the north
pins' nets in the centre channel, and the tiles' supply in all three. A soft placement
blockage over each channel, the height of a tile row, keeps the global placement out,
so that the cells that used to gather there (the statistics FIFO in the east channel,
the ring registers in the centre one) sit in the band or the strips, while a repeater
on a wire through a channel can still be legalized in it. ``ring_node`` sits in the
north strip under its pins. Each column register sits beside its column's pin group in
the band.

``out_collect`` is held to the band's east end by a placement region east of the last
SRAM and level with the SRAM row (x from 294 um to the core's edge, y 87 to 129 um on
the current outline). The cells that connect only to ``out_collect``, which are the
inverters that scan swap puts behind each flop's QN, belong to the region as well. The
region guides global placement only. It is released before the placement repair, so
that repair buffers and neighbouring logic can still be legalized in it. Without it the
statistics FIFO's 1,024 flops settle in the band's strips over the key buffer, and every
tile output crosses the band's busiest cuts to reach them. A region over the whole band
height draws the east end's wiring through the strips beside the last SRAM instead,
while level with the SRAM row the wires arrive over the SRAMs on M6 and drop straight
into it.

The fill intake's 512 beat registers take ``fill_tvalid`` through one select gate that
joins it with the intake's ready, and that gate's fanout tree is built by timing-driven
global placement from wherever the gate sits. Its ready input can pull it east to the
intake's handshake control, far from both the pin and the registers, and the path then
runs there and back. Before the placement repair the tree is therefore centred again,
each buffer at the centre of its loads, deepest first, and the gate at the centre of its
buffers, and this is kept only where the worst slack from ``fill_tvalid`` on the
placement's estimate gains.

Every tile output drives a BUFx4f placed beside its pin, so that the long wire to
``out_collect`` hangs on a cell that the repair can size and repeat.

Pins
~~~~

================================== ================ =========================================
pins                               edge             placement
================================== ================ =========================================
top ``fill_*``                     west             beside the band, M4 and M6
top ``p_*``, ``stat_*``            east             beside the band, M4 and M6
top ``core_clk``, ``ring_clk``     north            above the centre channel, M5 and M7
top ``desc_*``, ``ring_*``,        north            30 um either side of the centre, over
resets                                              the inner ends of tiles 1 and 2, M5 and M7
top ``scan_*``                     south            below the centre channel, M5 and M7
tile key, query, control, clock,   band-facing      one group at the end nearest the centre,
``scan_in``, ``scan_en``                            M3, every third track (0.108 um)
tile ``out_*``, ``scan_out``       outer            in the middle of the edge, M3
================================== ================ =========================================

Layers
~~~~~~

The tile routes on M1 to M6 and has its supply pins on M6. Its signal pins are all on
M3, because the die width is a whole number of M3 pitches, so the mirrored copies keep
their pins on the engine's M3 tracks, where M5 pins would fall between them. The top routes signals on M1
to M7 and crosses the tiles on M7 only. M8 and M9 carry power at the top. In ASAP7 the
even layers run east and west, so top signals run along the tile rows only on M2, M4 and
M6, in the band and the outer strips.

Routing budget
~~~~~~~~~~~~~~

Over an SRAM, M1 to M4 are blocked and only M6 runs east and west, which gives
42 / 0.064 = 656 tracks. Outside the macros M2, M4 and M6 give 60.5 tracks a micron
(24.1 + 20.8 + 15.6, after the M2 rails). A cut across the 60 um band therefore has
656 + 18 x 60.5 = 1,745 tracks, and we budget every cut at 75% of its tracks (1,309
wires). The table below counts the buses alone, which was the first estimate, made for
a 46 um band of 898 tracks.

=========================== ===== ===== ===== ===== ===== ===== ====== ======
cut through                 fill  spine query query table ctrl  total  use
                            write       load  buf
=========================== ===== ===== ===== ===== ===== ===== ====== ======
query buffer, first pair    294   0     0     139   0     0     433    48%
query buffer, second pair   294   0     0     128   0     0     422    47%
``doc_table``               291   0     77    0     26    35    429    48%
key buffer, lane 0 pair     227   285   77    0     26    35    650    72%
key buffer, lane 1 pair     163   285   77    0     26    35    586    65%
key buffer, side pair       138   285   77    0     26    35    561    62%
key buffer, lane 2 pair     74    285   77    0     26    35    497    55%
key buffer, lane 3 pair     0     285   77    0     26    35    423    47%
=========================== ===== ===== ===== ===== ===== ===== ====== ======

The buses are the fill write bus (section Fill path: 256 data bits, 25 bits of key scale,
position and flag, 8 address bits and five strobes, 294 wires, of which 291 go on past
the table with the two key strobes), the spine (the 285 tile key inputs), the query load
bus (76 tile inputs and a valid), the query buffer's own read data and control, the table
reads (17 data bits, address and enable) and the static control to the tiles
(``score_scale`` and reset). The table is written from the fill write bus, so no table
wires cross the query buffer. Every lane of the spine must reach both column 0 and
column 3, so all 285 wires cross every cut of the key buffer, whichever way its lanes
are ordered. The first top global route reports the use at each cut. It finds 1,000 to
1,340 wires across the key buffer, well above the buses' 650, because the SRAM pins, the
column registers' local wiring, the clock and the scan chains add to them, and the worst
cuts lie in the pin columns at the SRAMs' edges (``runs/top-05-band.rst``). If a cut goes over 75%, the tiles are
reshaped before anything else, since narrower and taller tiles make the band taller at
the same utilization.

The outer strips carry the tile outputs (66 wires a tile) east to column 3, and from
there down to ``out_collect``, through the channel between columns 2 and 3 or across
tile 3 on M7. A strip's worst cut, beside that channel, carries three tiles' 198 wires.
A 4.5 um strip has 272 tracks, so that is 73%, where a 3 um strip would be at 109%. A
5.94 um channel has 380 vertical tracks (165 on M3, 123 on M5, 92 on M7), so one row's
264 wires would fill 69% of it; M7 over tile 3 adds about 1,300 tracks.

The descriptor, ring and reset pins (132) stand on the north edge over the inner ends
of tiles 1 and 2, 30 um either side of the centre, and reach the band on M7 across the
tiles. Over the centre channel alone they filled every M5 and M7 track, and their wires
spread along the north strip to 112% of its tracks beside the channel. The clock pins
stay over the centre channel, which carries the clock trunk down to the band.

The P tag bus (40 wires) runs from the scheduler east to ``out_collect`` and crosses
none of the band cuts above.

The global route holds back part of each layer for the detailed route: a quarter on M2
and M3, where the cells' pins are, 20% on M4, 15% on M5 and 10% on M6 and M7. M6 over
the SRAM row and M7 over the tiles carry only long straight wires, and with a quarter
held back there the band's M6 gcells over the SRAMs (6 tracks each) kept about 1,000
overflows after 25 congestion iterations (``runs/top-13-channel-blockages.rst``).
In that run the tile outputs came down over the tiles on M7 near their own columns and
ran east inside the band, so the band's worst cut rose to 87.1%.

Clocking
--------

=============== ========== ========================== ==================================
clock           period     shift mode                 domain
=============== ========== ========================== ==================================
``core_clk``    1.0 ns     5.0 ns                     everything but the ring
``ring_clk``    4.0 ns     5.0 ns                     ``ring_node`` registers
=============== ========== ========================== ==================================

The two clocks are asynchronous. Setup uncertainty is 25 ps and hold uncertainty 8 ps on
both, with 5% OCV, at SS 0.63 V 100 C, and hold is checked at FF too.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay from ``core_clk`` at the block pin to any register, tile registers
included, must stay within 595 ps, and the skew within 100 ps, because the PV engine and
the key fetcher hang on the same root. We split it as follows.

========================================== ================== ==================
segment                                    insertion          spread
========================================== ================== ==================
block pin to each tile's clock pin         280 to 300 ps      20 ps
tile clock pin to any tile register        200 to 250 ps      50 ps
block pin to top registers and SRAMs       480 to 550 ps      70 ps
whole engine                               480 to 550 ps      70 ps
========================================== ================== ==================

That leaves 45 ps of insertion reserve and 30 ps of skew reserve. The tile clock pins all
face the band, so one trunk from the north pin down the centre channel and a balanced
spine along the band reach the four column pin groups, each of which feeds the north and
south tile of its column. Columns 1 and 2 are a few microns from the trunk and columns 0
and 3 about 100 um away, so the near branches are delayed to match. The top's own
registers and the SRAM clock pins are balanced to the tiles' mean arrival. A project
script measures insertion and skew flat across both levels.

In the flow the tiles' branch is built by ``flow/attn_engine/post_cts.tcl`` after the
tree builder has clocked the top's registers, clock gates and SRAMs. It is an H-tree in
the band: a root in the key buffer's middle channel at the band's half height, a buffer
in each of the band's strips above it, one in each strip between the clock pins of a
column pair, and a leaf beside each tile's clock pin, so that the eight pins see wires
of one length at every level. The top's clock gates are ICGx4 in LVT, where the
``clock_gate`` wrapper holds ICGx1 in RVT, because each gate drives the root of a tree of
up to 512 registers. Delay buffers then go in front of whichever side is early until
the tile pins lead the top's registers by the tile's own mean insertion (227 ps in the
routed tile). A leaf balance (``flow/attn_engine/leaf_balance.tcl``) delays every leaf
whose sinks come more than 80 ps before the latest sink, the tiles' registers counted at
their pin plus the tile's own insertion, and the two sides' means are matched again.
Each SRAM clock pin hangs on a buffer of its own beside the pin.

The latest sink that the leaf balance works to is held at 585 ps, 10 ps inside the
insertion limit, since every early leaf is brought up to within 80 ps of it. Before
that, a branch whose sinks all come late, and whose latest is after 585 ps, loses the
nearest of the builder's own delay buffers (``delaybuf_*``), and what is still late
gets SLVT clock cells of the same footprint and the strongest buffer on its wire
repeaters. On the placement of commit 287f684 the builder put the key buffer's lane 3
SRAMs at 605 ps behind five such buffers and ended ``spine.column[0]``'s gated tree at
601 ps. With no hold on the ceiling the early leaves were brought up to 525 ps and the
top's registers ended at 551 to 627 ps; with both steps (commit 2db2b34) they lie within
497 to 578 ps on the clock tree's estimate.
A leaf whose sinks span more than 40 um gets one delay buffer for each group within
40 um, because a single buffer at the centre of a wide leaf drives long wires with a
slow edge (``clock_leaf_delay_234``, five intake registers over 75 um, reached 59.95 ps
of clock slew at TT in the release build against the limit of 60 ps).

On the tree's estimate of ``runs/top-12-outline-86k.rst`` every sink, the tiles'
registers included, lies within 529.5 to 611.3 ps at SS. The latest are the statistics
registers of ``out_collect``, which the placer spreads along the outer strips beside the
tile outputs, so their gated trees span the die; they put the tree 16 ps over the
insertion limit before routing. With one clock gate for each tile's 64-bit slice of a
statistics block, so that each gate can sit beside its slice, the tree's latest sink came
37 ps earlier than on the netlist without them (every sink within 488.4 to 569.1 ps,
``runs/top-14-grid-offset.rst``); that netlist's placement filled the band, and the
change is not made yet. Once routed, the previous tree of
``runs/top-10-first-detailed-route.rst`` gave the tile pins 227 to 343 ps, the SRAM clock
pins 474 to 609 ps and the top's registers 416 to 637 ps, over both limits.

The routed tree is finished by the route ECO (``flow/attn_engine/route_eco.tcl``), which
times the detailed route's own extraction. On routed top-14 the top's registers and
SRAMs arrived at 497.4 to 611.6 ps at SS, and the latest were gated branches (the P tag
stages, the issue tags and two query-buffer SRAMs) behind four or six delay buffers that
the builder had put in to match the tile branch. Every clock buffer and gate whose sinks
all lie later than 515 ps, and of which at least one is later than 585 ps, goes to the
SLVT cell of the same footprint. That took 53 cells and brought the latest sink to
589.2 ps without moving a wire. One P port register, 55 um from its leaf buffer behind
two small repeaters, was still later than 585 ps. The ECO gives such repeaters the
strongest buffer. With the repeaters taken out instead, the leaf buffer drove the wire
to the register with 72 ps of slew at TT.

The tiles' registers arrive at their clock pin plus the tile's own mean insertion
(227.3 ps). Flat timing counts the port budgets from the mean over every register, the
tiles' included, while sign-off at the top counts them from the top's own registers, so
the two means must agree for one port budget to hold in both. On routed top-14 the
tiles' mean was 562.0 ps and the top's 531.3 ps. When they differ by more than 10 ps,
the ECO puts every buffer that clocks tile pins alone into SLVT, which took 20 cells and
brought the tiles' mean to 535.8 ps. Leaf drivers whose sinks see more than 65 ps of
slew at SS get the next stronger buffer. All these cells keep their Vt through the
leakage recovery, which leaves every cell on a clock network as it is.

Hold is repaired after the tree with the kit's HB delay cells, which took 2,543 cells
where BUFx2 alone took 4,990, and again after the global route by delay buffers ahead
of the failing endpoints (``flow/attn_engine/hold_fix.tcl``). Two thirds of the misses
after the tree are scan shift paths between registers of different leaves.

The detailed route leaves some nets over the 320 ps slew limit that the resizer rates
as short, because the router took them round the band's crowded cuts (``place9349``
drives two pins 97 um apart through 320 um of wire on top-15), and the nets that the
route ECO itself makes are timed without wires until they are routed. The ECO
therefore works in two rounds. The second extracts the first round's route and gives
each net still over 304 ps the smallest stronger buffer that brings it under, where its
driver is a buffer, or a BUFx6f halfway to its late loads, and then routes again only
those nets and the signal nets of abutting cells. It leaves the clock nets alone. A
repair by the resizer itself rerouted 1,655 nets, which the router then took round the
band (``runs/top-16-make-rebuild.rst``).

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the time left inside
the engine is the period less the budget and the setup uncertainty. Every data port is
registered at its edge, ``stat_data`` and the ``p_tag_*`` fields included. The handshake
outputs ``fill_tready`` and ``desc_ready`` pass through a few gates after their
registers. ``p_valid``, ``p_tag_valid`` and ``stat_valid`` each pass one gate with the
synchronized core reset, which holds them low from the moment the reset pin falls.

================ ============= ========== ===========================================
interface        edge          budget     time left inside
================ ============= ========== ===========================================
fill, fill req.  west          375 ps     600 ps, inputs and outputs
descriptors      north         400 ps     575 ps
P                east          400 ps     575 ps from the port register
statistics       east          415 ps     560 ps, ``stat_ready`` into the FIFO pop and
                                          the output register's load
ring             north         2.0 ns     1,975 ps of the 4 ns ring period
================ ============= ========== ===========================================

At the tile boundary every key, query and control input is driven by a top register
next to the tile's pins, and every output leaves the tile from its output register. The
tile takes 500 ps of input delay and 500 ps of output delay, which leaves the tile 475 ps
from pin to input register and from output register to pin, and leaves the top 500 ps
for the column register's hop and for the outer strips to ``out_collect``.

The tile's timing views give its input pins a capacitance and fixed setup and hold
times, but no slew limit, so neither the top's repairs nor its sign-off look at the
transition that reaches them. On the routed top-15, 232 tile input pins are over the
library's 320 ps at SS, and the query load bus reaches the far tiles with up to
1,039 ps, where the tile's own sign-off drives each input from a BUFx4 with 4 fF
(``runs/top-16-make-rebuild.rst``). Buffering them in the route ECO rerouted too many
nets across the band to be taken, so these nets stay as they are, and the flat timing,
which reads the tiles' netlists, carries their delay.

Crossings
~~~~~~~~~

Only the snapshot, the status and the ring side's reset cross between the clocks. The
snapshot and the status share one handshake, a request from the core and an acknowledge
from the ring side, each through ``sync_bit``. The data is written at least one cycle of
its own clock before the request or acknowledge that announces it changes, and is held
until the handshake completes. Each side first copies the other side's data into
registers of its own clock, enabled by the synchronized request or acknowledge, and only
then uses it. The ring side applies the status to its registers, adding the count of
descriptor ends to the descriptor count, one ring cycle after copying it, and the core takes the
scale and ``settings_valid`` of the image in one copy. The ring side's held copies take no reset,
so that a ring reset never changes the image while the core may be sampling it.

The ring side's reset reaches the core as a ``ring_clk`` register that is high from the
first ring edge in reset to the first edge after it, through a ``sync_bit``. It is high
for at least two ring cycles, so the core always sees it. A ring reset clears the ring
side of the handshake, and the core drops its request within four core cycles of that
register rising, a ring cycle before the ring side, out of reset again, first samples
the request.

A core reset alone can catch the ring side in mid-handshake. The request falls with the
reset, but the ring side needs up to three ring cycles to see that and to drop its
acknowledge. A descriptor taken right after the reset would otherwise see that stale
acknowledge and take the image from before the reset, losing a scale written in between.
After a core reset the core therefore starts no handshake for 24 core cycles (six ring
cycles), which delays the first key of the first descriptor by at most that much.

The constraints bound the data paths of the crossings to one ``core_clk`` period with no
hold check, which keeps them well inside the two synchronizer stages and the writing
cycle.

Power
-----

Static IR drop must stay within 3% on each rail, and the drops of the two levels add,
so we give 0.75% to the tile, measured from its M6 supply pins, and 2.25% to the top,
measured from the bump feed points.

The top's grid is a mesh on M8 and M9, fed from the bumps of section Bump plan. The mesh
reaches the tiles' M6 pins through via stacks on M7, and the SRAMs' M4 supply straps
through stacks from M8. The SRAMs are counted at 2.0 mW for each 256x64 and 1.0 mW for
each 256x32, 27 mW in all, concentrated in the band. The standard cells' power comes
from the activity of the sustained workload run. Each tile instance is counted at the
power of the tile's own sign-off, taken from the tile bench's ``test=workload``, which
streams tile 0's rows of three query blocks of that workload back to back at one key
every two cycles.

Grid
~~~~

================== ============================================ =================================
layer              straps                                       joins
================== ============================================ =================================
M1, M2             0.018 um rails on every row                  M2 to M5 at each strap
M5                 0.216 um pairs every 5.4 um, vertical        M8 by stacks of two rows of cuts
M7 (over tiles)    0.544 um pairs every 10.8 um                 the tiles' M6 pins, and M8
M8                 1.6 um pairs, 1.0 um apart, every 5.5 um     M9
M9                 2.0 um pairs, 3.4 um apart, every 10.8 um    the bumps
M5 (over SRAMs)    0.12 um pairs every 4.32 um                  the SRAMs' M4 bars, and M8
================== ============================================ =================================

The M8 pitch is fitted so that a pair lies in each outer strip, where the strips' M5
straps meet M8. Every via stack from M5 up has a cut pitch of 78 nm, which keeps the V6
and V7 cuts 46 nm apart: the kit's default arrays put them 34 nm apart and broke the
deck's 45 nm V6 spacing 2,484 times on the first routed top.

The tiles' M7 straps are placed by offset from each tile's west edge, and pdngen runs
them on into the outer strips to reach M8. With 18 straps in a 94.4 um tile the offset
can move by about 1.4 um, and the floorplan script picks the value within that range
that keeps the straps of all four columns furthest from the core's M5 straps, whose
stacks in the strips also reach M8. Each strap also stays 0.3 um inside its tile. On
top-13, at a fixed offset of 2.5 um, the last strap of each tile stood 0.18 um past
its east edge, and in column 1 every strap overlapped a core M5 strap, which gave 156
V7 and M7 markers. On the present floorplan the offset is 1.172 um and the nearest
core M5 strap is 0.204 um away.

On that top the drop was 3.51% (VSS) and 2.81% (VDD), worst in the band's standard-cell
channels between the SRAMs, with M8 pairs every 11 um, 0.12 um M5 straps and M9 straps
of 1.6 um. An analysis of that sign-off run with one layer's resistance made ideal at a
time put most of it in the M5 straps and their stacks (VSS 24.6 mV, 14.2 mV with M5
ideal, 17.2 mV with the M5-to-M8 cuts ideal), and little in M8 or M9 (19.6 and 20.0 mV).
VSS is worse because the band's centre line is a bump row where a VDD bump stands over
the worst channel, while the nearest VSS bumps are 25 um away and two of them meet only
one VSS M9 strap. Halving the M8 pitch, so that M5 runs 5.5 um between crossings, took
that analysis to 2.15% (VSS) and 1.79% (VDD), and the wider M9 to 2.10%. The SRAMs' M5
straps are spread to 4.32 um so that the stacks over them, whose M6 landings cost the
band's only east-west layer over an SRAM, stay as many as before. These figures rest on
the SRAMs' typical-only model and are estimates.

Bump plan
~~~~~~~~~

The top's drop is measured from the bumps that the engine expects above it. Each rail's
bumps stand on a square grid of 50 um pitch with 16 um pads, and the VDD and VSS grids
are offset from each other by 25 um in x and in y, so that the two rails alternate on a
25 um checkerboard. The checkerboard is centred on the die, and a bump is kept only
where its pad lies wholly inside the die. M9 is thin, so a single feed point a bump
would crowd the current into one spot. Each bump therefore feeds its rail at three
points on every M9 strap of that rail that runs under its pad, on the pad's centre line
and 6 um either side of it. ``scripts/power_sources.tcl`` finds the straps in the
floorplan database and writes these points into ``signoff/attn_engine.power.toml``
(``make top-power-sources``), so the points follow the outline and the grid.

Threshold voltages and leakage recovery
----------------------------------------

The base implementation closes at 1.0 GHz with flops and clock buffers in LVT, logic in
LVT and RVT, and SLVT only where timing needs it. The route ECO puts the late clock
branches and the tile branch into SLVT (section Insertion delay and skew). A leakage-recovery stage then swaps
cells by slack on the routed database, keeping the footprint and the routing, until each
level has SLVT on at most 28% of its standard cells and RVT on at least 30%, with setup
and hold still met at SS and FF. In a tile that means at most 7,840 SLVT cells and at
least 8,400 RVT cells at the planned size.

The alignment shifters and the adder tree are wide and deep, and RVT swaps there eat
thin setup slack. We keep those stages in the base at 50 ps of setup slack or more, so
that recovery can move them. The Vt-mix and leakage report compares the database before
and after recovery, and both levels sign off the database after it.

Recovery is an ECO on each level's routed database (``make tile-recover``, ``make
top-recover``). One OpenSTA session times the level with its extracted parasitics in
``func`` and ``shift`` at SS and FF, each mode and corner with its own reading of the
constraints, and also in the flow's own constraints, in which the tile times
``scan_en`` at the functional clock. Flops, clock gates and every cell on a clock
network keep their Vt, so the clock tree stays as built. The other SLVT and LVT cells
go up one flavour a round, the cells with the most setup slack first. After each round
the whole level is timed again, and a cell is put back for good when an endpoint falls
under the back end's margins (setup 20 ps, hold 8 ps in the tile and 10 ps at the top),
loses slack where it was already under them, or a pin goes over its slew or capacitance
limit. An R, L and SL cell of one name have the same footprint and pins, so only the
masters change, and the placement, the routing and the extraction stay as signed off.
The flow's final report and GDS step then write the recovered database, netlist,
parasitics and GDS as the flow variant ``recovered``. The top is recovered after the
tile, timed with the recovered tile's views, and merges the recovered tile's GDS.

Scan and clock gating
---------------------

Every register is scanned except the flops inside ``reset_sync``, which need an
asynchronous reset that no ASAP7 scan flop has. Flops are swapped to SDFH and chains are
stitched by location by the project's own script. Chains never mix clock domains, and no
chain ends on a synchronizer's first stage. Each tile has two chains through its own
scan ports, and the top's chains stay under about 1,500 flops. The chain numbering is
given in the Interface document, section Top ports. A project script shifts a pattern
through every chain in simulation.

Register groups that load on an enable are clock-gated through ``clock_gate``, an ASAP7
ICG whose test enable is ``scan_en``, so that every gated register shifts in scan mode.
The main groups are the tiles' shadow rows and active rows, the tile pipeline while no key
is on the bus, the spine and column registers, the statistics FIFO entries, the P port
register and the ring registers.

Latency
-------

The latency from the key buffer's read of a key's chunk 0 to that key's P beat at the
east port is fixed, because the PV engine reads values in lockstep, and it must be at most
22 cycles.

=============== ============================================ ========== ==========
clock edge      register                                     LANES = 32 LANES = 16
=============== ============================================ ========== ==========
0               key buffer samples chunk 0's address         0          0
1               key-buffer output register, band centre      1          1
2               column register                              2          2
3               tile input register                          3          3
chunk 1         tile input register, chunk 1                 4          5
tile output     tile output register                         19         21
east port       ``p_valid`` and ``p_data`` at the port       20         22
=============== ============================================ ========== ==========

The tile's own latency is 16 cycles at 32 lanes (chunk 0 captured at its input register
on edge ``t``, its P beat in the output register on edge ``t + 16``) and 18 at 16 lanes.
Statistics leave the tile output register one cycle after the P beat of a block's last
key, and reach the port through the FIFO and its output register.

The P tag of a pair is registered in the issue on edge -1, together with the read
address of the pair's first key, and must be at the port 16 cycles before that key's P
beat, on edge 4 at 32 lanes and on edge 6 at 16 lanes. ``out_collect`` gives it five
more registers at 32 lanes (seven at 16), which also carry it the 200 um or so from the
scheduler to the east edge. Pairs start at least two cycles apart, because each streams
at least one key, so only the valid bit needs a register every cycle. The 39 field bits
move in hops of two cycles (registers on edges 1 and 3, then the port register on edge
4, and at 16 lanes one more hop on edge 5 and the port register on edge 6), and each hop
is loaded before the one behind it can change. The number of tag registers follows from
the tile latency in ``attn_pkg``, which in turn follows from ``LANES``.

The three top stages are what the broadcast needs. The SRAM output (218 ps after the
edge) is registered beside the buffer, one cycle carries each lane to the column
registers up to about 170 um away, and one cycle takes the key from the column register
into the tile. A fourth top register would give 21 cycles at 32 lanes and 23 at 16 lanes,
which is over the limit.

Inside the tile, the stages are:

============================================================== ========== ==========
registered result                                              LANES = 32 LANES = 16
============================================================== ========== ==========
chunk 0 at the tile input register                             t          t
lane products, exponent sums and mask (second pass at 16)      t + 1      t + 2
carry-save tree, down to three rows                            t + 2      t + 3
exact sum ``S``                                                t + 3      t + 4
normalized sum                                                 t + 4      t + 5
chunk 0 score, rounded and scaled                              t + 5      t + 6
chunk 1 score                                                  t + 6      t + 8
key score sum ``s``                                            t + 9      t + 11
``t``, after the softmax scale                                 t + 11     t + 13
new max and reference                                          t + 12     t + 14
exp2 input and the exponent of the rescale factor              t + 13     t + 15
P and rescale factor in BF16                                   t + 15     t + 17
tile output register                                           t + 16     t + 18
============================================================== ========== ==========

At 16 lanes the first pass of chunk 0 is in the lane registers on edge ``t + 1``, and
chunk 1's second half reaches the lanes three cycles after chunk 0's first half instead
of one, so the key score is ready two cycles later and the tile takes 18
cycles. In ``attn_pkg`` the tile latency is ``KEY_CYCLES + 14``, where ``KEY_CYCLES`` is
a key's time on the broadcast, two cycles at 32 lanes and four at 16. That leaves two
cycles of reserve at 32 lanes and none at 16 lanes.

``make latency`` measures the built configuration in simulation of the whole engine, and
``make lanes-16`` a copy of the RTL at 16 lanes. Both fail unless every P beat comes
exactly the table's number of cycles after its key-buffer read and every P tag exactly
16 cycles before its pair's first beat. At commit c2d00ca they measured 20 and 22
cycles, with all 160 tags of the check's descriptor 16 cycles ahead.
