# Equivalence of one-line mutants of the RTL with the unchanged RTL: each
# mutated copy is synthesized by gatesyn and proved against the reference of
# rtl/ by eqcheck, the job of make equivalence (tools/mutant_equivalence.sh).
# res_magnitude_15 (bit 15 of u_solver.res_magnitude held at 1) must be proved
# equivalent (exit 0); the control res_magnitude_20 (bit 20 held at 1) must be
# found not equivalent (exit 1). Any other result fails.

MUTANT_THREADS ?= 4
MUTANT_OUT ?= build/mutant_equivalence
MUTANT_EQCHECK_BUDGET_S := 1800
MUTANT_EQUAL := res_magnitude_15
MUTANT_DIFFERENT := res_magnitude_20

.PHONY: mutant-equivalence

mutant-equivalence:
	status=0; \
	for name in $(MUTANT_EQUAL); do \
		OUT=$(MUTANT_OUT) THREADS=$(MUTANT_THREADS) BUDGET_S=$(MUTANT_EQCHECK_BUDGET_S) \
			tools/mutant_equivalence.sh $$name equal || status=1; \
	done; \
	for name in $(MUTANT_DIFFERENT); do \
		OUT=$(MUTANT_OUT) THREADS=$(MUTANT_THREADS) BUDGET_S=$(MUTANT_EQCHECK_BUDGET_S) \
			tools/mutant_equivalence.sh $$name different || status=1; \
	done; \
	exit $$status
