# Identity of the released base (scripts/base_identity.py), included from
# the Makefile.
#
# base-identity clones the committed HEAD into build/base_identity/repo,
# rebuilds the base there (make synth final synth-b eco, with the Makefile's
# own thread settings) and compares its netlists and routed DEFs by SHA-256,
# and its GDS files by layer digest, with release 1.8's
# (tests/cases/release_1_8_outputs.txt). At commit 5459699 the rebuild
# took 1,395 s and the whole check 1,447 s; the fault run took 296 s at
# commit 9a68d00.
#
# base-identity-fault applies tests/cases/base_identity_fault.patch to that
# clone, rebuilds the stages that it touches and passes only when the check
# fails on the routed DEFs and GDS files and passes on the netlists; it
# then takes the patch out, rebuilds again and requires the check to pass.
#
# base-identity-compare compares an existing build folder, BASE_IDENTITY_BUILD
# (by default this checkout's build/), with the reference, without a rebuild.

BASE_IDENTITY_PYTHON := $(or $(PYTHON_EXE),python3)
BASE_IDENTITY_BUILD ?= build

.PHONY: base-identity base-identity-fault base-identity-compare

base-identity:
	$(BASE_IDENTITY_PYTHON) scripts/base_identity.py run

base-identity-fault:
	$(BASE_IDENTITY_PYTHON) scripts/base_identity.py fault

base-identity-compare:
	$(BASE_IDENTITY_PYTHON) scripts/base_identity.py compare $(BASE_IDENTITY_BUILD)
