# After the first global placement: the pass-through stages at the band's
# edges, spare clusters, then the scan chains, which also take up the spare
# flops
source flow/floorplan/sample_stages.tcl
source flow/floorplan/spares.tcl
source flow/floorplan/scan_stitch.tcl
# Planned trees for scan_en, the two reset nets and the memory port's write
# data and mask, over the placed and stitched sinks
source flow/floorplan/distribution.tcl
