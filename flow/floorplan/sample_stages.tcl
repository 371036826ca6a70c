# Pass-through stages in the channels' outer ends, at their pins' heights
#
# The sample bus enters beside the west column's channels and leaves beside
# the east column's, and its stages take no room in the centre band: stage
# 1 of each bit, with its port buffer, goes to the west column's channel at
# the west edge, stage 2, with its port buffer, to the east column's
# channel at the east edge, each at the height of its pin. The full-cycle
# hop between them crosses the die straight along the channels. The
# floorplan leaves the channels' outer ends free for them. Detailed
# placement legalizes them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# The cell between a port and the stage: the port's buffer, if any
proc port_cell {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return NULL
}

proc move_to {inst x y} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_smp_pipe\.smp_stage([12])\[([0-9]+)\]} [plain [$inst getName]] -> stage bit]
            || [[$inst getMaster] findMTerm Q] eq "NULL"} {
        continue
    }
    set port [$block findBTerm [expr {$stage == 1 ? "smp_in\[$bit\]" : "smp_out\[$bit\]"}]]
    if {$port eq "NULL"} {
        error "sample_stages: no port for [plain [$inst getName]]"
    }
    set y [[$port getBBox] yCenter]
    set outer [expr {$stage == 1 ? [$core xMin] + 8 * $site_width : [$core xMax] - 8 * $site_width}]
    set inner [expr {$stage == 1 ? [$core xMin] + 30 * $site_width : [$core xMax] - 30 * $site_width}]
    move_to $inst $inner $y
    incr moved
    set buffer [port_cell $port]
    if {$buffer ne "NULL"} {
        move_to $buffer $outer $y
        incr moved
    }
}
if {$moved == 0} {
    error "sample_stages: no pass-through stage found"
}
puts "sample_stages: $moved stage cells and port buffers placed at the channels' outer ends"
