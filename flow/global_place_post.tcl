# Regions lifted and scan chains stitched, after global placement
# The regions steer global placement alone. Repair and clock buffers join
# no group, and a region left in place would have the legalizer keep them
# out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Revision bit cells of the speed grade
if {[info exists ::env(CAC_REVISION_CELLS)] && $::env(CAC_REVISION_CELLS) ne ""} {
    source [file join [file dirname [info script]] revision_cells.tcl]
    place_revision_cells
}

source [file join [file dirname [info script]] scan_stitch.tcl]
