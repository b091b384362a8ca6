attn_engine: clock leaf balance and hold by delay buffers (trial, stopped at the global route)
=============================================================================================

The placement and clock tree of ``runs/top-10-first-detailed-route.rst`` left the engine's
registers 386.6 to 580.1 ps apart on the placement estimate, and 415.9 to 637.1 ps once
routed, against the 100 ps skew limit and the 595 ps insertion limit, and the routed top
missed hold at up to 202 endpoints. Two scripts were tried on a branch of the flow (not
merged; both are kept in the repository and not sourced by the flow):

- ``flow/attn_engine/leaf_balance.tcl``, run in ``post_cts.tcl`` after the tile/engine
  balance (whose tolerance was raised from 15 to 25 ps, so that it inserted no delay
  buffer). Each clock leaf whose earliest register, SRAM or tile register sink came
  more than 80 ps before the latest got a BUFx4 ahead of its sinks, pass by pass.
- ``flow/attn_engine/hold_fix.tcl``, run at the end of ``groute_repair.tcl``: delay
  buffers ahead of each endpoint under 10 ps of hold slack on the global route's
  estimate, routed in the global route's incremental mode.

Leaf balance
------------

First tries on the top-08 placement found three faults of the script: a leaf looked up
by its timing name was not found in the database (escaped names), fixed by taking the
net from the pin's database object; the latest sink rose by 25 ps a pass (a leaf net that also fed buffers of later leaves delayed them
too), fixed by moving only the clock pins of registers, SRAMs and tiles behind the new
buffer; and a buffer could take its own leaf past the latest, fixed by taking such a
buffer out again. The script as kept then gave, on the placement estimate at SS::

    clock leaf balance: pass 0, sinks from 380.1 to 573.5 ps, 302 leaves before 493.5 ps to delay
    clock leaf balance: pass 5, sinks from 493.6 to 573.5 ps, 0 leaves before 493.5 ps to delay
    clock leaf balance: 564 delay buffers on leaves
    clock arrival: clock tree, tile clock pins: 8 pins, 288.5 to 318.3 ps, mean 305.0 ps
    clock arrival: clock tree, SRAM clock pins: 15 pins, 496.0 to 566.0 ps, mean 515.8 ps
    clock arrival: clock tree, engine registers: 4888 pins, 493.6 to 573.5 ps, mean 512.2 ps

so every sink, tile registers included (pin plus 205.3 to 244.2 ps), lay within 80 ps.
Hold before the tree's repair improved at its worst (-58.4 ps at FF against -112.0) but
not in count (1,612 endpoints at FF against 1,543), and the repair inserted 5,430 hold
buffers against 2,473 without the step.

Hold by delay buffers
---------------------

On the global-route database of top-10 (not leaf-balanced), one pass at a 15 ps margin
put 2,969 BUFx2 ahead of 2,122 endpoints and took hold on the global route's estimate
from -52.1 ps (SS) and -34.3 ps (FF) to -13.3 and -22.6 ps at five endpoints, setup
unchanged (-33.7 ps at the one endpoint that already missed). The first version called
``insert_buffer``, which crashed (SIGFPE in the legalizer, not set up in that session);
the kept version makes the buffers in the database.

Global route with both
----------------------

The leaf-balanced tree, with 3,000 more hold buffers and the 564 leaf buffers, did not
route: after 30 rounds the global route ended with 120 overflows (5 horizontal and 3
vertical at the worst edge) and stopped (GRT-0116), where top-10's route had none. The
hold fix never ran on it.

What follows from it: the leaf balance works on the estimate, but the hold repair after
it has to be held down (the tree's margin, or hold left to the global route's repair)
before it can route; and the estimate is 30 to 60 ps short of the routed clock at the
latest sinks, so the window has to allow for that.
