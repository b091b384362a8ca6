Post-route timing ECO: trial on the routed tile
===============================================

The top's flow of commit ea4b6fb repaired hold after the detailed route
(``flow/attn_engine/eco.tcl`` of that commit, run as the fill stage's PRE hook): extract
the routed wires, read them for each corner, repair setup and hold on them, lock the
cells that were there before, legalize the new ones, and route again only the nets the
repair changed. Before the top reached that stage, the script was run on a copy of the
routed tile's ``5_2_route.odb`` (frozen RTL, ``runs/tile-07-review-fixes.rst``), in a
scratch work folder, with the tile's flow settings. Three tries, each stopped; the
first is the script of ea4b6fb, the other two are working changes to it that were not
committed (own guides in place of the incremental global route, then guides removed from
the nets that keep their wires):

============================= ============ ================================================
route of the changed nets      hold margin  what happened
============================= ============ ================================================
incremental global route,      25 ps        3,848 hold endpoints, 3,473 new cells; the
then detailed route                         incremental global route had not ended after
                                            40 minutes (the tile's whole global route takes
                                            8 seconds)
guides of their own (pins'     10 ps        238 endpoints, 227 buffers, 454 nets; every
bounding box on M1 to M5),                  other net kept its guides, and the router took
other nets' guides kept                     up all of them again (track assignment of
                                            131,234 vertical and 89,352 horizontal wires);
                                            356,474 violations at 30% of its first round
guides of their own, other     10 ps        2,270 guides, track assignment of 1,597 and
nets' guides removed                        1,176 wires, but 356,372 violations at 30% and
                                            558,929 at 60% of the first round
============================= ============ ================================================

Before the repair the extracted tile read setup +14.7 ps at SS and hold +0.2 ps at FF,
as in its sign-off. The repair itself worked in each try (hold at the margin on the
placement estimate of the new nets); the resizer removes the wires of every net it
changes (32,887 wired nets before the 10 ps repair, 32,660 after), and the locked
legalization moved no older cell.

Why the router reports hundreds of thousands of violations on a database that its own
full run left clean was not found. The post-route stage therefore repairs nothing now
(its hook, ``flow/attn_engine/eco.tcl``, only fixes names), and the top's hold misses
after routing stay open (``runs/top-10-first-detailed-route.rst``). A repair on the
global route's estimate instead, ``flow/attn_engine/hold_fix.tcl``, was tried but is
not in the flow yet (``runs/top-11-leaf-balance.rst``).
