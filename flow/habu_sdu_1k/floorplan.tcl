# Bank and grid SRAM placement, keep-outs and their checks of the four-bank
# derivative habu_sdu_1k
#
# The base's plan with one pair of banks a column: the 1024x64 banks are as
# wide as the base's 512x64 (784.48 um) and 336.46 um tall, with their pins
# on one long edge. The base's floorplan script builds two pairs a column
# and puts G's pins south; this one builds one pair a column and puts G at
# the core's south edge with its pins north, so that the base's script and
# its outputs stay as released.

# Outline, rows, SRAMs and utilization forecast
source flow/floorplan/floorplan_setup.tcl

# Column geometry
#
# West column B0 and B1, east column B2 and B3, each against its core edge
# and pushed north. From the north: bank (pins down), channel, bank
# mirrored (pins up). The pin edges sit on row boundaries so that the
# channel holds whole rows. Each pin edge carries both sides' held sets of
# its bank, four sets a lane (flow/floorplan/capture_rows.tcl counts them),
# so the channel takes two such strips, their pin-access rows and 8 rows
# for the buses between them, and at least the base's 22 rows.
#
# Below each column: the west column's rows hold the grid SRAM G against
# the core's south edge at the band's side, mirrored so that its pins face
# north into a street of rows between G and the column, and the ray input
# stage beside and above it; the east column's rows hold the output stage,
# the register block and the AXI slave. The band between the columns holds
# lane and solver.
set channel_min [expr {80 * $dbu}]
set grid_street_min 5
set grid_rows [expr {([row_ceil [expr {$row_origin_y + $grid_height}] $row_origin_y $row_height] - $row_origin_y) \
    / $row_height}]
set rows_below_min [expr {($grid_rows + $grid_street_min) * $row_height}]
source flow/floorplan/capture_rows.tcl
set ::capture_rows [capture_rows_needed]
set channel_rows [expr {max(22, 2 * (1 + $::capture_rows) + 8)}]
set channel_height [expr {$channel_rows * $row_height}]
puts "floorplan: $::capture_rows capture rows along each bank pin edge"

set west_x $core_llx
set east_x [row_floor [expr {$core_urx - $bank_width}] $row_origin_x $site_width]
set pins_y [row_floor [expr {$core_ury - $bank_height}] $row_origin_y $row_height]
set mirrored_top [expr {$pins_y - $channel_height}]
set column_bottom [expr {$mirrored_top - $bank_height}]
if {$channel_height < $channel_min} {
    error "floorplan: a channel of $channel_rows rows is under [to_um $channel_min] um"
}
if {$column_bottom - $core_lly < $rows_below_min} {
    error [format "floorplan: a column with a channel of %d rows leaves %.2f um below it, under %.2f um" \
        $channel_rows [to_um [expr {$column_bottom - $core_lly}]] [to_um $rows_below_min]]
}
puts [format "floorplan: channels of %d rows (%.2f um): core %.2f, 2 banks %.2f, rows below %.2f" \
    $channel_rows [to_um $channel_height] [to_um $core_height] [to_um [expr {2 * $bank_height}]] \
    [to_um [expr {$column_bottom - $core_lly}]]]

# Bank slots: the upper bank R0 (pins south), the lower bank MX (pins north)
set slot_y [list $pins_y $column_bottom]
set slot_orientation {R0 MX}
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$index < 2 ? $west_x : $east_x}]
    place_macro -macro_name [lindex $bank_names $index] -location [list [to_um $x] [to_um [lindex $slot_y [expr {$index % 2}]]]] \
        -orientation [lindex $slot_orientation [expr {$index % 2}]] -exact
}

# Grid SRAM: at the core's south edge below the west column, against the
# band, pins north
set band_llx [expr {$west_x + $bank_width}]
set band_urx $east_x
set grid_x [row_floor [expr {$band_llx - $grid_width}] $row_origin_x $site_width]
set grid_top [expr {$core_lly + $grid_rows * $row_height}]
set grid_street_rows [expr {($column_bottom - $grid_top) / $row_height}]
puts [format "floorplan: street above G of %d rows (%.2f um), G of %d rows" $grid_street_rows \
    [to_um [expr {$grid_street_rows * $row_height}]] $grid_rows]
place_macro -macro_name $grid_name -location [list [to_um $grid_x] [to_um $core_lly]] -orientation MX -exact

foreach name [concat $bank_names [list $grid_name]] {
    set_macro_halo -macro_name $name -halo {0 0}
}

# Keep-outs
#
# As in the base: rows that touch a macro edge are cut; the channel's
# middle takes no cells in global placement and stays for the read and
# write buses, while the capture rows along each pin edge and the
# channel's outer 60 um (the pass-through stages of the bits whose pins
# face it) stay open.
set keepout_x [expr {5 * $site_width}]
set keepout_y [expr {$dbu}]
cut_rows -halo_width_x [to_um $keepout_x] -halo_width_y [to_um $keepout_y]

# (the outer end only where the sample bus's pins face the channel)
set stage_end [expr {$::env(SAMPLE_PINS) eq "channels" ? 60 * $dbu : 0}]
set open [expr {(1 + $::capture_rows) * $row_height}]
foreach column_x [list $west_x $east_x] {
    set middle_x1 [expr {$column_x == $west_x ? $column_x + $stage_end : $column_x}]
    set middle_x2 [expr {$column_x == $west_x ? $column_x + $bank_width : $column_x + $bank_width - $stage_end}]
    create_blockage -region [list [to_um $middle_x1] [to_um [expr {$mirrored_top + $open}]] \
        [to_um $middle_x2] [to_um [expr {$pins_y - $open}]]] -soft
}

# Partial blockages at the channel mouths, as in the base: less density
# beside the bank within 80 um of each corner spreads the read
# multiplexers, and the capture buses' turns, over more gcell columns. The
# spare cell script removes them after global placement.
proc partial_blockage {x1 y1 x2 y2 density} {
    create_blockage -region [list [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]] -max_density $density
    puts [format "floorplan: partial blockage %.2f %.2f %.2f %.2f at %d%%" \
        [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2] $density]
}
set corner_size [expr {80 * $dbu}]
set corner_density 40
foreach {x1 x2} [list $band_llx [expr {$band_llx + $corner_size}] [expr {$band_urx - $corner_size}] $band_urx] {
    partial_blockage $x1 $pins_y $x2 [expr {$pins_y + $corner_size}] $corner_density
    partial_blockage $x1 [expr {$mirrored_top - $corner_size}] $x2 $mirrored_top $corner_density
}

# Geometry checks
source flow/floorplan/floorplan_checks.tcl

foreach column {0 2} {
    set upper [$block findInst [lindex $bank_names $column]]
    set lower [$block findInst [lindex $bank_names [expr {$column + 1}]]]
    set sides [list [pin_side $upper] [pin_side $lower]]
    if {$sides ne {south north}} {
        lappend failures "column B$column pin edges are {$sides}, not facing their channel"
    }
    set channel [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    set rows_below [expr {[[$lower getBBox] yMin] - $core_lly}]
    puts [format "floorplan: channel B%d/B%d %.2f um; %.2f um of rows below the column, core %.2f um" \
        $column [expr {$column + 1}] [to_um $channel] [to_um $rows_below] [to_um $core_height]]
    if {$channel < $channel_min} {
        lappend failures "channel between B$column and B[expr {$column + 1}] is [to_um $channel] um"
    }
    if {$rows_below < $rows_below_min} {
        lappend failures "column B$column leaves [to_um $rows_below] um of rows below it, under [to_um $rows_below_min] um"
    }
}

set grid_inst [$block findInst $grid_name]
set grid_box [$grid_inst getBBox]
if {[pin_side $grid_inst] ne "north"} {
    lappend failures "G pins do not face north"
}
if {[$grid_box xMax] > $band_llx || [$grid_box yMax] > $column_bottom} {
    lappend failures "G is not below the west column"
}
puts [format "floorplan: centre band %.2f um wide; G at %.2f %.2f" \
    [to_um [expr {$band_urx - $band_llx}]] [to_um [$grid_box xMin]] [to_um [$grid_box yMin]]]

if {[llength $failures]} {
    foreach failure $failures {
        puts "floorplan: FAIL $failure"
    }
    error "floorplan: [llength $failures] geometry checks failed"
}
puts "floorplan: geometry checks passed"
