Integration notes
=================

``attn_engine`` is handed to chip integration as one hard block. It holds eight copies
of the hardened ``score_tile``, whose layout is merged into the engine's GDS, and 15
SRAM macros. The chip sees the engine's ports, two clocks, two resets, a VDD and VSS
mesh on M9 and the scan ports. The ports and their protocols are specified in the
Interface document, and the floorplan and clocking in the specification. These notes
give what the chip team needs besides: the outline and pins, the clock insertion that
the engine adds to the shared root, the port budgets by mode, scan, resets, power, and
the views and how they are built.

Release 1.0 is signed off: one ``make signoff`` from a clean checkout of commit
26d28b2 ended SIGNOFF PASS on every sign-off configuration of both levels, before and
after their leakage recovery, and every project script passed, with the band cuts'
84.5% the one listed miss (``runs/top-19-tile-input-edges.rst``). Unless a figure says
otherwise, the top's figures come from that run and the tile's from
``runs/tile-07-review-fixes.rst`` and ``runs/tile-12-leakage-recovery.rst``, whose
tile the run rebuilt with the same figures. Figures
that involve the SRAMs rest on the kit's typical-only SRAM model and are estimates
(section Estimates).

Views
-----

``make views`` writes the views of both levels into ``build/views/score_tile`` and
``build/views/attn_engine``, from the signed-off routed database of each level.
``make views-tile`` writes the tile's alone. The databases are named by
``VIEWS_TILE_DB`` and ``VIEWS_TOP_DB`` (by default each level's ``6_final.odb``), so a
later stage that replaces a level's database names its own. The views are not kept in
the repository.

=============================== ===============================================================
file                            contents
=============================== ===============================================================
``LEVEL.gds``                   layout, streamed from the database's DEF with the kit's cells;
                                the top's holds the tile's GDS as well, and each SRAM as an
                                empty cell of its name (the kit has no SRAM layout)
``LEVEL.lef``                   abstract with pins and the occupied layers blocked
``LEVEL.v``                     netlist without fill, tap and decap cells; the top instantiates
                                ``score_tile`` and the SRAMs as cells
``LEVEL_ss.spef`` and so on     parasitics of the level's own nets, one file a corner
``LEVEL_func.sdc``,             the constraints of each mode as the timer resolves them on the
``LEVEL_shift.sdc``             routed database (ps and fF)
``LEVEL_ss.lib`` and so on      timing model of each corner, written with ``write_timing_model``
=============================== ===============================================================

======= ============================== =================================================
corner  Liberty of the standard cells  conditions
======= ============================== =================================================
SS      the platform's WC list         0.63 V, 100 C, setup and hold sign-off
TT      the platform's TC list         0.70 V, 25 C, power and clock slew
FF      the platform's BC list         0.77 V, 0 C, hold sign-off
======= ============================== =================================================

The kit comes with one set of extraction rules, so the three SPEF files of a level hold
the same extraction and differ only in their name and date line. The corners differ in
the cell libraries alone. The SRAMs have only a typical view, which stands in at every
corner.

Each SDC is written by ``flow/common/views_sdc.tcl``, which reads the level's
``constraints/LEVEL.sdc`` with the mode fixed on the routed database and its SPEF, and
then writes what the timer holds. The clocks are propagated, and every port delay is
given against the register clock pin nearest the mean clock arrival (``-reference_pin``),
which is how the constraints count port budgets (section Port budgets). The written
files carry no comments; the reason for each exception is in ``constraints/LEVEL.sdc``.

The Liberty views are written by ``flow/score_tile/abstract.tcl``, one corner in each
openroad session, because with several corners loaded the fast view gets the slow
clock-to-output. They are written from the functional SDC above without its
``set_driving_cell`` lines, since ``write_timing_model`` would count the driver into
every arc, and with no source latency. The top's view reads the tile's view of the same
corner. Every input pin of the tile's views carries ``max_transition`` 320 ps, the
limit that the kit's cells give their inputs, since each tile input drives one port
buffer beside its pin. Without it neither the top's repairs nor its sign-off saw the
tile inputs, which the query load bus reached with edges of up to 1,053 ps at SS in the
release build. ``write_timing_model`` leaves the constraints' derates out: the SS view of
either level written from the same SDC without its ``set_timing_derate`` lines is the
same file. The
chip's own OCV derates therefore apply to the views as to any other cell. Each view
also carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on its clock pins
as ``write_timing_model`` derives them. The insertion figures in section Clocks come
from the timing runs instead.

Note that the setup and hold checks on a view's input pins are single figures, which
do not change with the edge at the pin. They hold for an edge like that of the
constraints' ``BUFx4_ASAP7_75t_L`` driver, and a slower edge costs delay inside the
block that the view does not show. The chip should therefore drive the engine's inputs
with edges well inside the library's 320 ps limit. Inside the engine the top drives 207
tile input pins with edges over 320 ps (up to 1,053 ps at SS on the query load bus),
so those paths are judged by the flat timing of both levels, not by the tile's view,
and the top's leakage recovery leaves their fan-in at its Vt
(``runs/top-19-tile-input-edges.rst``).

The views were built inside the release run's ``make signoff`` from each level's
recovered database (``recovered/6_final.odb``, the default of ``VIEWS_TILE_DB`` and
``VIEWS_TOP_DB``). An earlier build from the databases of
``runs/tile-07-review-fixes.rst`` and ``runs/top-10-first-detailed-route.rst`` (commit
6025d56) was compared with the flow's own files: the views' DEF, netlist and SPEF
(apart from its date line) were the same files, the GDS had the same number of shapes
on every layer, and the tile's LEF and Liberty views were those that ``make
tile-abstract`` writes, apart from the library names. That comparison was not repeated
on the present build. ``make views`` took about 10 minutes on two threads, of which
about 48 s for each of the top's Liberty views. The tiles enter those as their own
views, so the top is timed with its own 27,350 cells and its 23 macros rather than
flat.

Outline and pins
----------------

The tables below are written by ``make integration-tables`` (``scripts/integration_tables.tcl``)
from the same databases as the views. Positions are pin centres along the edge,
counted from the die's south-west corner. Every top signal pin sits on the die edge,
on M4 or M6 at the west and east edges and on M5 or M7 at the north and south edges.
The top routes signals on M2 to M7 and its grid on M8 and M9, and its LEF blocks M1 to
M9 over the whole die, so no chip wiring can cross the engine. Note that the top's
outline is that of the routed database named in the tables' first line.

.. include:: integration/attn_engine.inc

The tile is placed inside the engine only. Its pins are all on M3, and its supply pins
are M6 straps, which the engine's mesh reaches through via stacks on M7.

.. include:: integration/score_tile.inc

Clocks
------

================ ======= ============ ========== ======================================
pin              edge    functional   shift      registers
================ ======= ============ ========== ======================================
``core_clk``     north   1.0 ns       5.0 ns     everything but the ring, the tiles' too
``ring_clk``     north   4.0 ns       5.0 ns     the ring hop and register file
================ ======= ============ ========== ======================================

The two clocks are asynchronous to each other. ``core_clk`` hangs on the same root as
the PV engine and the key fetcher, and the specification limits its insertion from the
block pin to any register, tile registers included, to 595 ps, with 100 ps of skew
(Specification, Clocking, Insertion delay and skew). The routed engine gives the root
the following at SS, from the route ECO's timing of the routed tree and from ``make
flat-timing`` in the release run, which times both levels flat with the tiles' own
netlist and SPEF. Both take the constraints' ``BUFx4_ASAP7_75t_L`` as the clock pin's
driver.

=============================================== ======================= =================
point                                           arrival at SS           source
=============================================== ======================= =================
the top's own registers and SRAM clock pins     497.5 to 581.9 ps,      route ECO, first round
                                                mean 531.4 ps
the tiles' registers, counted at their clock    mean 535.8 ps           route ECO, first round
pin plus the tile's own mean insertion
tile registers, from the tile's clock pin       205.3 to 244.2 ps,      ``make tile-clock-insertion``
                                                mean 227.3 ps           (tile-07)
every register, flat across both levels         499.4 to 586.7 ps,      ``make flat-timing``
                                                skew 87.3 ps
=============================================== ======================= =================

Flat across both levels the latest register is 586.7 ps at SS and 364.6 ps at FF, and
the skew is 87.3 ps at SS and 67.7 ps at FF, within both limits in ``func`` and
``shift``. The port budgets below count from the mean clock arrival at the engine's
registers, which the constraints measure on the routed tree. The chip's root should
treat the ``core_clk`` pin as a sink whose own insertion is that mean (about 531 ps at
SS), so that the neighbours' registers on the same root see the budgets as stated.

Port budgets
------------

A port budget is the time that the outside may use. An input's maximum delay and an
output's maximum delay are counted from the mean clock arrival at the engine's
registers, so the engine keeps the rest of the period less the setup uncertainty. The
minimum delays are zero, so the outside may change a port right at the clock edge.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees 4 fF. The
budgets are set in ``constraints/attn_engine.sdc``, and the functional ones of the data
ports are the specification's locked limits (``signoff/attn_engine.limits.toml``).

================== ============================================ ========== ======== ========
interface          ports                                        clock      func     shift
================== ============================================ ========== ======== ========
fill stream,       ``fill_*``, inputs and outputs               core_clk   375 ps   375 ps
fill requests
descriptors        ``desc_*``, inputs and outputs               core_clk   400 ps   400 ps
P and P tags       ``p_*``, outputs                             core_clk   400 ps   400 ps
statistics         ``stat_*``, inputs and outputs               core_clk   415 ps   415 ps
ring               ``ring_in_*``, ``ring_out_*``                ring_clk   2.0 ns   2.0 ns
scan               ``scan_in``, ``scan_out`` (chain 23 on       core_clk   200 ps   1.0 ns
                   ring_clk), ``scan_en`` (both clocks)
================== ============================================ ========== ======== ========

In shift mode both clocks run at 5.0 ns and every data port keeps its functional
budget. The scan ports get a fifth of the ``core_clk`` period in either mode. The
reset pins are asynchronous, and only their assertion is timed (section Resets). The
only other exceptions are the crossings between the two clocks, each bounded to one
``core_clk`` period with no hold check (``constraints/attn_engine.sdc`` gives the reason
for each).

Scan and test modes
-------------------

Scan is full except for the flops inside ``reset_sync``, which need an asynchronous
reset that no ASAP7 scan flop has. In shift mode ``scan_en`` is high, both clocks run at
5.0 ns, and every clock gate passes the clock through its test enable, so every chain
shifts. Outside shift mode ``scan_en`` must be held low. Chains never mix the two
clocks.

========= ========== ========================================= =====================================
chains    clock      registers                                 flops a chain
========= ========== ========================================= =====================================
0 to 15   core_clk   tile ``i`` holds chains ``2i`` and        1,620 (``make scan-flush-tile``,
                     ``2i + 1``                                release run)
16 to 22  core_clk   the top's core_clk registers              at most 702, flushed by ``make
                                                               scan-flush-top`` in the release run
23        ring_clk   the ring hop and register file            137 (both)
========= ========== ========================================= =====================================

``scan_in[n]`` and ``scan_out[n]`` are the ends of chain ``n``. Both flush scripts shift
a pattern through every chain of the placed netlist in simulation. The modes signed off
are ``func`` and ``shift``. No test patterns are delivered and no capture mode is
constrained apart from ``func``.

Resets
------

=============== ========== =================================================================
pin             clock      behaviour
=============== ========== =================================================================
``core_rst_n``  core_clk   asynchronous assertion, released on the second rising edge of
                           ``core_clk`` after the pin rises
``ring_rst_n``  ring_clk   the same on ``ring_clk``
=============== ========== =================================================================

Each reset pin reaches only its own ``reset_sync``, which asserts with the pin and
releases its domain on the second clock edge, so the clock must run for the release.
Every other register takes the synchronized reset synchronously. The constraints bound
the path from each pin to its synchronizer to 1.0 ns and check no hold or removal on
it. The key fetcher and the PV engine must share ``core_rst_n`` with the engine,
because a core reset drops any record or request in progress on both sides. A ring
reset alone leaves the core running. What is seen at the ports during and after each
reset is given in the Interface document, section Resets.

Power
-----

On the sustained workload (``test=workload``, ``func`` at 1.0 ns, TT) the sign-off's
power check gives 225.6 mW for the whole engine (223.9 mW after the leakage recovery), which is about 322 mA through each
rail at 0.70 V. It is an estimate, because the SRAMs count only the fixed power that the
configuration gives them.

=========================================== ============= ===============================
part                                        power         source
=========================================== ============= ===============================
eight tiles, each at its own sign-off's     136.5 mW      17.06 mW a tile, tile sign-off
workload power                                            on ``test=workload``
12 ``fakeram_256x64`` and 3                 27.0 mW       2.0 and 1.0 mW each, the
``fakeram7_256x32``                                       specification's figures
the top's own cells                         62.1 mW        the rest
whole engine                                225.6 mW      sign-off ``power``
=========================================== ============= ===============================

The static IR drop limit of 3% a rail is shared between the levels, because their drops
add: 0.75% for the tile, measured from its M6 pins, and 2.25% for the top, measured from
the bump feed points (Specification, Power). The tile passes its share, and the top
reads 1.24% on VDD (8.7 mV) and 1.26% on VSS (8.8 mV), so it passes its share too (an
estimate, like the power it rests on).

The top's analysis assumes the bumps of the specification's bump plan (Specification,
Power, Bump plan): each rail on a 50 um square grid with 16 um pads, the two rails
offset by 25 um in x and y, centred on the die, each bump feeding its rail at three
points on every M9 strap under its pad. On the routed outline that is 72 bumps a rail,
fed at 324 points on VDD and 312 on VSS (``signoff/attn_engine.power.toml``). The
chip's bumps must be at least as dense, and lie over the engine's straps of the right
rail, for the drop figures to hold. The supply pins are the M9 straps of each rail in
the outline tables.

Estimates
---------

The kit's SRAMs (``fakeram_256x64`` and ``fakeram7_256x32``) come with one typical
Liberty view and no layout. The following therefore rest on that model and are
estimates:

- the SRAMs' timing at SS and FF, which is the typical view with 10% derates (0.90
  early, 1.10 late), and with it every path of the top that starts or ends at an SRAM;
- the top's Liberty views at every corner, whose paths through the SRAMs use the
  typical arcs without those derates, since ``write_timing_model`` leaves derates out;
- the SRAMs' power, which is the configuration's 2.0 and 1.0 mW a macro, and with it
  the engine's power and the top's IR drop;
- the SRAMs in the GDS, which are empty cells.

The tile holds no SRAM, so none of its figures rests on that model.
