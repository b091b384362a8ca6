# Engine: names made by the clock-tree hooks, made readable before the final netlist
#
# (The file is named after the timing repair it held at first, which could not be
# routed again: runs/top-09-post-route-eco-trial.rst.)
#
# Sourced ahead of the fill cells (PRE_FILLCELL_TCL). Nothing is extracted here: an
# extraction in this session dropped the detailed route's patches from the database
# that the stage writes, and the first routed top then failed the sign-off's routing
# rules (13,238 minimum-area faults on M2 and others, runs/top-10-first-detailed-route.rst).
# The final report extracts the routed wires after the database is written.

# The tile branch's leaf buffers and nets are named after the tile instances by
# post_cts.tcl, and keep the backslashes of those escaped names
# (tile_clk_leaf_tile\_6\__score), which the SPEF reader refuses. They lose the
# backslashes here.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string match tile_clk_leaf_* $name] && [string first "\\" $name] >= 0} {
    $object rename [string map [list "\\" ""] $name]
    incr renamed
  }
}
puts "names: $renamed tile clock leaf names without backslashes"

# post_cts.tcl gives some of its buffers and their output nets one name
# (core_clk_delay_N, tile_clk_leaf_*, clock_leaf_delay_N). Verilog keeps cells and
# wires in one name space, so the final netlist could not be read by Yosys; each such
# net takes the suffix _net.
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr clashes
  }
}
puts "names: $clashes nets renamed apart from the cells of the same name"
