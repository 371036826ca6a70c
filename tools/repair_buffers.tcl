# Repair buffers of a routed layout: the flow step and the repair that
# inserted each one, the net group that each one serves, its slack, and the
# share that could be spared
#
# Environment:
#   STAGE_DIR    folder of the stage databases (results/ihp-sg13g2/habu_sdu/base)
#   LOG_DIR      folder of the stage logs (logs/ihp-sg13g2/habu_sdu/base)
#   WORK_DIR     folder for the instance lists of the stages and the slacks of
#                the shift mode (made if missing)
#   FUNC_SDC, SHIFT_SDC  the two modes' constraints
#   SPEF_SLOW, SPEF_FAST parasitics of 6_final.odb for the slow and fast corners
#   NO_TIMING=1  leaves timing out (no SPEF needed): the slack columns, the
#                sparing estimates and the crossing group are then not made,
#                and the output says so
#   REPORT_FILE  optional: one line per repair buffer, tab separated
#   TREE_FILE    optional: one line per buffered signal, tab separated
#
# Method. Each stage database is read in a session of its own (a session
# holds one database), which writes the names and masters of its instances.
# An instance belongs to the first stage whose database holds it; the script
# stops if a name leaves a later database and comes back, or if a stage adds
# an instance whose name fits no step. Within a stage the step follows the
# name that the step gave the cell, and, where two repairs of one stage use
# the same names (repair of electrical limits, then setup repair, after
# global route), the running number in the name: the flow numbers inserted
# instances in the order of insertion, so the setup repair starts at its
# first rebuffer or remap cell, and the cells below that number are the
# electrical repair's. The number of cells below it must equal the count in
# the stage's log. Counts that the logs give are read and compared with the
# databases; a needed log line that is missing stops the script.
#
# A repair buffer is a buffer, inverter or delay cell that a repair inserted:
# names rebuffer, load_slew, fanout, max_cap, wire, max_length, split and
# hold, and every delay cell. Port buffers (input, output, scan_in,
# scan_out), clock tree cells (clkbuf, clkload, sram_clock_buf,
# clk_cfg_balance, and the upper levels clk_core_root, _west, _east and
# _band* of flow/clock/clock_top.tcl), the planned trees of flow/floorplan/distribution.tcl
# (dist_*), ties, spare cells and the gates of rebuilt logic
# (remap, clone) are counted apart. scripts/cell_area.tcl counts the input
# and output port buffers with the repair buffers and the max_cap buffers
# without; the reconciliation is printed.
#
# Net groups come from scripts/inserted_cells.tcl: each buffer is followed
# back through added buffers and inverters to the signal that synthesis
# made, and that signal's cause is its group. The memory port is split by
# the SRAM pin reached (A_DIN, A_BM, A_ADDR, control). A signal whose worst
# setup or hold path starts at one clock and ends at the other is a clk_cfg
# crossing.

set script_file [file normalize [info script]]
set script_dir [file dirname $script_file]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "repair_buffers: environment variable $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "repair_buffers: $path is missing"
    }
    return $path
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# List mode: names, masters and areas of one database's instances
if {[info exists ::env(LIST_DB)]} {
    read_db [need_file $::env(LIST_DB)]
    set out [open [need_env LIST_FILE] w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        puts $out [format "%s\t%s\t%.4f" [$inst getName] [$master getName] [master_area $master]]
        incr count
    }
    puts $out "# end $count"
    close $out
    exit 0
}

# Libraries of both corners
proc load_libraries {} {
    set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
    set sram_dir [need_env PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram
    define_corners slow fast
    read_liberty -corner slow [need_file $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    read_liberty -corner fast [need_file $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
    foreach sram $::env(SRAM_MASTERS) {
        read_liberty -corner slow [need_file $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
        read_liberty -corner fast [need_file $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]
    }
}

# Constraints of one mode with the built tree, and the parasitics
proc load_timing {sdc} {
    set ::clock_tree_built 1
    read_sdc [need_file $sdc]
    read_spef -corner slow [need_file [need_env SPEF_SLOW]]
    read_spef -corner fast [need_file [need_env SPEF_FAST]]
    foreach value [list [worst_slack -max] [worst_slack -min]] {
        if {![string is double -strict $value]} {
            error "repair_buffers: no worst slack under $sdc ($value)"
        }
    }
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Slack mode: worst setup and hold slack at every output pin and port under
# one mode's constraints
if {[info exists ::env(SLACK_FILE)]} {
    load_libraries
    read_db [need_file [need_env DESIGN_FILE]]
    load_timing [need_env SLACK_SDC]
    set out [open $::env(SLACK_FILE) w]
    puts $out [format "# worst\t%.6f\t%.6f" [worst_slack -max] [worst_slack -min]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [pin_of $iterm]
                set key "[$inst getName]/[[$iterm getMTerm] getName]"
                puts $out [format "%s\t%s\t%s" $key [get_property $pin slack_max] [get_property $pin slack_min]]
            }
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [get_ports [$bterm getName]]
        puts $out [format "%s\t%s\t%s" [$bterm getName] [get_property $port slack_max] [get_property $port slack_min]]
    }
    puts $out "# end"
    close $out
    exit 0
}

# ---------------------------------------------------------------------------
# Main mode

set stage_dir [need_env STAGE_DIR]
set log_dir [need_env LOG_DIR]
set work_dir [need_env WORK_DIR]
file mkdir $work_dir
set timing [expr {!([info exists ::env(NO_TIMING)] && $::env(NO_TIMING) eq "1")}]
set design_file [need_file $stage_dir/6_final.odb]

# Stage databases in flow order (3_place, 4_cts and 5_route are copies of
# 3_5_place_dp, 4_1_cts and 5_3_fillcell and are left out)
set stages {1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts
    5_1_grt 5_2_route 5_3_fillcell 6_final}

set first_stage [dict create]
set first_master [dict create]
set present [dict create]
set stage_count [dict create]
set max_index_before [dict create]
set running_max 0
foreach stage $stages {
    set db [need_file $stage_dir/$stage.odb]
    set list_file $work_dir/$stage.tsv
    set ::env(LIST_DB) $db
    set ::env(LIST_FILE) $list_file
    file delete $list_file
    exec [info nameofexecutable] -threads 1 -exit $script_file > $work_dir/$stage.log 2>@1
    unset ::env(LIST_DB) ::env(LIST_FILE)
    set in [open [need_file $list_file]]
    set count 0
    set ended 0
    dict set max_index_before $stage $running_max
    while {[gets $in line] >= 0} {
        if {[regexp {^# end ([0-9]+)$} $line -> total]} {
            set ended 1
            break
        }
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            error "repair_buffers: $list_file: unparsed line '$line'"
        }
        lassign $fields name master area
        incr count
        dict set present $stage $name 1
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name $stage
            dict set first_master $name $master
        }
        if {[regexp {^(rebuffer|load_slew|fanout|max_cap|wire|max_length|split|clone|remap|hold|input|output|sram_clock_buf|clk_cfg_balance)([0-9]+)$} $name -> prefix number]} {
            set running_max [expr {max($running_max, $number)}]
        }
    }
    close $in
    if {!$ended || $total != $count} {
        error "repair_buffers: $list_file is incomplete"
    }
    dict set stage_count $stage $count
    puts [format "repair_buffers: stage %-22s %6d instances" $stage $count]
}

# Every instance of the final database must stay in every database after
# its first
set order [dict create]
set i 0
foreach stage $stages {
    dict set order $stage $i
    incr i
}
set gaps {}
dict for {name stage} $first_stage {
    if {![dict exists $present 6_final $name]} {
        continue
    }
    foreach later [lrange $stages [dict get $order $stage] end] {
        if {![dict exists $present $later $name]} {
            lappend gaps "$name ($stage, not in $later)"
            break
        }
    }
}
if {[llength $gaps]} {
    error "repair_buffers: [llength $gaps] instances leave a later database and come back, such as [lrange $gaps 0 4]"
}

# ---------------------------------------------------------------------------
# Log figures. Each pattern must match the number of times given.

proc log_text {stage} {
    set in [open [need_file $::log_dir/$stage.log]]
    set text [read $in]
    close $in
    return $text
}

proc log_numbers {stage pattern times} {
    set text [log_text $stage]
    set found [regexp -all -inline -line $pattern $text]
    set values {}
    foreach {whole number} $found {
        lappend values $number
    }
    if {[llength $values] != $times} {
        error "repair_buffers: $stage.log: '$pattern' matched [llength $values] times, expected $times"
    }
    return $values
}

# Rebuilt cones: the line is needed when the stage added remap cells
proc rebuilt_cones {stage} {
    set cells 0
    dict for {name first} $::first_stage {
        if {$first eq $stage && [string match remap* $name]} {
            incr cells
        }
    }
    # one line a repair pass that rebuilt logic (two setup passes in the
    # post-CTS repair of the base of commit 5d090ee)
    set found [regexp -all -inline -line {Rebuilt ([0-9]+) cones of logic} [log_text $stage]]
    if {[llength $found] == 0 && $cells == 0} {
        return 0
    }
    if {[llength $found] == 0 || $cells == 0} {
        error "repair_buffers: $stage.log: [expr {[llength $found] / 2}] lines of rebuilt cones, and $cells remap cells in the database"
    }
    set cones 0
    foreach {whole number} $found {
        incr cones $number
    }
    return $cones
}

set log [dict create]
dict set log port_inputs [log_numbers 3_3_place_gp {Inserted ([0-9]+) \S+ input buffers} 1]
dict set log port_outputs [log_numbers 3_3_place_gp {Inserted ([0-9]+) \S+ output buffers} 1]
# Timing-driven placement: its lines are needed when placement added cells
set placement_cells 0
dict for {name stage} $first_stage {
    if {$stage eq "3_3_place_gp" && [string match rebuffer* $name]} {
        incr placement_cells
    }
}
set passes [llength [regexp -all -inline -line {Timing-driven: repair_design delta area: [-0-9.]+ um} [log_text 3_3_place_gp]]]
if {$placement_cells > 0 || $passes > 0} {
    if {$passes == 0} {
        error "repair_buffers: 3_3_place_gp.log: no timing-driven repair pass, but placement added $placement_cells cells"
    }
    dict set log placement_passes $passes
    dict set log placement_delta_area [log_numbers 3_3_place_gp {Total timing-driven delta area: ([-0-9.]+)} 1]
} else {
    dict set log placement_passes 0
    dict set log placement_delta_area 0
}
dict set log design_place [lindex [log_numbers 3_4_place_resized {Inserted ([0-9]+) buffers in [0-9]+ nets} 1] 0]
dict set log cts_buffers [tcl::mathop::+ {*}[log_numbers 4_1_cts {Created ([0-9]+) clock buffers} 2]]
set sram_lines [regexp -all -inline -line {^sram_clock: .* by \{([^\}]*)\}} [log_text 4_1_cts]]
set sram_count [expr {[info exists ::env(BANK_COUNT)] ? $::env(BANK_COUNT) + 1 : 9}]
if {[llength $sram_lines] != 2 * $sram_count} {
    error "repair_buffers: 4_1_cts.log: expected $sram_count SRAM clock lines, found [expr {[llength $sram_lines] / 2}]"
}
set sram_buffers 0
foreach {whole cells} $sram_lines {
    incr sram_buffers [llength $cells]
}
dict set log sram_clock $sram_buffers
dict set log balance_cfg [log_numbers 4_1_cts {^balance_cfg: ([0-9]+) x sg13g2_} 1]
dict set log post_cts_inputs [llength [regexp -all -inline -line {^post_cts: buffer on input} [log_text 4_1_cts]]]
# The post-CTS repair sizes for setup, repairs hold and, where hold
# repair left setup misses, sizes for setup again: one or two passes, each
# with its insert and removal lines (two on the base of commit 83af8c1)
proc log_sum {stage pattern} {
    set found [regexp -all -inline -line $pattern [log_text $stage]]
    if {![llength $found]} {
        error "repair_buffers: $stage.log: '$pattern' matched no line"
    }
    set total 0
    foreach {whole number} $found {
        incr total $number
    }
    return $total
}
dict set log cts_setup [log_sum 4_1_cts {^\[INFO RSZ-0040\] Inserted ([0-9]+) buffers\.}]
dict set log cts_removed [log_sum 4_1_cts {^\[INFO RSZ-0059\] Removed ([0-9]+) buffers\.}]
dict set log cts_hold [log_numbers 4_1_cts {Inserted ([0-9]+) hold buffers} 1]
dict set log cts_rebuilt [rebuilt_cones 4_1_cts]
dict set log grt_design [log_numbers 5_1_grt {Inserted ([0-9]+) buffers in [0-9]+ nets} 1]
# The global route's setup repair prints no insert or removal line when it
# only resized: the line is then needed only if the database shows the cells
proc optional_log_number {stage pattern} {
    if {[llength [regexp -all -inline -line $pattern [log_text $stage]]]} {
        return [log_numbers $stage $pattern 1]
    }
    return {}
}
dict set log grt_setup [optional_log_number 5_1_grt {^\[INFO RSZ-0040\] Inserted ([0-9]+) buffers\.}]
dict set log grt_removed [optional_log_number 5_1_grt {^\[INFO RSZ-0059\] Removed ([0-9]+) buffers\.}]
dict set log grt_hold [log_numbers 5_1_grt {Inserted ([0-9]+) hold buffers} 1]
dict set log grt_rebuilt [rebuilt_cones 5_1_grt]
# Fill is placed before detailed routing, and placed again in each round of
# edits after detailed routing (flow/route/post_detail_route.tcl, which
# prints the number of rounds): the database holds the last placement's fill
set round_lines [regexp -all -inline -line {^post_detail_route: ([0-9]+) rounds;} [log_text 5_2_route]]
if {[llength $round_lines] != 2} {
    error "repair_buffers: 5_2_route.log: 'post_detail_route: N rounds' matched [expr {[llength $round_lines] / 2}] times, expected 1"
}
set fill_placements [expr {1 + [lindex $round_lines 1]}]
set filler_lines [regexp -all -inline -line {Placed ([0-9]+) filler instances} [log_text 5_2_route]]
if {[llength $filler_lines] != 2 * $fill_placements} {
    error "repair_buffers: 5_2_route.log: 'Placed N filler instances' matched [expr {[llength $filler_lines] / 2}] times, expected $fill_placements"
}
dict set log fillers [lindex $filler_lines end]

# ---------------------------------------------------------------------------
# Step of each instance

set counter_prefixes {rebuffer load_slew fanout max_cap wire max_length split clone remap hold input output sram_clock_buf clk_cfg_balance}

proc name_index {name} {
    if {[regexp {^([a-z_]+?)([0-9]+)$} $name -> prefix number] && $prefix in $::counter_prefixes} {
        return [list $prefix $number]
    }
    return {}
}

# First running number of the setup repair after global route: its first
# rebuffer, remap, split or clone cell in 5_1_grt.odb
set grt_start [expr {[dict get $max_index_before 5_1_grt] + 1}]
set grt_setup_start ""
dict for {name stage} $first_stage {
    if {$stage ne "5_1_grt"} {
        continue
    }
    set parsed [name_index $name]
    if {[llength $parsed] && [lindex $parsed 0] in {rebuffer remap split clone}} {
        set number [lindex $parsed 1]
        if {$grt_setup_start eq "" || $number < $grt_setup_start} {
            set grt_setup_start $number
        }
    }
}
if {$grt_setup_start eq ""} {
    if {[dict get $log grt_setup] ne {} && [dict get $log grt_setup] > 0} {
        error "repair_buffers: no setup repair cell found in 5_1_grt.odb, but its log inserted [dict get $log grt_setup] buffers"
    }
    # no cell from the setup repair: every new number is the electrical repair's
    set grt_setup_start [expr {$grt_start + [dict get $log grt_design]}]
    dict set log grt_setup 0
}
foreach key {grt_setup grt_removed} {
    if {[dict get $log $key] eq {}} {
        dict set log $key 0
    }
}
if {$grt_setup_start - $grt_start != [dict get $log grt_design]} {
    error "repair_buffers: global route: numbers $grt_start to [expr {$grt_setup_start - 1}] hold\
        [expr {$grt_setup_start - $grt_start}] cells, the log's electrical repair [dict get $log grt_design]"
}

proc step_of {name stage master} {
    set parsed [name_index $name]
    set prefix [lindex $parsed 0]
    switch -- $stage {
        1_synth {
            return synthesis
        }
        2_1_floorplan {
            if {[string match sg13g2_tie* $master]} {
                return "floorplan tie repair"
            }
        }
        3_3_place_gp {
            if {[string match spare_* $name]} {
                return "spare clusters (placement hook)"
            }
            if {[regexp {^scan_(in|out)_[0-9]+_buffer$} $name]} {
                return "scan stitching (placement hook)"
            }
            if {[string match dist_* $name]} {
                return "distribution trees (placement hook)"
            }
            if {$prefix in {input output}} {
                return "port buffering"
            }
            if {$prefix eq "rebuffer"} {
                return "timing-driven global placement"
            }
        }
        3_4_place_resized {
            if {$prefix in {load_slew fanout max_cap wire max_length split}} {
                return "repair_design after placement"
            }
        }
        4_1_cts {
            if {[regexp {^clkbuf.*_level3_[0-9]+$} $name]} {
                return "level-3 drivers (flow/clock/clock_top.tcl)"
            }
            if {[regexp {^(clkbuf|clkload)} $name]} {
                return "clock tree synthesis"
            }
            if {[regexp {^clk_core_(root|west|east|band)} $name]} {
                return "clock tree's upper levels (flow/clock/clock_top.tcl)"
            }
            if {$prefix in {sram_clock_buf clk_cfg_balance}} {
                return "post-CTS clock scripts"
            }
            if {[string match input_buffer* $name]} {
                return "post-CTS input buffers"
            }
            if {$prefix eq "hold"} {
                return "post-CTS hold repair"
            }
            if {$prefix in {rebuffer load_slew fanout max_cap wire max_length split clone remap}} {
                return "post-CTS setup repair"
            }
        }
        5_1_grt {
            if {[string match sg13g2_antennanp* $master]} {
                return "global route antenna repair"
            }
            if {$prefix eq "hold"} {
                return "global route hold repair"
            }
            if {$prefix in {rebuffer load_slew fanout max_cap wire max_length split clone remap}} {
                if {[lindex $parsed 1] < $::grt_setup_start} {
                    return "global route repair_design"
                }
                return "global route setup repair"
            }
        }
        5_2_route {
            if {[regexp {^sg13g2_(fill|decap)} $master]} {
                return "fill before detailed route"
            }
            if {[string match tree_delay* $name]} {
                return "routed clock balance (flow/clock/balance_tree.tcl)"
            }
            if {[string match sg13g2_antennanp* $master]} {
                return "detailed route antenna repair"
            }
        }
    }
    error "repair_buffers: $name ($master) first appears in $stage, where no step names cells so"
}

# Class of a final instance
proc cell_class {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap)} $master]} {
        return fill
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[string match sg13g2_tie* $master]} {
        return tie
    }
    if {[string match sg13g2_antennanp* $master]} {
        return antenna
    }
    if {[regexp {^(clkbuf|clkload|sram_clock_buf|clk_cfg_balance|clk_core_(root|west|east|band)|tree_delay)} $name]} {
        return clock
    }
    if {[string match dist_* $name]} {
        return planned_tree
    }
    if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^(scan_in|scan_out)_[0-9]+_buffer$} $name] \
        || [string match input_buffer* $name]} {
        return port_buffer
    }
    set buffer_like [regexp {^sg13g2_(buf|inv|dlygate)} $master]
    if {[regexp {^(remap|clone)[0-9]+$} $name]} {
        return rebuilt_logic
    }
    if {[regexp {^(rebuffer|load_slew|fanout|max_cap|wire|max_length|split|hold)[0-9]+$} $name]} {
        if {!$buffer_like} {
            error "repair_buffers: $name is a $master, not a buffer, inverter or delay cell"
        }
        return repair_buffer
    }
    if {[string match sg13g2_dlygate* $master]} {
        return repair_buffer
    }
    if {[dict get $::first_stage $name] ne "1_synth"} {
        error "repair_buffers: $name ($master) was added after synthesis under no known name"
    }
    return netlist
}

# Repair of a repair buffer within its step
proc repair_of {name step} {
    set prefix [lindex [name_index $name] 0]
    if {$prefix eq "hold" || [string match "*hold repair" $step]} {
        return hold
    }
    switch -- $step {
        "timing-driven global placement" {
            return "electrical (placement estimate)"
        }
        "repair_design after placement" - "global route repair_design" {
            return [dict get {load_slew slew fanout fan-out max_cap capacitance wire "long wire" max_length "long wire" split "long wire"} $prefix]
        }
        "post-CTS setup repair" - "global route setup repair" {
            return "setup ($prefix)"
        }
    }
    error "repair_buffers: no repair for $name in step $step"
}

# ---------------------------------------------------------------------------
# The final database, with the procedures of inserted_cells.tcl

if {$timing} {
    load_libraries
}
set ::env(DESIGN_FILE) $design_file
set ::inserted_cells_procedures_only 1
source [need_file [file join [file dirname $script_dir] scripts inserted_cells.tcl]]
set block [ord::get_db_block]
if {$timing} {
    load_timing [need_env FUNC_SDC]
    set func_worst [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -max] [worst_slack -min]]
    puts [format "repair_buffers: func mode: setup %.3f ns (slow), hold %.3f ns (fast); over both corners %.3f and %.3f ns" {*}$func_worst]

    # Shift-mode slacks from a session of its own
    set ::env(SLACK_FILE) $work_dir/shift_slack.tsv
    set ::env(SLACK_SDC) [need_env SHIFT_SDC]
    file delete $::env(SLACK_FILE)
    exec [info nameofexecutable] -threads 1 -exit $script_file > $work_dir/shift_slack.log 2>@1
    unset ::env(SLACK_FILE) ::env(SLACK_SDC)
    set shift_slack [dict create]
    set in [open [need_file $work_dir/shift_slack.tsv]]
    set ended 0
    while {[gets $in line] >= 0} {
        if {[regexp {^# worst\t(\S+)\t(\S+)$} $line -> setup hold]} {
            set shift_worst [list $setup $hold]
            continue
        }
        if {$line eq "# end"} {
            set ended 1
            break
        }
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            error "repair_buffers: shift_slack.tsv: unparsed line '$line'"
        }
        dict set shift_slack [lindex $fields 0] [lrange $fields 1 2]
    }
    close $in
    if {!$ended || ![info exists shift_worst]} {
        error "repair_buffers: shift_slack.tsv is incomplete"
    }
    puts [format "repair_buffers: shift mode: setup %.3f ns, hold %.3f ns (both corners)" {*}$shift_worst]
}

# Timing values: unconstrained pins give no finite slack
set no_slack 1e30
proc finite {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return $::no_slack
    }
    return $value
}

proc driver_pin_name {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        return [[lindex $bterms 0] getName]
    }
    return ""
}

# Worst setup and hold slack at a pin or port name, over both modes
proc slacks_at {name} {
    if {$name eq ""} {
        return [list $::no_slack $::no_slack]
    }
    if {[string first / $name] >= 0} {
        set object [get_pins $name]
    } else {
        set object [get_ports $name]
    }
    set setup [finite [get_property $object slack_max]]
    set hold [finite [get_property $object slack_min]]
    if {![dict exists $::shift_slack $name]} {
        error "repair_buffers: no shift-mode slack for $name"
    }
    lassign [dict get $::shift_slack $name] shift_setup shift_hold
    return [list [expr {min($setup, [finite $shift_setup])}] [expr {min($hold, [finite $shift_hold])}] $setup $hold]
}

# Clocks of the worst path through a signal's driver
proc path_clocks {net min_max} {
    set name [driver_pin_name $net]
    if {$name eq ""} {
        return {}
    }
    if {[string first / $name] >= 0} {
        set paths [find_timing_paths -through [get_pins $name] -path_delay $min_max]
    } else {
        set paths [find_timing_paths -from [get_ports $name] -path_delay $min_max]
    }
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set clocks {}
    foreach end {startpoint_clock endpoint_clock} {
        set clock [get_property $path $end]
        lappend clocks [expr {$clock eq "" ? "" : [get_name $clock]}]
    }
    return $clocks
}

proc is_crossing {net} {
    foreach min_max {min max} {
        lassign [path_clocks $net $min_max] from to
        if {$from ne "" && $to ne "" && $from ne $to} {
            return 1
        }
    }
    return 0
}

# Net group of a signal: the cause of inserted_cells.tcl, refined
proc net_group {net} {
    set cause [signal_cause $net]
    if {$cause eq "memory port to the SRAMs"} {
        set pins [dict create]
        set grid_only 1
        foreach load [final_loads $net] {
            if {[string match *dbBTerm* $load]} {
                continue
            }
            set inst [$load getInst]
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            if {![string match u_input.u_grid_sram* [$inst getName]]} {
                set grid_only 0
            }
            set pin [[$load getMTerm] getName]
            regsub {\[[0-9]+\]$} $pin {} pin
            set names {A_DIN "write data" A_BM "write mask" A_ADDR address}
            dict incr pins [expr {[dict exists $names $pin] ? [dict get $names $pin] : "control"}]
        }
        if {![dict size $pins]} {
            error "repair_buffers: memory port signal [$net getName] reaches no SRAM pin"
        }
        set kind [lindex [lsort -stride 2 -index 1 -integer -decreasing $pins] 0]
        return [expr {$grid_only ? "grid SRAM port: $kind" : "memory port: $kind"}]
    }
    if {$::timing && ($cause in {"lane and solver" "other logic"} || [string match "logic of *" $cause]) && [is_crossing $net]} {
        return "clk_cfg crossing"
    }
    return $cause
}

# Bus of a signal: the register or port that drives it, else the register
# bus that it reaches most
proc bus_label {net} {
    set label [signal_label $net]
    if {![string match "gates to *" $label]} {
        return $label
    }
    set reached [reached $net]
    if {![dict size $reached]} {
        return "gates"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $reached] 0]
    regsub {/[A-Z_]+$} $best {} best
    return "gates into $best"
}

# Added cells behind a signal and the nets among them
proc tree_of {root} {
    set cells {}
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![added $inst]} {
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $cells $nets]
}

# Largest distance (Manhattan, um) from a signal's driver to one of its
# final loads
proc location_of {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
    } else {
        set box [[$object getInst] getBBox]
    }
    return [list [$box xCenter] [$box yCenter]]
}
proc span_of {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set from [location_of $driver]
    } elseif {[llength [$net getBTerms]]} {
        set from [location_of [lindex [$net getBTerms] 0]]
    } else {
        return 0.0
    }
    set span 0
    foreach load [final_loads $net] {
        lassign [location_of $load] x y
        set span [expr {max($span, abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]))}]
    }
    return [expr {$span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add {table_name key value} {
    upvar $table_name table
    dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0) + $value}]
}

# ---------------------------------------------------------------------------
# Every final instance by class and step

set class_count [dict create]
set class_area [dict create]
set step_count [dict create]
set step_area [dict create]
set total_count 0
set total_area 0.0
set repair_buffers {}
set step_of_inst [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set class [cell_class $inst]
    set step [step_of $name [dict get $first_stage $name] [$master getName]]
    dict set step_of_inst $name $step
    set um2 [master_area $master]
    if {$class ne "fill"} {
        incr total_count
        set total_area [expr {$total_area + $um2}]
    }
    dict incr class_count $class
    dict set class_area $class [expr {([dict exists $class_area $class] ? [dict get $class_area $class] : 0.0) + $um2}]
    set key [list $class $step]
    dict incr step_count $key
    dict set step_area $key [expr {([dict exists $step_area $key] ? [dict get $step_area $key] : 0.0) + $um2}]
    if {$class eq "repair_buffer"} {
        lappend repair_buffers $inst
    }
}

# Database totals, counted apart
set db_count 0
set db_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        continue
    }
    incr db_count
    set db_area [expr {$db_area + [master_area $master]}]
}
if {$db_count != $total_count || abs($db_area - $total_area) > 0.01} {
    error "repair_buffers: classes hold $total_count cells, $total_area um2; the database $db_count, $db_area um2"
}
puts [format "repair_buffers: %s: %d cells, %.0f um2 (SRAMs, fill and decap out)" $design_file $db_count $db_area]

proc share {um2} {
    return [expr {100.0 * $um2 / $::db_area}]
}
# Fill and decap cells lie outside the total; their share is not printed
proc share_text {class um2} {
    if {$class eq "fill"} {
        return "  out"
    }
    return [format %5.2f%% [share $um2]]
}

puts "repair_buffers: table steps: class | step | cells | um2 | share of cell area"
foreach class {repair_buffer rebuilt_logic port_buffer clock planned_tree tie spare antenna netlist fill} {
    foreach key [lsort [dict keys $step_count]] {
        if {[lindex $key 0] ne $class} {
            continue
        }
        puts [format "repair_buffers: steps | %-14s | %-34s | %6d | %9.1f | %s" $class [lindex $key 1] \
            [dict get $step_count $key] [dict get $step_area $key] [share_text $class [dict get $step_area $key]]]
    }
    if {[dict exists $class_count $class]} {
        puts [format "repair_buffers: steps | %-14s | %-34s | %6d | %9.1f | %s" $class "all" \
            [dict get $class_count $class] [dict get $class_area $class] [share_text $class [dict get $class_area $class]]]
    }
}

# Repair buffers and rebuilt logic by step and cell family
set family_cells [dict create]
set family_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set class [cell_class $inst]
    if {$class ni {repair_buffer rebuilt_logic}} {
        continue
    }
    regexp {^sg13g2_([a-z0-9]+?)(4sd[0-9])?_[0-9]+$} [$master getName] -> family
    if {$class eq "rebuilt_logic" && $family ne "inv"} {
        set family gates
    }
    set key [list $class [dict get $step_of_inst [$inst getName]] $family]
    add family_cells $key 1
    add family_area $key [master_area $master]
}
foreach key [lsort [dict keys $family_cells]] {
    puts [format "repair_buffers: families | %-14s | %-34s | %-8s | %5d | %8.1f" {*}$key [dict get $family_cells $key] [dict get $family_area $key]]
}

# Reconciliation with scripts/cell_area.tcl's repair_buffers: its name
# patterns, taken from that script
set cell_area_count 0
set cell_area_um2 0.0
set reconcile [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set mname [$master getName]
    set kind other
    if {[string match spare_* $name]} {
        set kind spares
    } elseif {[regexp {^sg13g2_(decap|fill|tie|antennanp)} $mname]} {
        set kind other
    } elseif {[regexp {^sg13g2_(s?dfr|sdfb|dlh|dll)} $mname]} {
        set kind flops
    } elseif {[regexp {^sg13g2_s?lgcp} $mname] || [regexp {^(clkbuf|clkload|sram_clock|clk_cfg_balance|clk_core_(root|west|east|band))} $name]} {
        set kind clock
    } elseif {[regexp {^sg13g2_dlygate} $mname] || [regexp {^(rebuffer|load_slew|fanout|hold|input|output|split|wire|max_length|port_buffer)} $name]} {
        set kind repair
    }
    set class [cell_class $inst]
    set in_cell_area [expr {$kind eq "repair"}]
    set in_mine [expr {$class eq "repair_buffer"}]
    if {$in_cell_area} {
        incr cell_area_count
        set cell_area_um2 [expr {$cell_area_um2 + [master_area $master]}]
    }
    if {$in_cell_area != $in_mine} {
        regexp {^([a-z_]+?)[0-9_]*(buffer)?$} $name -> prefix
        set key [list [expr {$in_cell_area ? "cell_area.tcl only" : "here only"}] $prefix]
        dict incr reconcile $key
    }
}
puts [format "repair_buffers: cell_area.tcl's repair_buffers: %d cells, %.1f um2; here: %d cells, %.1f um2" \
    $cell_area_count $cell_area_um2 [dict get $class_count repair_buffer] [dict get $class_area repair_buffer]]
dict for {key cells} $reconcile {
    puts "repair_buffers: reconcile | [lindex $key 0] | [lindex $key 1] | $cells"
}

# Log counts against the databases: cells of each step present right after
# the step, and at the end
proc count_final {step pattern} {
    set n 0
    dict for {name s} $::step_of_inst {
        if {$s eq $step && [regexp $pattern $name]} {
            incr n
        }
    }
    return $n
}
puts "repair_buffers: table log: step | log inserted | in the stage's database | in 6_final"
foreach {label stage step pattern logged} [list \
    "port buffering, inputs" 3_3_place_gp "port buffering" {^input[0-9]} [dict get $log port_inputs] \
    "port buffering, outputs" 3_3_place_gp "port buffering" {^output[0-9]} [dict get $log port_outputs] \
    "timing-driven global placement" 3_3_place_gp "timing-driven global placement" {^rebuffer} "-" \
    "repair_design after placement" 3_4_place_resized "repair_design after placement" {.} [dict get $log design_place] \
    "clock tree synthesis" 4_1_cts "clock tree synthesis" {.} [dict get $log cts_buffers] \
    "post-CTS SRAM clock buffers" 4_1_cts "post-CTS clock scripts" {^sram_clock_buf} [dict get $log sram_clock] \
    "post-CTS clk_cfg balance" 4_1_cts "post-CTS clock scripts" {^clk_cfg_balance} [dict get $log balance_cfg] \
    "post-CTS input buffers" 4_1_cts "post-CTS input buffers" {.} [dict get $log post_cts_inputs] \
    "post-CTS setup repair, buffers" 4_1_cts "post-CTS setup repair" {^(rebuffer|load_slew|fanout|max_cap|split)} [dict get $log cts_setup] \
    "post-CTS hold repair" 4_1_cts "post-CTS hold repair" {.} [dict get $log cts_hold] \
    "global route repair_design" 5_1_grt "global route repair_design" {.} [dict get $log grt_design] \
    "global route setup repair, buffers" 5_1_grt "global route setup repair" {^(rebuffer|load_slew|fanout|max_cap|split)} [dict get $log grt_setup] \
    "global route hold repair" 5_1_grt "global route hold repair" {.} [dict get $log grt_hold] \
    "fill before detailed route" 5_2_route "fill before detailed route" {.} [dict get $log fillers]] {
    set in_stage 0
    dict for {name first} $first_stage {
        if {$first eq $stage && [dict exists $present $stage $name] && [regexp $pattern $name]} {
            if {[step_of $name $first [dict get $first_master $name]] eq $step} {
                incr in_stage
            }
        }
    }
    puts [format "repair_buffers: log | %-36s | %5s | %5d | %5d" $label $logged $in_stage [count_final $step $pattern]]
}
puts [format "repair_buffers: log | placement: %s timing-driven repair passes, %.0f um2 added by them (log)" \
    [dict get $log placement_passes] [dict get $log placement_delta_area]]
puts [format "repair_buffers: log | buffers removed by setup repair: post-CTS %s, global route %s; rebuilt cones: %s, %s" \
    [dict get $log cts_removed] [dict get $log grt_removed] [dict get $log cts_rebuilt] [dict get $log grt_rebuilt]]

# ---------------------------------------------------------------------------
# Repair buffers by net group, bus and step, with tree figures and slack

set tree_info [dict create]
set rows {}
foreach inst $repair_buffers {
    set name [$inst getName]
    set input [input_net $inst]
    if {$input eq "NULL"} {
        error "repair_buffers: $name has no input net"
    }
    set root [source_net $input]
    set root_name [$root getName]
    if {![dict exists $tree_info $root_name]} {
        lassign [tree_of $root] cells nets
        set wire 0.0
        foreach net $nets {
            set wire [expr {$wire + [routed_length $net]}]
        }
        set repair_cells 0
        foreach cell $cells {
            if {[cell_class $cell] eq "repair_buffer"} {
                incr repair_cells
            }
        }
        set info [dict create group [net_group $root] bus [bus_label $root] loads [llength [final_loads $root]] \
            wire $wire span [span_of $root] cells $repair_cells added [llength $cells] members $cells]
        if {$timing} {
            dict set info slacks [slacks_at [driver_pin_name $root]]
        }
        dict set tree_info $root_name $info
    }
    set info [dict get $tree_info $root_name]
    set row [dict create name $name master [[$inst getMaster] getName] area [master_area [$inst getMaster]] \
        step [dict get $step_of_inst $name] repair [repair_of $name [dict get $step_of_inst $name]] \
        root $root_name group [dict get $info group] bus [dict get $info bus]]
    if {$timing} {
        set output [$inst getFirstOutput]
        set pin_name "$name/[[$output getMTerm] getName]"
        dict set row slacks [slacks_at $pin_name]
        # Delay of the cell on its fastest path (fast corner arrivals), the
        # larger of rise and fall
        set in_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set in_pin [pin_of $iterm]
                break
            }
        }
        set out_pin [get_pins $pin_name]
        set delay 0.0
        set inverting [string match sg13g2_inv* [[$inst getMaster] getName]]
        foreach {out_edge in_edge} [expr {$inverting ? {rise fall fall rise} : {rise rise fall fall}}] {
            set d [expr {[finite [get_property $out_pin arrival_min_$out_edge]] - [finite [get_property $in_pin arrival_min_$in_edge]]}]
            if {abs($d) < 1e20} {
                set delay [expr {max($delay, $d)}]
            }
        }
        dict set row delay $delay
    }
    lappend rows $row
}


# Repair buffers by step and repair
set repair_cells [dict create]
set repair_area [dict create]
foreach row $rows {
    add repair_cells [list [dict get $row step] [dict get $row repair]] 1
    add repair_area [list [dict get $row step] [dict get $row repair]] [dict get $row area]
}
foreach key [lsort [dict keys $repair_cells]] {
    puts [format "repair_buffers: repairs | %-34s | %-32s | %5d | %8.1f" {*}$key [dict get $repair_cells $key] [dict get $repair_area $key]]
}

set group_cells [dict create]
set group_area [dict create]
set bus_cells [dict create]
set bus_area [dict create]
foreach row $rows {
    add group_cells [list [dict get $row group] [dict get $row step]] 1
    add group_area [list [dict get $row group] [dict get $row step]] [dict get $row area]
    add group_cells [list [dict get $row group] all] 1
    add group_area [list [dict get $row group] all] [dict get $row area]
    add bus_cells [list [dict get $row group] [dict get $row bus]] 1
    add bus_area [list [dict get $row group] [dict get $row bus]] [dict get $row area]
}
set sum_cells 0
set sum_area 0.0
puts "repair_buffers: table groups: group | step | cells | um2"
foreach {key cells} [lsort -stride 2 -index 1 -integer -decreasing [dict filter $group_cells script {key value} {expr {[lindex $key 1] eq "all"}}]] {
    set group [lindex $key 0]
    puts [format "repair_buffers: groups | %-32s | %-34s | %5d | %8.1f" $group all $cells [dict get $group_area $key]]
    incr sum_cells $cells
    set sum_area [expr {$sum_area + [dict get $group_area $key]}]
    foreach {sub n} [lsort -stride 2 -index 1 -integer -decreasing [dict filter $group_cells script {k v} {expr {[lindex $k 0] eq $group && [lindex $k 1] ne "all"}}]] {
        puts [format "repair_buffers: groups | %-32s | %-34s | %5d | %8.1f" $group [lindex $sub 1] $n [dict get $group_area $sub]]
    }
}
if {$sum_cells != [dict get $class_count repair_buffer] || abs($sum_area - [dict get $class_area repair_buffer]) > 0.01} {
    error "repair_buffers: the groups hold $sum_cells cells, the class [dict get $class_count repair_buffer]"
}
puts "repair_buffers: table buses: group | bus | cells | um2 (30 largest)"
foreach {key cells} [lrange [lsort -stride 2 -index 1 -integer -decreasing $bus_cells] 0 59] {
    puts [format "repair_buffers: buses | %-32s | %-44s | %5d | %8.1f" [lindex $key 0] [lindex $key 1] $cells [dict get $bus_area $key]]
}

# Tree and cell tables
if {[info exists ::env(TREE_FILE)]} {
    set out [open $::env(TREE_FILE) w]
    puts $out "# root\tgroup\tbus\tloads\twire_um\tspan_um\trepair_buffers\tadded_cells\tsetup_ns\thold_ns\tsetup_func_ns\thold_func_ns"
    dict for {root info} $tree_info {
        set slacks [expr {$timing ? [dict get $info slacks] : {- - - -}}]
        puts $out [join [list $root [dict get $info group] [dict get $info bus] [dict get $info loads] \
            [format %.1f [dict get $info wire]] [format %.1f [dict get $info span]] [dict get $info cells] \
            [dict get $info added] {*}$slacks] \t]
    }
    close $out
}
if {[info exists ::env(REPORT_FILE)]} {
    set out [open $::env(REPORT_FILE) w]
    puts $out "# cell\tmaster\tum2\tstep\trepair\tgroup\tbus\troot\tsetup_ns\thold_ns\tsetup_func_ns\thold_func_ns\tdelay_fast_ns"
    foreach row $rows {
        set slacks [expr {$timing ? [dict get $row slacks] : {- - - -}}]
        set delay [expr {$timing ? [format %.4f [dict get $row delay]] : "-"}]
        puts $out [join [list [dict get $row name] [dict get $row master] [format %.4f [dict get $row area]] \
            [dict get $row step] [dict get $row repair] [dict get $row group] [dict get $row bus] [dict get $row root] \
            {*}$slacks $delay] \t]
    }
    close $out
}

if {!$timing} {
    puts "repair_buffers: NO_TIMING=1: no slack, no crossing group, no sparing estimates"
    exit 0
}

# ---------------------------------------------------------------------------
# Sparing estimates. They bound what a change of flow or floorplan could
# spare; nothing is changed or tried here. Figures they use:
#   hold margin 0.1 ns    HOLD_SLACK_MARGIN of flow/config.mk (0.05 ns shown too)
#   fan-out limit 8       default_max_fanout of the standard-cell Liberty: a
#                         signal with n loads needs ceil((n - 8) / 7) buffers
#   2,000 um a repeater   Elmore slew of a Metal wire with the slow corner's
#                         values of flow/layer_rc.tcl (0.44 ohm and 0.17 fF an
#                         um) reaches 0.36 ns, 60% of the SRAM inputs' limit
#                         of 0.595 ns, at about 2,080 um; the distance counted
#                         is the farthest load's from the driver
#   setup tiers           worst setup slack of the signal, over both modes,
#                         at least 2.0 ns, or 1.0 to 2.0 ns (worst of the
#                         layout +0.80 ns)

set fanout_limit 8
set repeater_span 2000.0

set row_of [dict create]
foreach row $rows {
    dict set row_of [dict get $row name] $row
}
proc row_value {name key} {
    return [dict get [dict get $::row_of $name] $key]
}
proc is_hold_row {name} {
    return [expr {[dict exists $::row_of $name] && [row_value $name repair] eq "hold"}]
}

# Hold buffers: chains of hold buffers (one driving the next) share one
# budget, the least hold slack at any of their outputs less the margin; the
# cells with the largest delay go first while the budget lasts. Treating a
# whole chain as one path is the cautious choice.
set hold_names {}
foreach row $rows {
    if {[dict get $row repair] eq "hold"} {
        lappend hold_names [dict get $row name]
    }
}
array set parent {}
proc find {name} {
    while {$::parent($name) ne $name} {
        set name $::parent($name)
    }
    return $name
}
foreach name $hold_names {
    set parent($name) $name
}
foreach name $hold_names {
    set driver [driver_of [input_net [$block findInst $name]]]
    if {$driver ne "NULL" && [is_hold_row [[$driver getInst] getName]]} {
        set parent([find $name]) [find [[$driver getInst] getName]]
    }
}
set chains [dict create]
foreach name $hold_names {
    dict lappend chains [find $name] $name
}
set hold_used [dict create]
foreach margin {0.1 0.05} {
    set spare_cells [dict create]
    set spare_area [dict create]
    set untimed 0
    dict for {head members} $chains {
        set budget 1e30
        foreach name $members {
            set budget [expr {min($budget, [lindex [row_value $name slacks] 1])}]
        }
        if {$budget >= 1e20} {
            incr untimed [llength $members]
            continue
        }
        set budget [expr {$budget - $margin}]
        set ranked [lsort -real -decreasing -index 1 [lmap name $members {list $name [row_value $name delay]}]]
        set used 0.0
        foreach item $ranked {
            lassign $item name delay
            if {$used + $delay > $budget} {
                continue
            }
            set used [expr {$used + $delay}]
            set key [list [row_value $name step] [row_value $name group]]
            add spare_cells $key 1
            add spare_area $key [row_value $name area]
        }
        if {$margin == 0.1} {
            set root [row_value $head root]
            dict set hold_used $root [expr {max($used, [dict exists $hold_used $root] ? [dict get $hold_used $root] : 0.0)}]
        }
    }
    set total_cells 0
    set total_um2 0.0
    foreach key [lsort [dict keys $spare_cells]] {
        puts [format "repair_buffers: spare hold | margin %.2f | %-26s | %-26s | %4d | %7.1f" $margin {*}$key \
            [dict get $spare_cells $key] [dict get $spare_area $key]]
        incr total_cells [dict get $spare_cells $key]
        set total_um2 [expr {$total_um2 + [dict get $spare_area $key]}]
    }
    puts [format "repair_buffers: spare hold | margin %.2f | all of %d hold buffers in %d chains | %d cells | %.1f um2 | %d on no timed path" \
        $margin [llength $hold_names] [dict size $chains] $total_cells $total_um2 $untimed]
}

# Other repair buffers, signal by signal: the least the signal needs is the
# largest of its fan-out minimum, its repeaters for distance and, where
# removing the buffers of its deepest chain would take its hold slack under
# the margin, that chain's depth. The cells above that least, the smallest
# first, could be spared where the setup slack allows.
set hold_margin 0.1
proc chain_of {inst} {
    # Depth and fast-corner delay of the deepest chain of non-hold repair
    # buffers from this added cell down
    set name [$inst getName]
    set own_depth 0
    set own_delay 0.0
    if {[dict exists $::row_of $name] && [row_value $name repair] ne "hold"} {
        set own_depth 1
        set own_delay [row_value $name delay]
    }
    set depth 0
    set delay 0.0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [added [$iterm getInst]]} {
                lassign [chain_of [$iterm getInst]] d t
                set depth [expr {max($depth, $d)}]
                set delay [expr {max($delay, $t)}]
            }
        }
    }
    return [list [expr {$own_depth + $depth}] [expr {$own_delay + $delay}]]
}

proc tier_of {setup} {
    if {$setup >= 1e20} {
        return "untimed"
    }
    return [expr {$setup >= 2.0 ? "setup >= 2 ns" : ($setup >= 1.0 ? "setup 1-2 ns" : "setup < 1 ns")}]
}

# Repair buffers by step and by the worst setup slack through each cell
set own_cells [dict create]
set own_area [dict create]
foreach row $rows {
    if {[dict get $row repair] eq "hold"} {
        continue
    }
    set key [list [dict get $row step] [tier_of [lindex [dict get $row slacks] 0]]]
    add own_cells $key 1
    add own_area $key [dict get $row area]
}
foreach key [lsort [dict keys $own_cells]] {
    puts [format "repair_buffers: own slack | %-34s | %-13s | %5d | %8.1f" {*}$key [dict get $own_cells $key] [dict get $own_area $key]]
}

set tier_cells [dict create]
set tier_area [dict create]
set tree_rows {}
dict for {root_name info} $tree_info {
    set nonhold {}
    foreach inst [dict get $info members] {
        set name [$inst getName]
        if {[dict exists $row_of $name] && [row_value $name repair] ne "hold"} {
            lappend nonhold $name
        }
    }
    if {![llength $nonhold]} {
        continue
    }
    set root [$block findNet $root_name]
    set loads [dict get $info loads]
    set fanout_min [expr {$loads > $fanout_limit ? int(ceil(($loads - $fanout_limit) / double($fanout_limit - 1))) : 0}]
    set wire_min [expr {int([dict get $info span] / $repeater_span)}]
    set depth 0
    set delay 0.0
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [added [$iterm getInst]]} {
            lassign [chain_of [$iterm getInst]] d t
            set depth [expr {max($depth, $d)}]
            set delay [expr {max($delay, $t)}]
        }
    }
    lassign [dict get $info slacks] setup hold
    # Hold slack that the hold buffers spared above (margin 0.1 ns) have used
    set used [expr {[dict exists $hold_used $root_name] ? [dict get $hold_used $root_name] : 0.0}]
    set hold_keep [expr {$hold - $hold_margin - $used < $delay ? $depth : 0}]
    set least [expr {max($fanout_min, $wire_min, $hold_keep)}]
    set excess [expr {max(0, [llength $nonhold] - $least)}]
    set tier [tier_of $setup]
    lappend tree_rows [list $root_name [dict get $info group] $loads [llength $nonhold] $fanout_min $wire_min $hold_keep $excess $tier]
    set ranked [lsort -real -index 1 [lsort -index 0 [lmap name $nonhold {list $name [row_value $name area]}]]]
    foreach item [lrange $ranked 0 [expr {$excess - 1}]] {
        set name [lindex $item 0]
        foreach key [list [list $tier step [row_value $name step]] [list $tier group [row_value $name group]] [list $tier all all]] {
            add tier_cells $key 1
            add tier_area $key [row_value $name area]
        }
    }
}
foreach tier {untimed "setup >= 2 ns" "setup 1-2 ns" "setup < 1 ns"} {
    foreach by {all step group} {
        foreach key [lsort [dict keys $tier_cells]] {
            if {[lindex $key 0] ne $tier || [lindex $key 1] ne $by} {
                continue
            }
            puts [format "repair_buffers: spare signals | %-13s | %-5s | %-34s | %5d | %8.1f" $tier $by [lindex $key 2] \
                [dict get $tier_cells $key] [dict get $tier_area $key]]
        }
    }
}

# Needs of the non-hold repair buffers, summed by group
set need [dict create]
foreach item $tree_rows {
    lassign $item root group loads cells fanout_min wire_min hold_keep excess tier
    foreach {field value} [list signals 1 loads $loads cells $cells fanout_min $fanout_min wire_min $wire_min \
        hold_keep $hold_keep least [expr {max($fanout_min, $wire_min, $hold_keep)}] excess $excess] {
        add need [list $group $field] $value
    }
}
puts "repair_buffers: needs | group | signals | loads | non-hold repair buffers | fan-out minimum | repeaters | kept for hold | least | above the least"
foreach group [lsort -unique [lmap key [dict keys $need] {lindex $key 0}]] {
    puts [format "repair_buffers: needs | %-30s | %4d | %6d | %5d | %5d | %4d | %4d | %5d | %5d" $group \
        {*}[lmap field {signals loads cells fanout_min wire_min hold_keep least excess} {dict get $need [list $group $field]}]]
}

# Repair of electrical limits on long signals: cells of repair_design (after
# placement and at global route) by group and the signal's span
set long_cells [dict create]
set long_area [dict create]
foreach row $rows {
    if {[dict get $row step] ni {"repair_design after placement" "global route repair_design"}} {
        continue
    }
    set span [dict get [dict get $tree_info [dict get $row root]] span]
    set bin [expr {$span >= 2000 ? "span >= 2000 um" : ($span >= 1000 ? "span 1000-2000 um" : "span < 1000 um")}]
    add long_cells [list $bin [dict get $row group]] 1
    add long_area [list $bin [dict get $row group]] [dict get $row area]
}
foreach key [lsort [dict keys $long_cells]] {
    puts [format "repair_buffers: long | %-17s | %-30s | %5d | %8.1f" {*}$key [dict get $long_cells $key] [dict get $long_area $key]]
}
