# Top pins by edge, placed next to the logic that takes them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_cx [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# band height and centre channel, from the tile rows
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "score_tile"} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set band_ly [expr {double([tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 3}]]) / $dbu}]
set band_uy [expr {double([tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 1}]]) / $dbu}]
set west_of_centre {}
set east_of_centre {}
foreach box $tile_boxes {
    if {[lindex $box 2] / $dbu < $die_cx} {
        lappend west_of_centre [lindex $box 2]
    } else {
        lappend east_of_centre [lindex $box 0]
    }
}
set channel_lx [expr {double([tcl::mathfunc::max {*}$west_of_centre]) / $dbu + 0.5}]
set channel_ux [expr {double([tcl::mathfunc::min {*}$east_of_centre]) / $dbu - 0.5}]
set channel [format "%.3f-%.3f" $channel_lx $channel_ux]

# west and east: the fill port and the outputs, level with the band
set band [format "%.3f-%.3f" $band_ly $band_uy]
set_io_pin_constraint -pin_names [ports_like {fill_*}] -region left:$band
set_io_pin_constraint -pin_names [ports_like {p_* stat_*}] -region right:$band

# north: the clocks over the centre channel, which leads straight into the band.
# The descriptor, ring and reset pins stand over the inner ends of tiles 1 and 2,
# 30 um either side of the centre, and drop to the band on M7 across the tiles. Over
# the 5.9 um channel alone they filled every M5 and M7 track, and their wires spread
# along the north strip to 112% of its tracks beside the channel.
set_io_pin_constraint -pin_names [ports_like {core_clk ring_clk}] \
    -region top:[format "%.3f-%.3f" [expr {$die_cx - 2}] [expr {$die_cx + 2}]]
set_io_pin_constraint -pin_names [ports_like {desc_* ring_in_* ring_out_* core_rst_n ring_rst_n}] \
    -region top:[format "%.3f-%.3f" [expr {$die_cx - 30}] [expr {$die_cx + 30}]]

# south: scan over the centre channel
set_io_pin_constraint -pin_names [ports_like {scan_*}] -region bottom:$channel
