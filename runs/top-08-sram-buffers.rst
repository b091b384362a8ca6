attn_engine: SRAM clock buffers and the repair after the global route
=====================================================================

The top on the frozen RTL (commit fd7e231) with the flow of commit 9882a78: each SRAM
clock pin on a BUFx12 of its own beside the pin, fed from the builder's leaf, and the
repair after the global route restored (clock nets still on M4 and up). This follows
the two causes found in ``runs/top-07-global-route.rst``. The run was still repairing
after its global route when the session ended, so the figures below are those the log
had reached.

The clock tree came out as in the fifth try of ``runs/top-06-clock-tree.rst`` (tile
pins 237.0 to 312.7 ps, engine registers 387.6 to 581.8 ps, SRAM clock pins 456.7 to
574.7 ps at SS), with 73 repeaters on 42 long clock nets and 2,473 hold buffers, after
which setup and hold were met at SS and FF on the placement estimate. The global route
again converged with no overflow::

    Total          4087108       1217900           29.80%             0 /  0 /  0

On the global route's estimate the repair then started from, and reached:

======================== =================== ===================
                         start               after setup repair
======================== =================== ===================
setup, worst endpoint    -203.5 ps           -25.4 ps
setup, failing endpoints 401                 1
======================== =================== ===================

The hold repair started from -52.1 ps at its worst endpoint, 1,130 endpoints and a
total of -3,477 ps.

Against top-07 (hold -721.7 ps, setup TNS -35.6 ns) the SRAM clock buffers removed the
long SRAM clock wires, and the repair removed the long nets behind weak drivers. The
worst setup endpoint left is the enable of the fill intake's data clock gate
(``intake.data_gate.icg/ENA``). The hold repair was running when the session ended.

Not run: the rest of the hold repair, detailed route, GDS, the whole top sign-off run
and flat timing.
