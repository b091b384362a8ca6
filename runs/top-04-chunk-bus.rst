attn_engine: one fill write bus, P tags, registered statistics
==============================================================

First top run on the RTL with the review fixes R11 to R16 and the single 256-bit fill
write bus, as merged in commit 0288a7f, with the flow of commit 476aba8 (tile pins on
every third M3 track, 4.5 um outer strips). The tile's views come from the tile placed
on the same RTL, whose cells shrank by 6% with the new softmax and sum (29,276 cells,
3,677 um2 at synthesis).

=================== ============== ============== ========= ==========
stage               setup WNS ps   setup TNS ps   hold ps   overflow
=================== ============== ============== ========= ==========
placed              +35.3          0              -13.8
first global route  -84.3          -150.5         -12.7     35,689
=================== ============== ============== ========= ==========

The table SRAM's write data now comes from the bus register and left the list of
failing paths. The worst path after the route ends at the statistics output register
``east.stat_data[51]`` (-84.3 ps), and two more ``stat_data`` bits fail by 31 to 35 ps.
Hold before the clock tree is not judged.

``make band-cuts``::

    band: worst cut 119.4% at x = 176.41 um, 97 of 718 cuts over 75%
    north strip: worst cut 65.8% at x = 296.69 um, 0 of 718 cuts over 75%
    south strip: worst cut 71.7% at x = 305.81 um, 0 of 718 cuts over 75%

The outer strips now fit at 4.5 um. The fill bus took the cuts over the query buffer
and the table from 1,400 to 1,660 wires down to 870 to 1,100. The band itself shrank,
however: the smaller tile and the wider strips left it 52.8 um tall at 52% utilization
(61.2 um in top-03), so a cut over an SRAM has 1,291 free tracks instead of 1,800, and
the cuts over the key buffer carry 950 to 1,160 wires (75 to 90%). The worst cut lies
at the west edge of an SRAM, where the SRAM's M4 pins draw wires into the strip.

The specification sets the band's height by its routing budget rather than by the
utilization alone, so the outline now keeps the band at least 60 um tall
(``TOP_BAND_MIN``), which puts the top at about 50.3% by the project's measure.

Not run: the clock tree, hold at the fast corner, ``shift`` timing and IR drop.
