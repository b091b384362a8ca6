attn_engine: back-end global route of the repaired tree
=======================================================

The top on the frozen RTL (commit fd7e231) with the flow of commit 1d573e3: the fifth
clock tree of ``runs/top-06-clock-tree.rst`` (setup and hold met at SS and FF after its
repair), then ``make top-route`` with clock nets on M4 and up and no repair on the
global-route estimate.

The global route converged with no overflow after its 30 rounds::

    Total          4087108       1219863           29.85%             0 /  0 /  0
    slack: global route, slow: setup worst 398.4 ps, total -35629.9 ps over 521 endpoints; hold worst -659.0 ps, total -24855.9 ps over 386 endpoints
    slack: global route, fast: setup worst 637.9 ps, total -192.2 ps over 11 endpoints; hold worst -721.7 ps, total -43827.5 ps over 1123 endpoints

(The "worst" figure is that of the first path group; the totals are over all.) Two
paths read from the routed estimate show the causes:

- Hold -721.7 ps at FF into ``keys.bank1_side.macro/addr_in[4]``: the wire from
  ``clkbuf_leaf_4_core_clk`` to the SRAM's clock pin takes 714 ps. The builder's leaf
  for that SRAM is too far from it for the route it got.
- Setup -458.8 ps at SS into ``intake.write_data[69]``: an AO21x1 drives 661 ps of wire
  to the bus register. The placement estimate had this net short enough; the route
  took it a long way, and the repair that would have resized its driver was skipped.

The detailed route of this database was stopped before its first round ended, since
neither cause can be fixed there. The next run puts each SRAM clock pin on a buffer of
its own beside the pin (driven from the builder's macro-tree leaf, so the long wire is
a buffered clock net), and brings back the repair after the global route now that the
clock wires route on M4 and up. An earlier detailed route, of the database with the
unbuffered tile branch (flow commit 6bf7539), reached its second round in 90 minutes
with 11,679 violations open and was stopped as well.

Not run: detailed route to the end, GDS, the whole top sign-off run, flat timing.
