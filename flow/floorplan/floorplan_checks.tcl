# Geometry checks shared by the base's and the derivative's floorplan
# scripts: each macro inside the core, on the manufacturing and site grids,
# and no two overlapping. Sets failures, which the caller extends.

proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
    }
    return [expr {$sum / $count < $centre ? "south" : "north"}]
}

set failures {}
set macro_names [concat $bank_names [list $grid_name]]
foreach name $macro_names {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < $core_llx || [$box yMin] < $core_lly || [$box xMax] > $core_urx || [$box yMax] > $core_ury} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {([$box xMin] - $row_origin_x) % $site_width} {
        lappend failures "$name is off the site grid"
    }
}
foreach first $macro_names {
    foreach second $macro_names {
        if {[string compare $first $second] >= 0} {
            continue
        }
        set a [[$block findInst $first] getBBox]
        set b [[$block findInst $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "$first overlaps $second"
        }
    }
}
