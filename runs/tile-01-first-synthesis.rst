score_tile: first synthesis and outline
=======================================

Run on the tile RTL of commit ed2d527 with the flow of commit 349a056 (``make tile-synth``,
8 threads). Synthesis at the slow corner with an empty adder map, ``-noabc`` and the
Vt list LVT, RVT, SLVT.

Yosys gave 30,112 cells and 3,778.4 um2, of which 943.3 um2 (25%) are flops. The
specification's estimate (section Outlines) was 28,000 cells at 0.115 um2 a cell, 3,220
um2, so the tile is 17% larger in area and 8% more in cells. The core follows from 58%:
3,778.4 / 0.58 = 6,514.5 um2, at the planned aspect of 85:65 that is 1,712 sites by 261
rows, 92.448 x 70.47 um. With 18 sites and 4 rows around the core for pins, the die is
94.392 x 72.63 um.

=================== ============ ==============
item                estimate     first synthesis
=================== ============ ==============
cells               28,000       30,112
cell area           3,220 um2    3,778 um2
core                85 x 65 um   92.4 x 70.5 um
die                 87 x 67 um   94.4 x 72.6 um
tile row width      382 um       407.6 um
=================== ============ ==============

``LANES`` stays at 32. At 16 lanes a key takes four cycles, so the workload could reach
at most 128 MACs a cycle against the goal of 250, and the cell count at 32 lanes is
within 8% of the estimate.

The top outline grows with the tile: four tiles and three 10 um channels take 407.6 um
in place of 382 um.
