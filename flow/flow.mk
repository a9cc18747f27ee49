# FOWEY FLOW
# Stages rerun when the content of their inputs changes: each stage depends on a hash stamp that is rewritten only
# when the hash of its inputs differs from the last run.

FOWEY_BUILD := build/fowey
FOWEY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The flow times func alone (read_flow_sdc), so only these files rerun its stages. Shift and mbist are judged by
# sign-off.
FOWEY_SDC := constraints/board.sdc constraints/func.sdc constraints/crossings.sdc
FOWEY_SETUP := flow/setup.tcl flow/parasitics.tcl
FOWEY_OPENROAD := openroad -exit -no_init -threads 4
FOWEY_ENV := BUILD_DIR=$(FOWEY_BUILD) TMPDIR=/tmp

define fowey_stamp
	@mkdir -p $(dir $@)
	@test -n "$(PDK_ROOT)" -a -n "$(FLOW_HOME)" || { echo "PDK_ROOT and FLOW_HOME must be set"; exit 1; }
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn place place-report ci-flow FORCE

# SYNTHESIS
$(FOWEY_BUILD)/hash/synth.sha: design.json $(FOWEY_RTL) flow/synth.tcl FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/synth.v: $(FOWEY_BUILD)/hash/synth.sha
	$(FOWEY_ENV) CORE_PERIOD=7.14 RTL_FILES="$(FOWEY_RTL)" yosys -l $(FOWEY_BUILD)/synth.log -c flow/synth.tcl > /dev/null
	mv $(FOWEY_BUILD)/1_synth.v $@

synth: $(FOWEY_BUILD)/synth.v

# FLOORPLAN, PADS, SRAMS AND SCAN FLOPS
$(FOWEY_BUILD)/hash/floorplan.sha: $(FOWEY_BUILD)/synth.v $(FOWEY_SETUP) flow/floorplan.tcl $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/2_floorplan.odb: $(FOWEY_BUILD)/hash/floorplan.sha
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/2_floorplan.log flow/floorplan.tcl

floorplan: $(FOWEY_BUILD)/2_floorplan.odb

# POWER GRID
$(FOWEY_BUILD)/hash/pdn.sha: $(FOWEY_BUILD)/2_floorplan.odb $(FOWEY_SETUP) flow/pdn.tcl $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/3_pdn.odb: $(FOWEY_BUILD)/hash/pdn.sha
	@mkdir -p $(FOWEY_BUILD)/reports
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/3_pdn.log flow/pdn.tcl

pdn: $(FOWEY_BUILD)/3_pdn.odb

# PLACEMENT
$(FOWEY_BUILD)/hash/global_place.sha: $(FOWEY_BUILD)/3_pdn.odb $(FOWEY_SETUP) flow/global_place.tcl $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/4_gpl.odb: $(FOWEY_BUILD)/hash/global_place.sha
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/4_gpl.log flow/global_place.tcl

$(FOWEY_BUILD)/hash/detail_place.sha: $(FOWEY_BUILD)/4_gpl.odb $(FOWEY_SETUP) flow/detail_place.tcl $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/5_place.odb: $(FOWEY_BUILD)/hash/detail_place.sha
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/5_place.log flow/detail_place.tcl

place: $(FOWEY_BUILD)/5_place.odb

# PLACED REPORT
# Timing in mode func at the slow corner, utilization and a layout picture.
place-report: $(FOWEY_BUILD)/5_place.odb
	@mkdir -p $(FOWEY_BUILD)/reports
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/reports/place_report.log flow/report_place.tcl
	klayout -zz -r flow/picture.py -rd cells_file=$(FOWEY_BUILD)/reports/place_cells.csv -rd out_file=$(FOWEY_BUILD)/reports/place.png -rd width=1200
	@cat $(FOWEY_BUILD)/reports/place_summary.txt

# CI
# Synthesis through global placement. Every stage stops on a constraint that matches nothing, the power grid stage
# on a supply pin that the grid does not reach, and the checks on an unconstrained endpoint, an illegal macro or
# an unconnected supply pin.
ci-flow: $(FOWEY_BUILD)/4_gpl.odb
	@mkdir -p $(FOWEY_BUILD)/reports
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/reports/ci_checks.log flow/checks.tcl
