# Bank and grid SRAM placement, keep-outs and their checks

# Outline, rows, SRAMs and utilization forecast
source flow/floorplan/floorplan_setup.tcl

# Column geometry
#
# West column B0-B3 and east column B4-B7, each against its core edge and
# pushed north. From the north: bank (pins down), channel, bank mirrored
# (pins up), gap, bank, channel, bank mirrored. The pin edges sit on row
# boundaries so that each channel holds whole rows. Release 1.0 kept 50
# sites of rows between each column and the core edge; cells there could
# reach the rest only by vertical wires in that 24 um strip, which held the
# west edge's overflow, so the columns now stand at the core edges and the
# rows go to the centre band.
#
# Channels take what the core height leaves after the four banks, the pair
# gap and the rows below the column, up to channel_rows_max rows (22 for
# one lane). At 22
# rows (83 um) the read, write and address buses of two banks overflowed
# the channel mouths in release 1.0; 80 um is the least. The rows below the
# west column hold the grid SRAM G at their top, with a street of
# grid_street_rows below its pins, and the ray input stage beside it; the
# rows below the east column hold the output, register and AXI logic.
# G's pins and read capture registers reach the rest only through the
# street's east end, since G blocks Metal1 to Metal4: at four rows that end
# was over capacity by 25 tracks on average over five placements, with
# G's read and write data alone taking about 65 of its 95 tracks, so the
# street had five rows up to release 1.4, and kept 137 tracks of overflow
# there once the clock nets took double spacing (runs/025). Release 1.5's
# outline is 4 rows taller, for the held sets: the channels keep release
# 1.4's 22 rows (channel_rows_max at one lane), and the street takes every
# row that the column leaves below it, at least grid_street_min.
set channel_min [expr {80 * $dbu}]
set gap_min [expr {10 * $dbu}]
set grid_street_min 5
set grid_rows [expr {([row_ceil [expr {$row_origin_y + $grid_height}] $row_origin_y $row_height] - $row_origin_y) \
    / $row_height}]
set rows_below_min [expr {($grid_rows + $grid_street_min) * $row_height}]
# Capture rows along each bank pin edge (flow/floorplan/capture_rows.tcl),
# and channels deep enough for two such strips, their pin-access rows and 8
# rows for the buses between them
source flow/floorplan/capture_rows.tcl
set ::capture_rows [capture_rows_needed]
set channel_rows_max [expr {max(22, 2 * (1 + $::capture_rows) + 8)}]
puts "floorplan: $::capture_rows capture rows along each bank pin edge"

# The deepest channels whose column, laid out as below with each pin edge
# on a row boundary, still leaves rows_below_min rows under it
set west_x $core_llx
set upper_pins_y [row_floor [expr {$core_ury - $bank_height}] $row_origin_y $row_height]
set channel_rows $channel_rows_max
while {$channel_rows > 0} {
    set channel_height [expr {$channel_rows * $row_height}]
    set lower_pins_y [row_floor [expr {$upper_pins_y - $channel_height - 2 * $bank_height - $gap_min}] \
        $row_origin_y $row_height]
    set column_bottom [expr {$lower_pins_y - $channel_height - $bank_height}]
    if {$column_bottom - $core_lly >= $rows_below_min} {
        break
    }
    incr channel_rows -1
}
set channel_height [expr {$channel_rows * $row_height}]
if {$channel_height < $channel_min} {
    error "floorplan: channels of $channel_rows rows are under [to_um $channel_min] um"
}
puts [format "floorplan: channels of %d rows (%.2f um): core %.2f, 4 banks %.2f, gap %.2f, rows below at least %.2f" \
    $channel_rows [to_um $channel_height] [to_um $core_height] [to_um [expr {4 * $bank_height}]] [to_um $gap_min] \
    [to_um $rows_below_min]]

set east_x [row_floor [expr {$core_urx - $bank_width}] $row_origin_x $site_width]

set upper_mirrored_top [expr {$upper_pins_y - $channel_height}]
set lower_pins_y [row_floor [expr {$upper_mirrored_top - 2 * $bank_height - $gap_min}] $row_origin_y $row_height]
set lower_mirrored_top [expr {$lower_pins_y - $channel_height}]

# Bank slots: x, y of the lower left corner, orientation
set slot_y [list $upper_pins_y [expr {$upper_mirrored_top - $bank_height}] \
    $lower_pins_y [expr {$lower_mirrored_top - $bank_height}]]
set slot_orientation {R0 MX R0 MX}

for {set index 0} {$index < 8} {incr index} {
    set x [expr {$index < 4 ? $west_x : $east_x}]
    set y [lindex $slot_y [expr {$index % 4}]]
    place_macro -macro_name [lindex $bank_names $index] -location [list [to_um $x] [to_um $y]] \
        -orientation [lindex $slot_orientation [expr {$index % 4}]] -exact
}

# Grid SRAM: below the west column, against the band, pins south
#
# G is read once a ray, by the input stage, which sits beside the ray
# pins in the rows below the west column; its AXI loads come from the
# register block in the band next to it. In the centre band, where
# release 1.0 had it, G took 49,500 um2 that the lane and solver need:
# with it there the band could not hold lane, solver and register block
# under 65%, and the solver spilled into the rows below the columns, up to
# 700 um away. G now stands at the top of the rows below the west column,
# at the column's inner edge, with its pins facing a street of rows along
# the core's south edge that holds its read capture registers.
set band_llx [expr {$west_x + $bank_width}]
set band_urx $east_x
set grid_x [row_floor [expr {$band_llx - $grid_width}] $row_origin_x $site_width]
set grid_street_rows [expr {($column_bottom - $core_lly) / $row_height - $grid_rows}]
set grid_bottom [expr {$core_lly + $grid_street_rows * $row_height}]
puts [format "floorplan: street below G of %d rows (%.2f um), G of %d rows" $grid_street_rows \
    [to_um [expr {$grid_street_rows * $row_height}]] $grid_rows]
place_macro -macro_name $grid_name -location [list [to_um $grid_x] [to_um $grid_bottom]] -orientation R0 -exact

foreach name [concat $bank_names [list $grid_name]] {
    set_macro_halo -macro_name $name -halo {0 0}
}

# Keep-outs
#
# Rows that touch a macro edge are cut, so that no rail or cell reaches
# into the SRAMs' Metal1 obstruction; that also frees one row at each pin
# edge for the router's pin access. The gap between back-to-back banks
# takes no cells. The channel's middle takes no cells in global
# placement and stays for the read and write buses; the four rows along
# each pin edge stay open for the capture registers and the address and
# data drivers.
set keepout_x [expr {5 * $site_width}]
set keepout_y [expr {$dbu}]
cut_rows -halo_width_x [to_um $keepout_x] -halo_width_y [to_um $keepout_y]

set capture_rows $::capture_rows

# Outer end of each channel for the pass-through stages of the 48 bits
# whose pins face it (flow/floorplan/sample_stages.tcl): 48 scan flops and
# 48 port buffers, about 3,000 um2, at some 60% in 60 um of the channel
set stage_end [expr {60 * $dbu}]
foreach column_x [list $west_x $east_x] {
    set x1 [to_um [expr {$column_x - $keepout_x}]]
    set x2 [to_um [expr {$column_x + $bank_width + $keepout_x}]]

    # pair gap
    set gap_bottom [expr {$lower_pins_y + $bank_height}]
    set gap_top [expr {$upper_mirrored_top - $bank_height}]
    create_blockage -region [list $x1 [to_um $gap_bottom] $x2 [to_um $gap_top]]

    # channel middles, less the outer end that holds the sample bus's stages
    set middle_x1 [expr {$column_x == $west_x ? $column_x + $stage_end : $column_x}]
    set middle_x2 [expr {$column_x == $west_x ? $column_x + $bank_width : $column_x + $bank_width - $stage_end}]
    foreach pins_y [list $upper_pins_y $lower_pins_y] {
        set open [expr {(1 + $capture_rows) * $row_height}]
        set bottom [expr {$pins_y - $channel_height + $open}]
        set top [expr {$pins_y - $open}]
        create_blockage -region [list [to_um $middle_x1] [to_um $bottom] \
            [to_um $middle_x2] [to_um $top]] -soft
    }
}

# Partial blockages
#
# These cap the density of global placement only: the spare cell script
# removes them after it.
proc partial_blockage {x1 y1 x2 y2 density} {
    create_blockage -region [list [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]] -max_density $density
    puts [format "floorplan: partial blockage %.2f %.2f %.2f %.2f at %d%%" \
        [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2] $density]
}

# Channel mouths
#
# Each channel's capture bus leaves at the mouth and turns north or south
# past the bank corner to the lanes' read multiplexers, which global
# placement put right at the corner. Less density beside the bank within
# 80 um of each corner spreads the multiplexers, and the turns, over more
# gcell columns.
set corner_size [expr {80 * $dbu}]
set corner_density 40
foreach {x1 x2} [list $band_llx [expr {$band_llx + $corner_size}] [expr {$band_urx - $corner_size}] $band_urx] {
    foreach pins_y [list $upper_pins_y $lower_pins_y] {
        set channel_bottom [expr {$pins_y - $channel_height}]
        partial_blockage $x1 $pins_y $x2 [expr {$pins_y + $corner_size}] $corner_density
        partial_blockage $x1 [expr {$channel_bottom - $corner_size}] $x2 $channel_bottom $corner_density
    }
}
# Geometry checks
source flow/floorplan/floorplan_checks.tcl

# Rows under each column hold the ray input registers (west) and the
# output, register and AXI logic (east)
set vertical_budget_min_rows_below $rows_below_min
foreach column {0 4} {
    set boxes {}
    set sides {}
    foreach index [list $column [expr {$column + 1}] [expr {$column + 2}] [expr {$column + 3}]] {
        set inst [$block findInst [lindex $bank_names $index]]
        lappend boxes [$inst getBBox]
        lappend sides [pin_side $inst]
    }
    if {$sides ne {south north south north}} {
        lappend failures "column B$column pin edges are {$sides}, not facing their channels"
    }
    foreach {upper lower} {0 1 2 3} {
        set channel [expr {[[lindex $boxes $upper] yMin] - [[lindex $boxes $lower] yMax]}]
        puts [format "floorplan: channel B%d/B%d %.2f um" [expr {$column + $upper}] [expr {$column + $lower}] [to_um $channel]]
        if {$channel < $channel_min} {
            lappend failures "channel between B[expr {$column + $upper}] and B[expr {$column + $lower}] is [to_um $channel] um"
        }
    }
    set gap [expr {[[lindex $boxes 1] yMin] - [[lindex $boxes 2] yMax]}]
    puts [format "floorplan: gap B%d/B%d %.2f um" [expr {$column + 1}] [expr {$column + 2}] [to_um $gap]]
    if {$gap < $gap_min} {
        lappend failures "gap between B[expr {$column + 1}] and B[expr {$column + 2}] is [to_um $gap] um"
    }
    set column_height [expr {[[lindex $boxes 0] yMax] - [[lindex $boxes 3] yMin]}]
    set rows_below [expr {[[lindex $boxes 3] yMin] - $core_lly}]
    puts [format "floorplan: column B%d-B%d %.2f um high, %.2f um of rows below it, core %.2f um" \
        $column [expr {$column + 3}] [to_um $column_height] [to_um $rows_below] [to_um $core_height]]
    if {$rows_below < $vertical_budget_min_rows_below} {
        lappend failures "column B$column leaves [to_um $rows_below] um of rows below it, under\
            [to_um $vertical_budget_min_rows_below] um"
    }
}

set grid_inst [$block findInst $grid_name]
set grid_box [$grid_inst getBBox]
if {[pin_side $grid_inst] ne "south"} {
    lappend failures "G pins do not face south"
}
if {[$grid_box xMax] > $band_llx || [$grid_box yMax] > $lower_mirrored_top - $bank_height} {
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
