# Equivalence of the synthesized netlist and of the latest layout with the RTL

CHECK_THREADS ?= 4
LAYOUT_RUN ?= $(PNR_EXE) -threads $(CHECK_THREADS) -exit
EQCHECK_BUDGET_S := 1800

.PHONY: equivalence

# FAULT=swap_outputs swaps two outputs in copies of the netlists, which must fail
equivalence: $(NETLIST)
	LAYOUT_RUN="$(LAYOUT_RUN)" NETLIST=$(NETLIST) RESULTS=$(RESULTS) FAULT=$(FAULT) \
		THREADS=$(CHECK_THREADS) BUDGET_S=$(EQCHECK_BUDGET_S) \
		RTL_FILES="$(RTL)" OUT=$(BUILD)/dft/eqcheck$(if $(FAULT),_fault) tools/eqcheck.sh synth layout
