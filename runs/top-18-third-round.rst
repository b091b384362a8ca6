top-18: route ECO with its third round, and the top's first SIGNOFF PASS
========================================================================

What ran
--------

The third route ECO round (commit cc137b5) places BUFx6f repeaters on the routed path
of each net still over 95% of the slew limit after the second round, at half the path
from the driver to the slowest load (a third and two thirds over 150 um), and gives
the driver of each clock leaf still over 65 ps at SS the SLVT cell of the same
footprint. The machine had been replaced, so the build began empty: ``make tile-views``
and ``make top-route-extract`` ran first (16:06 to 18:54, the tile's sign-off chain
beside them), then ``make signoff`` at commit eab9573 (the route ECO's script is that of
cc137b5) resumed from those stages, which its stamps found unchanged. It is therefore
not a single run from a clean checkout, although every stage was built in this build
from the same commit's files.

Before the route ECO the route matched top-17: setup -12.8 ps at SS before the ECO, 185
slew pins, and the first two rounds gave the same counts (71 slew pins after round 1;
91 nets repaired in round 2, with 277 tile input pins left). The third round's lines::

    route ECO: eco3, east.tile_data[63], 273.9 um from the driver to slew_fix_eco2_12/A (632.8 ps), 2 repeaters
    route ECO: round 3, 45 repeaters on the routed paths
    route ECO: round 3, clock leaf clock_leaf_delay_234 BUFx12_ASAP7_75t_L to SLVT, 67.2 to 64.5 ps at intake.write_data[125]$_DFF_P_/CLK
    route ECO: round 3, 48 cells added or changed, 116 nets routed again
    route ECO: round 3, detailed route left no violation
    route ECO: round 3 added 45 repeaters on routed paths and 2 hold buffers, and made 1 clock leaf drivers SLVT

Sign-off of the top
-------------------

``signoff run signoff/attn_engine.toml``, inside ``make signoff``::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS attn_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ====================================  ===================================
item                           top-17 (clean clone, commit 0eb0514)  top-18 (main build, commit eab9573)
=============================  ====================================  ===================================
verdict                        SIGNOFF OPEN, 28 passed               SIGNOFF PASS, 30 passed
setup / hold at sign-off       +21.5 ps / +5.0 ps                    +21.0 ps / +4.7 ps
signal slew pins SS / TT / FF  19 / 16 / 15                          0 / 0 / 0 (worst 315.7 ps at SS)
clock slew at TT               61.4 ps on 2 pins                     59.991 ps, 0 pins over 60 ps
port skew, core_clk, SS        49.8 ps                               49.2 ps
static IR drop (estimate)      passes                                1.26%
wire length                    687,440 um                            687,611 um
=============================  ====================================  ===================================

The clock slew passes by 0.009 ps at ``intake.write_address[7]$_DFF_P_/CLK``: the SLVT
driver took 2.7 ps from that leaf at SS, and what is left is its wire. The margin is
too thin to count on in another build; a split of that leaf is the fix if it fails
again. The worst signal slew, 315.7 ps against 320 ps, is at a repair buffer of the
global route's repair and not on a net that the rounds changed.

The pending rows for the top's signal and clock slew were taken out before this
sign-off ran, since the third round's own figures showed none left.
