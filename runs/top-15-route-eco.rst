attn_engine: route ECO on the routed top-14
===========================================

This run adds the route ECO stage (``flow/attn_engine/route_eco.tcl``, commits 2be2a8c
and b654545) between the detailed route and the fill cells, and applies it to the
detailed route of ``runs/top-14-grid-offset.rst``. The RTL, the tile and every stage up
to the detailed route are those of top-14; the committed flow gives the same stages the
same inputs apart from the route check, which the route ECO now takes over. Fill, the
final report and the GDS ran with the flow of commit 38f8aa5 and the final report's
cut resistances of commit 2be2a8c. The run was made in a work tree of its own, so its
database was not rebuilt by ``make`` from a clean checkout. The tile's route and finish
ran again in the main build, because the route check that they read had changed (commit
ac84991); its database, netlist, SPEF and views came out byte for byte as before, and
its GDS differs in its date line alone.

What the stage does
-------------------

The detailed route's database and violation report are kept as ``5_2_route_drt.*``. A
session of its own extracts them, with the cut resistances of the platform's
``setRC.tcl``, which the technology LEF leaves out and sign-off puts in. The ECO session
then reads the constraints on that extraction, so that the port budgets count from the
routed tree's mean arrival as sign-off counts them. Its timing before any change
matched the sign-off of top-14 (setup -12.8 ps against -12.5 ps at SS).

The clock part changes no wire for its main step. Every clock buffer and gate whose
sinks all arrive later than 515 ps, with at least one later than 585 ps, goes to the
SLVT cell of the same footprint. The tiles' registers arrived 30.7 ps after the top's on
average, so every buffer that clocks tile pins alone goes to SLVT as well::

    route ECO: before, top registers and macros at 497.4 to 611.6 ps (east.tag_stage[1].held[29]$_DFF_P_/CLK), 162 later than 585.0 ps
    route ECO: 53 clock buffers and gates of late branches to SLVT
    route ECO: late branches in SLVT, top registers and macros at 497.4 to 589.2 ps (east.p_data[135]$_DFF_P_/CLK), 1 later than 585.0 ps
    route ECO: clock repeater wire11089 to BUFx12f ahead of east.p_data[135]$_DFF_P_/CLK (589.2 ps)
    route ECO: clock repeater max_length11090 to BUFx12f ahead of east.p_data[135]$_DFF_P_/CLK (589.2 ps)
    route ECO: mean arrival of the top's registers 531.3 ps, of the tiles' registers 562.0 ps
    route ECO: 20 tile branch buffers to SLVT, mean arrival of the top's registers 531.4 ps, of the tiles' registers 535.8 ps
    route ECO: 6 clock leaf drivers upsized

The late branches were gated trees (the P tag stages, the issue tags, two query-buffer
SRAMs) behind four to six delay buffers that the tree builder had put in to match the
tile branch. The design-rule repair, setup repair and hold fix then ran on the
extraction (251 slew violations found, 55 cells resized, 81 buffers in 208 nets; 7
cells resized for setup; 1 hold buffer). 223 cells were added or changed, and 563 nets
were routed again: those of the 146 placed or resized cells, of the 151 cells that abut
them, and the net of top-14's M6 short. The incremental detailed route took 37 minutes
on 12 threads, from 10,428 violations after its first iteration to none after eight::

    route ECO: detailed route left no violation

Trials on the way
-----------------

=================================== =================================================== ======================================
trial                               what happened                                       change that followed
=================================== =================================================== ======================================
first run                           the router stopped in its second iteration with     nets of cells abutting a changed cell
                                    DRT-1231 (no access point on the SE pin of          are routed again too, since a new
                                    ``spine.column[1].data[193]``, an untouched         neighbour can take a pin's access
                                    flop), 29 minutes in; whether a changed cell        point, and a pin named by DRT-1231
                                    stood beside it was not looked up                   gets its net routed again
second run (routed, signed off in   setup -24.9 ps at 3 endpoints, 49 pins over the     the session sets the flow's dont-use
part)                               capacitance limit and 181 over the slew limit:      list; late clock repeaters get
                                    the design-rule repair had used HB1xp67 delay       BUFx12f instead of being taken out
                                    cells, which the flow bars, on 40 fF wires; and
                                    with the repeaters ahead of ``east.p_data[135]``
                                    taken out, its clock slew was 72 ps at TT
placement estimates for new nets    stopped at the repair with EST-0104 (the resizer    none; new nets are still timed
                                    refuses estimates beside an extraction)             without wires
wire length limit of 90 um on the   1,765 buffers in 1,676 nets (1,568 long wires),     not taken; the stage stays as in
repair, and leaf drivers made       20 pins over the slew limit on the ECO's own        commit b654545
stronger in up to three passes      timing, 13 leaf drivers upsized (one BUFx12 to
over 60 ps at SS                    BUFx16f); the incremental global route of the
                                    changed nets had not ended after 60 minutes (maze
                                    routing in the band), and the run was stopped
=================================== =================================================== ======================================

Results
-------

The flow's final report on the extraction of the routed ECO::

    slack: routed, extracted, slow: setup worst 18.1 ps, total 0.0 ps over 0 endpoints; hold worst 18.9 ps
    slack: routed, extracted, fast: setup worst 208.0 ps; hold worst -0.7 ps, total -0.7 ps over 1 endpoints

The flow's own reading of the fast corner differs from sign-off's, which finds hold met
at every corner (+5.8 ps at worst); the one endpoint was not looked into.

The whole sign-off run (``signoff run signoff/attn_engine.toml --record``) gave:

================================== =============================== ===============================
item                               top-14                          top-15
================================== =============================== ===============================
setup, SS                          -12.5 ps, 2 of 14,209           +4.6 ps
hold, worst corner                 +5.9 ps                         +5.8 ps
signal slew over 0.32 ns           181 pins SS, 81 TT, 82 FF       71 pins SS, 38 TT, 36 FF
capacitance                        passes                          passes
clock port skew, SS (limit 50 ps)  1 of 1,037, 62.1 ps             passes
clock slew, TT (limit 60 ps)       7 pins, 105.95 ps               2 pins, 60.8 ps
routing rules                      one M6 short at tile 1          pass
DRC                                none judged                     none judged (176 of 880 windows)
static IR drop, VDD / VSS          1.23% / 1.26%                   1.26% / 1.26%
LVS                                pass                            pass
power on the workload              225.4 mW                        225.6 mW
cell area                          3,941.7 um2                     3,950.6 um2
================================== =============================== ===============================

The run ended SIGNOFF OPEN with 27 checks passed, and clocks and electrical open on
the pending list (the slew misses and the one clock leaf).

The first whole run on this database read the tile's sign-off run of the previous
build, whose GDS differs from the rebuilt tile's in its date: ``levels`` failed
(``score_tile: no run of its own has judged this GDS``) and the power check counted the
tiles at nothing (89.1 mW, IR 1.25%). The tile's own run on its rebuilt GDS passes
(27 checks), and the run above followed it.

``make flat-timing`` on both routed netlists with their SPEF, with the flat script of
commit e5585fd, which reads the parasitics before the constraints as sign-off does:

======================= ========================== ==========================
item                    top-14                     top-15
======================= ========================== ==========================
func SS setup           -39.0 ps (85)              -4.2 ps (7)
func SS hold            +13.5 ps                   +13.5 ps
func FF hold            +2.5 ps                    +2.5 ps
SS insertion, latest    611.6 ps                   588.2 ps
SS skew                 114.2 ps                   88.6 ps
FF insertion, skew      366.3 ps, 70.1 ps          365.4 ps, 68.8 ps
shift, SS and FF        insertion and skew fail    pass
                        at SS
======================= ========================== ==========================

top-14's column is the same database timed by the reordered script; with the
constraints read first it gave -34.8 ps at 75 endpoints. The setup misses left in flat
timing are ``fill_tvalid`` into ``intake.beat_data[*]``, where the flat mean of every
register still lies a few picoseconds after the top's own.

Leakage recovery
----------------

``make top-recover`` on the routed top-15, timed with the recovered tile's views, swapped
4,914 cells from LVT to RVT, 113 from SLVT to LVT and 443 from SLVT to RVT; every cell
on a clock network kept its Vt, the route ECO's SLVT clock buffers included. ``make
vt-report`` gives for the top's own 27,277 cells::

                                             before        after       change
    SLVT share of 27277 cells                  3.6%         1.6%
    RVT share of 27277 cells                  54.9%        74.6%
    leakage SS uW                           347.944      270.059 -77.885 (-22.4%)
    leakage TT uW                            40.095       30.335 -9.760 (-24.3%)
    worst setup func_SS ps                      4.6          4.9
    worst hold func_FF ps                       2.1          2.1

The SLVT cells before recovery went from 899 on top-14 to 985, the 73 clock cells of the
route ECO among them, and the leakage at SS from 327.4 to 347.9 uW before recovery.

The recovered top's whole sign-off run (``signoff run signoff/attn_engine_recovered.toml
--record``) ended SIGNOFF OPEN with 28 checks passed, among them ``frozen`` (logic,
placement, clock tree, ports, pins and outline kept, and every layer and via unchanged
against the routed top-15), setup +4.9 ps and hold +5.8 ps, and 223.9 mW on the
workload. Its open items are the base's slew misses and clock leaf, which it keeps (71
pins at SS, 38 at TT, 35 at FF). Its first run had stopped on a missing
``runs/signoff.csv`` row for the recovered top and on those items not yet being listed
for it.

What is open
------------

The slew misses left are long nets that the resizer, planning on its own wire model,
does not repair although the extraction shows them: a 97 um net
(``place9349`` to ``place9348``) and the tile outputs to the statistics FIFO, up to
216 um. The nets that the repairs make are timed without wires, since the resizer
refuses placement estimates beside an extraction. A wire length limit on the
design-rule repair, tried on the extraction alone, left 12 pins over the limit with
2,365 buffers at 80 um, and at 90 um its 1,765 buffers stalled the incremental global
route (above). Repeaters on the violating nets alone, or a limit that applies only to
them, is the next step. The clock slew left (60.8 ps at TT on two pins of one leaf) is
a leaf that the ECO had taken from BUFx4 to BUFx12, where the wire dominates; a second
pass to BUFx16f for such leaves was in the stopped trial and has not been routed.

The top's mutant check passes but names two surviving mutants in the tile's RTL, as it
did on top-14: ``rtl/tile_chunk_round.sv`` line 73 (bit 0 of the underflow exponent
constant) and ``rtl/tile_fp_add.sv`` line 91 (bit 2 of the leading-zero count's
constant). The top's bench does not tell either of them from the design, and no test
has been added for them yet.
