attn_engine: out_collect held to the band's east end
=====================================================

The top built on the ring node's fix (commit 05e58be) kept about 100 overflowing gcells
in its global route (``runs/top-21-ring-status.rst``). Read on the placement, the cause
is where ``out_collect`` sat. Its 1,466 cells, 1,024 of them the statistics FIFO's
flops, lay in the band's strips above and below the SRAMs at x = 175 to 300 um, over
the key buffer, and not at the east end beside the P and statistics pins, which stayed
nearly empty. Every tile output therefore crossed the band's busiest cuts to reach the
FIFO, and the placement repair's buffers on those nets sat in the band's strips::

    out_collect cells by 25 um column (x) and 12 um row (y), 3_place.odb of 717c3ed's flow
      225,72 143   225,132 167   250,72 133   250,132 178   275,72 142   275,132 147
      300,72 20    325,72 10     350,72 14    (x = 300 um and east: 82 of 1,466)

The fix (commit ea36290) gives ``out_collect`` a placement region at the band's east
end, east of the last SRAM and level with the SRAM row, for global placement only; it is
released before the placement repair (``flow/attn_engine/pre_resize.tcl``). Each try
below ran synthesis to placement and the one-round global route of ``make band-cuts``
on the RTL of 05e58be, so the figures compare placements, not finished routes. The
taken row ran in a work tree whose flow differed from commit ea36290 only in comments
and one log line; the main build's placement on ea36290 matched it to the last digit of
HPWL. The
overflow is the sum over all layers after that one round with the platform's layer
adjustments, and the setup is the worst slack at SS on the global route's estimate.

============================================ ======= ======== ============ ======== ========= =====
placement                                    HPWL mm overflow band worst   cuts     strips    setup
                                                                           over 75% N / S %   ps
============================================ ======= ======== ============ ======== ========= =====
flow of 717c3ed (no region)                  564.8   64,842   111.9% x=227 153      56 / 54   -10.9
region, whole band height                    538.9   40,181   125.7% x=291 36       60 / 47   +3.9
same, with a strip buffer for columns 0, 1   632.9   86,891   124.8% x=291 37       118 / 116 -37.7
same, with a strip buffer for columns 0 to 2 642.3   102,615  124.1% x=291 37       129 / 121 -5.5
region level with the SRAM row               517.5   29,250   84.8% x=162  5        66 / 51   +20.0
same, with the scan-swap inverters (taken)   514.3   28,519   79.7% x=128  5        81 / 51   +22.6
whole band height, with the inverters        534.5   31,996   120.0% x=291 27       93 / 50   +90.3
============================================ ======= ======== ============ ======== ========= =====

``runs/img/band_congestion_east_region.png`` is the congestion picture that
``make band-cuts`` drew for the taken row (reduced to 700 pixels and 48 colours): the
band's east end now carries ``out_collect``, and the strips over the key buffer are
no longer the worst.

Three things were found on the way. A region with instances added to it directly is
ignored by global placement; the instances must go into a group of the region. The
legalizer then keeps every other cell out of the region and failed on 735 of them
(``DPL-0036``: spine registers of column 3, the placement repair's buffers and the
inverters that scan swap puts behind each flop's QN), so the region is released after
global placement. And those inverters carry names of their own, not ``east.``, so
global placement left them outside; 791 nets crossed x = 291 um from the FIFO's flops
to their inverters and back. A cell that connects only to the group now joins it (436
cells).

Over the whole band height, the region drew all of the east end's wiring through the
band's strips beside the last SRAM (M2 722 of 411 and M4 712 of 372 tracks at
x = 291 um). Level with the SRAM row, the wires come over the SRAMs on M6 and drop into
the region, and the east end's strips are left to the column-3 spine registers.

A buffer in the outer strip, over tile column 3, for every output of the western tile
columns was tried to make the tile outputs follow the outer strips as the Specification
(Floorplan) plans. The strips cannot carry them: about 130 more wires a strip took the
north and south strips to 118% and 116%, and HPWL rose by 94 mm. It was not kept.

Build
-----

``make signoff`` on commit ea36290 in the main build (the tile's stages kept, the top
from synthesis; started 03:43). The placement is the taken row above, the same to the
last digit of HPWL (514,347.7 um).

===================================== ================================================
stage                                 result
===================================== ================================================
clock tree                            sinks 489.6 to 569.5 ps before the balance's
                                      last pass, 179 leaf delay buffers; 2,783 hold
                                      buffers; setup +14.2 ps (SS), hold +6.3 ps (SS)
                                      and +5.4 ps (FF) after repair
global route                          no overflow after 7 congestion iterations (14 on
                                      the release build, none reached on 05e58be)
global route, after repair            setup -99.2 ps at 221 endpoints (SS), hold -14.6
                                      ps at 12 endpoints (FF), on the route's estimate
detailed route                        0 violations, 48 min 48 s on 12 threads
route ECO, on the route's extraction  before: setup -156.6 ps at 271 endpoints, 102
                                      slew pins; after the repair of round 1: setup
                                      +10.2 ps, hold +7.1 ps (FF) on the extraction with
                                      estimates for the changed nets
===================================== ================================================

On the detailed route's extraction, the 60 worst of the 271 failing setup endpoints are
``intake.beat_data`` flops (and ``intake.index_error``). The worst path starts at
``fill_tvalid`` and runs through the input's budget (375 ps), the beat select's fanout tree
(a BUFx10 for 103 loads with a 314 ps edge at the far end), then the hold-fix buffer
that the global route's hold pass put on the flop's D pin::

    fill_tvalid (in)                              894.9
    place9181/Y (BUFx10_ASAP7_75t_L)      103   1300.6
    _19815_/Y (OA21x2_ASAP7_75t_R)                1522.2
    hold_fix_0_1008/Y (BUFx2_ASAP7_75t_R)         1606.7
    intake.beat_data[174]$_DFF_P_/D               1611.1   required 1454.4   slack -156.6

The intake's flops are the latest sinks of the top's tree (586.2 ps before the route
ECO), so the fill data reach them early against their clock and need hold buffers on
the same D pins that the beat select drives. The hold pass judged the room for its
buffers on the global route's estimate, where those pins still had it. The route ECO's
setup repair (50 cells resized, one buffer) brought the worst setup back to +10.2 ps
on its estimate for the changed nets.

The route ECO's first round then did not route. It placed or resized 158 cells and
routed 349 nets again, and its detailed route met a pin without an access point in
iteration 0::

    [ERROR DRT-1231] Pin spine.column\[2\].data\[249\]$_DFF_P_/SE does not have access point
    route ECO: no access point on spine.column\[2\].data\[249\]$_DFF_P_/SE, its net is routed again

The retry of commit fe01ba6 took up that pin's net (``net13096``, a 31-pin leaf of the
buffer tree of ``scan_en``) and started the route again in the same session. That
attempt began at 7,507 violations and ended at 1,471 after its iterations; the third
attempt, with the nets that the violations named, began at 8,804. The run was stopped
there. Of the 1,471 markers (892 shorts, 344 end-of-line keep-outs, 137 metal spacing),
511 lie at x < 50 um, the fill intake's end of the band, and 675 in the band's north
strip. Among the nets that they name most often are the placement repair's 50-load
fanout nets in the intake, two of them (``net9188``, ``net9189``) behind the NAND2 that
``fill_tvalid`` drives on the worst path above. The markers thus point at the ECO's
setup repair in the dense fill intake, which the hold pass's buffers had made
necessary; this is read from the report and was not tested by a route without that
repair. The first attempt had already reached 1,471 violations at 30% of its iteration
0, before the access-point error, so the retry was not the cause, although whether a
route started again in the same session after ``DRT-1231`` is sound was not settled.

Hold buffers on the early branch
--------------------------------

Commit b036d22 changes where the hold pass (``flow/attn_engine/hold_fix.tcl``, used at
the global route and in each route ECO round) puts a chain. It walks the endpoint's
worst hold path back from the endpoint, over at most six input pins up to the register
or block that starts it, and takes the first pin whose setup slack leaves room for the
whole chain, at 40 ps a buffer at SS (it was 30 ps, on the endpoint alone); failing
that, the pin with the most room. An intake beat register then gets its delay on the
``fill_tdata`` branch, which has hundreds of picoseconds of setup to spare, and not on
the D pin that ``fill_tvalid``'s select shares. On the first build's global-route
database, with placement estimates and a 25 ps margin, one pass gave::

    before: setup worst 0.7 ps (SS); hold worst -11.6 ps over 75 endpoints (FF)
    hold fix: pass test, 3799 endpoints under 25.0 ps, 4846 buffers, 55 chains ahead of the endpoint, 0 left for want of setup room
    after:  setup worst 0.7 ps (SS); hold worst 18.5 ps (FF)

The same database read with the global route's estimate had shown setup -99.2 ps in
the flow's own report, and the probe's estimate differs from it, so this shows that
the new placement keeps setup where it was, not what the next global route will give.
A second ``make signoff`` on b036d22 was started in the same build; it reruns the top
from its global route (the clock tree is kept).

Second build
------------

``make signoff`` on commit b036d22, in the same build. The tile's stages and the top's
stages up to the clock tree were kept, and the global route came out as in the first
build (no overflow after 7 congestion iterations). Its hold pass, against the first
build's, on the global route's estimate:

================================= ==================================== ====================================
global route, hold pass           first build (ea36290)                second build (b036d22)
================================= ==================================== ====================================
pass 0                            765 endpoints, 1,121 buffers, 17     765 endpoints, 1,324 buffers, 182
                                  left for want of setup room          chains ahead of the endpoint, none
                                                                       left
after three passes, SS setup      -99.2 ps, -3,559.7 ps over 221       -88.3 ps, -432.8 ps over 13
                                  endpoints                            endpoints
after three passes, FF hold       -14.6 ps at 12 endpoints             +12.0 ps
================================= ==================================== ====================================

The 13 endpoints still short of setup were not identified: a separate session that reads the same database, its guides and the constraints finds no failing path, with a clock latency of 395.5 ps behind the inputs' budgets (517.1 ps on the first build's route extraction), so the flow's estimate was not reproduced there and its failing paths are not known. The detailed route left no violation (32 min). The route ECO's first round routed its
367 nets with no violation and no pin short of an access point, so the access-point
retry did not run. Setup, however, is not closed:

=================================== ============================================
step (SS setup, FF hold)            result
=================================== ============================================
detailed route's extraction         setup -163.1 ps, -4,581.7 ps over 164
                                    endpoints; hold +6.9 ps
round 1, repaired (estimate for the setup +14.2 ps; hold +4.2 ps
changed nets)
round 1, routed and extracted       setup -137.7 ps, -2,402.7 ps over 41
                                    endpoints; hold +6.8 ps
round 2, repaired (estimate)        setup +10.4 ps; hold +6.8 ps
round 2, routed and extracted       setup -75.8 ps, -740.3 ps over 27 endpoints;
                                    hold +6.7 ps; no slew or capacitance pin
=================================== ============================================

Every one of the 39 endpoints that a separate session reads as failing on round 1's
extraction is an ``intake.beat_data`` flop, from -134.6 ps down to -3.2 ps. The worst
still carries a hold-pass buffer on its D pin (63 ps), since on the global route's
estimate that pin had the room, but without it the path would still miss by about 71 ps. The
rest is the select's fanout: from ``fill_tvalid`` (375 ps of input budget) through the
NAND2 and four levels of buffers to the beat registers, the last of them a BUFx16f that the
ECO put in for 74 loads, whose wire to the farthest mux input takes 111 ps with a 335 ps
edge::

    fill_tvalid (in)                                   892.1
    place9181/Y (BUFx10_ASAP7_75t_SL)        30        1257.2
    load_slew16352/Y (BUFx16f_ASAP7_75t_SL)  74        1298.9
    _19333_/B (NAND2x1_ASAP7_75t_R)                    1409.9
    hold_fix_0_1296/Y (BUFx2_ASAP7_75t_R)              1565.1
    intake.beat_data[390]$_DFF_P_/D                    1569.7   required 1435.1   slack -134.6

The repair on the estimate for changed nets closes these paths each round, and the
route that follows opens them again, because the rerouted select nets in the crowded
fill intake come out longer than estimated. On the release build the same paths met
setup (+20.9 ps worst). The region moves the whole placement; how the intake's
placement differs from the release build's was not compared, since that database is
gone. In this one the select's root sits far from both its ends. Read on round 1's
database::

    fill_tvalid pin                       x =  0.0 um, y = 102.2 um
    _19200_ (NAND2, the select's root)    x = 81.2 um, y = 131.5 um
    place9181 (BUFx10)                    x = 20.5 um, y = 136.1 um
    intake.beat_data, 512 flops           x = 1.6 to 76.8 um, y = 98.8 to 136.9 um
    intake.beat_data[390] and its mux     x = 3.4 and 5.3 um, y = 131 to 132 um

So the worst path runs 81 um east to the NAND2 and back west to a register beside the
pin. The NAND2's other input is the ready side of the handshake (the net that also
leaves on ``fill_tready``), driven from x = 114 um beside the beat clock gate at
x = 126 um, and its output also feeds an OR2 at x = 101 um: the placer put the
handshake gate between the intake's control, east, and its data registers, west. The fix lies in the intake's
placement or in the select's structure, not in another repair round. Round 3 repairs slew and
not setup (its estimate after placing also reads -75.8 ps). It added 11 repeaters, the
build went on to GDS, and the top's whole sign-off run followed::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.07224 ns (at least 0), fill_tvalid to intake.beat_data[390]$_DFF_P_/D; 25 of 14283 endpoints miss, by 0.6553 ns in all
    FAIL  record       12 of 16 items passed
    SIGNOFF FAIL attn_engine (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: electrical with no slew or capacitance pin, the tile inputs
included, clocks and port skew, routing, LVS, DRC, IR (estimate), the bench and the
goals; hold +6.2 ps. The record check compares the figures with those that
``runs/signoff.csv`` holds from release 1.0: setup -72.2 against +20.9 ps, wire length
610 against 687 mm, 8 timing exceptions against 9 and 232 excepted endpoints against
172. Why the exception counts moved was not traced.
The tile's sign-off passed again in the same run (28 checks, recovered 29).
