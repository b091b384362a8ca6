# Engine clock tree: wire model, and the tile and SRAM clock pins held off the tree

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 to
# M6 and M5 has 19 ohm/um, so the tree is estimated as M5.
set_wire_rc -clock -layer M5

# The builder would put the tiles and the SRAMs on one macro tree with the clock
# gates, and would not allow for the tiles' own tree. Their clock pins leave the
# net here. post_cts.tcl gives the tiles a branch of their own from the clock
# port and hangs each SRAM on the nearest leaf of the register tree.
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "score_tile"} {
    set pin [$inst findITerm core_clk]
  } elseif {[string match fakeram* $master]} {
    set pin [$inst findITerm clk]
  } else {
    continue
  }
  lappend ::held_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $::held_clock_pins] tile and SRAM clock pins held off the tree"
