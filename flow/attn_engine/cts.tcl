# Engine clock tree: wire model, and the tile and SRAM clock pins held off the tree

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 to
# M6 and M5 has 19 ohm/um, so the tree is estimated as M5.
set_wire_rc -clock -layer M5

# The builder would put the tiles on its macro tree with the clock gates and the
# SRAMs, and would not allow for the tiles' own tree. Their clock pins leave the
# net here, and post_cts.tcl gives the tiles a branch of their own from the clock
# port. The SRAMs stay on the builder's macro tree: hung on buffers of their own
# from nets of the register tree, their arrivals spread from 284 to 547 ps.
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "score_tile"} {
    set pin [$inst findITerm core_clk]
  } else {
    continue
  }
  lappend ::held_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $::held_clock_pins] tile clock pins held off the tree"

# Clock gates
# The clock_gate wrapper holds ICGx1 in RVT. Here each gate drives the root of a
# tree of up to 512 registers, and the weak RVT cell, slower than the LVT buffers
# around it and scaling differently between corners, set the gated registers apart
# from the free ones. On the placement estimate the ICGx4 in LVT, with the builder's
# level balance, took the latest register from 643 to 592 ps.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock tree: $swapped clock gates swapped to ICGx4_ASAP7_75t_L"
