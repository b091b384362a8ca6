attn_engine: two-round route ECO trial, and the top rebuilt by make
====================================================================

The top was rebuilt in the main build by ``make`` on the committed flow, from its
synthesis to the detailed route (``make top-route-extract``). Its detailed route came
out as top-14's: the same wire length (686,844 um), the same violation report, and an
extraction that is the same file but for its date line. Two route ECOs then ran on it.

Two-round route ECO (commit f1be50a, stopped)
---------------------------------------------

The slew misses left by top-15 are of two kinds. Nets that the resizer's wire model
rates as short were routed round the band's crowded cuts: ``place9349`` drives two pins
97 um apart through 61 fF and 7.4 kOhm of extracted wire, about 320 um, and 657.6 ps
reach ``place9348/A``. The nets that the ECO itself makes are timed without wires, and
some of its BUFx2 repeaters came out driving 70 to 100 um. A probe on top-15 also showed
that the tiles' timing views give their input pins no slew limit, so neither the top's
repairs nor its sign-off look at them: the query load bus reached the far tiles with
up to 1,039 ps at SS, and with those pins counted 303 pins of routed top-15 are over
320 ps instead of 71.

The trial stage set the library's 320 ps on the whole design, tile pins included, gave
each net still over 288 ps after the resizer's repair a stronger buffer or a BUFx6f
halfway to its late loads, and repeated the repair in a second round on the first
round's own extraction. Its first round, on the route above::

    route ECO: before, design-rule violations: slew 484, capacitance 0
    [INFO RSZ-0034] Found 349 slew violations.
    [INFO RSZ-0038] Inserted 401 buffers in 338 nets.
    route ECO: eco1, 80 nets over 288 ps of slew (0 clock nets left to the leaf pass, 6 ports left): 59 buffers upsized, 21 repeaters
    slack: ECO placed, on the extraction with estimates for changed nets, slow: setup worst 15.7 ps, total 0.0 ps over 0 endpoints; ...
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    route ECO: round 1, 624 cells added or changed, 1655 nets routed again: ...

The incremental global route had not ended after 13 minutes in a first test,
so the stage gave it ten congestion passes and let it end with overflow. The detailed
route then took 40 minutes (20,451 violations after its first pass, none after its seventeenth).
The second round's extraction of that route showed what the rerouted nets had become::

    slack: round 1 routed, extracted, slow: setup worst -800.6 ps, total -28467.5 ps over 123 endpoints
    route ECO: round 1 routed, design-rule violations: slew 371, capacitance 26

The worst path runs from ``intake.write_data[217]`` to the key buffer's SRAMs through
``wire14616``, a BUFx2 of the repair driving 101.1 fF, and ``place8569``, driving
95.8 fF; the worst slew was 2,644.8 ps at ``spine.column[0].data[95]``. Nets of 500 um
and more of wire, for pins a fraction of that apart, are what the detailed route makes
of many nets rerouted at once across the band, whose global route is already over its
capacity. The second round found 209 slew misses, added 90 buffers and 110 repeaters and
was routing 986 nets again when it was stopped, since its new nets would cross the same
cuts. The stage went back to the single round of commit b654545 (commit 77cf3af).

What follows for the ECO: the fewer nets it reroutes through the band, the closer the
result stays to the estimate it repairs on. top-15's single round rerouted 563 nets and
left 71 slew misses, against 1,655 nets and 371 misses here.

Rebuild with the single round (commit 77cf3af)
----------------------------------------------

The single round of commit b654545 on the same detailed route changed the same 223
cells and routed the same 563 nets again, from 10,428 violations after the first pass
to none after eight, and the final report read as top-15's::

    slack: routed, extracted, slow: setup worst 18.1 ps, total 0.0 ps over 0 endpoints; hold worst 18.9 ps
    slack: routed, extracted, fast: setup worst 208.0 ps; hold worst -0.7 ps, total -0.7 ps over 1 endpoints

The finished netlist and DEF are the same files as top-15's, and so is the extraction
but for its date line. ``make top-finish`` on the committed flow therefore rebuilds
top-15 from the repository, and top-15's sign-off figures stand for it; the whole
sign-off run was not repeated on this build.

Second round on the first round's extraction (commit fdc2ca3)
-------------------------------------------------------------

The stage keeps b654545's round and then extracts its route in a session of its own
(26 s) and works on that extraction. It repairs what it finds there without the
resizer: each net over 304 ps (5% under the limit) gets the smallest stronger buffer
that brings its driver and loads under, where its driver is a buffer, and a BUFx6f
halfway to its late loads where not. Tile input pins are counted and left alone. The
clock leaves over 60 ps at SS got the next stronger buffer. Then setup repair, the hold
fix, and an incremental route of the changed nets with ten congestion passes::

    route ECO: round 1 routed, design-rule violations: slew 71, capacitance 0
    route ECO: eco2, 91 nets over 304 ps of slew (0 clock nets left to the leaf pass, 2 ports and 277 tile input pins left): 63 buffers upsized, 28 repeaters
    route ECO: round 2, 110 cells added or changed, 316 nets routed again: those of 100 placed or resized cells and of 71 cells abutting them, and 0 of the detailed route's violations
    route ECO: round 2, detailed route left no violation
    route ECO: round 2 upsized 8 clock leaf drivers and added 1 hold buffers

The second round's detailed route took 21 minutes on 12 threads (9,351 violations after
the first pass, none after eight). The whole sign-off run (``signoff run
signoff/attn_engine.toml --record``) ended SIGNOFF FAIL with 27 checks passed:

=================================== =============================== ===============================
item                                top-15 (single round)           top-16 (second round)
=================================== =============================== ===============================
setup, SS                           +4.6 ps                         +20.6 ps
hold, worst corner                  +5.8 ps                         +5.2 ps
signal slew over 0.32 ns            71 pins SS, 38 TT, 36 FF        18 pins SS, 13 TT, 12 FF
worst signal slew                   0.644 ns (place9348/A)          0.569 ns (slew_fix_eco2_12/A)
clock slew, TT (limit 60 ps)        2 pins, 60.8 ps                 3 pins, 91.96 ps
                                                                    (intake.write_side[12])
clock port skew, SS (limit 50 ps)   passes                          1 of 1,037, 50.6 ps
                                                                    (east.p_data[135])
static IR drop, VDD / VSS           1.26% / 1.26%                   1.26% / 1.23%
power on the workload               225.6 mW                        225.6 mW
cell area                           3,950.6 um2                     3,957.8 um2
=================================== =============================== ===============================

Routing, DRC (none judged, 176 of 880 windows), LVS, the die-area goal and the rest
pass as before. ``make flat-timing`` passes in both modes at SS and FF for the first
time: setup +14.8 ps and hold +13.5 ps at SS in ``func``, insertion 587.1 ps and skew
87.7 ps at SS, 365.6 ps and 69.1 ps at FF.

The worst slew left is at the input of a repeater of this round (``slew_fix_eco2_12``),
so the net from its driver is still long, and the clocks got worse. The leaf of
``intake.write_side[12]``, which this round took from BUFx4 to BUFx12 at 61.5 ps, has
92 ps at TT once routed, and ``east.p_data[135]`` arrives 50.6 ps after the mean of the
port registers. Both are on clock nets that the round routed again: the leaves it
upsized, and the clock nets of the cells abutting a changed cell. Which of the two moved
them was not looked into. The next version of the round (commit 7903818) upsizes no
clock leaf and leaves the clock nets of abutting cells as they are.

Second round with the clock nets kept (commit 7903818)
------------------------------------------------------

The same second round, but with no clock leaf upsized and with the clock nets of the
abutting cells left as they are. It found the same 91 nets (63 buffers upsized, 28
repeaters), routed 267 nets again (9,233 violations after the first pass, none after
eight) and added no hold buffer. Its whole sign-off run ended SIGNOFF FAIL with 27
checks passed. The clocks check failed only on the pending list's port skew row, which
no longer has a miss to cover (``nothing fails under the pending row
attn_engine:clocks:port_skew/*: remove the row``); the row has been taken out.

=================================== =================== =================== ===================
item                                top-15              fdc2ca3             7903818
=================================== =================== =================== ===================
setup, SS                           +4.6 ps             +20.6 ps            +21.5 ps
hold, worst corner                  +5.8 ps             +5.2 ps             +4.9 ps
signal slew over 0.32 ns, SS/TT/FF  71 / 38 / 36        18 / 13 / 12        18 / 12 / 12
worst signal slew, SS               0.644 ns            0.569 ns            0.633 ns
clock slew at TT (limit 60 ps)      60.8 ps, 2 pins     91.96 ps, 3 pins    61.4 ps, 2 pins
clock port skew (limit 50 ps)       passes              50.6 ps             passes
static IR drop, VDD / VSS           1.26% / 1.26%       1.26% / 1.23%       1.26% / 1.26%
power on the workload               225.6 mW            225.6 mW            225.6 mW
=================================== =================== =================== ===================

``make flat-timing`` passes in both modes at SS and FF: setup +14.8 ps and hold +13.5 ps
at SS, hold +2.5 ps at FF, insertion 587.2 ps and skew 87.7 ps at SS, 365.2 ps and
68.6 ps at FF. The clock slew left is top-15's leaf of ``intake.write_address[7]``
(61.4 ps against 60.8 ps there); the worst signal slew is again at the input of
``slew_fix_eco2_12``, whose net from its driver runs long, and the statistics FIFO's
``stored[127]`` register from a tile output.

``make top-recover`` first stopped on this database in its first batch::

    vt_recover: round 1 (step 300 ps): east.stat_block[1].stored[319]$_DFF_P_/D over its slew or capacitance limit with no cell of this batch in its fan-in

That pin was over the limit before the batch (389.8 ps in sign-off) and read worse
after it. Bit 319 of the statistics block is tile 4's ``out_data[63]``, the constant
that the tile's view gives no timing arc, and the script's fan-in search traced timing
arcs only, so it stopped at the register. Traced over every arc, the fan-in holds the
tile, its output driver and ``slew_fix_eco2_8``, the repeater of the second round on
that net, which the batch had moved to RVT. With the search tracing every arc (commit
b94d191) the recovery ran through::

    vt_recover: swaps: L to R 5082, SL to L 117, SL to R 454
    vt_recover: func_SS            21.5         20.0         19.7         19.7
    vt_recover: func_FF           250.0        241.0          2.2          2.2

The tile's recovery, run again with the changed script, wrote the same database, byte
for byte; its GDS was written again with a new date, and the tile's recovered sign-off
run on it passes (SIGNOFF PASS, 29 checks). ``make vt-report`` for the top's own
27,305 cells::

                                             before        after       change
    SLVT share of 27305 cells                  3.6%         1.6%
    RVT share of 27305 cells                  54.9%        75.1%
    leakage SS uW                           350.766      268.296 -82.470 (-23.5%)
    leakage TT uW                            40.512       30.121 -10.391 (-25.6%)
    worst setup func_SS ps                     21.5         20.0
    worst hold func_FF ps                       2.2          2.2

The recovered top's whole sign-off run (``signoff run signoff/attn_engine_recovered.toml
--record``) ended SIGNOFF OPEN with 28 checks passed, ``frozen`` among them, setup
+20.0 ps, hold +5.0 ps and 223.9 mW on the workload. It keeps the base's slew misses
(18 pins at SS) and clock leaf (61.4 ps at TT), both on the pending list.
