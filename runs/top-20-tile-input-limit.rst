attn_engine: the tile inputs' slew limit, and a clock leaf balance that holds its ceiling
========================================================================================

The release build passed its sign-off while 207 tile input pins were driven with edges
over 320 ps at SS, up to 1,053 ps on the query load bus, because the tile's Liberty views
carried no slew limit (``runs/top-19-tile-input-edges.rst``). Each view's input pins now
carry ``max_transition`` 320 ps, the limit of the kit's cells, since every tile input
drives one port buffer beside its pin (``flow/score_tile/abstract.tcl``, commit 287f684).
Read with the new views, the release build's routed top fails the sign-off's electrical
check on exactly those pins, so the check now sees them::

    fail slew/func/SS: 207 pins over; worst tile[4].score/score_scale[18] 1.053 ns (at most 0.32), tile[7].score/qload_data[26] 1.031 ns (at most 0.32)

(That sign-off ran inside the main build's ``make signoff`` on the previous routed top,
because the new top's route ECO had stopped, see below.) The same commit split wide
clock leaves in the leaf balance and let the route ECO repair tile input pins like any
other pin.

The top was then built from synthesis in the main build (``make signoff``, 4 threads up
to the global route and 12 for the detailed route). The synthesized netlist and the
floorplan are the release build's, byte for byte, but the timing-driven global
placement now sees the tile pins' limit, so the placement differs, and with it the
clock tree.

Clock tree
----------

On the first try (commit 287f684) the builder's latest sink came at 605.3 ps, 21 ps
later than on the release build. The leaf balance brought every early leaf up to 80 ps
below that, the tile pins took two delay buffers, and the balance of the means added two
more buffers after the clock port::

    clock leaf balance: pass 0, sinks from 450.3 to 605.3 ps, 292 leaves before 525.3 ps to delay, 0 too wide to delay
    clock arrival: clock tree, after repair, engine registers: 4900 pins, 549.7 to 634.5 ps, mean 568.3 ps

The run was stopped there. Two fixes followed, each run again from the clock tree. The
ceiling is held at 585 ps (commit 5859516). The SRAMs of the key buffer's lane 3 then
still came at 605 ps, behind five of the builder's own delay buffers, and
``spine.column[0]``'s gated tree at 601 ps. So before the leaf balance a branch whose
sinks all come late loses its nearest builder delay buffer, and what is still late gets
SLVT clock cells and the strongest buffer on its wire repeaters (commits e9ce486 and
2db2b34; the first version looked cells up by their escaped names and skipped every
name with a bracket)::

    clock leaf balance: late branches, 2 of the builder's delay buffers taken out, 14 clock cells made faster
    clock leaf balance: pass 0, sinks from 450.3 to 578.4 ps, 119 leaves before 498.4 ps to delay, 0 too wide to delay

======================================== ================== ================== ==================
clock tree's estimate, after its repair  release (top-19)   287f684            2db2b34
======================================== ================== ================== ==================
top registers                            504.0 to 584.2 ps  549.7 to 634.5 ps  496.7 to 578.2 ps
SRAM clock pins                          516.6 to 568.3 ps  561.7 to 628.8 ps  522.3 to 568.6 ps
tile clock pins                          299.4 to 334.0 ps  333.7 to 342.7 ps  299.1 to 315.4 ps
leaf delay buffers                       239                417                141
hold buffers after the tree              895                2,833              124
setup at SS / hold at FF                 +33.5 / +6.0 ps    +12.6 / +5.3 ps    +6.7 / +7.5 ps
======================================== ================== ================== ==================

Seven wide leaves were split, for example ``clknet_leaf_19_intake.bus_clk`` (70.3 um,
three buffers for its nine sinks).

Global route and route ECO
--------------------------

The global route ended without overflow at setup +17.7 ps (SS) and hold +12.0 ps (FF),
against +19.6 and -2.5 ps on the release build. Its design-rule repair found 455 slew
violations and put in 666 buffers (549 and 540 on the release build). On the detailed
route's extraction 140 pins were over the slew target, the tile inputs among them,
against 185 on the release build without them. The route ECO's late-branch pass took the
top's sinks from 494.9 to 604.8 ps to 494.9 to 584.8 ps.

The detailed route took about 85 minutes on 12 threads, beside the branch build. The
ECO's first round then routed
444 nets again in another 50 minutes and left one violation, a pin without access
point, so the stage stopped the run::

    [ERROR DRT-1231] Pin spine.column\[1\].data\[141\]$_DFF_P_/SE does not have access point
    [ERROR FLW-0951] route ECO: the detailed route of round 1 left 1 violations (5_route_eco1_drc.rpt); the database is kept as 5_2_route_eco_violations.odb

The ECO retries such a pin's net once; what the router met there was not read before
the session's time ran out, so it stays open.

The same flow on the tile of ``runs/tile-13-constant-port-out.rst`` (branch build,
``make signoff`` from commit 020b60c) passed the first round with no violation. Its
sinks came at 485.1 to 579.6 ps after the late-branch pass and at 489.6 to 587.8 ps on
the first round's extraction, with 109 slew pins left there. Its second round
then also left no violation, with setup +8.0 ps (SS), hold +4.2 ps (FF) and 24 slew pins
on its own extraction, and its third round was running at the last landing. Neither
build has reached the sign-off of a new routed top.
