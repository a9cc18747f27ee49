# SCAN SHIFT SIMULATION
# Every chain is shifted from its receive pad to its transmit pad in the netlist written from SCAN_ODB, for
# example 'make scan-shift SCAN_ODB=build/fowey/final.odb' on the routed design.
SCAN_ODB ?= $(FOWEY_BUILD)/5s_scan.odb
SCAN_CHAINS ?= $(FOWEY_BUILD)/scan_chains.txt
SCAN_SHIFT_BUILD := build/scan_shift$(RELEASE_SUFFIX)

.PHONY: scan-shift
scan-shift: $(SCAN_ODB) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_SHIFT_BUILD)
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SCAN_SHIFT_BUILD) 2>&1 | tee $(SCAN_SHIFT_BUILD)/result.txt; \
	  test $${PIPESTATUS[0]} -eq 0
