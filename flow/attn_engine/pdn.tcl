# Top power grid: M8/M9 mesh over everything, tiles joined on M7, SRAMs on M5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 pitch
# The outer strips are the only rows above and below the tile rows, and their M5
# straps reach M8 nowhere else. The M8 pitch is therefore fitted, on a 40 nm step,
# so that a VDD and VSS pair lies inside both strips, with about 5.4 um between pairs.
# The offset gives the first strap's centre from the core's lower edge.
#
# Most of the first routed top's drop (VSS 3.51%, VDD 2.81%, worst in the band's
# channels between the SRAMs) lay in the 0.12 um M5 straps, which ran 11 um between
# M8 crossings, and in their two-cut stacks: with M5 made ideal in the analysis the
# worst VSS drop fell from 24.6 to 14.2 mV. Halving the M8 pitch there gave 2.15%
# (VSS) and 1.79% (VDD), and the wider M9 took VSS to 2.10%. The M5 straps are also
# 0.216 um wide now, which gives each stack two columns of cuts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set tile_bottoms {}
set tile_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "score_tile"} {
        lappend tile_bottoms [expr {double([[$inst getBBox] yMin]) / $dbu}]
        lappend tile_tops [expr {double([[$inst getBBox] yMax]) / $dbu}]
    }
}
# Straps of 1.6 um on M8 and 2.0 um (the kit's widest) on M9 spread the bumps'
# current over the band, where the top's cells and SRAMs draw the most per area.
# Long M8 edges need 1.0 um of spacing.
set m8_width 1.6
set m8_gap 1.0
set pair_half [expr {$m8_width + $m8_gap / 2}]
set south_centre [expr {($core_ly + [tcl::mathfunc::min {*}$tile_bottoms]) / 2 - $core_ly}]
set north_centre [expr {([tcl::mathfunc::max {*}$tile_tops] + $core_uy) / 2 - $core_ly}]
set pairs [expr {round(($north_centre - $south_centre) / 5.4)}]
set m8_pitch [expr {round(($north_centre - $south_centre) / $pairs / 0.04) * 0.04}]
set m8_offset [expr {($south_centre + $north_centre - $pairs * $m8_pitch) / 2 - $pair_half + $m8_width / 2}]

# standard cells
# Rails on M1 and M2, M5 straps across them, and short via stacks from M5 up to M8.
# M6 carries the band's east-west signals, so it gets no straps, and each stack is
# held to two rows of cuts to keep its M6 landing small. The cut pitch keeps the
# V6 and V7 cuts 46 nm apart, where the kit's default arrays put them 34 nm apart
# and break the deck's 45 nm spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_gap -pitch $m8_pitch -offset $m8_offset \
    -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -cut_pitch 0.078

# The kit's default M8-M9 via arrays break the GDS rules, so the cut pitch is set.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# score tiles
# The tile's supply pins are M6 straps. M7 straps cross them, and the default V6
# arrays stand closer than the deck allows, hence the cut pitch.
#
# pdngen counts the M7 offset from each tile's west edge and keeps a strap whose
# centre lies inside the tile, and it runs the straps on into the outer strips to
# reach M8. At the old offset of 2.5 um the last strap stood 0.18 um past the east
# edge, and in one tile column every strap landed on a core M5 strap, whose stack
# up to M8 then merged with it (156 M7 and V7 markers on top-13). The offset is
# therefore chosen here, with every strap inside the tile, to keep the straps of
# all four columns as far as possible from the core's M5 straps.
set m7_width 0.544
set m7_step 5.4
set tile_xs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "score_tile"} {
        lappend tile_xs [expr {double([[$inst getBBox] xMin]) / $dbu}]
        set tile_w [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    }
}
set core_lx [expr {double([$core xMin]) / $dbu}]
set m5_lo [expr {$m5_offset - $m5_width / 2}]
set m5_hi [expr {$m5_offset + $m5_width + $m5_spacing + $m5_width / 2}]
set edge_gap 0.3
set m7_count [expr {int(floor(($tile_w - 2 * $edge_gap - $m7_width) / $m7_step)) + 1}]
set m7_first [expr {$edge_gap + $m7_width / 2}]
set m7_last [expr {$tile_w - $edge_gap - $m7_width / 2 - ($m7_count - 1) * $m7_step}]
set m7_offset $m7_first
set best_clearance -1.0
for {set candidate $m7_first} {$candidate <= $m7_last} {set candidate [expr {$candidate + 0.004}]} {
    set clearance 1e9
    foreach tile_x $tile_xs {
        set centre [expr {fmod($tile_x - $core_lx + $candidate, $m5_pitch)}]
        set lo [expr {$centre - $m7_width / 2}]
        set hi [expr {$centre + $m7_width / 2}]
        foreach shift [list [expr {-$m5_pitch}] 0.0 $m5_pitch] {
            set gap [expr {max($m5_lo + $shift - $hi, $lo - $m5_hi - $shift)}]
            set clearance [expr {min($clearance, $gap)}]
        }
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set m7_offset $candidate
    }
}
if {$best_clearance < 0.1} {
    error "pdn: no M7 offset keeps the tile straps 0.1 um from the core M5 straps (best [format %.3f $best_clearance] um)"
}
set m7_offset [format %.3f $m7_offset]
puts [format "pdn: tile M7 straps at offset %s um, %d a tile, %.3f um from the nearest core M5 strap" \
    $m7_offset $m7_count $best_clearance]

define_pdn_grid -name tiles -macro -cells score_tile -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing [expr {$m7_step - $m7_width}] \
    -pitch [expr {2 * $m7_step}] -offset $m7_offset
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs
# Their supply pins are M4 bars across the whole macro. The M5 straps over them
# stand 4.32 um apart, twice the earlier pitch, so that with the halved M8 pitch
# the stacks over an SRAM, and their M6 landings, are as many as before. M6 is the
# only east-west layer over an SRAM.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo {0.54 0.27 0.54 0.27}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.6 -pitch 4.32 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
