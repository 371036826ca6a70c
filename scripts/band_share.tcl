# Standard-cell area of each unit by place: the centre band between the bank
# columns, the rows below the columns (west and east) and the channels and
# strips beside the banks. Prints the share of lane and solver area outside
# the band, and fails where it is over SHARE_LIMIT (percent).
#
#   make final-checks runs it on the base layout, with SHARE_LIMIT=2 and DESIGN_FILE
#   the routed database (build/flow/.../6_final.odb), in the layout tool of tools/tools.mk.
#
# A cell counts where its centre lies. Units come from
# flow/floorplan/units.tcl; the register block's coefficient registers
# (u_regs.g_mu_w, u_regs.g_mu_i) are shown apart from the rest of it.

if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
    error "band_share: DESIGN_FILE is not set or does not exist"
}
read_db $::env(DESIGN_FILE)
source flow/floorplan/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

# Band and column bottom from the banks
set band_x1 [$core xMin]
set band_x2 [$core xMax]
set columns_bottom [$core yMax]
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
        continue
    }
    incr banks
    set box [$inst getBBox]
    set columns_bottom [expr {min($columns_bottom, [$box yMin])}]
    if {[$box xMax] < $centre_x} {
        set band_x1 [expr {max($band_x1, [$box xMax])}]
    } else {
        set band_x2 [expr {min($band_x2, [$box xMin])}]
    }
}
if {$banks != $::env(BANK_COUNT) || $band_x1 >= $band_x2} {
    error "band_share: expected $::env(BANK_COUNT) banks in two columns, found $banks"
}

assign_units

set places {band below_west below_east beside_banks}
array set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        continue
    }
    set unit $::unit_of([$inst getName])
    if {[regexp {^u_regs\.g_mu_[wi]\[} [string map {\\ {}} [$inst getName]]]} {
        set unit coefficients
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $band_x1 && $x <= $band_x2} {
        set place band
    } elseif {$y < $columns_bottom} {
        set place [expr {$x < $centre_x ? "below_west" : "below_east"}]
    } else {
        set place beside_banks
    }
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {![info exists area($unit,$place)]} {
        set area($unit,$place) 0.0
    }
    set area($unit,$place) [expr {$area($unit,$place) + $cell_area}]
}

set units [lsort -unique [lmap key [array names area] {lindex [split $key ,] 0}]]
puts [format "band_share: band %.2f to %.2f um, columns from %.2f um up" \
    [expr {$band_x1 / double($dbu)}] [expr {$band_x2 / double($dbu)}] [expr {$columns_bottom / double($dbu)}]]
puts [format "band_share: %-14s %10s %10s %10s %12s %10s %8s" unit band below_west below_east beside_banks total outside]
set inside 0.0
set outside 0.0
foreach unit $units {
    set row {}
    set total 0.0
    foreach place $places {
        set value [expr {[info exists area($unit,$place)] ? $area($unit,$place) : 0.0}]
        lappend row $value
        set total [expr {$total + $value}]
    }
    set out [expr {$total - [lindex $row 0]}]
    puts [format "band_share: %-14s %10.0f %10.0f %10.0f %12.0f %10.0f %7.1f%%" $unit {*}$row $total \
        [expr {100.0 * $out / $total}]]
    if {$unit in {lane solver}} {
        set inside [expr {$inside + [lindex $row 0]}]
        set outside [expr {$outside + $out}]
    }
}
if {$inside + $outside == 0} {
    error "band_share: no lane or solver cells found"
}
set share [expr {100.0 * $outside / ($inside + $outside)}]
puts [format "band_share: lane and solver %.0f um2, %.0f um2 (%.2f%%) outside the band" \
    [expr {$inside + $outside}] $outside $share]
if {[info exists ::env(SHARE_LIMIT)]} {
    if {$share > $::env(SHARE_LIMIT)} {
        puts [format "band_share: FAIL %.2f%% of lane and solver area lies outside the band, over %s%%" $share $::env(SHARE_LIMIT)]
        exit 1
    }
    puts "band_share: PASS"
}
