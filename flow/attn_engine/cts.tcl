# Engine clock tree: wire model, and the SRAM clock pins held off the tree

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 to
# M6 and M5 has 19 ohm/um, so the tree is estimated as M5.
set_wire_rc -clock -layer M5

# The builder puts SRAMs on the same macro tree as the tiles, which clocks them
# well before the registers that read them. Their clock pins leave the net here
# and join the nearest leaf of the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
