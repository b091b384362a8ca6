# Engine after detailed placement: a driver beside every tile output, then the common checks

# The tile outputs run up to 300 um along the outer strips and down a channel to the
# east port registers. From the tile pin alone such a net is driven by the tile
# view's output arc, and after the first route its slew reached 0.87 ns
# (runs/top-10-first-detailed-route.rst). Each output pin gets a buffer beside it, so
# the long wire hangs on a cell that the repair can size and repeat.
set block [ord::get_db_block]
set output_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffered 0
set expected 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "score_tile"} {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [string match out_* [$mterm getName]]} {
      incr expected
    }
  }
  set tile_name [string map {[ _ ] _ . _ \\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] || ![string match out_* $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set base ${tile_name}_[string map {[ _ ] {}} $pin_name]_driver
    set wire [$iterm getNet]
    set stub [odb::dbNet_create $block ${base}_net]
    set buffer [odb::dbInst_create $block $output_master $base]
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $wire
    incr buffered
  }
}
if {$buffered == 0 || $buffered != $expected} {
  utl::error FLW 925 "tile outputs: $buffered of $expected buffered"
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
puts "tile outputs: $buffered pins each drive a BUFx4f beside them"

source [file join [file dirname [info script]] .. common post_detail_place.tcl]
