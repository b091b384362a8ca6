# Engine before detailed placement: the out_collect fence is taken away

# The fence of macro_place.tcl guides the global placement only. About one in
# twelve of its cells stays just outside it, and the detailed placer, which would
# have to pull them in from up to 40 um away, fails on them (DPL-0036); so does
# any other cell that the global placement left inside. Without the fence the
# legalizer moves every cell only as far as its own site.
set block [ord::get_db_block]
set fence [$block findRegion out_collect_fence]
if {$fence eq "NULL"} {
  utl::error FLW 926 "out_collect fence: not in the database"
}
foreach group [$fence getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $fence
puts "out_collect fence removed ahead of detailed placement"
