# Utilization of a placed level: standard cells, hardened blocks' cells and SRAMs over the core

# area of the standard cells in a block, in um2, and their count (fill left out)
proc standard_cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  return [list $area $count]
}

proc core_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# {cells count hardened_cells macros core utilization} of a level
proc level_utilization {block block_databases} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [standard_cell_area $block] cells count
  set block_cells 0.0
  set macros 0.0
  set block_area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[dict exists $block_databases $name]} {
      if {![dict exists $block_area $name]} {
        set database [odb::dbDatabase_create]
        odb::read_db $database [dict get $block_databases $name]
        lassign [standard_cell_area [[$database getChip] getBlock]] inner
        dict set block_area $name $inner
        odb::dbDatabase_destroy $database
      }
      set block_cells [expr {$block_cells + [dict get $block_area $name]}]
    } else {
      set macros [expr {$macros + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set core [core_area $block]
  set utilization [expr {($cells + $block_cells + $macros) / $core}]
  return [list $cells $count $block_cells $macros $core $utilization]
}

# UTILIZATION_BLOCKS gives MASTER=DATABASE for each hardened block
proc read_block_databases {} {
  set databases {}
  if {[info exists ::env(UTILIZATION_BLOCKS)]} {
    foreach pair $::env(UTILIZATION_BLOCKS) {
      lassign [split $pair =] master path
      if {![file exists $path]} {
        error "utilization: no database $path for $master"
      }
      dict set databases $master $path
    }
  }
  return $databases
}

if {[info exists ::utilization_procs_only]} {
  return
}

if {![info exists ::env(UTILIZATION_DB)] || ![file exists $::env(UTILIZATION_DB)]} {
  puts "utilization: set UTILIZATION_DB to a placed database"
  exit 1
}
read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set databases [read_block_databases]
lassign [level_utilization $block $databases] cells count block_cells macros core utilization

# Every hardened block needs its database, or its cells would go uncounted.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![string match fakeram* $master] && ![dict exists $databases $master]} {
    puts "utilization: no database given for block $master"
    exit 1
  }
}

puts [format "level            %s" [$block getName]]
puts [format "standard cells   %.1f um2 (%d instances)" $cells $count]
puts [format "hardened blocks  %.1f um2 of standard cells" $block_cells]
puts [format "SRAM macros      %.1f um2" $macros]
puts [format "core             %.1f um2" $core]
puts [format "utilization      %.3f" $utilization]
