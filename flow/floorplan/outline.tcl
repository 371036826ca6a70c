# Outline from the final standard-cell area
#
#   tclsh flow/floorplan/outline.tcl die|core|report CELL_AREA_UM2 [BANK_MASTER BANK_COUNT]
#
# prints DIE_AREA, CORE_AREA or the derivation. The banks are the base's
# eight 512x64 unless BANK_MASTER and BANK_COUNT name others (the four-bank
# derivative: RM_IHPSG13_1P_1024x64_c2_bm_bist 4). The die is twice as wide as
# tall, and the standard cells (final: logic, spares, ties, clock and
# repair buffers; no fill or decap) cover 52% of the core less the SRAM
# footprints, as the specification defines utilization:
#
#   free core  = cell area / 0.52
#   core       = free core + banks + grid SRAM (sizes from their LEF)
#   core height = sqrt(core / 2), rounded to whole rows
#   die height  = core rows + 2 rows of margin (south and north)
#   die width   = 2 x die height; the core is as many whole sites as fit
#                 with 32 sites of margin on the west
#
# Rows and sites come from the platform's cell LEF, SRAM sizes from the
# kit's SRAM LEFs.

set usage "usage: tclsh outline.tcl die|core|report CELL_AREA_UM2 \[BANK_MASTER BANK_COUNT\]"
if {[llength $argv] ni {2 4} || [lindex $argv 0] ni {die core report}} {
    puts stderr $usage
    exit 1
}
lassign $argv what cell_area bank_master bank_count
if {[llength $argv] == 2} {
    set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
    set bank_count 8
}
if {![string is integer -strict $bank_count] || $bank_count <= 0} {
    puts stderr "outline: bank count '$bank_count' is not a positive whole number"
    exit 1
}
if {![string is double -strict $cell_area] || $cell_area <= 0} {
    puts stderr "outline: cell area '$cell_area' is not a positive number"
    exit 1
}

set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
if {![info exists env(PDK_ROOT)]} {
    puts stderr "outline: PDK_ROOT is not set"
    exit 1
}
set cell_lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set sram_lef_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# SIZE of a MACRO or SITE in a LEF file
proc lef_size {file kind name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set in 0
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq $kind && [lindex $words 1] eq $name} {
            set in 1
        } elseif {$in && [lindex $words 0] eq "SIZE"} {
            return [list [lindex $words 1] [lindex $words 3]]
        } elseif {$in && [lindex $words 0] eq "END" && [lindex $words 1] eq $name} {
            break
        }
    }
    puts stderr "outline: no SIZE for $kind $name in $file"
    exit 1
}

set utilization 0.52
lassign [lef_size $cell_lef SITE CoreSite] site_width row_height
lassign [lef_size $sram_lef_dir/$bank_master.lef MACRO $bank_master] bank_width bank_height
lassign [lef_size $sram_lef_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.lef MACRO RM_IHPSG13_1P_256x32_c2_bm_bist] grid_width grid_height

set sram_area [expr {$bank_count * $bank_width * $bank_height + $grid_width * $grid_height}]
set free_area [expr {$cell_area / $utilization}]
set core_target [expr {$free_area + $sram_area}]
set height_target [expr {sqrt($core_target / 2.0)}]

# whole rows, two rows of margin south and north
set rows [expr {round($height_target / $row_height)}]
set margin_rows 2
set core_height [expr {$rows * $row_height}]
set die_height [expr {($rows + 2 * $margin_rows) * $row_height}]
set die_width [expr {2 * $die_height}]

# whole sites from 32 sites in; the east margin takes the rest
set west_sites 32
set west_margin [expr {$west_sites * $site_width}]
set sites [expr {int(floor(($die_width - 2 * $west_margin) / $site_width + 1e-9))}]
set core_width [expr {$sites * $site_width}]
set core_llx $west_margin
set core_lly [expr {$margin_rows * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set core_area [expr {$core_width * $core_height}]
set reached [expr {$cell_area / ($core_area - $sram_area)}]

proc um {value} {
    return [format %.2f $value]
}

switch $what {
    die {
        puts "0 0 [um $die_width] [um $die_height]"
    }
    core {
        puts "[um $core_llx] [um $core_lly] [um $core_urx] [um $core_ury]"
    }
    report {
        puts [format "outline: cells %.0f um2 / %.2f = %.0f um2 of free core" $cell_area $utilization $free_area]
        puts [format "outline: SRAMs %d x %.2f x %.2f + %.2f x %.2f = %.0f um2" \
            $bank_count $bank_width $bank_height $grid_width $grid_height $sram_area]
        puts [format "outline: core %.0f um2, height sqrt(core / 2) = %.2f um = %d rows of %.2f um" \
            $core_target $height_target $rows $row_height]
        puts [format "outline: core %d sites x %d rows = %.2f x %.2f um, at (%.2f %.2f)" \
            $sites $rows $core_width $core_height $core_llx $core_lly]
        puts [format "outline: die %.2f x %.2f um (%.0f um2); utilization %.1f%% at that cell area" \
            $die_width $die_height [expr {$die_width * $die_height}] [expr {100 * $reached}]]
    }
}
