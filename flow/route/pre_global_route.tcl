# Global routing capacity
#
# Vertical wires crowd at the inner corners of the lower bank pairs, where
# the channels' capture buses and the grid SRAM's read data turn north past
# the bank corner to the read multiplexers, and the gcells beside the bank
# keep only 4 to 8 tracks. With the floorplan's reserve for the detailed
# router (0.65 on Metal2, 0.15 on Metal4) those corners were 77 tracks short.
# The detailed router needs no reserve on Metal4 and Metal5, which carry no
# cell pins, so they get the platform's 5%; Metal2 and Metal3 keep a smaller
# one.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Clock nets at twice the layers' spacing. In the channels between the
# banks the capture registers' clock nets run beside the read buses, and
# extracted they came 0.11 ns later than the tree's estimate (coupling),
# which is most of the skew at the registers.
# (A layout read back, as by stepping B's ECO, already holds the rule.)
if {[[ord::get_db_block] findNonDefaultRule clock_spacing] eq "NULL"} {
    create_ndr -name clock_spacing -spacing *2
}
assign_ndr -ndr clock_spacing -all_clocks

# Setup repair after global route on the failing paths alone
source tools/grt_repair.tcl
