# Tool commands for the Makefile: synthesis by gatesyn, layout by laypnr under
# OpenROAD-flow-scripts

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT) threads $(SYNTH_THREADS)

# Place and route: laypnr takes OpenROAD's command line and scripts
PNR_EXE := /usr/local/bin/laypnr
PNR_SEED := 1
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_SEED=$(PNR_SEED)

# DEF of a stage's database, for the early sign-off run (ODB_FILE, DEF_FILE)
WRITE_DEF = $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# Tool scripts whose content counts as an input of each stage
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
FLOW_TOOL_FILES := tools/tools.mk tools/grt_repair.tcl
