Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V,
100 C) in ``func``; before the clock tree the clocks are ideal and the parasitics are
placement estimates. Overflow and DRC are given once a route exists.

=========================== =========== ========== ========= ======= ======= ====== ======== ====== =================================
run                         level       commit     stage     WNS ps  TNS ps  hold   overflow DRC    area (cells, um2)
=========================== =========== ========== ========= ======= ======= ====== ======== ====== =================================
tile-01-first-synthesis     score_tile  ed2d527    synthesis                                        30,112 cells, 3,778
tile-02-first-placement     score_tile  ed2d527    placement 0       0       +6.9                   32,062 inst., 4,156
tile-04-scan-pins           score_tile  c12bd99-   placement -7.8    -8.4                           33,231 inst., 4,265
tile-05-placement           score_tile  c12bd99    placement 0       0       +8.2                   32,921 inst., 4,245
tile-06-routed-signoff      score_tile  c12bd99    GDS       +21.0   0       +5.2   0        0      34,538 cells, 4,469
tile-07-review-fixes        score_tile  fd7e231    GDS       +14.7   0       +0.2   0        0      32,761 cells, 4,250
top-01-first-placement      attn_engine f36a694    groute    -55.3   -1,562  +6.0   15,808          27,252 inst., 3,113
top-02-placement            attn_engine 40d9cfd+   groute    +9.5    0       -1.8   34,353
top-03-clean-placement      attn_engine 56792e6*   groute    -10.5   -10.5   -0.2   30,186
top-04-chunk-bus            attn_engine 0288a7f*   groute    +35.3   0       -13.8  35,689
top-05-band                 attn_engine 0288a7f+   groute    +138.7  0       -13.9  29,774
top-06-clock-tree           attn_engine 23828be    groute                    -58.1  0
top-07-global-route         attn_engine 1d573e3    groute    -458.8  -35,630 -721.7 0
top-08-sram-buffers         attn_engine 9882a78    groute    -25.4           -52.1  0
top-09-post-route-eco-trial score_tile  ea4b6fb*   ECO       +14.7   0       +0.2            356k
top-10-first-detailed-route attn_engine c0c3937    GDS       -26.2   -26.2   -34.4  0        2,484  27,211 cells, 3,794
top-11-leaf-balance         attn_engine (trial)    groute                    -58.4  120
tile-08-sum-sign-port       score_tile  6f9dd25*   groute    -44.6   -223.8  +7.8   107             29,308 cells at synthesis
top-12-outline-86k          attn_engine c50efd0    groute                    met    (open)          die 86,085 um2
lanes-16-simulation         both        822c13c    RTL
lanes-16-netlist            both        c2d00ca    synthesis                                        26,023 tile cells (unchanged)
tile-12-leakage-recovery    score_tile  de509e8    GDS (ECO) +14.9   0       +2.1   0        0      32,761 cells, 4,250
top-13-channel-blockages    attn_engine 4a72b2b    GDS       -21.9   -463.4  -0.05  0        156    die 86,085 um2, 3,860 um2 cells
top-14-grid-offset          attn_engine 38f8aa5    GDS       -12.5   -21.1   +5.9   0        0      die 86,085 um2, 3,942 um2 cells
top-14 select on tready     attn_engine 6a9b6aa    groute                    +5.4   (open)          band 110.1%
top-14 statistics gates     attn_engine (branch)   groute                    -0.7   (open)          band 95.2%
top-15-route-eco            attn_engine b654545*   GDS (ECO) +4.6    0       +5.8   0        0      die 86,085 um2, 3,951 um2 cells
top-15 wire length limit    attn_engine (trial)    ECO                              (open)          1,765 buffers, stopped
top-16 two-round ECO        attn_engine f1be50a    ECO       -800.6  -28,467 +22.1  (open)   0      1,655 nets rerouted, stopped
top-16-make-rebuild         attn_engine 77cf3af    GDS (ECO) +18.1   0       -0.7   0        0      same files as top-15
top-16 second round         attn_engine fdc2ca3    GDS (ECO) +20.6   0       +5.2   0        0      die 86,085 um2, 3,958 um2 cells
top-16 clock nets kept      attn_engine 7903818    GDS (ECO) +21.5   0       +4.9   0        0      die 86,085 um2, 3,957 um2 cells
top-17-clean-signoff        attn_engine 0eb0514    GDS (ECO) +21.5   0       +5.0   0        0      clean clone, 19 slew pins SS
top-17 slew round 3         attn_engine (trial)    ECO       +21.5   0       +5.5   0        0      44 repeaters, 0 slew (own RC)
top-18-third-round          attn_engine eab9573    GDS (ECO) +21.0   0       +4.7   0        0      SIGNOFF PASS, 0 slew pins
top-18 tile-pin trial       attn_engine (trial)    ECO                              (open)          206 repeaters, stopped
top-19 recovery trial       attn_engine 26d28b2    recovery  +20.5   0       +2.2                   flat recovered pair +15.0 ps
top-19 release run          attn_engine 26d28b2    GDS (ECO) +20.9   0       +3.8   0        0      clean clone, SIGNOFF PASS, all
tile-13-constant-port-out   score_tile  85dbdca    GDS       +21.0   0       +3.4   0        0      29,051 cells at synthesis, SIGNOFF PASS
top-20 first clock tree     attn_engine 287f684    cts       +12.6   0       +5.3                   registers to 634.5 ps, stopped
top-20-tile-input-limit     attn_engine 2db2b34    route ECO +17.7   0       +12.0  0        1      round 1 left 1 violation, stopped
top-21 ring status 1        attn_engine 8bcb8f1    groute    -5.7    -5.7    -6.2   0               1,673 hold buffers, stopped
top-21 ring status 2        attn_engine 018bce5    cts       +0.4    0       -7.1                   929 hold buffers, stopped
top-21 ring status 3        attn_engine 2c86c41    cts       -50.2   -533.2  -8.7                   setup at ring.done_pending, stopped
top-21 ring status 4        attn_engine 05e58be    groute    +15.5   0       +4.2   (open)          2,633 hold buffers, stopped
top-21-ring-status          attn_engine 351edf2    groute    +30.1   0       +4.1   (open)          scan regroup, taken back
top-22-east-port-region     attn_engine ea36290    groute    +22.6   0       -14.7  28,519          band 79.7%, 5 cuts over
top-22 first build          attn_engine ea36290    route ECO -156.6  -7,927  -0.2   0        1,471  round 1 route left 1,471, stopped
top-22 second build         attn_engine b036d22    route ECO -137.7  -2,403  +6.8   0        0      round 1 clean, beat regs fail
top-23-beat-select          attn_engine 0c79222    route     -15.9   -158.8  -7.9   0        0      before the route ECO
top-23 route ECO restarts   attn_engine 096b7a3    GDS       +15.8   0       +5.0   0        0      die 85,734 um2, sign-off
=========================== =========== ========== ========= ======= ======= ====== ======== ====== =================================

``c12bd99-`` marks an RTL between commits ed2d527 and c12bd99. The flow of every tile
row is that of commit 349a056 or its working copy just before it. The top's WNS and TNS
are after placement; after the first global route they are -90.2 and -3,090 ps in
top-01 and -75.3 and -258 ps in top-02. ``40d9cfd+`` is that commit with the one-round
global route committed after it. Both top runs set ``SCAN_SYNC_FIRST_STAGE`` on make's
command line (``signoff/pending``).

``56792e6*`` (top-03) is the flow of that commit with 3 um outer strips on the RTL of cb939c2;
its WNS and TNS are after placement, and -135.0 and -671.2 ps after the first global route. ``0288a7f*``
(top-04) is the RTL of that commit with the flow of 476aba8; its WNS and TNS are after
placement, and -84.3 and -150.5 ps after the first global route. ``0288a7f+``
(top-05) is the same RTL with the flow of 553671f; after its first global route WNS is
+64.0 ps and TNS 0. In top-06 the
hold figure is at FF after the clock tree's repair, and the global route was stopped in
its repair (``runs/top-06-clock-tree.rst``). In top-07 WNS
is the worst setup path read from the global route's estimate (the flow's summary line
reports another group first), and hold is at FF.

In top-08 the figures are on the global route's estimate after its setup repair, hold at
SS before any hold repair (the run was stopped in it). ``ea4b6fb*`` (top-09) is the
post-route ECO script of that commit and two uncommitted changes to it (described in the record), run on a copy of the
routed tile of tile-07; its WNS and hold are the tile's before the ECO, and its DRC count
is the router's count 30% into its first round, when it was stopped. In top-10 WNS, TNS
and hold come from the whole sign-off run (SS setup, worst hold over the corners), the
DRC count is the sign-off deck's (V6 spacing in the power grid), and the area is the
top's own standard cells. top-11 ran on a branch that was not merged (its two scripts
are kept out of the flow); its hold is at FF before the clock tree's repair, and its
global route stopped with 120 overflows. lanes-16-simulation ran the benches and the
latency harness on a copy of the RTL with ``LANES`` = 16, and built nothing.
lanes-16-netlist synthesized both levels at 32 lanes and compared the netlists with those
of the RTL before the 16-lane configuration.

tile-08 ran the tile with a trial change to its RTL (``out_data`` without the sum's sign
bit) on the flow of commit 6f9dd25, marked ``6f9dd25*``; its WNS and TNS are after the
clock tree's repair, its hold is the fast corner's there, and its global route stopped
with 107 overflows, so the change was not taken. top-12 is the 86,085 um2 outline on the
flow of commit c50efd0 with the signed-off tile; its hold is met at both corners after
the clock tree's repair, and its back-end global route was stopped after 2 hours 10 minutes,
still clearing overflow.

tile-12 is the leakage-recovery ECO on the routed tile of tile-07; its WNS and hold
come from the recovered tile's whole sign-off run.

``b654545*`` (top-15) is the route ECO of that commit on the detailed route of top-14,
whose stages up to the detailed route are those of the flow of commit 38f8aa5; fill, the
final report and the GDS ran with that flow and the final report's cut resistances of
commit 2be2a8c. Its WNS, TNS and hold come from the whole sign-off run (SS setup, worst
hold over the corners). The wire length trial ran the route ECO with a 90 um limit on
its design-rule repair and was stopped in its incremental global route.

top-16 is the top rebuilt in the main build by ``make`` on the committed flow. The
two-round trial's figures are from its second round's extraction of its first round's
route (SS setup and hold), and it was stopped in its second round's detailed route. The
rebuild with the single route ECO round has the flow's final report's figures (SS setup,
FF hold at one endpoint, which sign-off finds met), and its netlist, DEF and extraction
are the same files as top-15's. The second round's figures come from its whole sign-off
run (SS setup, worst hold over the corners). The leakage recovery of commit b94d191 and
the recovered top's sign-off ran on the database of commit 7903818 and are in the same
record.

top-13 is the 86,085 um2 outline with soft placement blockages over the channels (flow
of commit e31f0bf), the global route's own layer adjustment (commit b77cf16) and the
tile's via cells renamed for the GDS merge (commit 4a72b2b); its WNS, TNS, hold and DRC
come from the whole sign-off run (SS setup, FF hold, the deck's markers in the tiles'
M7 grid). On the global route's estimate after repair it had setup +19.9 ps (SS) and
hold +7.0 ps (FF). A first back-end global route of the same clock-tree database on the
platform's adjustment was stopped in its second round of congestion iterations.

top-14 is the RTL of top-13 on the flow of commit 38f8aa5: the tiles' M7 offset chosen
by the floorplan script, the design-rule repair on the global route at 20% margins, and
the tile rebuilt on this machine. Its WNS, TNS, hold and DRC come from the whole
sign-off run (SS setup, FF hold at the worst endpoint, the deck's markers); its
detailed route left one M6 short. The two rows below it are netlists with RTL changes on
the same flow, stopped in the back end's global route; their hold is at FF after the
clock tree's repair: the beat data select on ``fill_tready`` (commit 6a9b6aa, taken back
in commit 3a072e2) and, on a branch that is not merged, that change with a clock gate
for each statistics slice.

The top-19 recovery trial ran the top's recovery of commit 26d28b2 on top-18's routed
database in the main build; its WNS and hold are the recovery's own (setup at SS, hold
at FF), and the last column is ``make flat-timing-recovered`` on its result.
The top-19 release run is ``make signoff`` on a clean clone; its WNS and hold are from
the base top's sign-off (hold at FF), and all four configurations ended SIGNOFF PASS.

tile-13 is the tile without its constant ``out_data[63]`` and with eight copies of the
chunk select, built from synthesis on the branch that commit c85ddf8 merges; WNS and hold
are from its whole sign-off run. The two top-20 rows are the top on the tile views with
the input limit, in the main build: the first stopped after its clock tree (WNS and
hold after the tree's repair), the second after the route ECO's first round, whose
detailed route left one pin-access violation; its WNS and hold are the global route's
estimate after repair (SS setup, FF hold).

The top-21 rows are builds of the top from synthesis by ``make signoff`` on a new
machine, each on the ring node of the commit named. WNS, TNS and hold are after the
clock tree's repair (setup at SS, hold at FF); the overflow column is that of the first
global route where one ran. The first three were stopped when the RTL changed, the
fourth when its global route kept about 100 overflowing gcells after two rounds of
congestion iterations, and the fifth, with the scan chains regrouped by clock branch,
when its global route did worse (273 after 25 iterations); the regroup was taken back
(``runs/top-21-ring-status.rst``).

The top-22 rows are the top with ``out_collect``'s placement region. The first is the
placement that was taken, on the RTL of 05e58be, with its one-round global route
(``make band-cuts``); WNS and hold are that route's estimate, and the overflow is the
sum of that round. The second is ``make signoff`` on commit ea36290 in the main build:
its WNS, TNS and hold (FF) are from the detailed route's extraction before the route ECO,
and the DRC count is what the route ECO's first round left after its second attempt,
when it was stopped. The third is ``make signoff`` on commit b036d22 in the same build: its
WNS, TNS and hold (FF) are from the extraction of the route ECO's first round, which
routed with no violation (``runs/top-22-east-port-region.rst``).

The top-23 row is ``make signoff`` on commit 0c79222 in the main build, with the ring
node's status handshake for a wrong echo and the beat select's tree centred where that
gains (taken back in this build). Its WNS, TNS and hold (FF) are from the detailed
route's extraction before the route ECO. The next row is the same build carried on
with the route ECO of commit 096b7a3, which starts again in a new session after a pin
without an access point (four starts), with the figures of its sign-off run, which
failed only ``record`` (``runs/top-23-beat-select.rst``).
