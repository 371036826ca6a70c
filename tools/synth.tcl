# gatesyn script. Words: out NETLIST reports FOLDER [rtl FOLDER] [lanes N] [define NAME] [threads N]
# [macros {BANK GRID}]: the SRAM masters (default: the base's 512x64 banks and 256x32 grid)
# [like CHOICES]: build the operators as the run that wrote CHOICES (every run
# writes its own to FOLDER/choices.txt), so that stepping B's netlist, built
# like the base's, can be proved against the base's ECO
# [borders BORDERS]: build the modules that are built apart (sdu_jacobian) for
# the times at their ports that the run that wrote BORDERS found (every run
# writes its own to FOLDER/borders.txt), so that stepping B's build of them
# is the base's
array set option {
    out build/synth/habu_sdu.v
    reports build/synth
    rtl rtl
    sdc constraints/habu_sdu_func.sdc
    lanes {}
    define {}
    threads 8
    like {}
    borders {}
    macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}
array set option $argv
file mkdir $option(reports)

set_thread_count $option(threads)

# Libraries: slow corner, SRAMs last
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros $option(macros)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Cells that the platform bars; instances that the RTL places stay
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Wires of the process
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Timing margin for what placement loses: 5% of late derate over the SDC's
set_layout_estimate -figures {derate 0.05}

# Design
set rtl_options {}
if {$option(lanes) ne ""} {
    lappend rtl_options -parameter NUM_LANES=$option(lanes)
}
foreach name $option(define) {
    lappend rtl_options -define $name
}
# The lane's stage-6 Jacobian multiplies are built once, apart from the rest,
# and written into the flat netlist under the instance's path: stepping B's
# synthesis, given the base's choices and border times, builds the same gates,
# which the ECO of the base layout keeps
set_keep_hierarchy -ports sdu_jacobian

read_rtl -top habu_sdu {*}$rtl_options [lsort [glob $option(rtl)/*.sv]]
read_sdc -read_dir /opt/signoff $option(sdc)

# Kit cells placed by the RTL: clock gates, the stepping tie and its gate
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*" *]
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}
puts "Kit cells held as placed: [llength $kit_cells]"

set like_options {}
if {$option(like) ne ""} {
    if {![file exists $option(like)]} {
        error "synth: the choices file $option(like) is missing"
    }
    lappend like_options -like $option(like)
}
if {$option(borders) ne ""} {
    if {![file exists $option(borders)]} {
        error "synth: the borders file $option(borders) is missing"
    }
    lappend like_options -borders $option(borders)
}
synthesize -effort high -stages $option(reports)/stages {*}$like_options
report_choices > $option(reports)/choices.txt
report_borders > $option(reports)/borders.txt

# Reports
report_results > $option(reports)/results.txt
report_cell_usage > $option(reports)/cell_usage.txt
report_estimate > $option(reports)/estimate.txt
report_checks -path_count 20 > $option(reports)/timing.txt
report_self_check > $option(reports)/self_check.txt
write_register_record $option(reports)/registers.tsv

# Cell counts by kind
set counts [dict create macros 0 registers 0 clock_gates 0 ties 0 buffers 0 inverters 0 logic 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[regexp {^sg13g2_(s?dfr|sdfb|dl)} $master]} {
        set kind registers
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
        set kind clock_gates
    } elseif {[regexp {^sg13g2_tie} $master]} {
        set kind ties
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[get_property $cell is_inverter]} {
        set kind inverters
    } else {
        set kind logic
    }
    dict incr counts $kind
}
set summary [open $option(reports)/cell_counts.txt w]
dict for {kind count} $counts {
    puts $summary [format "%-12s %6d" $kind $count]
}
puts $summary [format "%-12s %6d" all [llength [get_cells *]]]
puts $summary [format "%-12s %.1f" area_um2 $area]
puts $summary [format "%-12s %.3f" worst_slack_ns [worst_slack -as_given]]
close $summary

write_netlist -flat -paths $option(out)
