attn_engine: ring status after a ring reset, and the top rebuilt on it
======================================================================

Status crosses from the core to the ring's ``status`` register by the snapshot
handshake, at each descriptor start and end. The core learns of a ring reset through
``ring_resetting`` and a ``sync_bit`` (``ring_down``), which stays high for a ring cycle
and two or three core cycles after the ring side already runs again. While it was high
the ring node cleared ``status_dirty``, ``error_pending`` and ``done_pending``, so a
descriptor start or end in that window never reached the register: busy read 0 for a
whole descriptor taken just after power-up or a ring reset, and a descriptor end just
after a ring reset went uncounted.

The fix took four RTL commits, each found by a bench section or by the first look at
a build:

================ ===============================================================================
commit           change to ``rtl/ring_node.sv`` (and ``ring_registers.sv``)
================ ===============================================================================
8bcb8f1          status kept while ``ring_down`` is high and sent with the first handshake after;
                 descriptor ends cross as a 16-bit count, since several can end in one ring reset
018bce5          a handshake that the ring reset cuts (``aborted``) takes its status back
2c86c41          ``status_dirty`` set while ``ring_down`` is high, so a handshake follows every
                 ring reset and ``busy`` is right again after it
05e58be          the count takes ``desc_done`` a cycle late, from a register (``done_event``)
================ ===============================================================================

Bench
-----

The ``ring_reset`` run of the top bench has new sections, each placed on exact ring and
core edges (the ring side leaves reset on the second ring edge after its pin), and each
checking that it landed where it was placed. The sign-off's design check allows twelve
bench runs, which the list already has, so these are sections of ``ring_reset``:

- power-up with the ring pin 0 to 3 core cycles ahead of the core pin, a descriptor two
  cycles after both resets end, busy read 300 cycles later;
- a 3 ns ring reset alone and a descriptor 2, 3 and 4 core cycles after it ends;
- a descriptor whose last key issues 2 to 7 core cycles after the ring reset ends
  (count 1), and two descriptors that end while ``ring_rst_n`` is low (count 2);
- a descriptor taken 0 to 3 cycles after ``ring_rst_n`` falls, whose start handshake the
  reset cuts, at two margins each; a descriptor end and an index error whose end
  handshake the reset cuts;
- a ring reset 20, 40 and 200 cycles into a descriptor (and one of 3 ns), busy read
  after it while the descriptor still streams; a ring reset with the engine idle.

Each group fails on the RTL before the commit that it was written for::

    before 8bcb8f1: fail run/test=ring_reset: BENCH FAIL: ring word out 00000000, expected 00000001 under mask ffffffff
    on 8bcb8f1:     ring word out 00000000, expected 00000001 (16 placements of the cut handshake, each on its own)
    on 018bce5:     ring word out 00000000, expected 00000001 (4 placements of the mid-descriptor reset)

A copy of the RTL that carries descriptor ends as one bit fails only the two-ends
section (it reads 0x00010000). On commit c518144 all 16 bench items pass, the 16-lane
``ring_reset`` run passes, and the function checks pass with the same two mutant
survivors as before (15 and 90, neither in the ring node); coverage 99.1% of lines and
99.4% of branches.

Read in probes and stated in the Interface document (Register ring, Resets) rather than
changed: a core reset drops status that the core has not yet sent and leaves ``busy`` as
the last handshake wrote it, so after a core reset in mid-descriptor ``status`` reads
busy with the engine idle until the next descriptor's handshake; the register reads its
reset value for about six ring cycles after a ring reset, until the handshake after it
arrives; and status that reached the register before a ring reset is cleared with it.

Builds
------

The machine was new at the start of this run, so ``build/`` began empty. The tile came
out as before: ``make tile-views`` wrote the same finish figures as tile-13 (setup
+20.99 ps), and its sign-off run passed again (SIGNOFF PASS, 28 checks; recovered 29).
The top was then built from synthesis by ``make signoff`` five times. The first three
were stopped when the RTL changed under them, the last two in their global route:

========================== ============ ============ ============ ============ ============
clock tree (estimate)      8bcb8f1      018bce5      2c86c41      05e58be      351edf2
========================== ============ ============ ============ ============ ============
scan chains                as stitched  as stitched  as stitched  as stitched  regrouped
latest sink before balance 583.9 ps     592.6 ps     586.8 ps     592.0 ps     584.0 ps
leaf delay buffers         333          110          186          158          336
hold endpoints at FF       (not read)   2,047        1,949        1,790        1,125
hold buffers               1,673        929          1,688        2,633        1,458
setup SS after repair      -5.7 ps      +0.4 ps      -50.2 ps     +15.5 ps     +30.1 ps
hold FF after repair       -6.2 ps      -7.1 ps      -8.7 ps      +4.2 ps      +4.1 ps
top registers              501.5 to     504.0 to     (not read)   497.1 to     500.3 to
                           596.3 ps     592.9 ps                  594.4 ps     590.0 ps
stopped                    global route global route global route global route global route
========================== ============ ============ ============ ============ ============

The netlists differ only in the ring node, yet the hold buffers after the clock tree
range from 929 to 2,633, because the placement, and with it the tree and the scan
order, moves with any change. On 2c86c41 the worst setup path ran from
``control.seq_len`` through the scheduler's ``desc_done`` logic into the new 16-bit
adder of ``ring.done_pending`` (-126.3 ps before repair), which 05e58be removes by
registering ``desc_done`` for the count. The global route of 8bcb8f1 needed 23 of its
30 extra iterations to end without overflow, against 14 on the release build. That of
05e58be did not end: after 30 iterations about 100 gcells still overflowed by one track,
most of them in the gcell row at y = 108 um over the SRAM field and in the column at
x = 201 to 207 um beside the key buffer's scale macro, and the router went on by
dropping the clock's non-default rule net by net. It was stopped::

    congestion-25.rpt: 91 overflowing gcells (first round), 116 (second round)
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk

Scan regroup, tried and taken back
----------------------------------

On 05e58be, 1,503 of the 2,633 hold buffers (all HB4xp67) drove scan inputs. The chains
follow the placement, so neighbours in a chain often hang on different clock gates,
whose trees end up to 90 ps apart. A step after detailed placement (commit 351edf2)
regrouped each stretch of 16 neighbouring flops of a chain by the clock net at their
CLK pin and stitched the SI pins again::

    scan regroup: 8 chains, hops between clock nets 2135 before and 877 after

On the clock tree that followed, 1,125 endpoints missed hold at FF before the repair
(1,790 on 05e58be) and the repair put in 1,458 buffers, with setup +30.1 ps and hold
+4.1 ps after it. But the legalized HPWL rose from 589,680 to 598,820 um, and the global
route did worse, not better: 273 overflowing gcells after 25 iterations (91 on 05e58be),
and 1,024 at iteration 15 of its second round, when it was stopped.

The overflowing gcells of that run name 789 buffer nets. Traced back through their
buffers to the cell that drives them, 601 are the placement repair's own (``place*``)
and only 9 are hold buffers'. Of the placement repair's nets, 190 carry tile outputs
from the BUFx4f beside each tile pin towards the east port registers, 27 ``east.p_data``,
21 ``ring.ring_out_data``, 20 ``east.stat_block`` and 16 ``scan_en``. So the overflow is
the tile outputs crossing the SRAM field to the east side, the same traffic as the
band-cut miss (``signoff/pending``, row ``band_cuts``), and the hold buffers were not its
cause. The regroup was taken back (commit 711fbfe).

The placement repair's buffers on tile outputs sit in the outer strips (100 at y = 0 to
6 um, 149 at y = 204 to 216 um) and in the band's strips (135 at y = 78 to 90 um, 147
at y = 126 to 138 um), and only one in the SRAM field (y = 90 to 126 um). So the
overflowing wires over the field are not drawn there by buffers. They run east over
the SRAMs on M6, the only horizontal layer that crosses the macros, from the channel
between tile columns 1 and 2 (x = 195 to 200 um), where the Specification (Floorplan)
has the outer strips carry the tile outputs east to column 3 first.

What is open
------------

No top has been routed on the ring node's fix. The flow of commit 711fbfe on the RTL of
05e58be reproduces the fourth build, whose global route does not end without
overflow; the cause to work on is the tile-output traffic across the SRAM field at
y = 102 to 108 um and beside the key buffer's scale macros (x = 200 to 207 um). The
route ECO's retry of violations (commit fe01ba6) has not run on a route yet. Function
checks, both CI trials and the tile's whole sign-off passed on this machine; the top's
sign-off was not reached.
