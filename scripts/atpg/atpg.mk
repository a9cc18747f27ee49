# The test program of each release has its own folder: build/atpg, or build/atpg-RELEASE for a later release.
ATPG_BUILD := build/atpg$(RELEASE_SUFFIX)

# FAULT SIMULATOR
$(ATPG_BUILD)/libfsim.so: scripts/atpg/fsim.cpp
	mkdir -p $(ATPG_BUILD)
	g++ -O2 -std=c++17 -shared -fPIC -pthread -o $@ $<

# PRODUCTION TEST PATTERNS
# Stuck-at patterns for the final netlist, and their proof on it. The SAT solver comes from PyPI into a
# virtual environment of the build, pinned in scripts/atpg/requirements.txt.
ATPG_NETLIST ?= $(FOWEY_BUILD)/final.v
ATPG_CHAINS ?= $(FOWEY_BUILD)/scan_chains.txt
ATPG_OUT ?= $(ATPG_BUILD)/final
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_PYTHON := $(ATPG_BUILD)/venv/bin/python
ATPG_SOURCES := $(wildcard scripts/atpg/*.py) scripts/atpg/fsim.cpp scripts/atpg/requirements.txt
ATPG_SIM_OUT ?= $(ATPG_BUILD)/sim

.PHONY: atpg atpg-sim atpg-test

$(ATPG_BUILD)/venv/stamp: scripts/atpg/requirements.txt
	rm -rf $(ATPG_BUILD)/venv
	python3 -m venv --system-site-packages $(ATPG_BUILD)/venv
	$(ATPG_PYTHON) -m pip install --quiet --disable-pip-version-check -r scripts/atpg/requirements.txt
	touch $@

$(ATPG_OUT)/hash.sha: $(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_SOURCES) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "seed $(ATPG_SEED) threads $(ATPG_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ATPG_OUT)/summary.json: $(ATPG_OUT)/hash.sha $(ATPG_BUILD)/libfsim.so $(ATPG_BUILD)/venv/stamp
	rm -f $@
	$(ATPG_PYTHON) scripts/atpg/atpg.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --out $(ATPG_OUT) \
	  --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --library $(ATPG_BUILD)/libfsim.so 2>&1 | tee $(ATPG_OUT)/atpg.log; \
	  test $${PIPESTATUS[0]} -eq 0

atpg: $(ATPG_OUT)/summary.json
	python3 scripts/atpg/report.py --out $(ATPG_OUT) --minimum 98.0

atpg-test: $(ATPG_BUILD)/libfsim.so $(ATPG_BUILD)/venv/stamp
	FSIM_LIBRARY=$(abspath $(ATPG_BUILD)/libfsim.so) $(ATPG_PYTHON) -m unittest -v \
	  tests.test_fsim tests.test_atpg tests.test_apply tests.test_miter tests.test_readback tests.test_ir_report

# PROOF ON THE NETLIST
# Every pattern through the pads in Verilator, two windows in four-state Icarus (the chain test with the first
# captures, and the reset patterns at the end), seeded samples of each credited group injected one at a time, the
# SPI read-back and MBIST with their own samples, and the removed classes proved again by a miter. Each step runs
# even if one before it failed, and the target fails at the end if any did.
ATPG_SAMPLE ?= 8
ATPG_KNOWN ?= scan_in_gate_link0_0/A/0

atpg-sim: $(ATPG_OUT)/summary.json
	@mkdir -p $(ATPG_SIM_OUT); failed=0; start=$$SECONDS; \
	patterns=$$(grep -c '^Ann {\* pattern' $(ATPG_OUT)/patterns.stil); \
	python3 scripts/atpg/sample.py --faults $(ATPG_OUT)/faults.tsv --trees $(ATPG_OUT)/trees.tsv \
	  --size $(ATPG_SAMPLE) --seed $(ATPG_SEED) --out $(ATPG_SIM_OUT)/inject.tsv || failed=1; \
	injected=$$(($$(grep -c '' $(ATPG_SIM_OUT)/inject.tsv) - 2)); \
	python3 scripts/atpg/apply.py --netlist $(ATPG_NETLIST) --patterns $(ATPG_OUT)/patterns.stil \
	  --out $(ATPG_SIM_OUT)/verilator --threads 4 || failed=1; \
	python3 scripts/atpg/apply.py --netlist $(ATPG_NETLIST) --patterns $(ATPG_OUT)/patterns.stil \
	  --out $(ATPG_SIM_OUT)/icarus_first --simulator icarus --first 0 --count 4 || failed=1; \
	python3 scripts/atpg/apply.py --netlist $(ATPG_NETLIST) --patterns $(ATPG_OUT)/patterns.stil \
	  --out $(ATPG_SIM_OUT)/icarus_last --simulator icarus --first $$(($$patterns - 3)) --count 3 || failed=1; \
	python3 scripts/atpg/apply.py --netlist $(ATPG_NETLIST) --patterns $(ATPG_OUT)/patterns.stil \
	  --out $(ATPG_SIM_OUT)/inject --faults $(ATPG_SIM_OUT)/inject.tsv --fault-index 0-$$injected --threads 4 \
	  || failed=1; \
	python3 scripts/atpg/readback.py --netlist $(ATPG_NETLIST) --faults $(ATPG_OUT)/faults.tsv \
	  --sample $(ATPG_SAMPLE) --seed $(ATPG_SEED) --out $(ATPG_SIM_OUT)/readback --jobs 4 || failed=1; \
	python3 scripts/atpg/miter.py --netlist $(ATPG_NETLIST) --faults $(ATPG_OUT)/faults.tsv \
	  --sample $(ATPG_SAMPLE) --seed $(ATPG_SEED) --out $(ATPG_SIM_OUT)/miter --jobs 4 \
	  --known-detectable $(ATPG_KNOWN) || failed=1; \
	echo "atpg-sim: $$((SECONDS - start)) s"; \
	if [ $$failed -ne 0 ]; then echo "atpg-sim FAIL"; exit 1; fi; \
	echo "atpg-sim PASS"

# RESET BYPASS DELAY
# The longest path from rst_n to a reset pin with test_mode = 1, at slow, for the margin of the reset patterns.
.PHONY: reset-tree
reset-tree: $(FOWEY_BUILD)/final.odb
	@mkdir -p $(ATPG_BUILD)
	$(FOWEY_ENV) $(FOWEY_OPENROAD) scripts/atpg/reset_tree.tcl | tee $(ATPG_BUILD)/reset_tree.rpt

# RECORDS
# The coverage report and a short excerpt of the pattern file, for runs/.
.PHONY: atpg-records
atpg-records: $(ATPG_OUT)/summary.json
	python3 scripts/atpg/report.py --out $(ATPG_OUT) --minimum 98.0 > /dev/null
	cp $(ATPG_OUT)/coverage.rst runs/atpg_coverage.rst
	python3 scripts/atpg/excerpt.py --patterns $(ATPG_OUT)/patterns.stil --out runs/atpg_patterns_excerpt.stil
