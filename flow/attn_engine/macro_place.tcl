# Tiles in two rows of four around the SRAM band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instances_of {master_name {pattern .*}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc expect {what count list} {
    if {[llength $list] != $count} {
        error "macro placement: expected $count $what, found [llength $list]: $list"
    }
}

# Macro pins that miss the routing tracks of their layer
proc pins_off_track {inst direction} {
    set block [ord::get_db_block]
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        if {[$layer getDirection] ne $direction} {
            continue
        }
        set tracks [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {$direction eq "VERTICAL"} {
            set grid [$tracks getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set grid [$tracks getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set origin [lindex $grid 0]
        set step [expr {[lindex $grid 1] - $origin}]
        if {($centre - $origin) % $step} {
            incr off
        }
    }
    return $off
}

# Place a macro at the site and row nearest to x, y (um) where its pins meet the
# tracks. Mirrored copies need their own phase, so the search runs each time.
proc place_on_grid {name x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set site_w [$row getSpacing]
    set row_h [[$row getSite] getHeight]
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site_w) * $site_w}]
    set y [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / $row_h) * $row_h}]
    set inst [$block findInst $name]
    $inst setOrient $orient
    foreach {direction axis step} [list VERTICAL x $site_w HORIZONTAL y $row_h] {
        set best {}
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
            set try_x [expr {$axis eq "x" ? $x + $shift * $step : $x}]
            set try_y [expr {$axis eq "y" ? $y + $shift * $step : $y}]
            $inst setLocation $try_x $try_y
            set box [$inst getBBox]
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
                || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
                continue
            }
            set off [pins_off_track $inst $direction]
            if {$best eq "" || $off < [lindex $best 0]} {
                set best [list $off $try_x $try_y]
            }
            if {$off == 0} {
                break
            }
        }
        lassign $best off x y
        if {$off} {
            puts "macro placement: $name keeps $off pins off the $direction tracks"
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# tiles
# Tile i sits in column i mod 4, the first four in the north row. Every tile turns
# its input edge to the band and its input pins, which lie at the east end of that
# edge in R0, towards the middle of the die.
set tiles [instances_of score_tile]
expect "score_tile instances" 8 $tiles
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_w [um [$tile_master getWidth]]
set tile_h [um [$tile_master getHeight]]
set channel [expr {($core_ux - $core_lx - 4 * $tile_w) / 3}]
set north_y [expr {$core_uy - $::env(TOP_STRIP) - $tile_h}]
set south_y [expr {$core_ly + $::env(TOP_STRIP)}]

foreach name $tiles index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set x [expr {$core_lx + $column * ($tile_w + $channel)}]
    if {$index < 4} {
        set y $north_y
        set orient [expr {$column < 2 ? "R0" : "MY"}]
    } else {
        set y $south_y
        set orient [expr {$column < 2 ? "MX" : "R180"}]
    }
    place_on_grid $name $x $y $orient
}

# band
set band_ly [expr {$south_y + $tile_h}]
set band_uy $north_y
set band_cx [expr {($core_lx + $core_ux) / 2}]

# SRAMs by the top's instance of their unit: queries (query_buffer),
# table_ram (doc_table) and keys (key_buffer)
set query_srams [instances_of fakeram_256x64 {^queries\.}]
set table_srams [instances_of fakeram7_256x32 {^table_ram\.}]
set key_data [instances_of fakeram_256x64 {^keys\.}]
set key_side [instances_of fakeram7_256x32 {^keys\.}]
expect "query buffer SRAMs" 4 $query_srams
expect "table SRAMs" 1 $table_srams
expect "key data SRAMs" 8 $key_data
expect "key side SRAMs" 2 $key_side

# SRAM pairs
# The macros have all their pins on the west edge. The first SRAM of a pair is
# mirrored so that both face the channel between them, where their logic sits.
# In the key buffer each pair holds the same slice of both chunk banks, so the
# bank select and the output register of that slice stay in its own channel.
set key_pairs {}
foreach slice {0 1} {
    lappend key_pairs [list [lindex $key_data $slice] [lindex $key_data [expr {$slice + 4}]]]
}
lappend key_pairs $key_side
foreach slice {2 3} {
    lappend key_pairs [list [lindex $key_data $slice] [lindex $key_data [expr {$slice + 4}]]]
}
set query_pairs [list [lrange $query_srams 0 1] [lrange $query_srams 2 3]]

proc width_of {name} {
    return [um [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
}

proc pairs_width {pairs pair_channel back_gap} {
    set width 0.0
    foreach pair $pairs {
        foreach name $pair {
            set width [expr {$width + [width_of $name]}]
        }
        set width [expr {$width + $pair_channel + $back_gap}]
    }
    return [expr {$width - $back_gap}]
}

# Widths west of the key buffer: fill intake, query pairs, table SRAM and its channel.
# The pair channel is the widest, up to 8 um, that keeps the key buffer centred.
set back_gap 0.54
set fill_min 5.4
set west_srams 0.0
foreach name [concat $query_srams $table_srams] {
    set west_srams [expr {$west_srams + [width_of $name]}]
}
set key_srams 0.0
foreach name [concat $key_data $key_side] {
    set key_srams [expr {$key_srams + [width_of $name]}]
}
# room = fill + west SRAMs + 3 channels + 2 back gaps + key half (SRAMs + 5 channels + 4 gaps)
set room [expr {$band_cx - $core_lx - $fill_min - $west_srams - 2 * $back_gap - $key_srams / 2 - 2 * $back_gap}]
set pair_channel [expr {min(8.0, floor($room / 5.5 / 0.054) * 0.054)}]
if {$pair_channel < 3.0} {
    error "macro placement: the band leaves $pair_channel um for each SRAM channel"
}

set sram_y [expr {($band_ly + $band_uy) / 2 - 21.0}]

proc placed_edge {name side} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [um [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
}

# Place a pair from x eastward and return its east edge.
proc place_pair {pair x y pair_channel} {
    lassign $pair west east
    place_on_grid $west $x $y MY
    set x [expr {[placed_edge $west east] + $pair_channel}]
    if {$east ne ""} {
        place_on_grid $east $x $y R0
        set x [placed_edge $east east]
    }
    return $x
}

set key_w [pairs_width $key_pairs $pair_channel $back_gap]
set key_x [expr {$band_cx - $key_w / 2}]
set x $key_x
foreach pair $key_pairs {
    set x [expr {[place_pair $pair $x $sram_y $pair_channel] + $back_gap}]
}

# The table SRAM has no partner: it faces the channel on its east, towards the
# scheduler, and the query pairs sit west of it.
set key_west [placed_edge [lindex $key_pairs 0 0] west]
set x [expr {$key_west - $pair_channel - [width_of $table_srams]}]
place_pair [list $table_srams] $x $sram_y $pair_channel
set west_edge [placed_edge $table_srams west]
foreach pair [lreverse $query_pairs] {
    set x [expr {$west_edge - $back_gap - [pairs_width [list $pair] $pair_channel 0]}]
    place_pair $pair $x $sram_y $pair_channel
    set west_edge [placed_edge [lindex $pair 0] west]
}
set x $west_edge

# channels between the tile columns
# The channels carry wires only: the clock trunk, the north pins' nets and the tiles'
# supply. Left open, they took about 450 um2 of cells (the statistics FIFO's storage
# in the east channel, ring registers in the centre one), and with only 3.8 um of
# rows between two blocked tiles their pins had no horizontal tracks to leave by, so
# the global route could not clear its overflow there. The blockages are soft, so that
# they keep global placement out while repeaters on the wires through a channel can
# still be legalized there: the middle of a channel lies 36 um from its ends, beyond
# the legalizer's reach of 27 um.
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    set next_west {}
    foreach other $tiles {
        set other_box [[$block findInst $other] getBBox]
        if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
            && ($next_west eq "" || [$other_box xMin] < $next_west)} {
            set next_west [$other_box xMin]
        }
    }
    if {$next_west eq ""} {
        continue
    }
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] $next_west [$box yMax]]
    $blockage setSoft
    puts [format "macro placement: soft placement blockage x %.2f-%.2f um, y %.2f-%.2f um" \
        [um [$box xMax]] [um $next_west] [um [$box yMin]] [um [$box yMax]]]
}

# The floorplan's tie repair leaves its cells in the core corner, away from any row
# rail. Global placement takes them from here.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        $inst setPlacementStatus NONE
    }
}

puts [format "macro placement: tile channels %.2f um, band %.2f um, SRAM channels %.2f um, fill intake %.2f um" \
    $channel [expr {$band_uy - $band_ly}] $pair_channel [expr {$x - $core_lx}]]

# east port
# out_collect is held to the band's east end, level with the SRAM row and clear of the
# band's strips, beside the P and statistics pins. Left free, its 1,024 statistics
# flops settled in the band's strips over the key buffer, so that the tile outputs
# crossed the band's busiest cuts; a region over the whole band height drew every
# wire of the east end through the strips beside the last SRAM instead. The region
# guides global placement only (pre_resize.tcl releases it).
set sram_east 0
foreach name [concat $query_srams $table_srams $key_data $key_side] {
    set sram_east [expr {max($sram_east, [[[$block findInst $name] getBBox] xMax])}]
}
set east_lx [expr {$sram_east + round(2.16 * $dbu)}]
set east_ly [expr {round($sram_y * $dbu)}]
set east_uy [expr {round(($sram_y + 42.0) * $dbu)}]
set east_region [odb::dbRegion_create $block east_port]
odb::dbBox_create $east_region $east_lx $east_ly [$core xMax] $east_uy
set east_group [odb::dbGroup_create $east_region east_port]

# Scan swap leaves an inverter behind each flop's QN with a name of its own, so a
# cell that connects only to the group joins it too.
proc only_east_neighbours {inst} {
    set found 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[$neighbour getGroup] eq "NULL"} {
                return 0
            }
            set found 1
        }
    }
    return $found
}

set east_count 0
foreach inst [$block getInsts] {
    if {[string match "east.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $east_group addInst $inst
        incr east_count
    }
}
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [only_east_neighbours $inst]} {
        $east_group addInst $inst
        incr east_count
    }
}
puts [format "macro placement: east port region x %.2f-%.2f um, y %.2f-%.2f um, %d cells" \
    [um $east_lx] $core_ux [um $east_ly] [um $east_uy] $east_count]
