# Stepping B: synthesis of its patched copy of the RTL, the metal-only change
# of the base layout, its equivalence with that RTL and its layer comparison

ECO_THREADS := 4
ECO_PYTHON := $(or $(PYTHON_EXE),python3)
ECO_VARIANT := stepping_b
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/habu_sdu/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

SYNTH_B_DIR := $(BUILD)/synth_b
SYNTH_B_NETLIST := $(SYNTH_B_DIR)/habu_sdu.v
# Stepping B's RTL is built like the base's synthesis: gatesyn's -like with
# the base's report_choices, so that its operators take the base's forms, and
# -borders with the base's report_borders, so that the module built apart,
# the lane's stage-6 Jacobian multiplies (rtl/sdu_jacobian.sv), gets the base's
# times at its ports and the base's gates, which the ECO of the base layout
# keeps. Built in the lane, these multiplies came out otherwise in stepping
# B's synthesis, and the proofs of release 1.7 ended without an answer on
# their bits.
SYNTH_B_RUN = gatesyn $(SYNTH_SCRIPT) threads $(ECO_THREADS) rtl $(SYNTH_B_RTL_DIR) \
	like $(SYNTH_DIR)/choices.txt borders $(SYNTH_DIR)/borders.txt
ifneq ($(DESIGN_SOURCES),)
SYNTH_B_RUN += macros "$(SRAM_MASTERS)"
endif

.PHONY: synth-b synth-b-equivalence eco eco-equivalence eco-compare

synth-b: $(SYNTH_B_NETLIST)
eco: $(ECO_RESULTS)/6_final.gds

# Synthesis of stepping B from the copy that make stepping-b-sources writes
$(SYNTH_B_DIR)/inputs.sha256: FORCE $(STEPPING_B_RTL) $(CONSTRAINTS) $(SYNTH_TOOL_FILES) $(NETLIST)
	$(call write_stamp,$(SYNTH_B_RUN) CLK_CORE_PERIOD=$(CLK_CORE_PERIOD))

$(SYNTH_B_NETLIST): $(SYNTH_B_DIR)/inputs.sha256 $(SYNTH_B_SOURCES)
	$(SYNTH_B_RUN) out $@ reports $(SYNTH_B_DIR) > $(SYNTH_B_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_B_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_B_DIR)/cell_counts.txt
	@grep -q "FLOW-113.* modules that keep the times at their borders: 1" $(SYNTH_B_DIR)/synth.log \
		|| { echo "synth-b: the Jacobian module did not keep the base's border times (FLOW-113 missing)"; exit 1; }

# Equivalence of stepping B's netlist with the stepping-B RTL, guided by the
# stages of its synthesis. SYNTH_B_FAULT=base_rtl proves it against the
# base's RTL instead, which must fail.
SYNTH_B_EQCHECK_DIR = $(realpath $(BUILD))/synth_b_eqcheck$(if $(SYNTH_B_FAULT),_fault)
SYNTH_B_EQCHECK_RTL = $(if $(filter base_rtl,$(SYNTH_B_FAULT)),$(RTL),$(STEPPING_B_RTL))

synth-b-equivalence: $(SYNTH_B_NETLIST) $(STEPPING_B_RTL)
	@if [ -n "$(SYNTH_B_FAULT)" ] && [ "$(SYNTH_B_FAULT)" != base_rtl ]; then echo "synth-b-equivalence: unknown fault $(SYNTH_B_FAULT) (base_rtl)"; exit 1; fi
	rm -rf $(SYNTH_B_EQCHECK_DIR) && mkdir -p $(SYNTH_B_EQCHECK_DIR)/in
	gatesyn ref --top habu_sdu $(addprefix --lib ,$(ECO_LIBERTY)) --threads $(ECO_THREADS) \
		--findings $(SYNTH_B_EQCHECK_DIR)/in/findings.txt -o $(SYNTH_B_EQCHECK_DIR)/in/ref.v \
		$(SYNTH_B_EQCHECK_RTL) > $(SYNTH_B_EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(SYNTH_B_EQCHECK_DIR)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(SYNTH_B_EQCHECK_DIR)/in/findings.txt | sed 's/^/synth-b-equivalence: reference finding: /' || true
	cp $(SYNTH_B_NETLIST) $(SYNTH_B_EQCHECK_DIR)/in/net.v
	cp -r $(realpath $(SYNTH_B_DIR))/stages $(SYNTH_B_EQCHECK_DIR)/in/stages
	@echo "synth-b-equivalence: $(SYNTH_B_NETLIST) against the RTL $(firstword $(SYNTH_B_EQCHECK_RTL)) and the rest of its folder"
	sed -e "s|@LIBERTY@|$(ECO_LIBERTY_LIST)|" -e "s|@CONSTANTS@||" -e "s|@THREADS@|$(ECO_THREADS)|" \
		-e "s|@BUDGET@|$(ECO_EQCHECK_BUDGET_S)|" tools/eqcheck.yaml > $(SYNTH_B_EQCHECK_DIR)/job.yaml
	@cd $(SYNTH_B_EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		echo "synth-b-equivalence: $$(grep -o 'Verdict: .*' eqcheck.out | tail -1)"; \
		echo "synth-b-equivalence: exit $$status, log in $(SYNTH_B_EQCHECK_DIR)"; exit $$status

# The change on a copy of the base's final database, then the flow's own
# final report (DEF, netlist, parasitics) and GDS stream in the variant's folder
$(STAMPS)/eco.sha256: FORCE $(RESULTS)/6_final.gds eco/stepping_b.tcl $(FLOW_CONFIG) tools/eco.mk
	$(call write_stamp,eco)

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.sha256
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) ECO_BASE_DIR=$(RESULTS) RUN_SCRIPT=eco/stepping_b.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	@head -1 $(ECO_RESULTS)/eco_edits.txt

# Equivalence of the stepping-B layout's netlist (no scan outputs, scan_en
# held at 0) with the stepping-B RTL, the patched copy. ECO_FAULT=base_layout
# proves the base layout against that RTL instead, which must fail. The
# proof is guided by the stages of stepping B's synthesis, which lead from
# that RTL to gates that are the base's in the Jacobian module and differ
# from the layout's elsewhere only as two builds of the same logic do.
ECO_LIBERTY := $(realpath $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
	$(foreach sram,$(SRAM_MASTERS), \
		$(realpath $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib))
ECO_COMMA := ,
ECO_LIBERTY_LIST = $(subst ' ','$(ECO_COMMA) ',$(strip $(foreach lib,$(ECO_LIBERTY),'$(lib)')))
ECO_EQCHECK_BUDGET_S := 1800

# eqcheck refuses paths through symbolic links, and build/ is one
ECO_EQCHECK_DIR = $(realpath $(BUILD))/eco/eqcheck$(if $(ECO_FAULT),_fault)
ECO_EQCHECK_ODB = $(if $(filter base_layout,$(ECO_FAULT)),$(RESULTS),$(ECO_RESULTS))/6_final.odb

eco-equivalence: $(ECO_RESULTS)/6_final.gds $(SYNTH_B_NETLIST) $(STEPPING_B_RTL)
	@if [ -n "$(ECO_FAULT)" ] && [ "$(ECO_FAULT)" != base_layout ]; then echo "eco-equivalence: unknown fault $(ECO_FAULT) (base_layout)"; exit 1; fi
	rm -rf $(ECO_EQCHECK_DIR) && mkdir -p $(ECO_EQCHECK_DIR)/in
	gatesyn ref --top habu_sdu $(addprefix --lib ,$(ECO_LIBERTY)) --threads $(ECO_THREADS) \
		--remove-port scan_out --findings $(ECO_EQCHECK_DIR)/in/findings.txt -o $(ECO_EQCHECK_DIR)/in/ref.v \
		$(STEPPING_B_RTL) > $(ECO_EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(ECO_EQCHECK_DIR)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(ECO_EQCHECK_DIR)/in/findings.txt | sed 's/^/eco-equivalence: reference finding: /' || true
	ODB_FILE=$(realpath $(ECO_EQCHECK_ODB)) NETLIST_FILE=$(ECO_EQCHECK_DIR)/in/net.v \
		$(PNR_EXE) -threads $(ECO_THREADS) -exit tools/eqcheck_netlist.tcl > $(ECO_EQCHECK_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(ECO_EQCHECK_DIR)/netlist.log; exit 1; }
	@echo "eco-equivalence: netlist of $(ECO_EQCHECK_ODB) against the stepping-B RTL in $(STEPPING_B_SRC)/rtl"
	cp -r $(realpath $(SYNTH_B_DIR))/stages $(ECO_EQCHECK_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(ECO_LIBERTY_LIST)|" -e "s|@CONSTANTS@|constants: {scan_en: 0}|" \
		-e "s|@THREADS@|$(ECO_THREADS)|" -e "s|@BUDGET@|$(ECO_EQCHECK_BUDGET_S)|" tools/eqcheck.yaml > $(ECO_EQCHECK_DIR)/job.yaml
	@cd $(ECO_EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		echo "eco-equivalence: $$(grep -o 'Verdict: .*' eqcheck.out | tail -1)"; \
		echo "eco-equivalence: exit $$status, log in $(ECO_EQCHECK_DIR)"; exit $$status

# Layers through Contact must match the base; the report lists the metal and
# via layers that differ. ECO_FAULT=moved_cell compares a copy of the
# stepping-B GDS with one cell moved instead, which must fail.
ECO_COMPARE_GDS = $(if $(filter moved_cell,$(ECO_FAULT)),$(BUILD)/eco/moved_cell.gds,$(ECO_RESULTS)/6_final.gds)

eco-compare: $(ECO_RESULTS)/6_final.gds
	@if [ -n "$(ECO_FAULT)" ] && [ "$(ECO_FAULT)" != moved_cell ]; then echo "eco-compare: unknown fault $(ECO_FAULT) (moved_cell)"; exit 1; fi
	@mkdir -p $(BUILD)/eco
	$(if $(ECO_FAULT),$(ECO_PYTHON) eco/move_cell.py $(ECO_RESULTS)/6_final.gds $(ECO_COMPARE_GDS))
	$(ECO_PYTHON) eco/compare_layers.py $(RESULTS)/6_final.gds $(ECO_COMPARE_GDS) \
		$(BUILD)/eco/compare_layers$(if $(ECO_FAULT),_fault).txt --threads $(ECO_THREADS)
