# Runs on the global placement, before the placement repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The east port region of macro_place.tcl only guides global placement. The
# legalizer would keep every other cell out of it, the placement repair's buffers
# and the scan inverters of out_collect's own flops among them, so it goes here.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    puts "pre-resize: region [$region getName] released"
    odb::dbRegion_destroy $region
}

# Beat select
# fill_tvalid reaches the intake's 512 beat data registers through one gate, the
# select's root, which joins it with the intake's ready. Global placement can put the
# root where its ready input pulls it, beside the intake's handshake control east of
# the query buffer, and timing-driven global placement then builds the select's fanout
# tree from there, so that the path runs from the pin far east and back west to
# registers beside the pin. The tree is centred again where that gains slack from the
# pin.
proc pre_resize_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc pre_resize_loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# Loads of a net through its buffers, and the buffers on the way
proc pre_resize_sinks {net buffers_var} {
    upvar $buffers_var buffers
    set buffers {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach inst [pre_resize_loads $net] {
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [pre_resize_output_net $inst]
            } else {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

# The root is the gate behind fill_tvalid, through the buffers on the pin's net, that
# drives the most loads, counting the loads behind the buffers that timing-driven global
# placement has already put on its net.
set select_root ""
set best 0
foreach inst [pre_resize_sinks [[$block findBTerm fill_tvalid] getNet] pin_buffers] {
    if {[[$inst getMaster] isSequential]} {
        continue
    }
    set fanout [llength [pre_resize_sinks [pre_resize_output_net $inst] tree]]
    if {$fanout > $best} {
        set best $fanout
        set select_root $inst
    }
}
if {$select_root eq "" || $best < 256} {
    error "pre-resize: no select root of fanout 256 or more found behind fill_tvalid"
}

# Timing-driven global placement has already buffered the select from the root's place,
# so the tree is centred again from its leaves up: each buffer moves to the centre of
# its loads, deepest first, and the root to the centre of the buffers that it drives.
proc pre_resize_centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc pre_resize_move {inst centre} {
    lassign $centre x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
}

set levels [list [list $select_root]]
set seen {}
while 1 {
    set next {}
    foreach inst [lindex $levels end] {
        foreach load [pre_resize_loads [pre_resize_output_net $inst]] {
            if {[string match BUF* [[$load getMaster] getName]] && [lsearch -exact $seen $load] < 0} {
                lappend seen $load
                lappend next $load
            }
        }
    }
    if {![llength $next]} {
        break
    }
    lappend levels $next
}
if {[llength $levels] < 2} {
    error "pre-resize: the beat select's root [$select_root getName] drives no buffer"
}
# The centring is kept only where it gains: the worst slack from fill_tvalid, on
# placement parasitics with ideal clocks, before and after it.
proc pre_resize_tvalid_slack {} {
    estimate_parasitics -placement
    set path [lindex [find_timing_paths -from [get_ports fill_tvalid] -path_delay max] 0]
    if {$path eq ""} {
        error "pre-resize: no timing path from fill_tvalid"
    }
    return [get_property $path slack]
}

set saved {}
foreach inst [concat [list $select_root] {*}[lrange $levels 1 end]] {
    lappend saved $inst [$inst getLocation]
}
set slack_before [pre_resize_tvalid_slack]
lassign [$select_root getLocation] old_x old_y
set moved 0
for {set level [expr {[llength $levels] - 1}]} {$level >= 1} {incr level -1} {
    foreach inst [lindex $levels $level] {
        pre_resize_move $inst [pre_resize_centre [pre_resize_loads [pre_resize_output_net $inst]]]
        incr moved
    }
}
pre_resize_move $select_root [pre_resize_centre [lindex $levels 1]]
lassign [$select_root getLocation] new_x new_y
set slack_after [pre_resize_tvalid_slack]
if {$slack_after > $slack_before} {
    set verdict "kept"
} else {
    set verdict "taken back"
    foreach {inst location} $saved {
        $inst setLocation {*}$location
    }
    estimate_parasitics -placement
}
puts [format "pre-resize: beat select root %s (%s, %d loads behind %d buffers in %d levels), centred from x %.1f, y %.1f to x %.1f, y %.1f um: worst slack from fill_tvalid %.1f ps before, %.1f ps after, %s" \
    [$select_root getName] [[$select_root getMaster] getName] $best $moved [expr {[llength $levels] - 1}] \
    [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
    [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] \
    $slack_before $slack_after $verdict]
