export PLATFORM = ihp-sg13g2
export DESIGN_NAME = habu_sdu
export DESIGN_NICKNAME = habu_sdu

# Netlist and constraints
export SYNTH_NETLIST_FILES = build/synth/habu_sdu.v
export SDC_FILE = constraints/habu_sdu_func.sdc
export FUNC_SDC_FILE = constraints/habu_sdu_func.sdc

# Scan enable and test mode stay free in the flow, so that its repair also
# sees the shift paths and the reset bypass (see the functional SDC)
export FLOW_TEST_PORTS_FREE = 1

# SRAMs, with their views at every corner: the spectrum banks, which the
# floorplan scripts find by BANK_MASTER and BANK_COUNT (the base's eight
# 512x64; the derivative's configuration names its four 1024x64), and the
# grid
export BANK_MASTER ?= RM_IHPSG13_1P_512x64_c2_bm_bist
export BANK_COUNT ?= 8
# The register block's placement region (flow/floorplan/regions.tcl): the
# base's band, beside the rows below the east column
export REGISTER_BLOCK_ROWS ?= band
# The input stage's placement region (flow/floorplan/regions.tcl): none in
# the base
export INPUT_STAGE_ROWS ?= free
# The sample bus's pins (flow/floorplan/pins.tcl): facing the channels
export SAMPLE_PINS ?= channels
# The height of the clock tree's column buffers (flow/clock/clock_top.tcl):
# the root's
export CLOCK_TOP_COLUMN_Y ?= root
# and their distance from the column's inner edge, in um, inside the band
export CLOCK_TOP_COLUMN_INSET ?= 10
# and the place of the column regions' buffers
export CLOCK_TOP_COLUMN_REGION_X ?= centre
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = $(BANK_MASTER) RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners: setup at slow, hold at slow and fast. The platform's wire values
# put three to six times the extracted resistance on every layer and a
# tenth of it on each via cut, which made long data wires look slow and hid
# hold misses at the fast corner. Each corner gets values fitted to
# sign-off's extraction instead (scripts/fit_layer_rc.py, make layer_rc).
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# Run
export NUM_CORES = 8
export OR_SEED = 1

# Synthesis (netlist read in)
export POST_SYNTH_TCL = flow/post_synth.tcl

# Outline: die twice as wide as tall, with the final standard cells (logic,
# spares, ties, clock and repair buffers; no fill or decap) at 52% of the
# core less the SRAM footprints. FINAL_CELL_AREA is that final cell area in
# um2, the one figure the outline follows; flow/floorplan/outline.tcl
# derives the die and core from it ("tclsh flow/floorplan/outline.tcl
# report 625000" prints the steps), and the floorplan script compares it
# with the netlist that it reads. 625,000 um2: release 1.5's routed base in
# the plan's outline (DR-24, 2230.20 x 1115.10 um, sized for 611,500 um2)
# held 620,888 um2, 53.1% of its core less the SRAMs; 625,000 um2 gives
# 2245.32 x 1122.66 um, where the routed cells come to 51.9%
# (runs/034_clock_top.rst). Releases 1.2 to 1.4 were sized for 575,500 um2.
export FINAL_CELL_AREA = 625000
export DIE_AREA := $(shell tclsh flow/floorplan/outline.tcl die $(FINAL_CELL_AREA) $(BANK_MASTER) $(BANK_COUNT))
export CORE_AREA := $(shell tclsh flow/floorplan/outline.tcl core $(FINAL_CELL_AREA) $(BANK_MASTER) $(BANK_COUNT))

# Floorplan: the floorplan script places the SRAMs and the keep-outs and
# keeps lane and solver together in the centre band, the pin script the
# ports
export FOOTPRINT_TCL = flow/floorplan/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export IO_CONSTRAINTS = flow/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = flow/floorplan/post_floorplan.tcl
export PDN_TCL = flow/floorplan/pdn.tcl
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

# Routing layers: signals on Metal1 to Metal5
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# Placement: the cells need 0.62 of the free rows (the placer's least
# feasible density). At that target global placement spread them evenly
# over every free row, and lane and solver logic went into the channels,
# the edge rows and the rows under the columns, away from the centre band.
# 0.68 keeps the logic near its connections, with the band under 65%.
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# After the first global placement (flow/post_global_place.tcl): spare
# clusters, scan stitching, then flow/floorplan/distribution.tcl, which
# builds the scan_en, reset and memory-port write trees by location (fan-out
# 8, buffers sized by load) in place of the repairs' buffering, and marks
# them dont_touch
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl

# Clock tree: the kit's fan-out limit of 8 binds the leaves too. The tree
# builder buffers long root wires on its own; a bound on the buffer
# distance (160, 400 and 600 um tried) only made the tree deeper, up to 37
# levels and 2.9 ns of insertion delay at 160 um, against 9 levels and
# 1.6 ns without it.
# The tree builder spends skew on timing unless its skew is bounded; the
# layout is held to 0.15 ns at the registers at the slow corner (the
# project's clock report), and the bound of 0.09 ns covers the tree and a
# reserve for routing. CTS_ARGS replaces the stock arguments, so the
# cluster size of 8 is given here too.
# The tree is built of buffers alone, of size 2 and up (-buf_list): with
# the hand-placed upper levels of flow/clock/clock_top.tcl (PRE_CTS_TCL)
# in the tree the builder otherwise took inverters, and the delay chains
# of size-1 buffers that it puts in the band's short branches came out
# up to 0.08 ns early after routing, where the routed tree's balancing has no
# smaller size to make them later (runs/034_clock_top.rst).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.09 \
	-buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"
export PRE_CTS_TCL = flow/clock/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl

# Repair: hold margin for the SRAM inputs at the fast corner
export HOLD_SLACK_MARGIN = 0.1

# Routing: capacity at the bank corners, antenna repair after global and
# detailed routing, fill cells before detailed routing
export PRE_GLOBAL_ROUTE_TCL = flow/route/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/route/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/route/post_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells fill every gap of four sites or more, fill cells the rest
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
