top-17: make signoff from a clean checkout, and a third slew round on its route (trial)
========================================================================================

Clean-checkout run (commit 0eb0514)
-----------------------------------

A fresh clone of commit 0eb0514 with an empty ``build/`` ran ``make signoff`` in one
run on 15 cores: 5 h 24 min of wall time (tile flow 38 min; top synthesis to placement
8 min; global route 57 min; detailed route 55 min; route ECO 93 min; finish 3 min; then
the sign-off runs, the recoveries, the views and the project's scripts, with the tile's
chain beside the top's flow). It exited 2. Verdicts::

    SIGNOFF PASS score_tile: 28 passed
    SIGNOFF PASS score_tile_recovered: 29 passed
    SIGNOFF OPEN attn_engine (not signed off): 28 passed; open: clocks, electrical
    SIGNOFF OPEN attn_engine_recovered (not signed off): 29 passed; open: clocks, electrical
    make signoff: flat-timing-recovered failed

Every other project script passed (utilization 0.540, check_floorplan, band cuts as
measured below, scan flush of 8 chains, flat timing on the base pair, its selftest, Vt
mix and checks, vt-report, the tile's latency, 16-lane, reset and scan checks). ``make
views`` built both levels from the recovered databases.

==================================  ===================================  ==================================
item                                top-16 (main build, commit 7903818)  top-17 (clean clone, commit 0eb0514)
==================================  ===================================  ==================================
setup / hold at sign-off            +21.5 ps / +4.9 ps                   +21.5 ps / +5.0 ps
wire length                         687,452 um                           687,440 um (rounded by the report)
signal slew pins SS / TT / FF       18 / 12 / 12 (13 in the record)      19 / 16 / 15
clock slew at TT                    61.4 ps on 2 pins                    61.4 ps on 2 pins
band cuts, first global route       84.5%, 19 over 75%                   84.5%, 19 over 75%
flat timing, base pair              passes                               passes (SS skew 87.7 ps, insertion 587.2 ps)
flat timing, recovered pair         not run                              setup -13.6 ps at 14 endpoints, SS, func
==================================  ===================================  ==================================

The clean rebuild is close to top-16 but not the same: the older build was lost with
its machine, so the difference (one more slew pin at SS, a few ps of hold) was not
traced.

The flat timing of the two recovered databases together fails setup at SS in ``func``
by 13.6 ps at 14 endpoints, all in ``tile[3]``: the worst is
``tile[3].score/row.shadow_tail[5]$_DFF_P_/D`` (required 1399.17 ps, arrival
1412.76 ps). Hold, insertion and skew pass, and so do FF and ``shift``. Each level's
recovery holds its own sign-off timing (the tile against its port budgets, the top
against the recovered tile's Liberty views), and both of those pass; the flat analysis
with both recovered netlists and SPEF finds less slack on these tile input paths than
the two views together promised. The cause was not traced in this session.

Third slew round on the route ECO's database (trial, commit of this record)
----------------------------------------------------------------------------

``make top-slew-eco-trial`` (flow/trials.mk, flow/attn_engine/slew_eco_trial.tcl) ran
on a copy of this run's ``5_2_route.odb`` with 3 threads. It reads each slow net's
detailed route as a graph and places BUFx6f repeaters on the routed path from the
driver to its slowest load, at half the path, or at a third and two thirds where the
path is over 150 um, and moves the loads beyond that point. The routed paths were 54
to 273 um long (``east.tile_data[63]``: 273 um to ``slew_fix_eco2_12/A``). Its lines::

    slew ECO trial: input: 19 slew, 0 capacitance violations
    slew ECO trial: 44 repeaters on the routed paths
    route ECO: round 3, 44 cells added or changed, 101 nets routed again
    route ECO: round 3, detailed route left no violation
    slack: trial output, extracted, slow: setup worst 21.5 ps ... hold worst 19.2 ps
    slack: trial output, extracted, fast: setup worst 232.1 ps ... hold worst 5.5 ps
    slew ECO trial: output: 0 slew, 0 capacitance violations

Legalization moved 38 of the 44 repeaters less than 3 um from their points, the
others 7 to 19 um. These figures are the trial's own extraction at SS and FF; the trial
was not run at TT, did not touch the clock leaf, and its database has had no sign-off
run. Folding it into route_eco.tcl as a third round reruns the route ECO onward.
