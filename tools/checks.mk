# Scan shift and four-state checks, in build/dft (the derivative's in build/habu_sdu_1k/dft)

CHECK_THREADS := 4
LAYOUT_RUN = $(PNR_EXE) -threads $(CHECK_THREADS) -exit
SIM_RUN = poppy sim --threads $(CHECK_THREADS)

.PHONY: scan-flush xcheck

# Latest placed or routed database of the flow; FAULT=cut or FAULT=swap
# (FAULT_CHAIN, FAULT_POSITION) breaks one chain in a copy, which must fail
scan-flush:
	LAYOUT_RUN="$(LAYOUT_RUN)" RESULTS=$(RESULTS) FAULT=$(FAULT) THREADS=$(CHECK_THREADS) \
		OUT=$(BUILD)/dft/scan_flush$(if $(FAULT),_fault) tests/scan_flush/run.sh

# RTL and synthesized netlist; FAULT=no_reset (FAULT_FILE, FAULT_REGISTER)
# leaves one register of a copy of the RTL out of its reset, which must fail
xcheck: $(NETLIST)
	SIM_RUN="$(SIM_RUN)" NETLIST=$(NETLIST) RTL_FILES="$(RTL)" FAULT=$(FAULT) \
		OUT=$(BUILD)/dft/xcheck$(if $(FAULT),_fault) tests/xcheck/run.sh
