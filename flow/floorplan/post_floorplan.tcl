# After the floorplan: scan flops, then the SRAM pin ties
source flow/floorplan/scan_swap.tcl
source flow/floorplan/sram_ties.tcl
