score_tile: scan chains stitched before the pins were placed
===========================================================

Run 4 of the tile, on an RTL between commits ed2d527 and c12bd99.

Timing at the slow corner came out at WNS -7.8 ps and TNS -8.4 ps on two endpoints
(``exp2.power`` to ``sum.product_q``, and the chunk score into the chunk-sum adder),
and the slew check failed at a scan output::

    scan_out[1]  160.00  169.70  -9.70 (VIOLATED)

The chains had been stitched on the placement made before any pin was placed, and the
real global placement with the pins at the south-east end moved the chain ends away:
the ``scan_out[1]`` port buffer sat 95 um from its pin. ``repair_design`` reported the
slew violation and changed nothing.

Since then the pins are placed in the floorplan, one by one in a fixed order, so the
flow skips its pin-less placement. The stitch hook places the cells with the pins in
place before it stitches, and each chain is a loop over its own half of the tile, out
along the lower part and back along the upper part, so that both ends lie at the east
end beside the scan pins. Runs 5 and 6 had no slew violation and met timing.
