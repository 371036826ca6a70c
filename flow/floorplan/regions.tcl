# Placement regions and a partial blockage for global placement
#
# Derived from the SRAMs and the core by query:
#
# - coefficients, axi and registers: the coefficient group (the registers
#   of MU_W and MU_I, their clock gates and write decode, the lanes' bin
#   selects and the read-back of both arrays, all in sdu_regs) takes the
#   rows below the east column, less the AXI slave's part next to the
#   band, where the AXI pins begin. The group talks to the rest over 68
#   wires a lane (the bin index and the two selected coefficient pairs)
#   and the write and read-back buses, where its 512 register bits
#   reached the lane's selects in the band before (runs/020_band_diagnosis.rst,
#   runs/021_band_attempts.rst). The register block less the group
#   (access, memory-port sequencer, counters, status and their clock
#   gates) takes the band's rows beside those, at its south-east corner;
#   the output stage is free and goes there as well, between the lane and
#   the result pins. The rows below the east column cannot hold the
#   group, the register block and the output stage at once: the group
#   alone fills three quarters of them at 60%.
# - capture_*: one per SRAM, its read data registers in the rows along
#   its pin edge.
# - a partial blockage on the rows below the west column, west of G.
#
# The lane and the solver get no region: fenced, they made the overflow
# worse at every split of the band that was tried. The register block's
# read-back gates that the capture registers, the lane or the input stage
# drive stay free.
#
# Members are found by name and by the netlist, never by coordinates. A
# region keeps its members in its box and keeps other cells out of it.
# The regions steer global placement alone: flow/post_global_place.tcl
# removes them, so that spare clusters, port buffers, the clock tree and
# the repairs are free; the spare cell script removes the partial
# blockage with the floorplan's.

source flow/floorplan/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return $area
}

# Instances on the nets of an instance's outputs (loads) or inputs
# (drivers); supply nets and scan and reset pins left out
proc net_neighbours {inst direction} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$direction eq "loads" && [$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend result [$other getInst]
                }
            }
        } elseif {$direction eq "drivers" && [$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] in {SCD SCE RESET_B}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend result [$other getInst]
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend result PORT
            }
        }
    }
    return $result
}

proc all_members {insts members} {
    if {![llength $insts]} {
        return 0
    }
    foreach inst $insts {
        if {$inst eq "PORT" || ![dict exists $members $inst]} {
            return 0
        }
    }
    return 1
}

# Grows a member set by the cells of the given units whose neighbours in
# one direction are all members, until none joins
proc grow_members {members units direction} {
    set block [ord::get_db_block]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || [[$inst getMaster] isBlock]
                || $::unit_of([$inst getName]) ni $units} {
                continue
            }
            if {[all_members [net_neighbours $inst $direction] $members]} {
                dict set members $inst 1
                set changed 1
            }
        }
    }
    return $members
}

# Bank columns by query
set bank_master $::env(BANK_MASTER)
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_llx [$core xMin]
set band_urx [$core xMax]
set east_bottom [$core yMax]
set columns_bottom [$core yMax]
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    incr banks
    set box [$inst getBBox]
    set columns_bottom [expr {min($columns_bottom, [$box yMin])}]
    if {[$box xMax] < $core_centre_x} {
        set band_llx [expr {max($band_llx, [$box xMax])}]
    } else {
        set band_urx [expr {min($band_urx, [$box xMin])}]
        set east_bottom [expr {min($east_bottom, [$box yMin])}]
    }
}
if {$banks != $::env(BANK_COUNT) || $band_llx >= $band_urx || $east_bottom <= [$core yMin]} {
    error "regions: bank columns not found ($banks banks)"
}
assign_units

# Coefficient registers and their clock gates by name, then the register
# block's gates that only load them (write strobes, index decode)
set coefficient [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.g_mu_[wi]\[} [plain_name $inst]]} {
        dict set coefficient $inst 1
    }
}
if {![dict size $coefficient]} {
    error "regions: no coefficient registers u_regs.g_mu_w\[*\] or u_regs.g_mu_i\[*\]"
}
set coefficient [grow_members $coefficient {regs} loads]

# The two coefficient arrays, each with its registers, clock gates, the
# write decode that loads it alone, and its bin selects: the gates whose
# drivers are all its registers, the lanes' bin index registers
# (u_lane_*.coef_bin) or such gates
set bin_index [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_lane_[0-9]+\.coef_bin\[} [plain_name $inst]]} {
        dict set bin_index $inst 1
    }
}
if {![dict size $bin_index]} {
    error "regions: no bin index registers u_lane_*.coef_bin\[*\]"
}
# The read-back of each array, the gates that take its registers and the
# register block's address and read select (u_regs.access_address,
# u_regs.mu_*_read_select), joins it too, so that only the selected 16
# bits return
set read_controls [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.(access_address|mu_[wi]_read_select)} [plain_name $inst]]} {
        dict set read_controls $inst 1
    }
}
if {![dict size $read_controls]} {
    error "regions: no address or read select registers u_regs.access_address, u_regs.mu_*_read_select"
}

# Gates of a grown set that the seed reaches through other such gates
proc reached_from {seed grown} {
    set reached [dict create]
    set frontier [dict keys $seed]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach load [net_neighbours $inst loads] {
                if {[dict exists $grown $load] && ![dict exists $reached $load] && ![dict exists $seed $load]} {
                    dict set reached $load 1
                    lappend next $load
                }
            }
        }
        set frontier $next
    }
    return $reached
}

set arrays [dict create]
foreach array {w i} {
    set seed [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^u_regs\\.g_mu_${array}\\\[" [plain_name $inst]]} {
            dict set seed $inst 1
        }
    }
    set seed [grow_members $seed {regs} loads]
    set grown [grow_members [dict merge $seed $bin_index $read_controls] {regs lane} drivers]
    set group $seed
    set selects 0
    foreach inst [dict keys [reached_from $seed $grown]] {
        if {![dict exists $bin_index $inst] && ![dict exists $read_controls $inst]} {
            dict set group $inst 1
            incr selects
        }
    }
    foreach inst [dict keys $group] {
        dict set coefficient $inst 1
    }
    dict set arrays $array $group
    puts [format "regions: coefficient array mu_%s: %d cells, %d of them bin select and read-back gates, %.0f um2" \
        $array [dict size $group] $selects [expr {[cell_area [dict keys $group]] / ($dbu * $dbu)}]]
}

# Unnamed gates of the register block followed forward from the capture
# registers (bankrd, input), the lane and the coefficients: the read-back
proc regs_gate {inst} {
    return [expr {![[$inst getMaster] isBlock] && $::unit_of([$inst getName]) eq "regs"
        && ![regexp {^u_regs\.} [plain_name $inst]]}]
}
proc forward_cone {sources} {
    set cone [dict create]
    set frontier [dict keys $sources]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach load [net_neighbours $inst loads] {
                if {![dict exists $cone $load] && ![dict exists $sources $load] && [regs_gate $load]} {
                    dict set cone $load 1
                    lappend next $load
                }
            }
        }
        set frontier $next
    }
    return $cone
}
set sources $coefficient
foreach inst [$block getInsts] {
    if {$::unit_of([$inst getName]) in {bankrd input lane}} {
        dict set sources $inst 1
    }
}
set free [dict create]
foreach inst [dict keys [forward_cone $sources]] {
    if {![dict exists $coefficient $inst]} {
        dict set free $inst 1
    }
}

# Register block: all its other cells. AXI slave and output stage: all
# their cells.
set regs [dict create]
set ports [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $free $inst] || [dict exists $coefficient $inst]} {
        continue
    }
    switch $::unit_of([$inst getName]) {
        regs {
            dict set regs $inst 1
        }
        axil - output {
            dict set ports $inst 1
        }
    }
}

# Boxes: the rows below the east column, less port_rows rows along the
# core's south and east edges. The port buffers, which the flow adds after
# the floorplan, belong to no region, and a region keeps them out: without
# that room the result and AXI port buffers went into the lower east
# channel, past B7 from their ports. The AXI slave takes the part next to
# the band at axi_density, the coefficient group the rest, up to the
# east edge's port rows. The register block's box lies in the band's rows
# beside them, west of the band's east edge, at regs_density: its
# handshake with the AXI slave and its writes and read-back to the group
# stay short there, and its memory port leaves from the band for all nine
# SRAMs.
set port_rows 4
set port_margin [expr {$port_rows * $row_height}]
set bottom [expr {[$core yMin] + $port_margin}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set axil [dict create]
dict for {inst value} $ports {
    if {$::unit_of([$inst getName]) eq "axil"} {
        dict set axil $inst 1
    }
}
set axi_density 0.5
set regs_density 0.6
set strip_height [expr {$east_bottom - $bottom}]
proc box_width {area density height site} {
    set width [expr {int($area / ($density * $height))}]
    return [expr {(($width + $site - 1) / $site) * $site}]
}
# REGISTER_BLOCK_ROWS (flow configuration) is "band" in the base; the
# four-bank derivative's band holds lane and solver alone, and the rows
# below its east column hold, from the band: the output stage, the
# register block, the AXI slave and the coefficient group. Its band is
# 562 um wide (the base's 645 um): in its first placement with the output
# stage free, the band held 12,400 um2 of it and was 63.4% dense before
# the clock tree and the repairs. With the output stage at the east end
# beside the result ports, it drew the lane slots' tag and clamp registers
# 700 um east, and their slot gates' trees reached 0.17 ns of slew at the
# slow corner.
set axi_width [box_width [cell_area [dict keys $axil]] $axi_density $strip_height $site_width]
set regs_width [box_width [cell_area [dict keys $regs]] $regs_density $strip_height $site_width]
switch $::env(REGISTER_BLOCK_ROWS) {
    band {
        set regs_box [list [expr {$band_urx - $regs_width}] $bottom $band_urx $east_bottom]
        set axi_llx $band_urx
    }
    below_east_column {
        set output [dict create]
        dict for {inst value} $ports {
            if {$::unit_of([$inst getName]) eq "output"} {
                dict set output $inst 1
            }
        }
        set output_urx [expr {$band_urx + [box_width [cell_area [dict keys $output]] $axi_density $strip_height $site_width]}]
        set regs_box [list $output_urx $bottom [expr {$output_urx + $regs_width}] $east_bottom]
        set axi_llx [expr {$output_urx + $regs_width}]
    }
    default {
        error "regions: REGISTER_BLOCK_ROWS is '$::env(REGISTER_BLOCK_ROWS)', not band or below_east_column"
    }
}
set axi_urx [expr {$axi_llx + $axi_width}]
set east_end [expr {[$core xMax] - $port_margin}]
set boxes [dict create \
    registers [list $regs_box] \
    axi [list [list $axi_llx $bottom $axi_urx $east_bottom]]]
set members [dict create registers $regs axi $axil coefficients $coefficient]
if {$::env(REGISTER_BLOCK_ROWS) eq "below_east_column"} {
    dict set boxes output [list [list $band_urx $bottom $output_urx $east_bottom]]
    dict set members output $output
}
dict set boxes coefficients [list [list $axi_urx $bottom $east_end $east_bottom]]

# Capture registers: the registers that take an SRAM's read data
# straight from its pins, and the clock gates that clock them, in the
# rows along its pin edge, capture_rows rows deep
# (flow/floorplan/capture_rows.tcl; flow/floorplan/floorplan.tcl keeps
# these rows open): for a bank less
# the channel's outer end, which holds the sample bus's stages, for G the
# same depth below its pin edge, which is 7 of the street's 9 rows in
# release 1.5's outline; the 2 rows along the core's edge stay free (a
# box over the whole street is run 38's trial,
# runs/033_overflow_street_capture_box.rst). Since the capture registers
# have clock gates in place of a hold multiplexer, their only data input
# is the SRAM pin, and global placement pulled the west banks' capture
# registers out of the channels toward the lane's read multiplexers, so
# that the read data of B0 to B3 crossed the channel mouths.
if {![info exists ::capture_rows]} {
    source flow/floorplan/capture_rows.tcl
    set ::capture_rows [capture_rows_needed]
}
set capture_rows $::capture_rows
set capture_depth [expr {(1 + $capture_rows) * $row_height}]
set stage_end [expr {$::env(SAMPLE_PINS) eq "channels" ? 60 * $dbu : 0}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set captures [dict create]
    set pin_y 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pin_count
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                dict set captures [$load getInst] 1
            }
        }
    }
    # their clock gates
    foreach capture [dict keys $captures] {
        foreach iterm [$capture getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        dict set captures [$driver getInst] 1
                    }
                }
            }
        }
    }
    if {[dict size $captures] < $pin_count} {
        error "regions: [$inst getName] drives [dict size $captures] capture registers and gates, fewer than its $pin_count read data bits"
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    if {[[$inst getMaster] getName] eq $bank_master} {
        if {$x2 < $core_centre_x} {
            set x1 [expr {$x1 + $stage_end}]
        } else {
            set x2 [expr {$x2 - $stage_end}]
        }
    }
    if {$pin_y / $pin_count < ([$box yMin] + [$box yMax]) / 2.0} {
        set capture_box [list $x1 [expr {max([$core yMin], [$box yMin] - $capture_depth)}] $x2 [$box yMin]]
    } else {
        set capture_box [list $x1 [$box yMax] $x2 [expr {[$box yMax] + $capture_depth}]]
    }
    set name "capture_[lindex [split [plain_name $inst] .] 0]_[lindex [split [plain_name $inst] .] 1]"
    dict set boxes $name [list $capture_box]
    if {[[$inst getMaster] getName] ne $bank_master} {
        set grid_capture_box $capture_box
    }
    dict set members $name $captures
}

# Rows below the west column, west of G: the ray input stage's, next to
# the ray pins. With the register block's rows and the capture rows
# fenced, global placement put 15,000 um2 of the lane there, whose nets to
# the band then ran along G's street and between B3 and G, and the router
# failed. A partial blockage caps those rows' density.
set west_rows_density 40
set grid_llx [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $bank_master} {
        set grid_llx [expr {min($grid_llx, [[$inst getBBox] xMin])}]
    }
}
create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {$grid_llx / double($dbu)}] [expr {$columns_bottom / double($dbu)}]] -max_density $west_rows_density
puts [format "regions: partial blockage %.2f %.2f %.2f %.2f at %d%%" [expr {[$core xMin] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] [expr {$grid_llx / double($dbu)}] [expr {$columns_bottom / double($dbu)}] $west_rows_density]

# Input stage (INPUT_STAGE_ROWS, flow configuration): "free" in the base,
# whose rows below the west column are G's street and the rows west of G.
# The four-bank derivative's columns leave 261 um of rows below them, and
# its first placement (free input stage) put 17,600 um2 of the lane and
# 11,900 um2 of the solver there, in the 36-row street above G, 9.2% of
# their area outside the band. There the input stage has a region of its
# own over those rows (west of G, and above G's capture rows), less the
# port rows along the west edge, so that it keeps them and the lane and
# solver stay in the band.
switch $::env(INPUT_STAGE_ROWS) {
    free {}
    below_west_column {
        lassign $grid_capture_box grid_x1 grid_y1 grid_x2 grid_y2
        set input [dict create]
        set captured [dict create]
        dict for {name group} $members {
            if {[string match capture_* $name]} {
                set captured [dict merge $captured $group]
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && $::unit_of([$inst getName]) eq "input" && ![dict exists $captured $inst]} {
                dict set input $inst 1
            }
        }
        dict set boxes input [list \
            [list [expr {[$core xMin] + $port_margin}] [$core yMin] $grid_x1 $columns_bottom] \
            [list $grid_x1 $grid_y2 $band_llx $columns_bottom]]
        dict set members input $input
    }
    default {
        error "regions: INPUT_STAGE_ROWS is '$::env(INPUT_STAGE_ROWS)', not free or below_west_column"
    }
}

# Members at most this dense in their boxes before repair: the band's
# limit, which scripts/utilization.tcl checks on the finished layout
set density_limit 0.65
dict for {name box_list} $boxes {
    set insts [dict keys [dict get $members $name]]
    set area [cell_area $insts]
    set box_area 0.0
    foreach box $box_list {
        lassign $box x1 y1 x2 y2
        set box_area [expr {$box_area + double($x2 - $x1) * ($y2 - $y1)}]
    }
    set density [expr {$area / $box_area}]
    puts [format "regions: %-10s %d boxes: %5d cells, %6.0f um2, %.1f%% dense" \
        $name [llength $box_list] [llength $insts] [expr {$area / ($dbu * $dbu)}] [expr {100 * $density}]]
    if {$density > $density_limit} {
        error "regions: $name would be [format %.0f [expr {100 * $density}]]% dense, over [expr {100 * $density_limit}]%"
    }
    set region [odb::dbRegion_create $block $name]
    foreach box $box_list {
        lassign $box x1 y1 x2 y2
        puts [format "regions: %-10s box %8.2f %8.2f %8.2f %8.2f um" $name [expr {$x1 / double($dbu)}] \
            [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}
puts "regions: [dict size $free] read-back cells of the register block stay free; the coefficient group has [dict size $coefficient] cells"
