# PROJECT CHECKS
# What sign-off does not measure. Results go to build/checks/, or build/checks-RELEASE/ for a later release.

CHECKS_BUILD := build/checks$(RELEASE_SUFFIX)
CHECKS_OPENROAD := openroad -python -exit -no_init -threads 4
CHECKS_ODB ?= $(FOWEY_BUILD)/4_gpl.odb
CHECKS_NETLIST ?= $(FOWEY_BUILD)/synth.v
CHAINS ?= 1
CHECKS_SIGNOFF_BENCH := $(CHECKS_BUILD)/signoff_bench/bench

.PHONY: xcheck xcheck-netlist check-floorplan mbist-fault utilization

# FOUR-STATE SIMULATION
xcheck:
	python3 scripts/xcheck.py --out $(CHECKS_BUILD)/xcheck/rtl

xcheck-netlist: synth
	python3 scripts/xcheck.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_BUILD)/xcheck/netlist

# FLOORPLAN AND SCAN TARGETS
# CHAINS=0 turns the unstitched chains into a note until scan stitching lands.
check-floorplan:
	@mkdir -p $(CHECKS_BUILD)
	ODB=$(CHECKS_ODB) CHAINS=$(CHAINS) $(CHECKS_OPENROAD) scripts/check_floorplan.py 2>&1 | tee $(CHECKS_BUILD)/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0 && tail -n 1 $(CHECKS_BUILD)/check_floorplan.log | grep -qx "check-floorplan PASS"

utilization:
	@ODB=$(CHECKS_ODB) $(CHECKS_OPENROAD) scripts/utilization.py 2>&1 | grep -v "^OpenROAD\|^Features\|^This program\|^Components"; \
	  test $${PIPESTATUS[0]} -eq 0

# MBIST WITH A FAULTY SRAM
# The sign-off bench build is reused with route SRAM 3 replaced by a model with a stuck data bit. STATUS bit 11
# (mbist_fail of route SRAM 3) must be the only fail bit.
$(CHECKS_SIGNOFF_BENCH)/build.log.cmd: design.json $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') $(wildcard tb/*.svh)
	signoff run signoff/fowey.toml --only design,bench -j 4 --out $(CHECKS_BUILD)/signoff_bench
	test -f $@

mbist-fault: $(CHECKS_SIGNOFF_BENCH)/build.log.cmd
	python3 scripts/mbist_fault.py --bench $(CHECKS_SIGNOFF_BENCH) --model tests/cases/sram_route_stuck_bit.v \
	  --fail-bit 11 --out $(CHECKS_BUILD)/mbist_fault

# LONG BENCH CASES
# The divert_count case drives DIVERT_COUNT past 2^17. A diverted copy counts only once a link takes it, so the
# links' line rate sets 9.6 ms of traffic, over the sign-off bench's 40 s for all runs, and the case runs here on the
# sign-off bench build. bench-long-fault builds the bench with bit 17 of that counter held at 0 and must see it fail.
BENCH_LONG_FAULT := $(CHECKS_BUILD)/bench_long_fault

.PHONY: bench-long bench-long-fault
bench-long: $(CHECKS_SIGNOFF_BENCH)/build.log.cmd
	python3 scripts/bench_long.py --bench $(CHECKS_SIGNOFF_BENCH) --test divert_count --out $(CHECKS_BUILD)/bench_long

bench-long-fault: $(CHECKS_SIGNOFF_BENCH)/build.log.cmd
	@mkdir -p $(BENCH_LONG_FAULT)
	sed 's/^\( *divert_count <= saturating_add(divert_count, diverted_event) & {32{~count_clear}}\);$$/\1 \& ~(32'"'"'d1 << 17);/' \
	  rtl/fowey_registers.sv > $(BENCH_LONG_FAULT)/fowey_registers.sv
	test "$$(diff rtl/fowey_registers.sv $(BENCH_LONG_FAULT)/fowey_registers.sv | grep -c '^>')" -eq 1
	python3 scripts/bench_long.py --bench $(CHECKS_SIGNOFF_BENCH) --test divert_count --out $(BENCH_LONG_FAULT) \
	  --replace rtl/fowey_registers.sv=$(BENCH_LONG_FAULT)/fowey_registers.sv --expect-fail DIVERT_COUNT

# STATIC IR DROP
# Worst drop and a map for VDD and VSS at 1.25 times the workload's power, from the sign-off run's ir folder.
IR_FOLDER ?= $(SIGNOFF_OUT)/ir

.PHONY: ir-report
ir-report:
	python3 scripts/ir_report.py --ir $(IR_FOLDER) --out $(CHECKS_BUILD)/ir

# CELLS ADDED AFTER SYNTHESIS
# Cells of a placed or routed database that the synthesized netlist does not hold, by kind and cause.
.PHONY: cell-report
cell-report:
	@ODB=$(CHECKS_ODB) NETLIST=$(CHECKS_NETLIST) $(CHECKS_OPENROAD) scripts/cell_growth.py 2>&1 | \
	  grep -v "^OpenROAD\|^Features\|^This program\|^Components"; test $${PIPESTATUS[0]} -eq 0

# RELEASE CHECKSUMS
# The final netlist, DEF and GDS (with its header dates set to zero) of a build against the checksums recorded from
# the release's own build: 'make gds release-checksums RELEASE=1.1' from an empty build folder must match.
RELEASE_SUMS := runs/release_$(subst .,_,$(RELEASE)).sha256

.PHONY: release-checksums release-checksums-record
release-checksums:
	python3 scripts/release_checksums.py --build $(FOWEY_BUILD) --check $(RELEASE_SUMS)

release-checksums-record:
	python3 scripts/release_checksums.py --build $(FOWEY_BUILD) --write $(RELEASE_SUMS)
