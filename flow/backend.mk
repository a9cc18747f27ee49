# BACK END
# Clock tree, routing, final views and GDS, chained from the placed database, or the scan-stitched one where the
# flow has scan stitching. Stages rerun when the content of their inputs changes, by the hash stamps of flow/flow.mk.

FOWEY_PLACED := $(if $(wildcard $(call fowey_script,scan)),$(FOWEY_BUILD)/5s_scan.odb,$(FOWEY_BUILD)/5_place.odb)
FOWEY_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FOWEY_BACKEND_TCL := $(FOWEY_SETUP) flow/stage.tcl

.PHONY: cts route eco final gds handoff clock-report

# CLOCK TREE
$(FOWEY_BUILD)/hash/cts.sha: $(FOWEY_PLACED) $(FOWEY_BACKEND_TCL) $(call fowey_script,clock) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/6_cts.odb: $(FOWEY_BUILD)/hash/cts.sha
	@mkdir -p $(FOWEY_BUILD)/reports
	$(FOWEY_ENV) STAGE_INPUT=$(notdir $(FOWEY_PLACED)) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/6_cts.log $(call fowey_script,clock)

cts: $(FOWEY_BUILD)/6_cts.odb

# GLOBAL ROUTE
# Stops on any overflow, after the database is written.
$(FOWEY_BUILD)/hash/grt.sha: $(FOWEY_BUILD)/6_cts.odb $(FOWEY_BACKEND_TCL) $(call fowey_script,route) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/7_grt.odb: $(FOWEY_BUILD)/hash/grt.sha
	$(FOWEY_ENV) STAGE_INPUT=6_cts.odb ROUTE_STEP=global $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/7_grt.log $(call fowey_script,route)

# REPAIR ON GLOBAL ROUTES
# Electrical repair in rounds on the nets' global routes, then setup, hold and antennas once more.
$(FOWEY_BUILD)/hash/grt_repair.sha: $(FOWEY_BUILD)/7_grt.odb $(FOWEY_BACKEND_TCL) $(call fowey_script,grt_repair) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/7_grt_repair.odb: $(FOWEY_BUILD)/hash/grt_repair.sha
	$(FOWEY_ENV) STAGE_INPUT=7_grt.odb $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/7_grt_repair.log $(call fowey_script,grt_repair)

# DETAILED ROUTE
$(FOWEY_BUILD)/hash/route.sha: $(FOWEY_BUILD)/7_grt_repair.odb $(FOWEY_BACKEND_TCL) $(call fowey_script,route) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/8_route.odb: $(FOWEY_BUILD)/hash/route.sha
	$(FOWEY_ENV) STAGE_INPUT=7_grt_repair.odb ROUTE_STEP=detailed $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/8_route.log \
	  $(call fowey_script,route)

route: $(FOWEY_BUILD)/8_route.odb

# REPAIR ON EXTRACTED PARASITICS
# Slew, capacitance, setup and hold on the routed wires, as an ECO: new and resized cells move, and only their nets
# are routed again. The routed database is extracted in a session of its own, since the router cannot read back the
# wires that extraction rewrites.
$(FOWEY_BUILD)/hash/eco.sha: $(FOWEY_BUILD)/8_route.odb $(FOWEY_BACKEND_TCL) $(call fowey_script,eco) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/9_eco_input_slow.spef: $(FOWEY_BUILD)/hash/eco.sha
	$(FOWEY_ENV) ECO_STEP=extract $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/9_eco_extract.log $(call fowey_script,eco)

$(FOWEY_BUILD)/9_eco.odb: $(FOWEY_BUILD)/9_eco_input_slow.spef
	$(FOWEY_ENV) ECO_STEP=repair $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/9_eco.log $(call fowey_script,eco)

# The second round repairs once more on the extraction of the first round's routed database, and the final stage
# reads its database.
FOWEY_ECO2 := $(call fowey_script,eco2)
FOWEY_ECO_DB := 9_eco2.odb

$(FOWEY_BUILD)/hash/eco2.sha: $(FOWEY_BUILD)/9_eco.odb $(FOWEY_BACKEND_TCL) $(FOWEY_ECO2) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/9_eco2.odb: $(FOWEY_BUILD)/hash/eco2.sha
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/9_eco2.log $(FOWEY_ECO2)

eco: $(FOWEY_BUILD)/$(FOWEY_ECO_DB)

# FINAL DATABASE, DEF AND NETLIST
$(FOWEY_BUILD)/hash/final.sha: $(FOWEY_BUILD)/$(FOWEY_ECO_DB) $(FOWEY_BACKEND_TCL) $(call fowey_script,finish) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/final.odb: $(FOWEY_BUILD)/hash/final.sha
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/final.log $(call fowey_script,finish)

$(FOWEY_BUILD)/final.def $(FOWEY_BUILD)/final.v $(FOWEY_BUILD)/final.pg.v: $(FOWEY_BUILD)/final.odb

final: $(FOWEY_BUILD)/final.odb

# GDS
# Cells, seal ring and Activ fill first, then the kit's metal fill, which fills only inside a seal ring.
$(FOWEY_BUILD)/hash/gds.sha: $(FOWEY_BUILD)/final.def flow/gds.py FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/final.gds: $(FOWEY_BUILD)/hash/gds.sha
	$(FOWEY_KLAYOUT) -r flow/gds.py -rd def_file=$(FOWEY_BUILD)/final.def -rd out_file=$(FOWEY_BUILD)/final_cells.gds \
	  2>&1 | tee $(FOWEY_BUILD)/gds.log; test $${PIPESTATUS[0]} -eq 0
	$(FOWEY_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py -rd no_activ \
	  -rd output_file=$(abspath $@) $(FOWEY_BUILD)/final_cells.gds 2>&1 | tee -a $(FOWEY_BUILD)/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

gds: $(FOWEY_BUILD)/final.gds

# HAND-OFF VIEWS
# Abstract, parasitics and a timing model of every corner from the final database, the constraints of every mode as
# sign-off reads them, and copies of the GDS and netlists.
FOWEY_HANDOFF := $(FOWEY_BUILD)/handoff
FOWEY_HANDOFF_CORNERS := slow typical fast
FOWEY_HANDOFF_SPEF := $(FOWEY_HANDOFF_CORNERS:%=$(FOWEY_HANDOFF)/fowey_%.spef)
FOWEY_HANDOFF_LIB := $(FOWEY_HANDOFF_CORNERS:%=$(FOWEY_HANDOFF)/fowey_%.lib)
FOWEY_HANDOFF_SDC := $(addprefix $(FOWEY_HANDOFF)/fowey_,func.sdc shift.sdc mbist.sdc)
FOWEY_HANDOFF_COPIES := $(addprefix $(FOWEY_HANDOFF)/fowey,.gds .v .pg.v)

$(FOWEY_BUILD)/hash/handoff.sha: $(FOWEY_BUILD)/final.odb $(call fowey_script,handoff) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_HANDOFF)/fowey.lef $(FOWEY_HANDOFF_SPEF) &: $(FOWEY_BUILD)/hash/handoff.sha
	$(FOWEY_ENV) HANDOFF_STEP=extract $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/handoff_extract.log $(call fowey_script,handoff)

$(FOWEY_HANDOFF_LIB): $(FOWEY_HANDOFF)/fowey_%.lib: $(FOWEY_HANDOFF)/fowey_%.spef
	$(FOWEY_ENV) HANDOFF_STEP=model HANDOFF_CORNER=$* $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/handoff_$*.log \
	  $(call fowey_script,handoff)

$(FOWEY_HANDOFF)/fowey_func.sdc: constraints/board.sdc constraints/func.sdc constraints/crossings.sdc
$(FOWEY_HANDOFF)/fowey_shift.sdc: constraints/board.sdc constraints/shift.sdc
$(FOWEY_HANDOFF)/fowey_mbist.sdc: constraints/board.sdc constraints/mbist.sdc constraints/crossings.sdc
$(FOWEY_HANDOFF_SDC):
	@mkdir -p $(@D)
	cat $^ > $@

$(FOWEY_HANDOFF_COPIES): $(FOWEY_HANDOFF)/fowey%: $(FOWEY_BUILD)/final%
	@mkdir -p $(@D)
	cp $< $@

handoff: $(FOWEY_HANDOFF)/fowey.lef $(FOWEY_HANDOFF_SPEF) $(FOWEY_HANDOFF_LIB) $(FOWEY_HANDOFF_SDC) \
  $(FOWEY_HANDOFF_COPIES)

# CLOCK REPORT
# Insertion delay and skew of the latest database built, or of CLOCK_DB.
CLOCK_DB ?= $(lastword $(wildcard $(addprefix $(FOWEY_BUILD)/,6_cts.odb 7_grt.odb 8_route.odb 9_eco.odb final.odb)))

clock-report:
	@test -n "$(CLOCK_DB)" || { echo "clock-report: no database after the clock tree in $(FOWEY_BUILD)"; exit 1; }
	@mkdir -p $(FOWEY_BUILD)/reports
	CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(FOWEY_BUILD)/reports/clock.rpt $(FOWEY_OPENROAD) scripts/clock_report.tcl \
	  2>&1 | grep -v "^\[WARNING STA" | tee $(FOWEY_BUILD)/reports/clock_report.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -qx "clock-report PASS" $(FOWEY_BUILD)/reports/clock_report.log

# WIRE CAPACITANCE CORRELATION
# The final database's extracted wire capacitance at slow against the flow's placement and global-route estimates on
# the global-route database, by routed length (runs/parasitic_correlation.rst).
RC_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
RC_BUILD := $(FOWEY_BUILD)/rc

.PHONY: rc-correlation
rc-correlation:
	@mkdir -p $(RC_BUILD)
	RC_ODB=$(FOWEY_BUILD)/7_grt.odb RC_SOURCE=placement RC_SETTINGS=flow/parasitics.tcl RC_CSV=$(RC_BUILD)/placement.csv \
	  $(FOWEY_OPENROAD) -log $(RC_BUILD)/placement.log scripts/rc_correlation.tcl
	RC_ODB=$(FOWEY_BUILD)/7_grt.odb RC_SOURCE=global_routing RC_SETTINGS=flow/parasitics.tcl \
	  RC_CSV=$(RC_BUILD)/global_route.csv $(FOWEY_OPENROAD) -log $(RC_BUILD)/global_route.log scripts/rc_correlation.tcl
	RC_ODB=$(FOWEY_BUILD)/final.odb RC_SOURCE=extracted RC_SPEF=$(RC_SPEF) RC_CSV=$(RC_BUILD)/extracted.csv \
	  $(FOWEY_OPENROAD) -log $(RC_BUILD)/extracted.log scripts/rc_correlation.tcl
	RC_ODB=$(FOWEY_BUILD)/final.odb RC_CSV=$(RC_BUILD)/lengths.csv openroad -python -exit -no_init scripts/wire_lengths.py
	python3 scripts/rc_compare.py --extracted $(RC_BUILD)/extracted.csv --lengths $(RC_BUILD)/lengths.csv \
	  placement=$(RC_BUILD)/placement.csv global_route=$(RC_BUILD)/global_route.csv | tee $(RC_BUILD)/correlation.txt
