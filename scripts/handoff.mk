# PIN TABLE
# doc/pins.rst from a routed database, its scan chain file and the constraints of every mode.
PINS_ODB ?= build/fowey/final.odb
PINS_CHAINS ?= $(dir $(PINS_ODB))scan_chains.txt
PINS_OUT ?= doc/pins.rst

.PHONY: pins handoff-check
pins:
	ODB=$(PINS_ODB) CHAINS=$(PINS_CHAINS) OUT=$(PINS_OUT) $(CHECKS_OPENROAD) scripts/pin_table.py 2>&1 | \
	  grep -v "^OpenROAD\|^Features\|^This program\|^Components\|memory leak"; test $${PIPESTATUS[0]} -eq 0

# HAND-OFF READ-BACK
# The views of make handoff as an integrator reads them: abstract, models and parasitics of every corner, and the
# netlist linked against the kit's libraries. HANDOFF_VIEWS names another folder of views to check.
HANDOFF_VIEWS ?= $(FOWEY_HANDOFF)

handoff-check: $(addprefix $(HANDOFF_VIEWS)/,fowey.lef fowey.v $(notdir $(FOWEY_HANDOFF_LIB) $(FOWEY_HANDOFF_SPEF)))
	HANDOFF_DIR=$(HANDOFF_VIEWS) $(FOWEY_OPENROAD) -log $(HANDOFF_VIEWS)/handoff_check.log flow/handoff_check.tcl
	@tail -n 1 $(HANDOFF_VIEWS)/handoff_check.log | grep -qx "handoff-check PASS"
