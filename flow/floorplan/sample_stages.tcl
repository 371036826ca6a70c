# Pass-through stages at the centre band's edges, at their pins' heights
#
# The sample bus enters beside the west column and leaves beside the east
# one, and crosses each column on Metal5 between the SRAM straps. Global
# placement put the two stages of its bits anywhere from the west edge to
# the east edge, and the wires from pins beside the banks to stage cells
# in the rows below the columns ran north or south along the die edge,
# where the global route overflowed. Here stage 1 of each bit, with its
# port buffer, goes to the west edge of the centre band and stage 2, with
# its port buffer, to the east edge, each at the height of its pin, so
# that every wire between pin and stage runs straight across its column.
# Detailed placement legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepout_x [expr {5 * $site_width}]

set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_llx [$core xMin]
set band_urx [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $core_centre_x} {
        set band_llx [expr {max($band_llx, [$box xMax] + $keepout_x)}]
    } else {
        set band_urx [expr {min($band_urx, [$box xMin] - $keepout_x)}]
    }
}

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
    set outer [expr {$stage == 1 ? $band_llx + 8 * $site_width : $band_urx - 8 * $site_width}]
    set inner [expr {$stage == 1 ? $band_llx + 30 * $site_width : $band_urx - 30 * $site_width}]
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
puts "sample_stages: $moved stage cells and port buffers placed at the band's edges"
