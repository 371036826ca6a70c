# After the first global placement: spare clusters, then the scan chains,
# which also take up the spare flops
source flow/floorplan/spares.tcl
source flow/floorplan/scan_stitch.tcl
