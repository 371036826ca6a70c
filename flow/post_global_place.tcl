# After the first global placement: the floorplan's placement regions go
# (flow/floorplan/regions.tcl), then the pass-through stages at the band's
# edges and the held-set selects among their registers, spare clusters, then the scan chains, which also take up the spare
# flops
foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] ne "NULL"} {
        odb::dbGroup_destroy $group
    }
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
puts "post_global_place: placement regions removed"
source flow/floorplan/sample_stages.tcl
source flow/floorplan/held_selects.tcl
source flow/floorplan/spares.tcl
source flow/floorplan/scan_stitch.tcl
# Planned trees for scan_en, the two reset nets and the memory port's write
# data and mask, over the placed and stitched sinks
source flow/floorplan/distribution.tcl
