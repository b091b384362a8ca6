attn_engine: first clock trees and the first back-end global route
==================================================================

First top runs past placement, on the frozen RTL (commit fd7e231) with the routed
tile's views (``runs/tile-07-review-fixes.rst``). Each try below ran ``make top-cts``
or ``make top-route`` from the placement of ``runs/top-05-band.rst``; the flow commits
are named in each row.

The tiles get a clock branch of their own from the clock port (``flow/attn_engine/
post_cts.tcl``): a root BUFx12 at the centre channel, a half buffer over each pair of
columns and a leaf beside each tile clock pin. The builder's trees and that branch are
then balanced so that the tile pins arrive the tile's own mean insertion (227.3 ps,
``make tile-clock-insertion``) before the engine's registers, one BUFx4 at a time after
the clock port.

=========================== ========================================== ====================================
try (flow commit)           what was seen                              what followed
=========================== ========================================== ====================================
SRAMs on leaf nets          query SRAMs 56 um from their leaf, 200 ps  each SRAM on a buffer of its own
(d710fc7)                   late; 5,872 hold buffers, RSZ-0060
SRAMs on own buffers        SRAM clock pins 284 to 547 ps, again       SRAMs back on the builder's tree
(19d0a23)                   RSZ-0060 after 5,875 hold buffers
SRAMs on the builder's      balanced in 3 buffers; 92 hold buffers,    global route
tree (23828be)              hold -58 ps at FF over 65 scan endpoints
global route (23828be)      no overflow after 30 rounds (16 min); its  clock nets on M4 and up, no
                            repair then saw hold -507 ps at the tile   repair on that estimate
                            scan inputs and setup -148 ps at
                            ``east.p_gate``
=========================== ========================================== ====================================

The balance in the third try::

    clock balance: tile pins 235.5 ps + tile tree 227.3 ps against the engine's registers 446.8 ps, gap 16.0 ps
    clock balance: tile pins 206.7 ps + tile tree 227.3 ps against the engine's registers 495.9 ps, gap -61.9 ps
    clock balance: tile pins 232.9 ps + tile tree 227.3 ps against the engine's registers 494.0 ps, gap -33.8 ps
    clock balance: tile pins 258.7 ps + tile tree 227.3 ps against the engine's registers 494.2 ps, gap -8.2 ps
    clock arrival: clock tree, after repair, tile clock pins: 8 pins, 255.7 to 263.8 ps, mean 259.8 ps
    clock arrival: clock tree, after repair, SRAM clock pins: 15 pins, 455.8 to 575.8 ps, mean 513.8 ps
    clock arrival: clock tree, after repair, engine registers: 4888 pins, 408.0 to 557.5 ps, mean 494.5 ps

The tiles' registers therefore sit at about 487 ps against the engine's 494 ps mean, but
the engine's own registers spread over 150 ps: the builder balances the gated trees
under the clock gates against the free one only coarsely. That spread is over the
100 ps skew limit and is the open item of the top's clock tree. The hold buffers of the
first two tries went mostly to scan paths between registers of different gated trees.

In the global route the tile branch's long segments took M2 and M3, since the top
set no lowest clock layer, and the tiles' clock came about 250 ps later than the
placement estimate had it. The repair that followed saw hold -507 ps at the tile scan
inputs over 2,840 endpoints and started to fill the band with hold buffers, so the run
was stopped. The route now keeps clock nets on M4 and up and skips the repair on the
global-route estimate; what remains after detailed route is for the ECO stage.

Fifth try (flow commit 1d573e3 and the two before it): repeaters on the tile branch
(``repair_clock_nets -max_wire_length 50``), and the delay buffers put in at the net
where the branch and the builder's trees split, since the repeaters now stand between
the port and both of them (the fourth try's delay buffers drove nothing, 40 of them)::

    clock balance: the tile branch and the builder's trees split at net10665
    clock balance: tile pins 267.6 ps + tile tree 227.3 ps against the engine's registers 476.2 ps, gap 18.7 ps
    clock balance: tile pins 274.2 ps + tile tree 227.3 ps against the engine's registers 489.1 ps, gap 12.4 ps
    clock arrival: clock tree, after repair, tile clock pins: 8 pins, 237.0 to 312.7 ps, mean 274.5 ps
    clock arrival: clock tree, after repair, SRAM clock pins: 15 pins, 439.3 to 565.3 ps, mean 500.1 ps
    clock arrival: clock tree, after repair, engine registers: 4888 pins, 387.6 to 581.8 ps, mean 490.5 ps
    slack: clock tree, after repair, slow: setup worst 460.7 ps, total 0.0 ps over 0 endpoints; hold worst 11.4 ps, total 0.0 ps over 0 endpoints
    slack: clock tree, after repair, fast: setup worst 680.1 ps, total 0.0 ps over 0 endpoints; hold worst 4.5 ps, total 0.0 ps over 0 endpoints

Setup and hold are met at both corners after the tree, with 2,399 hold buffers. The
engine's registers still spread over 194 ps, and the repeaters spread the tile pins over
76 ps.
