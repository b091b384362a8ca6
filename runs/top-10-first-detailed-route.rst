attn_engine: first detailed route, GDS and whole sign-off run
=============================================================

The top on the frozen RTL (commit fd7e231) with the flow as of commit c0c3937 (the
clock tree of ``runs/top-08-sram-buffers.rst``; the repair after the global route
without hold, ``flow/attn_engine/groute_repair.tcl``; detailed route on 12 threads; no
repair after it), built in one work folder from the placement of top-08 through
``make top-finish``, then ``signoff run signoff/attn_engine.toml --record`` and
``make flat-timing``. The clock tree, global route and detailed route ran on the flow of
commit ea4b6fb, the fill and finish stages on that of f382561; c0c3937 changed only the
comments of those files and dropped a setting that no stage read any more. The tile
views are those of ``runs/tile-07-review-fixes.rst``.

Clock tree
----------

As in top-08 (the builder's tree, the tile branch, each SRAM clock pin on its own
BUFx12, one delay buffer ahead of the builder's trees). On the placement estimate at SS
the tile clock pins arrived at 238.8 to 309.5 ps, the SRAM clock pins at 455.6 to
572.5 ps and the engine's registers at 386.6 to 580.1 ps. The tree's repair inserted
2,473 hold buffers; setup and hold were then met at SS and FF on that estimate.

Global route and its repair
---------------------------

No overflow after 30 rounds (pin access 731 s, route 1,170 s)::

    Total          4087108       1217900           29.80%             0 /  0 /  0

================================= ============================ ============================
on the global route's estimate     before the repair            after it
================================= ============================ ============================
setup, SS                          -67,134.8 ps TNS, 521 ends   -26.3 ps, one endpoint
setup, FF                          -21,645.4 ps TNS, 84 ends    met
hold, SS                           -52.1 ps, 228 endpoints      -52.1 ps, 238 endpoints
hold, FF                           -34.3 ps, 338 endpoints      -34.3 ps, 313 endpoints
================================= ============================ ============================

The design repair took 2,239 s (325 buffers on 213 nets, 38 resized), the setup repair
two minutes (34 buffers, 102 resized, 4 cloned). Hold is not repaired in this flow.

Detailed route
--------------

91 minutes on 12 threads, peak 17.6 GB, no violation left::

    iteration   0      1      2     3    4    5    6
    violations  12922  1943   1380  83   7    7    0

The first fill stage extracted the wires in its hook before writing its database, which
dropped the router's patches: the sign-off then found 13,238 minimum-area faults on M2
and thousands of corner-spacing faults although the router had left none. The hook no
longer extracts (commit f382561). Two naming faults of the clock-tree hooks were found
on the way and are fixed in the same hook: names with backslashes that the SPEF reader
refused (STA-1670), and buffers whose output nets had the buffer's own name, which
Yosys could not read in the final netlist (16 names, 9 nets).

Routed and extracted (the flow's final report)
----------------------------------------------

::

    slack: routed, extracted, slow: setup worst 431.8 ps, total -18.6 ps over 1 endpoints; hold worst -34.4 ps, total -1627.9 ps over 125 endpoints
    slack: routed, extracted, fast: setup worst 655.2 ps, total 0.0 ps over 0 endpoints; hold worst -34.4 ps, total -2351.8 ps over 202 endpoints
    clock arrival: routed, extracted, tile clock pins: 8 pins, 227.4 to 343.2 ps, mean 284.7 ps
    clock arrival: routed, extracted, SRAM clock pins: 15 pins, 473.6 to 608.7 ps, mean 545.4 ps
    clock arrival: routed, extracted, engine registers: 4888 pins, 415.9 to 637.1 ps, mean 533.8 ps

("setup worst" is the first path group's; the total is over all.) Design area
68,346 um2 with the macros, 78% of the core by the flow's count.
The routed clock spreads further than the placement estimate (engine registers 221 ps
against 194 ps), and its latest register is 57 ps later.

Whole sign-off run
------------------

``signoff run signoff/attn_engine.toml --record`` (signoff 1.6d, commit 62c2fe9 with
the pending rows of commit 30f7bee), about 28 minutes, 17 of them DRC::

    N/A    rebuilt      no [[rebuilt]] view is listed
    PASS   lock         2 of 2 items passed, 0 s
    N/A    frozen       the configuration freezes nothing
    N/A    antenna      the kit has no antenna rules
    PASS   placement    4 of 4 items passed, 42 s
    PASS   size         2 of 2 items passed, 55 s
    PASS   grid         7 of 7 items passed, 76 s
    PASS   structure    7 of 7 items passed, 81 s
    PASS   design       14 of 14 items passed, 90 s
    PASS   equiv        6 of 6 items passed, 105 s
    PASS   crossings    6 of 6 items passed, 114 s
    PASS   bench        16 of 16 items passed, 118 s
    PASS   coverage     3 of 3 items passed, 134 s
    PASS   macros       15 of 15 items passed, 149 s
    PASS   parasitics   3 of 3 items passed, 155 s
    OPEN   electrical   7 of 13 items passed, 158 s
    OPEN   slack        35 of 42 items passed, 162 s
    PASS   corners      11 of 11 items passed, 165 s
    PASS   gatesim      24 of 24 items passed, 254 s
    PASS   rtl          6 of 6 items passed, 295 s
    PASS   power        4 of 4 items passed, 312 s
    PASS   routing      6 of 6 items passed, 564 s
    OPEN   ir           0 of 2 items passed, 606 s
    PASS   exceptions   3 of 3 items passed, 606 s
    OPEN   clocks       11 of 16 items passed, 606 s
    PASS   constrained  19 of 19 items passed, 607 s
    PASS   sdc          21 of 21 items passed, 614 s
    PASS   mutants      2 of 2 items passed, 671 s
    PASS   lvs          7 of 7 items passed, 839 s
    OPEN   drc          3 of 4 items passed, 1700 s
    PASS   levels       1 of 1 items passed, 0 s
    PASS   goals        1 of 1 items passed, 0 s
    N/A    faults       no [[fault]] is listed for this run
    N/A    record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN         attn_engine (not signed off): 24 passed; open: ir, drc, slack, cloc

Every failing item is in ``signoff/pending``. The open items:

- slack: setup -26.2 ps at one of 14,185 endpoints at SS (``fill_tvalid`` to
  ``intake.data_gate.icg/ENA``: the gate's clock comes early on the tree and the path
  starts after the 375 ps input budget); hold -34.4 ps at 120 (SS), 145 (TT) and 202
  (FF) of 14,149 endpoints, worst from tile ``out_data`` into ``east.stat_block``, in
  both modes. Paths through the SRAMs are estimates (typical-only views).
- electrical: max slew 0.32 ns exceeded at 256 pins at SS (103 at FF), worst 0.87 ns at
  ``east.stat_block[*].stored[63]/D``, fed by a tile's constant ``out_data[63]``, which
  has no timing arc in the tile's view; the others mostly on tile outputs and spine nets
  along the outer strips.
- clocks: port-register skew 111 ps at SS against 50 ps (85 of 1,041 port registers);
  clock slew 123 ps against 60 ps at TT on 38 of 5,027 clock pins in the fill intake.
- ir: 2.81% on VDD (19.7 mV, at 203.3, 106.7 um) and 3.51% on VSS (24.6 mV, at 169.6,
  108.5 um) against 2.25%, fed at the 324 and 309 points of the 72 bumps a rail
  (``signoff/attn_engine.power.toml``); both in the band. Estimates: the SRAMs' power is
  the configuration's 2.0 and 1.0 mW each.
- drc: 2,484 markers of V6 spacing (45 nm) on 185 of the die's 924 windows, in the
  power grid's via arrays; the likely cause, not yet checked marker by marker, is that
  the top's M5-to-M8 via stacks in ``pdn.tcl`` have no cut pitch. 95,568 markers in 20 rules that stock blocks break too are not judged.

Passed among others: routing rules (after the hook fix above), LVS, equivalence of the
final netlist with the RTL (scan_en = 0), gate-level simulation, crossings, levels (the
tile's own run PASS on the same GDS and RTL), and power: 225.5 mW on the workload with
each tile counted with the 17.06 mW of its own run (an estimate, since the SRAMs'
power is only what their views and the configuration give). Figures written to
``runs/signoff.csv``: setup -26.2 ps, hold -34.4 ps, 29,256 timed endpoints, wire
688,880 um, die 89,137 um2.

Flat timing
-----------

``make flat-timing`` (commit 62c2fe9): the routed top's netlist and SPEF with the routed
tile's netlist and SPEF read into each of the eight tile instances, one mode and corner
a session in OpenSTA, about three minutes each:

====== ====== ====================== ====================== =========== ==========
mode   corner setup                  hold                   insertion   skew
====== ====== ====================== ====================== =========== ==========
func   SS     -46.2 ps, 2 endpoints  -44.5 ps, 150          637.1 ps    221.1 ps
func   FF     +201.7 ps              -38.8 ps, 766          373.9 ps    121.5 ps
shift  SS     +404.4 ps              +26.5 ps               608.7 ps    157.4 ps
shift  FF     +643.6 ps              -0.8 ps, 1             373.9 ps    101.2 ps
====== ====== ====================== ====================== =========== ==========

Limits: insertion 595 ps, skew 100 ps. Flat setup and hold are worse than the
sign-off's, which times the tiles by their views: the worst setup path runs into a
tile. In shift mode 20,553 clock pins have no finite arrival (OpenSTA passes no edge
through a clock gate whose test enable is held at 1), so the shift rows cover the other
10,270; the first run of the script took those pins' -inf as a value and read skew as
infinite, and the script now fails them as one counted item. The latest func-mode
register, ``spine.column[1].pos[12]``, sits behind the builder's repeaters on the far
side of a column gate; the earliest, ``intake.fill_req_seq[0]``, on a short leaf near
the root.

Layout: ``runs/img/attn_engine.png`` (macros and cells; nets hidden to keep it small).
