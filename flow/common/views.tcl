# Hand-off views of a routed level: netlist, LEF, SPEF and the DEF for the GDS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

set design $::env(DESIGN_NAME)
set out $::env(VIEWS_OUT)
file mkdir $out
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  utl::error FLW 940 "views: [file tail $::env(VIEWS_DB)] has no routed nets"
}

# netlist without fill, tap and decap cells
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v

write_abstract_lef -bloat_occupied_layers $out/$design.lef

# The GDS is streamed from this DEF, written without routing obstructions as the
# flow does. It goes ahead of the extraction, which reorders the wires and drops
# their patches.
deleteRoutingObstructions
write_def $::env(VIEWS_DEF)

# The kit has one set of extraction rules, so every corner gets the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $out/${design}_$corner.spef
}
file delete $design.totCap

puts "views: netlist, LEF, SPEF ($::env(VIEWS_CORNERS)) and DEF of [file tail $::env(VIEWS_DB)] written, $wired routed nets"
