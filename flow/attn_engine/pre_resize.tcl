# The east port region of macro_place.tcl only guides global placement. The
# legalizer would keep every other cell out of it, the placement repair's buffers
# and the scan inverters of out_collect's own flops among them, so it goes here.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    puts "pre-resize: region [$region getName] released"
    odb::dbRegion_destroy $region
}

