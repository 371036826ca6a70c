# Stepping B as a metal-only change of the base layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DIR)/6_final.odb
read_sdc $::env(ECO_BASE_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit's cells allow a fanout of 8
set max_fanout 8
set gate_budget 30
set flop_budget 5

set spare_masters {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv sg13g2_inv_1
    and2 sg13g2_and2_1
    or2 sg13g2_or2_1
    xor2 sg13g2_xor2_1
    mux2 sg13g2_mux2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    flop sg13g2_sdfrbp_1
    tiehi sg13g2_tiehi
}

# Names and connections

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc find_registers {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [plain_name $inst]] == 0 && [[$inst getMaster] findMTerm Q] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# A register keeps its RTL name, followed by the cell kind ($_DFF_...);
# its reset tie has the same name and a number
proc find_register {name} {
    set found [find_registers $name]
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain_name $inst]/$pin is not connected"
    }
    return $net
}

proc driver_inst {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [master_name $inst]]
}

proc is_tie {inst} {
    return [regexp {^sg13g2_tie(hi|lo)$} [master_name $inst]]
}

proc is_tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_inst $net]
    return [expr {$driver ne "NULL" && [is_tie $driver]}]
}

# Places, in database units

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc microns {point} {
    return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / $::dbu}] [expr {[lindex $point 1] / $::dbu}]]
}

proc driver_point {net} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [centre $driver]
}

# Nets that carry one signal: the net and those behind its buffers
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend nets {*}[buffer_tree [net_of $inst X]]
        }
    }
    return $nets
}

proc buffer_root {net} {
    set driver [driver_inst $net]
    while {$driver ne "NULL" && [is_buffer $driver]} {
        set net [net_of $driver A]
        set driver [driver_inst $net]
    }
    return $net
}

# The net of a signal's buffer tree that comes nearest to a point and has
# room for another load; port nets are left to their port buffers
proc tap {net point} {
    set best NULL
    set best_distance inf
    foreach candidate [buffer_tree $net] {
        if {[llength [$candidate getBTerms]] || [llength [loads $candidate]] >= $::max_fanout} {
            continue
        }
        set points [list [driver_point $candidate]]
        foreach iterm [loads $candidate] {
            lappend points [centre [$iterm getInst]]
        }
        foreach place $points {
            if {[distance $place $point] < $best_distance} {
                set best $candidate
                set best_distance [distance $place $point]
            }
        }
    }
    if {$best eq "NULL"} {
        error "eco: no net of [plain_name $net]'s buffer tree has room for a load"
    }
    return $best
}

# Spare cells: an unused one has its inputs tied (a flop its data input)

proc is_unused_spare {inst kind} {
    if {$kind eq "flop"} {
        return [is_tied [$inst findITerm D]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![is_tied $iterm]} {
            return 0
        }
    }
    return 1
}

set taken {}
set records {}

proc take_spare {kind point {clock ""}} {
    set master [dict get $::spare_masters $kind]
    set clocked {}
    if {$clock ne ""} {
        foreach cell [all_registers -clock $clock -cells] {
            dict set clocked [get_full_name $cell] 1
        }
    }
    set best NULL
    set best_distance inf
    foreach inst [$::block getInsts] {
        if {[master_name $inst] ne $master || ![string match spare_* [$inst getName]]} {
            continue
        }
        if {[lsearch -exact $::taken $inst] >= 0 || ![is_unused_spare $inst $kind]} {
            continue
        }
        if {$clock ne "" && ![dict exists $clocked [$inst getName]]} {
            continue
        }
        set gap [distance [centre $inst] $point]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco: no unused spare $kind left"
    }
    lappend ::taken $best
    puts [format "eco: %-6s %-18s at %s, %.1f um from %s" $kind [$best getName] \
        [microns [centre $best]] [expr {$best_distance / $::dbu}] [microns $point]]
    return $best
}

# Connections, with every net whose pins change noted for routing

set touched {}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

# dont_touch cells (spares, the kit's AND gate) are released for the edit
# and held again after routing
set released {}

proc connect {inst pin net {purpose ""}} {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::released $inst
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
    $iterm connect $net
    touch $net
    lappend ::records [list [plain_name $inst] $pin [plain_name $net] $purpose]
}

proc keep_tied_low {inst pin} {
    set driver [driver_inst [net_of $inst $pin]]
    if {[master_name $driver] ne "sg13g2_tielo"} {
        error "eco: [$inst getName]/$pin is not tied low"
    }
    lappend ::records [list [plain_name $inst] $pin [plain_name [net_of $inst $pin]] "stays tied low"]
}

# Place and master of every cell, to show at the end that none changed
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        lappend cells [list [$inst getName] [master_name $inst] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $cells]
}
set cells_before [cell_snapshot]

# Global routing as in the base flow, then a session of edits
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# 1. Estimates hold when the determinant is out of the reciprocal's range.
# The update enable keeps its load on the ill-conditioned flag; only the
# path into the slot clock gate's enable is gated with the range flag.
proc reaches_clock_gate {inst {depth 3}} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [loads [$iterm getNet]] {
            set next [$load getInst]
            if {[string match sg13g2_*lgcp_* [master_name $next]] && [[$load getMTerm] getName] eq "GATE"} {
                return 1
            }
            if {$depth > 1 && [is_buffer $next] && [reaches_clock_gate $next [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set range [net_of [find_register u_solver.upd_range] Q]
set lanes {}
foreach net [$block getNets] {
    if {[regexp {^(u_lane_[0-9]+)\.slot_update_enable\[([0-9]+)\]$} [plain_name $net] -> lane slot]} {
        dict lappend lanes $lane [list $slot $net]
    }
}
if {![dict size $lanes]} {
    error "eco: no slot update enable nets"
}

dict for {lane slots} $lanes {
    set gated {}
    foreach entry [lsort -index 0 $slots] {
        lassign $entry slot enable
        set paths {}
        foreach iterm [loads $enable] {
            if {[reaches_clock_gate [$iterm getInst]]} {
                lappend paths $iterm
            }
        }
        if {[llength $paths] != 1} {
            error "eco: [plain_name $enable] has [llength $paths] loads towards its clock gate"
        }
        lappend gated [list $slot $enable [lindex $paths 0]]
    }

    # one inverter of the range flag serves the lane's slots
    set points {}
    foreach entry $gated {
        lappend points [centre [[lindex $entry 2] getInst]]
    }
    set inverter [take_spare inv [centroid $points]]
    set range_n [new_net eco_${lane}_upd_range_n]
    connect $inverter A [tap $range [centre $inverter]] "range flag"
    connect $inverter Y $range_n "range flag inverted"

    foreach entry $gated {
        lassign $entry slot enable path
        set path_inst [$path getInst]
        set gate [take_spare and2 [centroid [list [centre $path_inst] [driver_point $enable] [centre $inverter]]]]
        set estimate_enable [new_net eco_${lane}_slot_estimate_enable_$slot]
        connect $gate A $enable "slot update enable"
        connect $gate B $range_n "range flag inverted"
        connect $gate X $estimate_enable "slot estimate enable"
        connect $path_inst [[$path getMTerm] getName] $estimate_enable "towards the slot clock gate"
    }
}

# 2. Sticky STATUS bit 10, set by a result that leaves with the
# ill-conditioned flag, cleared by writing 1
set write_strobe [net_of [find_register u_regs.status_write_strobe] Q]
set read_select [net_of [find_register u_regs.status_read_select] Q]
set byte_strobe [net_of [find_register {u_regs.access_strobe[1]}] Q]
set data_bit [net_of [find_register {u_regs.access_data[10]}] Q]
set read_register [find_register {u_regs.read_value[10]}]
set read_value [net_of $read_register D]

# Synthesis drops the raw flag's FIFO column (head[48]) while nothing in
# the base reads it. Result bit 32 holds the same flag once the stepping
# net is high, so the head register of bit 32 stands in for it.
if {[llength [find_registers {u_output.head[48]}]]} {
    set leaving_ill [net_of [find_register {u_output.head[48]}] Q]
} else {
    set leaving_ill [net_of [find_register {u_output.head[32]}] Q]
}

# result_left: the AND of the head's valid bit and res_ready
set head_valid [buffer_tree [net_of [find_register u_output.head_valid] Q]]
set ready [buffer_tree [[$block findBTerm res_ready] getNet]]
set result_left NULL
foreach net $head_valid {
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[string match sg13g2_and2_* [master_name $inst]]} {
            set other [net_of $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
            if {[lsearch -exact $ready $other] >= 0} {
                set result_left [net_of $inst X]
            }
        }
    }
}
if {$result_left eq "NULL"} {
    # Beside the head's valid register and the loads that res_ready already
    # has: res_ready comes from the east pins to the output stage, and a
    # gate off that route lengthens the route of its head enables (0.548 ns
    # of setup on the first layout of release 1.3, with the gate halfway to
    # the port buffer)
    set ready_points {}
    foreach iterm [loads [lindex $ready end]] {
        lappend ready_points [centre [$iterm getInst]]
    }
    set point [centroid [list [driver_point [lindex $head_valid 0]] [centroid $ready_points]]]
    set gate [take_spare and2 $point]
    set result_left [new_net eco_result_left]
    connect $gate A [tap [lindex $head_valid 0] [centre $gate]] "head valid"
    connect $gate B [tap [lindex $ready 0] [centre $gate]] "res_ready"
    connect $gate X $result_left "result_left"
}

# the flop between its sources and the read data register
set reset [net_of [find_register u_regs.clamped_sticky] RESET_B]
set sources [list $write_strobe $byte_strobe $data_bit $result_left $leaving_ill $read_select $read_value]
set points [list [centre $read_register]]
foreach net $sources {
    lappend points [driver_point $net]
}
set sticky [take_spare flop [centroid $points] clk_core]
set sticky_q [net_of $sticky Q]
set sticky_n [new_net eco_ill_sticky_n]
connect $sticky Q_N $sticky_n "sticky bit inverted"
connect $sticky RESET_B [tap [buffer_root $reset] [centre $sticky]] "core reset"

# clear = write strobe & byte strobe 1 & data bit 10; the mux passes the
# byte-1 write where bit 10 is 1, and its other input stays tied low
set byte_write_gate [take_spare and2 [centroid [list [driver_point $write_strobe] [driver_point $byte_strobe]]]]
set byte_write [new_net eco_status_byte1_write]
connect $byte_write_gate A [tap $write_strobe [centre $byte_write_gate]] "STATUS write strobe"
connect $byte_write_gate B [tap $byte_strobe [centre $byte_write_gate]] "write strobe, byte 1"
connect $byte_write_gate X $byte_write "STATUS byte-1 write"

set clear_gate [take_spare mux2 [centroid [list [driver_point $data_bit] [centre $byte_write_gate] [centre $sticky]]]]
set clear [new_net eco_ill_clear]
connect $clear_gate S [tap $data_bit [centre $clear_gate]] "write data bit 10"
connect $clear_gate A1 $byte_write "STATUS byte-1 write"
keep_tied_low $clear_gate A0
connect $clear_gate X $clear "sticky clear"

set set_gate [take_spare nand2 [centroid [list [driver_point $result_left] [driver_point $leaving_ill] [centre $sticky]]]]
set set_n [new_net eco_ill_set_n]
connect $set_gate A [tap $result_left [centre $set_gate]] "result_left"
connect $set_gate B [tap $leaving_ill [centre $set_gate]] "ill flag of the leaving result"
connect $set_gate Y $set_n "sticky set inverted"

# next = set | (sticky & ~clear) = ~((~sticky | clear) & ~set)
set next_gate [take_spare oai21 [centre $sticky]]
set next [new_net eco_ill_sticky_next]
connect $next_gate A1 $sticky_n "sticky bit inverted"
connect $next_gate A2 $clear "sticky clear"
connect $next_gate B1 $set_n "sticky set inverted"
connect $next_gate Y $next "sticky next state"
connect $sticky D $next "sticky next state"

# read data bit 10 = base value | (STATUS read select & sticky bit)
set read_points [list [driver_point $read_select] [centre $sticky] [driver_point $read_value] [centre $read_register]]
set read_gate [take_spare aoi21 [centroid $read_points]]
set read_value_n [new_net eco_read_value_10_n]
connect $read_gate A1 [tap $read_select [centre $read_gate]] "STATUS read select"
connect $read_gate A2 $sticky_q "sticky bit"
connect $read_gate B1 $read_value "read data bit 10 of the base"
connect $read_gate Y $read_value_n "read data bit 10 inverted"

set read_inverter [take_spare inv [centroid [list [centre $read_gate] [centre $read_register]]]]
set read_next [new_net eco_read_value_10]
connect $read_inverter A $read_value_n "read data bit 10 inverted"
connect $read_inverter Y $read_next "read data bit 10"
connect $read_register D $read_next "read data bit 10"

# 3. The stepping net moves from its tie-low to a spare tie-high, so that
# ID.STEPPING reads 1 and the ill gate passes the flag to res_data[32]
set stepping_tie [$block findInst u_stepping_tie.u_cell]
if {$stepping_tie eq "NULL" || [master_name $stepping_tie] ne "sg13g2_tielo"} {
    error "eco: no tie-low u_stepping_tie.u_cell"
}
set stepping [net_of $stepping_tie L_LO]
set stepping_loads [loads $stepping]
set points {}
foreach iterm $stepping_loads {
    lappend points [centre [$iterm getInst]]
}
set high [take_spare tiehi [centroid $points]]
set high_net [net_of $high L_HI]
if {[llength [loads $high_net]] + [llength $stepping_loads] > $max_fanout} {
    error "eco: [$high getName] has no room for the [llength $stepping_loads] loads of the stepping net"
}
foreach iterm $stepping_loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $high_net "stepping net"
}

# A tie with no load drops out of the netlist, so the old tie-low drives
# one input of an unused spare gate in place of the spare cluster's own
# tie-low; the input stays at 0 and the spare gate's function is unchanged
proc cluster_tied_low {inst} {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
        return NULL
    }
    foreach iterm [lsort -command compare_pins [$inst getITerms]] {
        if {![$iterm isInputSignal] || ![is_tied $iterm]} {
            continue
        }
        set net [$iterm getNet]
        set driver [driver_inst $net]
        if {[master_name $driver] eq "sg13g2_tielo" && [string match ${cluster}_* [$driver getName]] \
                && [llength [loads $net]] > 1} {
            return $iterm
        }
    }
    return NULL
}

proc compare_pins {a b} {
    return [string compare [[$a getMTerm] getName] [[$b getMTerm] getName]]
}

set spare_gates [lsearch -all -inline -not -regexp [dict values $spare_masters] {sdfrbp|tiehi}]
set best NULL
set best_distance inf
foreach inst [$block getInsts] {
    if {[lsearch -exact $spare_gates [master_name $inst]] < 0 || ![string match spare_* [$inst getName]]} {
        continue
    }
    if {[lsearch -exact $taken $inst] >= 0 || ![is_unused_spare $inst gate]} {
        continue
    }
    if {[cluster_tied_low $inst] eq "NULL"} {
        continue
    }
    set gap [distance [centre $inst] [centre $stepping_tie]]
    if {$gap < $best_distance} {
        set best $inst
        set best_distance $gap
    }
}
if {$best eq "NULL"} {
    error "eco: no unused spare gate with an input tied low by its cluster"
}
set stepping_load [cluster_tied_low $best]
set stepping_pin [[$stepping_load getMTerm] getName]
set cluster_tie [plain_name [$stepping_load getNet]]
puts [format "eco: %s/%s moves from %s to %s, %.1f um from the old tie-low" [$best getName] $stepping_pin \
    $cluster_tie [plain_name $stepping] [expr {$best_distance / $dbu}]]
connect $best $stepping_pin $stepping "load of the old stepping tie-low, stays low (was $cluster_tie)"
if {[llength [loads $stepping]] != 1 || [master_name [driver_inst $stepping]] ne "sg13g2_tielo"} {
    error "eco: [plain_name $stepping] is not the old tie-low with one load"
}

# Budget
set gates 0
set flops 0
set kinds [dict create]
foreach inst $taken {
    set kind [lindex [dict keys [dict filter $spare_masters value [master_name $inst]]] 0]
    dict incr kinds $kind
    if {$kind eq "flop"} {
        incr flops
    } else {
        incr gates
    }
}
puts "eco: $gates gates and $flops flops (budget $gate_budget and $flop_budget): $kinds"
if {$gates > $gate_budget || $flops > $flop_budget} {
    error "eco: over the spare budget"
}

# Loads per net
foreach net $touched {
    if {[llength [loads $net]] > $max_fanout} {
        error "eco: [plain_name $net] has [llength [loads $net]] loads"
    }
}

# Route the touched nets again; every other wire stays as it is. Bridges
# alone cure antennas, since a diode or repeater would add a cell.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -bridge_antennas -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]

foreach inst $released {
    $inst setDoNotTouch 1
}

# No cell added, removed, moved, flipped or resized
set cells_after [cell_snapshot]
if {$cells_after ne $cells_before} {
    error "eco: the cells differ from the base"
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

# Record of the edit
set record [open $::env(RESULTS_DIR)/eco_edits.txt w]
puts $record "# spare cells used: $gates gates, $flops flops; antenna violations after routing: $antennas"
puts $record "# kind spare x_um y_um"
foreach inst $taken {
    set kind [lindex [dict keys [dict filter $spare_masters value [master_name $inst]]] 0]
    lassign [centre $inst] x y
    puts $record [format "%s %s %.2f %.2f" $kind [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts $record "# instance pin net purpose"
foreach entry $records {
    puts $record [join $entry "\t"]
}
puts $record "# nets routed again: [llength $touched]"
foreach net $touched {
    puts $record [plain_name $net]
}
close $record

write_db $::env(RESULTS_DIR)/6_1_fill.odb
