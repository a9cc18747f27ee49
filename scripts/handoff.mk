# PIN TABLE
# doc/pins.rst from a routed database, its scan chain file and the constraints of every mode.
PINS_ODB ?= $(FOWEY_BUILD)/final.odb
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
	HANDOFF_DIR=$(HANDOFF_VIEWS) $(FOWEY_OPENROAD) -log $(HANDOFF_VIEWS)/handoff_check.log $(call fowey_script,handoff_check)
	@tail -n 1 $(HANDOFF_VIEWS)/handoff_check.log | grep -qx "handoff-check PASS"

# HAND-OFF REPORTS
# The timing reports of the sign-off run in every mode and corner, with the clock report and the IR maps of the same
# make signoff, next to the views.
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_REPORTS := $(FOWEY_HANDOFF)/reports

.PHONY: handoff-reports
handoff-reports:
	@test -f $(HANDOFF_SIGNOFF)/report.json || { echo "handoff-reports: no sign-off run in $(HANDOFF_SIGNOFF)"; exit 1; }
	@mkdir -p $(HANDOFF_REPORTS)
	@for mode in func shift mbist; do \
	  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    for report in setup hold max_slew max_capacitance max_fanout; do \
	      cp $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/$$report.rpt $(HANDOFF_REPORTS)/$${mode}_$${corner}_$$report.rpt \
	        || exit 1; \
	    done; \
	  done; \
	done
	cp $(FOWEY_BUILD)/reports/clock.rpt $(CHECKS_BUILD)/ir/VDD_map.png $(CHECKS_BUILD)/ir/VSS_map.png $(HANDOFF_REPORTS)/
	python3 scripts/signoff_summary.py $(HANDOFF_SIGNOFF)/report.json --run "$(SUMMARY_RUN)" \
	  --commit $$(git rev-parse --short HEAD) > $(HANDOFF_REPORTS)/summary.rst

SUMMARY_RUN ?= make signoff

# LAYOUT PICTURE
# Metal1 to Metal5 and the seal ring of the final GDS, as runs/layout.png shows it.
LAYOUT_GDS ?= $(FOWEY_BUILD)/final.gds
LAYOUT_PICTURE ?= $(FOWEY_BUILD)/reports/layout.png

.PHONY: layout-picture
layout-picture:
	@test -f $(LAYOUT_GDS) || { echo "layout-picture: no $(LAYOUT_GDS)"; exit 1; }
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	klayout -zz -r flow/route_picture.py -rd gds_file=$(LAYOUT_GDS) -rd out_file=$(LAYOUT_PICTURE) -rd width=1000
	@test -s $(LAYOUT_PICTURE)
