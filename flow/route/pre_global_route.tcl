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

# Long clock nets at twice the width too. The tree's trunk runs some 500 um
# from its root buffer to the next level on each side, and the tree builder
# puts the grid SRAM's capture gate, alone in the street under G, into a
# cluster with gates 600 um away; with the spacing rule alone such nets
# reached 0.17 to 0.18 ns of slew at their far ends at the slow corner, over
# the 0.15 ns limit (runs/029_power_recovery.rst). Twice the width halves
# their resistance. A long net is one of the clock trees whose pins span
# more than wide_span_um, half-perimeter.
set wide_span_um 400
if {[[ord::get_db_block] findNonDefaultRule clock_wide] eq "NULL"} {
    create_ndr -name clock_wide -spacing *2 -width *2
}
set wide_nets {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
        + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$span > $wide_span_um} {
        assign_ndr -ndr clock_wide -net [$net getName]
        lappend wide_nets [$net getName]
    }
}
if {![llength $wide_nets]} {
    error "pre_global_route: no clock net spans more than $wide_span_um um"
}
puts "pre_global_route: [llength $wide_nets] clock nets over $wide_span_um um at twice the width and spacing: $wide_nets"

# Setup repair after global route on the failing paths alone
source tools/grt_repair.tcl
