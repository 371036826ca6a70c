# Scan flop swap, before the power grid

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# Same drive, same nets, same name. The kit's scan flops have two more pins
# (SCD, SCE), so the master cannot be swapped in place: a new instance takes
# the nets and then the old one's name. SCD and SCE stay open until the
# chains are stitched.
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach old $flops {
    set name [$old getName]
    set twin [$db findMaster [dict get $scan_twin [[$old getMaster] getName]]]
    set new [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set new_iterm [$new findITerm $pin]
        if {$new_iterm eq "NULL"} {
            error "scan_swap: [$twin getName] has no pin $pin for $name"
        }
        $new_iterm connect $net
    }
    if {[$old isPlaced]} {
        set location [$old getLocation]
        $new setOrient [$old getOrient]
        $new setLocation [lindex $location 0] [lindex $location 1]
        $new setPlacementStatus [$old getPlacementStatus]
    }
    if {[$old isDoNotTouch]} {
        $new setDoNotTouch 1
    }
    odb::dbInst_destroy $old
    $new rename $name
    incr swapped
}

# Every register a scan flop; clock gates and latches stay
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ni $scan_masters
        && ![regexp {^sg13g2_(s?lgcp|dl[hl])} [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}

set latches 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dl[hl]} [[$inst getMaster] getName]]} {
        incr latches
    }
}
puts "scan_swap: $swapped flops swapped to scan flops, $latches latches left as they are"
