# After the floorplan: scan flops, the SRAM pin ties, then the placement
# regions, whose members are the swapped flops
source flow/floorplan/scan_swap.tcl
source flow/floorplan/sram_ties.tcl
source flow/floorplan/regions.tcl
