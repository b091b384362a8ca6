# Scan flop swap, DFFHQNxN to SDFHxN of the same drive and Vt

# OpenROAD's scan_replace fails on this kit, so the flops are replaced in odb.
# SDFH gives the same QN as DFFHQN while SE is low. The reset synchronizers'
# flops (DFFASRHQN) have no scan twin and are left as they are.

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  flow_fail "scan swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    flow_fail "scan swap: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  # pins and place of the old flop
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]

  # replacement under the same name
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net

  # SI takes the flop's own QN until the chains are stitched, so that no input
  # is left open for check_setup.
  set output_net [[$scan_flop findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_flop findITerm QN] connect $output_net
  }
  [$scan_flop findITerm SI] connect $output_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by SDFH"
foreach entry $kept {
  puts "scan swap: left out $entry"
}
