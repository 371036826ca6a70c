# Four-bank derivative habu_sdu_1k: the base's flow configuration
# (flow/config.mk) with four RM_IHPSG13_1P_1024x64_c2_bm_bist banks in
# place of the eight 512x64, its own netlist, outline and floorplan, and the
# register block below the east column. make DESIGN=habu_sdu_1k reads it.
export BANK_MASTER = RM_IHPSG13_1P_1024x64_c2_bm_bist
export BANK_COUNT = 4
export REGISTER_BLOCK_ROWS = below_east_column
export INPUT_STAGE_ROWS = below_west_column
# The sample bus's pins beside the rows under the columns: with them facing
# the channels, as in the base, global route left 335 tracks of overflow
# after its last repair, all in the channels, whose held-set buses are
# twice the base's; beside the rows under the columns it left 2
# (runs/036_habu_sdu_1k_first_pass.rst)
export SAMPLE_PINS = below_columns
# The clock tree's column buffers at the mean height of their two regions,
# and each column region's buffer at the column's outer end
# (flow/clock/clock_top.tcl): the router takes the column buffers' nets
# over the banks on Metal5 and down the outer strip on Metal4, so level 3
# waits there (runs/036_habu_sdu_1k_first_pass.rst)
export CLOCK_TOP_COLUMN_Y = regions
export CLOCK_TOP_COLUMN_REGION_X = outer

include flow/config.mk

export SYNTH_NETLIST_FILES = build/habu_sdu_1k/synth/habu_sdu.v

# Outline: as the base's, 2:1 with the final standard cells at 52% of the
# core less the SRAM footprints (four 1024x64 and the grid: 1,105,273 um2).
# 610,000 um2: release 1.5's routed base held 620,888 um2, and the
# derivative drops four banks' address, write-data and hold buffers.
export FINAL_CELL_AREA = 610000
export DIE_AREA := $(shell tclsh flow/floorplan/outline.tcl die $(FINAL_CELL_AREA) $(BANK_MASTER) $(BANK_COUNT))
export CORE_AREA := $(shell tclsh flow/floorplan/outline.tcl core $(FINAL_CELL_AREA) $(BANK_MASTER) $(BANK_COUNT))

# Floorplan: one pair of banks a column, G at the south edge with its pins
# north (flow/habu_sdu_1k/floorplan.tcl)
export FOOTPRINT_TCL = flow/habu_sdu_1k/floorplan.tcl
