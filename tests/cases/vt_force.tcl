# Bad input for the Vt-mix check: a copy of a database with every logic cell,
# flops and clock buffers included, moved to one Vt flavour (VT_FORCE_FLAVOUR)

read_db $::env(VT_FORCE_DB)
set db [ord::get_db]
set flavour $::env(VT_FORCE_FLAVOUR)
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base from] || $from eq $flavour} {
    continue
  }
  set master [$db findMaster ${base}_ASAP7_75t_$flavour]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr moved
  }
}
puts "vt_force: $moved cells moved to $flavour"
write_db $::env(VT_FORCE_OUT)
