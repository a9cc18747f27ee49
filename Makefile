# Fowey-MCR build. Results go to build/, which make rebuilds from the committed files.

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4

# RELEASES
# RELEASE names the set of flow steps that a run builds with, and is part of every stage's hash. Only release 1.1's
# steps build this design. Release 1.2's own steps (flow/release_1.2/, a base-layer revision of release 1.1's
# design) stay in the tree and run at commit c5e1470, which holds the Makefile rules that select them.
RELEASE ?= 1.1
ifneq ($(RELEASE),1.1)
$(error RELEASE is 1.1; release 1.2's steps run at commit c5e1470)
endif
RELEASE_SUFFIX :=
SIGNOFF_NAME := fowey$(RELEASE_SUFFIX)
SIGNOFF := signoff run signoff/fowey.toml -j $(THREADS)$(if $(RELEASE_SUFFIX), -D release=$(RELEASE_SUFFIX) -D build=$(SIGNOFF_NAME))
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)

.PHONY: all test ci early model model-test signoff clean

all: place

# VERIFICATION
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/test

# Murphi model of the link protocol, outside CI (apt package rumur)
model: build/model/link
	build/model/link

build/model/link: murphi/link.m
	mkdir -p build/model
	rumur --threads $(THREADS) --output build/model/link.c murphi/link.m
	cc -O2 -mcx16 -o $@ build/model/link.c -lpthread

model-test:
	python3 -m model.selftest

# FLOW
include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/handoff.mk
include scripts/atpg/atpg.mk
include scripts/survivors/survivors.mk

# EARLY SIGN-OFF
# Constraints, exceptions and taps in every mode and corner on the globally placed database.
early: $(FOWEY_BUILD)/4_gpl.odb
	$(SIGNOFF) --early $(FOWEY_BUILD)/4_gpl.odb --out build/signoff/early$(RELEASE_SUFFIX)

# SIGN-OFF
# Everything from the committed files to GDS, then the whole sign-off, which records its figures in
# runs/signoff.csv, and the project's own checks. The production test program and its proof on the final netlist
# run beside the sign-off command. A check that fails stops nothing after it, and the target fails
# at the end if any did.
signoff: gds
	@failed=0; \
	mkdir -p $(ATPG_BUILD); \
	{ $(MAKE) atpg && $(MAKE) atpg-sim; } > $(ATPG_BUILD)/signoff.log 2>&1 & \
	test_program=$$!; \
	$(SIGNOFF) --record --out $(SIGNOFF_OUT) || failed=1; \
	$(MAKE) clock-report CLOCK_DB=$(FOWEY_BUILD)/final.odb || failed=1; \
	$(MAKE) scan-shift SCAN_ODB=$(FOWEY_BUILD)/final.odb || failed=1; \
	$(MAKE) xcheck || failed=1; \
	$(MAKE) xcheck-netlist CHECKS_NETLIST=$(FOWEY_BUILD)/final.v || failed=1; \
	$(MAKE) check-floorplan CHECKS_ODB=$(FOWEY_BUILD)/final.odb || failed=1; \
	$(MAKE) mbist-fault || failed=1; \
	$(MAKE) ir-report || failed=1; \
	$(MAKE) utilization CHECKS_ODB=$(FOWEY_BUILD)/final.odb || failed=1; \
	wait $$test_program || { failed=1; echo "production test program FAIL, see $(ATPG_BUILD)/signoff.log"; }; \
	grep -E "^atpg|^atpg-sim" $(ATPG_BUILD)/signoff.log; \
	test $$failed -eq 0

clean:
	rm -rf build/*
