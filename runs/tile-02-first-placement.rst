score_tile: first placement and the driver fix
==============================================

Runs 2 and 3 of the tile, on the RTL of commit ed2d527, flow through detailed placement
(``make tile-place``, 8 threads, 15 min 25 s with synthesis).

Placement gave 32,062 instances and 4,156 um2 at a utilization of 0.638, with WNS 0 at
the slow corner (ideal clocks, worst setup slack +34.2 ps, hold +6.9 ps). The worst
path ran from ``sum.exponent_sum_q`` to ``out_data`` through 25 cells, and two buffer
trees of fanout 16 and 23 on it cost about 150 ps.

The sign-off tool's early check on that database failed ``sdc``::

    fail driver/func: core_clk, key_chunk ... no set_driving_cell for both edges, min and max
    fail input_delay/func: ... no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns)
    fail load/func ... no [[timing.port]] gives load_ff (the SDC has 4)

The SDC now sets ``BUFx4_ASAP7_75t_L`` on every input, the clock included, except when
the tile's timing views are written, so that ``write_timing_model`` counts no driver
into the arcs. The tile's sign-off configuration gives the port budgets (500 ps in and
out), the driver and a 4 fF load. The early check then passed lock, placement,
exceptions, constrained and sdc.
