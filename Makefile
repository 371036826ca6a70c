# Each stage runs again when the content of its inputs changes: its stamp
# holds their hashes and is rewritten only when these differ, so a date alone
# never starts a run.

include tools/tools.mk

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

# Design: the released block habu_sdu (the default) or its four-bank
# derivative habu_sdu_1k (make DESIGN=habu_sdu_1k TARGET), which builds in
# build/habu_sdu_1k from the files of designs/habu_sdu_1k_a.json and with
# its own flow configuration. BANK_MASTER and BANK_COUNT name the spectrum
# banks for the flow's scripts, and SAMPLE_PINS, as the flow configuration
# sets it, the sample bus's pin stretches for the floorplan check.
#
# The base layouts are closed at the 140 MHz grade's clock; both grades sign
# off the same layouts. The derivative is built and signed off at 120 MHz
# alone. The constraints read the functional clk_core period from
# CLK_CORE_PERIOD (constraints/habu_sdu_period.tcl), and every stage's stamp
# holds it, so a change of period rebuilds from synthesis.
DESIGN ?= habu_sdu
GRID_MASTER := RM_IHPSG13_1P_256x32_c2_bm_bist
ifeq ($(DESIGN),habu_sdu)
BUILD := build
FLOW_CONFIG_FILE := flow/config.mk
export CLK_CORE_PERIOD := 7.142
export BANK_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
export BANK_COUNT := 8
export SAMPLE_PINS := channels
SIGNOFF_GRADES := habu_sdu habu_sdu_140
POWER_CONFIGS := habu_sdu-a habu_sdu-b habu_sdu_140-a habu_sdu_140-b
else ifeq ($(DESIGN),habu_sdu_1k)
BUILD := build/habu_sdu_1k
FLOW_CONFIG_FILE := flow/habu_sdu_1k/config.mk
export CLK_CORE_PERIOD := 8.333
export BANK_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist
export BANK_COUNT := 4
export SAMPLE_PINS := below_columns
SIGNOFF_GRADES := habu_sdu_1k
POWER_CONFIGS := habu_sdu_1k-a habu_sdu_1k-b
else
$(error DESIGN is habu_sdu or habu_sdu_1k, not '$(DESIGN)')
endif
export SRAM_MASTERS := $(BANK_MASTER) $(GRID_MASTER)

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/habu_sdu/base
NETLIST := $(SYNTH_DIR)/habu_sdu.v

# RTL: the base's is rtl/; the derivative's is the file list of its design
# file, copied into one folder for synthesis (DESIGN_SOURCES)
ifeq ($(DESIGN),habu_sdu)
RTL := $(sort $(wildcard rtl/*.sv))
DESIGN_SOURCES :=
else
RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(DESIGN)_a.json)
DESIGN_SOURCES := $(BUILD)/src/rtl/sources.sha256
SYNTH_RUN += rtl $(BUILD)/src/rtl macros "$(SRAM_MASTERS)"
endif
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_CONFIG := $(sort flow/config.mk $(FLOW_CONFIG_FILE)) flow/layer_rc.tcl $(FLOW_TOOL_FILES)
FLOORPLAN_SCRIPTS := flow/make_tracks.tcl flow/fastroute.tcl $(sort $(wildcard flow/floorplan/*.tcl))
PLACE_SCRIPTS := flow/post_global_place.tcl $(sort $(wildcard flow/floorplan/*.tcl))
CTS_SCRIPTS := flow/post_cts.tcl $(sort $(wildcard flow/clock/*.tcl))
# The derivative's own floorplan and clock scripts count in every stage
ifneq ($(DESIGN),habu_sdu)
DESIGN_FLOW_SCRIPTS := $(sort $(wildcard flow/$(DESIGN)/*.tcl))
FLOORPLAN_SCRIPTS += $(DESIGN_FLOW_SCRIPTS)
PLACE_SCRIPTS += $(DESIGN_FLOW_SCRIPTS)
CTS_SCRIPTS += $(DESIGN_FLOW_SCRIPTS)
endif
ROUTE_SCRIPTS := $(sort $(wildcard flow/route/*.tcl))
FINAL_SCRIPTS := $(sort $(wildcard flow/final/*.tcl flow/final/*.py))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG_FILE) \
	WORK_HOME=$(FLOW_DIR) $(FLOW_TOOL_VARS)

.PHONY: pin_table synth place cts route final clock_report layer_rc placement_image routed_image power_sources test floorplan-check ci views views-base views-stepping_b final-checks signoff cases FORCE

synth: $(NETLIST)
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Stamp: the hashes of the prerequisites after FORCE, plus the words given
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE $(RTL) $(CONSTRAINTS) $(SYNTH_TOOL_FILES)
	$(call write_stamp,$(SYNTH_RUN) CLK_CORE_PERIOD=$(CLK_CORE_PERIOD))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256 $(DESIGN_SOURCES)
	$(SYNTH_RUN) out $@ reports $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_counts.txt

# The derivative's sources in one folder, as its design file lists them,
# remade when the content of any changes
ifneq ($(DESIGN_SOURCES),)
$(BUILD)/src/inputs.sha256: FORCE $(RTL)
	$(call write_stamp,design-sources)

$(DESIGN_SOURCES): $(BUILD)/src/inputs.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(RTL) $(@D)/
	cd $(@D) && sha256sum *.sv > $(@F)
endif

# Stepping B's sources: a copy of rtl/ and tb/ with eco/stepping_b.patch
# applied, remade when the content of either changes. The manifest lists the
# copy's files by hash, and the copy is removed when the patch does not apply.
TB := $(sort $(wildcard tb/*.sv))
STEPPING_B_DIR := build/stepping_b
STEPPING_B_SRC := $(STEPPING_B_DIR)/src
STEPPING_B_MANIFEST := $(STEPPING_B_SRC)/sources.sha256
STEPPING_B_RTL := $(patsubst rtl/%,$(STEPPING_B_SRC)/rtl/%,$(RTL))

.PHONY: stepping-b-sources
stepping-b-sources: $(STEPPING_B_MANIFEST)

$(STEPPING_B_DIR)/inputs.sha256: FORCE $(sort $(wildcard rtl/*.sv rtl/*/*.sv)) $(TB) eco/stepping_b.patch
	$(call write_stamp,stepping-b-sources)

$(STEPPING_B_MANIFEST): $(STEPPING_B_DIR)/inputs.sha256
	rm -rf $(STEPPING_B_SRC) && mkdir -p $(STEPPING_B_SRC)
	cp -r rtl tb $(STEPPING_B_SRC)/
	patch -p1 --forward --no-backup-if-mismatch --fuzz=0 -d $(STEPPING_B_SRC) < eco/stepping_b.patch \
		|| { rm -rf $(STEPPING_B_SRC); echo "stepping-b-sources: eco/stepping_b.patch does not apply cleanly to rtl/ and tb/"; exit 1; }
	cd $(STEPPING_B_SRC) && sha256sum rtl/*.sv tb/*.sv > sources.sha256

$(STEPPING_B_RTL): $(STEPPING_B_MANIFEST) ;

# Stepping B of the derivative is synthesized from its files of that copy,
# in one folder
ifneq ($(DESIGN_SOURCES),)
SYNTH_B_RTL_DIR := $(BUILD)/src_b/rtl
SYNTH_B_SOURCES := $(SYNTH_B_RTL_DIR)/sources.sha256
$(SYNTH_B_SOURCES): $(STEPPING_B_RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(STEPPING_B_RTL) $(@D)/
	cd $(@D) && sha256sum *.sv > $(@F)
else
SYNTH_B_RTL_DIR := $(STEPPING_B_SRC)/rtl
SYNTH_B_SOURCES :=
endif

# Flow: netlist read in
$(STAMPS)/synth.sha256: FORCE $(NETLIST) $(CONSTRAINTS) flow/post_synth.tcl $(FLOW_CONFIG)
	$(call write_stamp,synth CLK_CORE_PERIOD=$(CLK_CORE_PERIOD))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256 | $(NETLIST)
	$(ORFS) do-yosys do-1_synth

# Floorplan, SRAM and pin placement, power grid
$(STAMPS)/floorplan.sha256: FORCE $(STAMPS)/synth.sha256 $(FLOORPLAN_SCRIPTS) $(FLOW_CONFIG)
	$(call write_stamp,floorplan)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256 | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

# Global placement, spares and scan chains, repair, detailed placement
$(STAMPS)/place.sha256: FORCE $(STAMPS)/floorplan.sha256 $(PLACE_SCRIPTS) $(FLOW_CONFIG)
	$(call write_stamp,place)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256 | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	ODB_FILE=$@ DEF_FILE=$(RESULTS)/3_place.def $(WRITE_DEF)

# Clock trees, SRAM clocks, setup and hold repair
$(STAMPS)/cts.sha256: FORCE $(STAMPS)/place.sha256 $(CTS_SCRIPTS) $(FLOW_CONFIG)
	$(call write_stamp,cts)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256 | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# Global route, antenna repair, fill cells, detailed route
$(STAMPS)/route.sha256: FORCE $(STAMPS)/cts.sha256 $(ROUTE_SCRIPTS) $(FLOW_CONFIG)
	$(call write_stamp,route)

# The global router does not write its overflow reports in every run (the
# layout of release 1.5 in the 52% outline got none after its last repair),
# so those of an earlier run are removed first: no report of another layout
# is read by route_demand or routed_image
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256 | $(RESULTS)/4_cts.odb
	rm -f $(FLOW_DIR)/reports/ihp-sg13g2/habu_sdu/base/congestion*.rpt
	$(ORFS) do-route

# Final database, DEF, netlist, parasitics and GDS
$(STAMPS)/final.sha256: FORCE $(STAMPS)/route.sha256 $(FINAL_SCRIPTS) $(FLOW_CONFIG)
	$(call write_stamp,final)

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha256 | $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Clock tree figures of the finished layout at each corner; fails on a
# clock pin over its slew limit
CLOCK_REPORTS := $(foreach corner,slow fast typ,$(FLOW_DIR)/reports/clock_$(corner).txt)
clock_report: $(CLOCK_REPORTS)

$(FLOW_DIR)/reports/clock_%.txt: $(RESULTS)/6_final.gds scripts/clock_report.tcl flow/route/kit_extraction.tcl
	@mkdir -p $(@D)
	CORNER=$* DESIGN_FILE=$(RESULTS)/6_final.odb REPORT_FILE=$@ $(PNR_EXE) -threads 1 -exit scripts/clock_report.tcl > $(@:.txt=.log) 2>&1 \
		|| { cat $@; rm -f $@; exit 1; }
	@grep -v '^clk_.*:   slew' $@

# Wire values of the flow's estimates, fitted to sign-off's typical
# extraction of the finished base layout; the generated file is committed
layer_rc: $(RESULTS)/6_final.gds
	python3 scripts/fit_layer_rc.py $(RESULTS)/6_final.def build/signoff/habu_sdu-a/parasitics/typ_1p20V_25C.spef \
		flow/layer_rc.tcl "the routed base of commit $$(git rev-parse --short HEAD)"

# Placed view of the finished base layout for the README: SRAMs labelled,
# cells coloured by unit, TopMetal1 straps, no routing. LAYOUT_COMMIT names
# the commit that built the layout (default: the checkout's).
PLACEMENT_IMAGE := $(BUILD)/pictures/placement.png
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
# Pin positions by edge and supply straps of the finished base layout, for
# the integration notes (generated; committed with this rule): doc/pins.rst,
# and the derivative's doc/pins_habu_sdu_1k.rst
PIN_TABLE := doc/$(if $(filter habu_sdu,$(DESIGN)),pins,pins_$(DESIGN)).rst
pin_table: $(RESULTS)/6_final.gds scripts/pin_table.py
	python3 scripts/pin_table.py $(RESULTS)/6_final.def > $(PIN_TABLE)

placement_image: $(RESULTS)/6_final.gds scripts/placement_image.py
	@mkdir -p $(dir $(PLACEMENT_IMAGE))
	DEF_FILE=$(RESULTS)/6_final.def COMMIT=$(LAYOUT_COMMIT) OUT=$(PLACEMENT_IMAGE) \
		$(or $(PYTHON_EXE),python3) scripts/placement_image.py

# Routed view of the finished base layout: signal wires by layer, clock nets,
# cells, SRAMs labelled, straps as centre lines, and a detail window at the
# rows south of the band's west end, where the overflow after the last
# global-route repair gathers, with those overflow cells
ROUTED_IMAGE := $(BUILD)/pictures/layout.png
# (the derivative's: the west channel's mouth, where its overflow gathers)
ROUTED_DETAIL := $(if $(filter habu_sdu,$(DESIGN)),700 0 820 45,680 590 860 740)
routed_image: $(RESULTS)/6_final.gds scripts/routed_image.py
	@mkdir -p $(dir $(ROUTED_IMAGE))
	report=$(FLOW_DIR)/reports/ihp-sg13g2/habu_sdu/base/congestion_post_recover_power.rpt; \
	[ -f $$report ] || report=""; \
	DEF_FILE=$(RESULTS)/6_final.def COMMIT=$(LAYOUT_COMMIT) OUT=$(ROUTED_IMAGE) DETAIL="$(ROUTED_DETAIL)" \
		CONGESTION=$$report $(or $(PYTHON_EXE),python3) scripts/routed_image.py

# Diagnosis of the centre band: standard-cell area in the band by kind and
# unit, placed and routed (scripts/band_breakdown.tcl), and the global
# router's demand against capacity by region of the floorplan with the
# overflow left after its last repair (scripts/route_demand.tcl)
BAND_REPORTS := $(FLOW_DIR)/reports/band_breakdown_placed.txt $(FLOW_DIR)/reports/band_breakdown_routed.txt \
	$(FLOW_DIR)/reports/route_demand.txt
.PHONY: band_diagnosis
band_diagnosis: $(BAND_REPORTS)

$(FLOW_DIR)/reports/band_breakdown_placed.txt: $(RESULTS)/3_place.odb scripts/band_breakdown.tcl flow/floorplan/units.tcl
	@mkdir -p $(@D)
	DESIGN_FILE=$(RESULTS)/3_place.odb $(PNR_EXE) -threads 1 -exit scripts/band_breakdown.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep '^band_breakdown:' $@.log > $@ && cat $@

$(FLOW_DIR)/reports/band_breakdown_routed.txt: $(RESULTS)/6_final.gds scripts/band_breakdown.tcl flow/floorplan/units.tcl
	@mkdir -p $(@D)
	DESIGN_FILE=$(RESULTS)/6_final.odb $(PNR_EXE) -threads 1 -exit scripts/band_breakdown.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep '^band_breakdown:' $@.log > $@ && cat $@

$(FLOW_DIR)/reports/route_demand.txt: $(RESULTS)/5_route.odb scripts/route_demand.tcl
	@mkdir -p $(@D)
	report=$(FLOW_DIR)/reports/ihp-sg13g2/habu_sdu/base/congestion_post_recover_power.rpt; \
	[ -f $$report ] || report=""; \
	DESIGN_FILE=$(RESULTS)/5_1_grt.odb CONGESTION_REPORT=$$report \
		$(PNR_EXE) -threads 1 -exit scripts/route_demand.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	sed -n '/^Design:/,$$p' $@.log > $@ && sed -n '/^All layers together/,$$p' $@

# Supply feed points for the IR-drop check, from the finished layout, into
# signoff/$(DESIGN)_power.toml; the generated file is committed with the
# configuration
power_sources: $(RESULTS)/6_final.gds
	DESIGN_FILE=$(RESULTS)/6_final.odb OUTPUT_FILE=signoff/$(DESIGN)_power.toml $(PNR_EXE) -exit scripts/power_sources.tcl

# The kit's own DRC decks on the base GDS, beside sign-off's: metal density
# (no fill is drawn in the block) and the whole deck with its extra rules,
# which sign-off leaves out at this size. Reports in build/kit_drc.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
.PHONY: kit-density kit-drc kit-antenna kit-antenna-fault
kit-density: $(RESULTS)/6_final.gds
	rm -rf build/kit_drc/density
	$(or $(PYTHON_EXE),python3) $(KIT_DRC) --path=$(abspath $<) --topcell=habu_sdu --density_only \
		--density_thr=6 --run_dir=$(abspath build/kit_drc/density)

kit-drc: $(RESULTS)/6_final.gds
	rm -rf build/kit_drc/deck
	$(or $(PYTHON_EXE),python3) $(KIT_DRC) --path=$(abspath $<) --topcell=habu_sdu --mp=6 --no_density \
		--run_dir=$(abspath build/kit_drc/deck)

# The kit's antenna deck, made stricter: a diode counts only where it joins
# the net on the layer being judged or below, not through a higher metal,
# and no net is judged against the limit for nets with a diode. Markers are
# counted by scripts/lyrdb_count.py, which fails on any.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS := $(RESULTS)/6_final.gds
ANTENNA_TOP := habu_sdu
ANTENNA_DIR := build/kit_drc/antenna
kit-antenna: $(ANTENNA_GDS)
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=$(ANTENNA_TOP) -rd threads=4 \
		-rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/klayout.log 2>&1 \
		|| { tail -20 $(ANTENNA_DIR)/klayout.log; exit 1; }
	python3 scripts/lyrdb_count.py $(ANTENNA_DIR)/antenna.lyrdb

# The same check on a cell with a 400 um2 wire on an inverter's input and no
# diode (tests/cases/antenna_long_wire.py): it must fail
kit-antenna-fault:
	mkdir -p build/kit_drc/antenna_fault
	$(or $(PYTHON_EXE),python3) tests/cases/antenna_long_wire.py build/kit_drc/antenna_fault/antenna_long_wire.gds
	if $(MAKE) --no-print-directory kit-antenna ANTENNA_GDS=build/kit_drc/antenna_fault/antenna_long_wire.gds \
		ANTENNA_TOP=antenna_long_wire ANTENNA_DIR=build/kit_drc/antenna_fault/run; then \
		echo "kit-antenna-fault: FAIL, the antenna check passed a net of ratio 1,600"; exit 1; \
	else echo "kit-antenna-fault: PASS, the antenna check failed as it must"; fi

# Proof that stage 16's saturation term for a scale amount of 0 never
# decides a solve while the reciprocal is at least 94,548, for one and two
# lanes, with the cover of a negative product at that scale amount
# (tests/stage16). Every task must end in PASS: a failure, a time-out or no
# status fails.
STAGE16_JOB := tests/stage16/stage16.sby
STAGE16_DIR := build/stage16
STAGE16_TASKS := one_lane two_lanes cover
.PHONY: stage16-proof stage16-proof-fault
stage16-proof:
	@mkdir -p $(STAGE16_DIR)
	@sby -f -j 4 --prefix $(STAGE16_DIR)/run $(STAGE16_JOB) $(STAGE16_TASKS) > $(STAGE16_DIR)/proof.log 2>&1; \
	job_status=$$?; \
	failed=""; \
	for task in $(STAGE16_TASKS); do \
		result=$$(cat $(STAGE16_DIR)/run_$$task/status 2>/dev/null || echo "no status"); \
		echo "stage16-proof: $$task: $$result"; \
		case "$$result" in PASS*) ;; *) failed="$$failed $$task";; esac; \
	done; \
	grep -E 'summary: +(reached|failed|successful|engine_0.*returned)' $(STAGE16_DIR)/proof.log; \
	if [ $$job_status -ne 0 ] || [ -n "$$failed" ]; then \
		echo "stage16-proof: FAIL:$${failed:- job exit $$job_status} ($(STAGE16_DIR)/proof.log)"; exit 1; \
	fi; \
	echo "stage16-proof: PASS"

# The same proof with the reciprocal's bound lowered to 1, where a step of -1
# gives a product of -1: it must end with a counterexample to the assertion,
# which is printed
stage16-proof-fault:
	@mkdir -p $(STAGE16_DIR)
	@sby -f --prefix $(STAGE16_DIR)/run $(STAGE16_JOB) lowered > $(STAGE16_DIR)/fault.log 2>&1; \
	job_status=$$?; \
	result=$$(cat $(STAGE16_DIR)/run_lowered/status 2>/dev/null || echo "no status"); \
	grep -E 'summary: +(failed|engine_0.*returned)' $(STAGE16_DIR)/fault.log; \
	if [ $$job_status -eq 2 ] && [ "$${result%% *}" = FAIL ] \
		&& grep -q 'returned FAIL for basecase' $(STAGE16_DIR)/fault.log \
		&& grep -qE 'failed assertion stage16_proof\.(water|iodine)_term at .* step [0-9]+' $(STAGE16_DIR)/fault.log; then \
		python3 tests/stage16/trace_table.py $(STAGE16_DIR)/run_lowered/engine_0/trace.vcd \
			handoff_valid stage_valid load_step rcp +step_w +step_i +exponent_s14 scale_shift_s15 \
			+product_w_s15 +product_i_s15 upd_valid overflow_w mask_overflow_w overflow_i mask_overflow_i; \
		echo "stage16-proof-fault: PASS, the proof failed with a counterexample from reset, as it must"; \
	else \
		echo "stage16-proof-fault: FAIL, expected a counterexample, got '$$result' (exit $$job_status, $(STAGE16_DIR)/fault.log)"; exit 1; \
	fi

# Floorplan, scan and utilization targets on the latest placed design; the
# band is the placed one (the finished layout is held to 50-54%)
PLACED_BAND := 44 54
floorplan-check: $(RESULTS)/3_place.odb
	DESIGN_FILE=$(RESULTS)/3_place.odb SCAN_CHAINS=$(RESULTS)/scan_chains.txt FLOW_CONFIG=$(FLOW_CONFIG_FILE) \
		$(PNR_EXE) -exit scripts/check_floorplan.tcl
	DESIGN_FILE=$(RESULTS)/3_place.odb UTILIZATION_BAND="$(PLACED_BAND)" $(PNR_EXE) -exit scripts/utilization.tcl

# The floorplan and utilization checks of the finished layout on the faults
# of tests/cases/floorplan_faults.tcl, each applied to the database in
# memory, and the floorplan check on flow settings of tests/cases: every run
# of the design's lines in tests/cases/floorplan_faults.txt must fail with
# the failed item that the line names
FAULT_DIR := $(BUILD)/floorplan_faults
.PHONY: floorplan-faults
floorplan-faults: $(RESULTS)/6_final.gds
	@mkdir -p $(FAULT_DIR); missed=""; runs=0; \
	while read -r fault designs script expected; do \
		case "$$fault" in ""|\#*) continue;; esac; \
		case ",$$designs," in *,$(DESIGN),*) ;; *) continue;; esac; \
		config=$(FLOW_CONFIG_FILE); edits="CHECK_EDITS=tests/cases/floorplan_faults.tcl"; name=$$fault; \
		case $$fault in *.mk) config=$$fault; edits=""; name=$$(basename $$fault .mk);; esac; \
		log=$(FAULT_DIR)/$$name.log; runs=$$((runs + 1)); \
		env FAULT=$$fault $$edits DESIGN_FILE=$(RESULTS)/6_final.odb SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
			FLOW_CONFIG=$$config UTILIZATION_BAND="$(FINAL_BAND)" $(PNR_EXE) -exit scripts/$$script.tcl > $$log 2>&1 < /dev/null; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -qE "^$$script: FAIL $$expected" $$log; then \
			echo "floorplan-faults: $$name: $$(grep -E -m1 "^$$script: FAIL $$expected" $$log)"; \
		else \
			echo "floorplan-faults: $$name: MISSED, $$script gave exit $$status and no failed item '$$expected' ($$log)"; \
			missed="$$missed $$name"; \
		fi; \
	done < tests/cases/floorplan_faults.txt; \
	if [ $$runs -eq 0 ]; then echo "floorplan-faults: FAIL, no fault of $(DESIGN) in tests/cases/floorplan_faults.txt"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "floorplan-faults: FAIL, missed:$$missed"; exit 1; fi; \
	echo "floorplan-faults: PASS, each of $$runs faults failed its check as expected"

# Continuous integration: model and bench (both designs), then for the
# base and for the four-bank derivative: sign-off's function checks of each
# grade, the flow through placement with the early sign-off of each grade,
# the floorplan checks and equivalence of the placed netlist with the RTL
SIGNOFF_JOBS := 8
.PHONY: ci-design
ci: test
	$(MAKE) ci-design
	$(MAKE) DESIGN=habu_sdu_1k ci-design

ci-design:
	for grade in $(SIGNOFF_GRADES); do \
		signoff run signoff/$$grade.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function_$$grade -j $(SIGNOFF_JOBS) || exit 1; \
	done
	$(MAKE) place
	for grade in $(SIGNOFF_GRADES); do \
		signoff run signoff/$$grade.toml --early $(RESULTS)/3_place.def --out $(BUILD)/ci/early_$$grade -j $(SIGNOFF_JOBS) || exit 1; \
	done
	$(MAKE) floorplan-check
	$(MAKE) equivalence

# Hand-off views of each stepping in build/views/STEPPING: GDS, DEF, netlist,
# parasitics and SDC of the finished layout, its abstract LEF, and Liberty at
# each corner. The views are written from a copy of the finished layout whose
# SDC names no library in set_driving_cell, so that each corner reads it, and
# each corner's Liberty in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output. Each grade's
# functional SDC is written beside them.
VIEW_CORNERS := slow typ fast
# The functional SDC of each speed grade (name:clk_core period), written by
# scripts/write_grade_sdc.tcl; the Liberty views are written at the layout's
# closing grade (the base's 140 MHz, the derivative's 120 MHz, its only
# grade), and their arcs do not depend on the period
VIEW_GRADES := $(if $(filter habu_sdu,$(DESIGN)),120:8.333 140:7.142,120:8.333)
VIEW_DIR := $(BUILD)/views
FLOW_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/habu_sdu

define stepping_views
views-$(1): $(2)
	rm -rf $(VIEW_DIR)/$(1)
	@mkdir -p $(VIEW_DIR)/$(1) $(FLOW_RESULTS)/$(1)_views
	cp $(FLOW_RESULTS)/$(1)/6_final.odb $(FLOW_RESULTS)/$(1)/6_final.spef $(FLOW_RESULTS)/$(1)/6_final.gds \
		$(FLOW_RESULTS)/$(1)/6_final.def $(FLOW_RESULTS)/$(1)/6_final.v $(FLOW_RESULTS)/$(1)_views/
	sed 's/ -library [^ ]*//' $(FLOW_RESULTS)/$(1)/6_final.sdc > $(FLOW_RESULTS)/$(1)_views/6_final.sdc
	for corner in $(VIEW_CORNERS); do \
		$(ORFS) FLOW_VARIANT=$(1)_views CORNERS=$$$$corner do-generate_abstract > $(VIEW_DIR)/$(1)/abstract_$$$$corner.log 2>&1 \
			|| { tail -20 $(VIEW_DIR)/$(1)/abstract_$$$$corner.log; exit 1; }; \
		cp $(FLOW_RESULTS)/$(1)_views/habu_sdu_$$$$corner.lib $(VIEW_DIR)/$(1)/habu_sdu_$$$$corner.lib; \
	done
	cp $(FLOW_RESULTS)/$(1)_views/habu_sdu.lef $(VIEW_DIR)/$(1)/habu_sdu.lef
	for kind in gds def v spef; do \
		cp $(FLOW_RESULTS)/$(1)_views/6_final.$$$$kind $(VIEW_DIR)/$(1)/habu_sdu.$$$$kind; \
	done
	for grade in $(VIEW_GRADES); do \
		CLK_CORE_PERIOD=$$$${grade#*:} DESIGN_FILE=$(FLOW_RESULTS)/$(1)/6_final.odb \
			OUT=$(VIEW_DIR)/$(1)/habu_sdu_$$$${grade%%:*}.sdc $(PNR_EXE) -exit scripts/write_grade_sdc.tcl \
			> $(VIEW_DIR)/$(1)/sdc_$$$${grade%%:*}.log 2>&1 || { tail -20 $(VIEW_DIR)/$(1)/sdc_$$$${grade%%:*}.log; exit 1; }; \
	done
endef

$(eval $(call stepping_views,base,$(RESULTS)/6_final.gds))
$(eval $(call stepping_views,stepping_b,eco))
views: views-base views-stepping_b

# The release record's table of the views: file, bytes and SHA-256
.PHONY: views-table
views-table: views
	python3 scripts/views_table.py $(VIEW_DIR) $(foreach grade,$(VIEW_GRADES),$(firstword $(subst :, ,$(grade)))) > $(VIEW_DIR)/views_table.rst.new
	mv $(VIEW_DIR)/views_table.rst.new $(VIEW_DIR)/views_table.rst
	@echo "views-table: $(VIEW_DIR)/views_table.rst"

# Own checks of the finished layouts: floorplan, scan and utilization
# targets, lane and solver area in the band, scan flush, four-state reset check, equivalence, the ECO's proof
# and layer comparison, and the clock report. Every check runs, whatever the
# others give; the failed ones are listed at the end, and any failure fails.
FINAL_BAND := 51.5 52.5
final-checks: $(RESULTS)/6_final.gds eco
	@failed=""; \
	DESIGN_FILE=$(RESULTS)/6_final.odb SCAN_CHAINS=$(RESULTS)/scan_chains.txt FLOW_CONFIG=$(FLOW_CONFIG_FILE) \
		$(PNR_EXE) -exit scripts/check_floorplan.tcl || failed="$$failed floorplan"; \
	DESIGN_FILE=$(RESULTS)/6_final.odb UTILIZATION_BAND="$(FINAL_BAND)" $(PNR_EXE) -exit scripts/utilization.tcl \
		|| failed="$$failed utilization"; \
	DESIGN_FILE=$(RESULTS)/6_final.odb SHARE_LIMIT=2 $(PNR_EXE) -exit scripts/band_share.tcl || failed="$$failed band-share"; \
	for check in clock_report scan-flush xcheck equivalence eco-equivalence synth-b-equivalence eco-compare; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "final-checks: FAIL:$$failed"; exit 1; fi; \
	echo "final-checks: PASS, every own check of the finished layouts"

# Sign-off: both steppings rebuilt from the committed files, sign-off's whole
# run of each stepping at each grade (four configurations, two at a time),
# the own checks, and the hand-off power of POWER_RELEASE compared with
# runs/power.csv; every part runs, and any failure fails
SIGNOFF_PARALLEL_JOBS := 7
signoff: final synth-b eco views
signoff: stepping-b-sources
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
		signoff run signoff/$$grade.toml --out $(BUILD)/signoff/$$grade-a -j $(SIGNOFF_PARALLEL_JOBS) > $(BUILD)/signoff_$$grade-a.log 2>&1 & pid_a=$$!; \
		signoff run signoff/$$grade.toml -D variant=b --out $(BUILD)/signoff/$$grade-b -j $(SIGNOFF_PARALLEL_JOBS) > $(BUILD)/signoff_$$grade-b.log 2>&1 & pid_b=$$!; \
		wait $$pid_a || status=1; \
		wait $$pid_b || status=1; \
		for variant in a b; do echo "$$grade-$$variant: $$(tail -1 $(BUILD)/signoff_$$grade-$$variant.log)"; done; \
	done; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) handoff-power POWER_CSV=$(BUILD)/power.csv || status=1; \
	$(MAKE) --no-print-directory handoff-power-compare || status=1; \
	$(if $(filter habu_sdu,$(DESIGN)),$(MAKE) DESIGN=habu_sdu_1k signoff || status=1;) \
	exit $$status

# The hand-off power rows of this design's configurations (POWER_CONFIGS) at
# POWER_RELEASE in POWER_BUILT_CSV, as make signoff writes them, against
# runs/power.csv: one row a configuration in each, and equal. Until commit
# 422e81d the comparison took every row of the release from runs/power.csv,
# so it failed once both designs had rows of one release.
# POWER_BUILT_CSV=tests/cases/power_compare_fault.csv (one figure changed)
# must fail.
POWER_BUILT_CSV ?= $(BUILD)/power.csv
.PHONY: handoff-power-compare
handoff-power-compare:
	@built=$$(for config in $(POWER_CONFIGS); do grep "^$$config,$(POWER_RELEASE)," $(POWER_BUILT_CSV); done 2>/dev/null); \
	committed=$$(for config in $(POWER_CONFIGS); do grep "^$$config,$(POWER_RELEASE)," runs/power.csv; done); \
	if [ "$$(printf '%s\n' "$$built" | grep -c .)" = "$(words $(POWER_CONFIGS))" ] && [ "$$built" = "$$committed" ]; then \
		echo "signoff: hand-off power of release $(POWER_RELEASE) equals runs/power.csv ($(words $(POWER_CONFIGS)) configurations)"; \
	else echo "signoff: hand-off power of release $(POWER_RELEASE) in $(POWER_BUILT_CSV) differs from runs/power.csv, or was not made"; exit 1; fi

# Hand-off power of each configuration (scripts/handoff_power.py): sign-off's
# power on the traffic window, less the SRAMs' read and write terms as it
# priced them, plus each SRAM's reads and writes counted cycle by cycle in the
# same window (tools/sram_access_count.sh), into POWER_CSV at POWER_RELEASE.
# Each configuration's sign-off folder must hold a power run with a window
# (make signoff, or signoff run --only power --out FOLDER); the priced terms
# are cross-checked against sign-off's own engine (scripts/check_priced_terms.py).
# Both designs' rows are release 1.8's
POWER_RELEASE ?= 1.8
POWER_CSV ?= runs/power.csv
POWER_SIGNOFF_PREFIX ?= $(BUILD)/signoff/
.PHONY: handoff-power
handoff-power:
	@set -eo pipefail; for config in $(POWER_CONFIGS); do \
		folder=$(POWER_SIGNOFF_PREFIX)$$config; \
		for file in report.json activity/run.log activity/run.log.cmd; do \
			[ -f $$folder/$$file ] || { echo "handoff-power: $$folder/$$file is missing"; exit 1; }; \
		done; \
		from=$$(sed -n 's/^FIGURE traffic_start_ns //p' $$folder/activity/run.log); \
		to=$$(sed -n 's/^FIGURE traffic_end_ns //p' $$folder/activity/run.log); \
		period=$$(grep -o '+period_ns=[0-9.]*' $$folder/activity/run.log.cmd | cut -d= -f2); \
		[ -n "$$from" ] && [ -n "$$to" ] && [ -n "$$period" ] || { echo "handoff-power: no window or period in $$folder/activity"; exit 1; }; \
		tools/sram_access_count.sh $${config##*-} $$period $$from $$to $(BUILD)/power_counts/$$config.log $(DESIGN) > /dev/null; \
		python3 scripts/check_priced_terms.py $$folder $(BUILD)/power_counts/priced_check_$$config | tail -n 2; \
		python3 scripts/handoff_power.py --name $$config --release $(POWER_RELEASE) --signoff $$folder \
			--counts $(BUILD)/power_counts/$$config.log --csv $(POWER_CSV) > $(BUILD)/power_counts/$$config.txt; \
		grep '^sign-off' $(BUILD)/power_counts/$$config.txt | sed "s/^/$$config: /"; \
	done

# The hand-off power script on a bad input: the counts of the first
# configuration's last handoff-power run (habu_sdu-a, habu_sdu_1k-a) with one
# read fewer on bank B0 must make it stop
FAULT_CONFIG := $(firstword $(POWER_CONFIGS))
FAULT_BANK := $(if $(filter habu_sdu,$(DESIGN)),u_bankrd_0.u_sram_0,u_bankrd_0.u_sram)
.PHONY: handoff-power-fault
handoff-power-fault:
	@[ -f $(BUILD)/power_counts/$(FAULT_CONFIG).log ] || { echo "handoff-power-fault: run make handoff-power first"; exit 1; }
	@mkdir -p $(BUILD)/power_counts/fault
	sed '/$(FAULT_BANK)\.u_access_count /s/ reads \([0-9]*\) / reads X\1 /' $(BUILD)/power_counts/$(FAULT_CONFIG).log \
		| awk '{ if (match($$0, / reads X[0-9]+ /)) { n = substr($$0, RSTART + 8, RLENGTH - 9); sub(/ reads X[0-9]+ /, " reads " n - 1 " ") } print }' \
		> $(BUILD)/power_counts/fault/$(FAULT_CONFIG).log
	@if python3 scripts/handoff_power.py --name $(FAULT_CONFIG) --release fault --signoff $(POWER_SIGNOFF_PREFIX)$(FAULT_CONFIG) \
		--counts $(BUILD)/power_counts/fault/$(FAULT_CONFIG).log --csv $(BUILD)/power_counts/fault/power.csv \
		2> $(BUILD)/power_counts/fault/stop.txt; then \
		echo "handoff-power-fault: FAIL, the script accepted a count one read short"; exit 1; \
	elif grep -q '$(FAULT_BANK)\.u_macro: [0-9]* counted cycles with A_REN' $(BUILD)/power_counts/fault/stop.txt; then \
		cat $(BUILD)/power_counts/fault/stop.txt; \
		echo "handoff-power-fault: PASS, the script stopped on a count one read short"; \
	else cat $(BUILD)/power_counts/fault/stop.txt; \
		echo "handoff-power-fault: FAIL, the script stopped for another reason"; exit 1; fi

# The two-lane build (NUM_LANES = 2), synthesized and placed in a flow
# variant of its own, to show that the top still builds and places with two
# lanes; not a release layout. Its outline follows its own final cell area,
# estimated from its netlist as the one-lane outline's is.
LANES2_SYNTH_DIR := build/synth_lanes2
LANES2_CELL_AREA := 990000
LANES2_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/habu_sdu/lanes2
.PHONY: place-two-lanes
place-two-lanes:
	@mkdir -p $(LANES2_SYNTH_DIR)
	$(SYNTH_RUN) lanes 2 out $(LANES2_SYNTH_DIR)/habu_sdu.v reports $(LANES2_SYNTH_DIR) \
		> $(LANES2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LANES2_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(LANES2_SYNTH_DIR)/cell_counts.txt
	rm -rf $(LANES2_RESULTS)
	$(ORFS) FLOW_VARIANT=lanes2 SYNTH_NETLIST_FILES=$(LANES2_SYNTH_DIR)/habu_sdu.v FINAL_CELL_AREA=$(LANES2_CELL_AREA) \
		do-yosys do-1_synth do-floorplan do-place > $(LANES2_SYNTH_DIR)/flow.log 2>&1 || { tail -30 $(LANES2_SYNTH_DIR)/flow.log; exit 1; }
	DESIGN_FILE=$(LANES2_RESULTS)/3_place.odb UTILIZATION_BAND="$(PLACED_BAND)" $(PNR_EXE) -exit scripts/utilization.tcl

# Cases of the testbench, generated from the model; committed with the generators
cases:
	python3 model/gen_cases.py
	python3 tests/gen_bench_cases.py

# Testbench
test:
	@if [ -x tests/run ]; then tests/run; else echo "test: tests/run is missing, so no test ran"; exit 1; fi

# The testbench on the RTL with two lanes, both steppings, at 120 and 140 MHz
# (outside CI and outside tests/run's default parts)
.PHONY: bench-two-lanes
bench-two-lanes:
	tests/run two-lanes

FORCE:

# Own checks: scan flush, four-state reset check, equivalence, equivalence of
# one-line mutants
include tools/checks.mk tools/equivalence.mk tools/eco.mk tools/mutant_equivalence.mk

# The base's identity with release 1.8 (scripts/base_identity.py)
include scripts/base_identity.mk
