# FOWEY FLOW
# Stages rerun when the content of their inputs changes: each stage depends on a hash stamp that is rewritten only
# when the hash of its inputs differs from the last run.

FOWEY_BUILD := build/fowey$(RELEASE_SUFFIX)
# A stage's script: the release's own file where it has one, else the one in flow/.
fowey_script = $(firstword $(wildcard flow/release_$(RELEASE)/$(1).tcl) flow/$(1).tcl)
FOWEY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The flow times func alone (read_flow_sdc), so only these files rerun its stages. Shift and mbist are judged by
# sign-off.
FOWEY_SDC := constraints/board.sdc constraints/func.sdc constraints/crossings.sdc
# A release's shared procedures, in flow/release_RELEASE/lib/, count as set-up of every stage.
FOWEY_SETUP := flow/setup.tcl flow/parasitics.tcl $(sort $(wildcard flow/release_$(RELEASE)/lib/*))
FOWEY_OPENROAD := openroad -exit -no_init -threads 4
FOWEY_ENV := BUILD_DIR=$(FOWEY_BUILD) RELEASE=$(RELEASE) TMPDIR=/tmp

define fowey_stamp
	@mkdir -p $(dir $@)
	@test -n "$(PDK_ROOT)" -a -n "$(FLOW_HOME)" || { echo "PDK_ROOT and FLOW_HOME must be set"; exit 1; }
	@{ sha256sum $(filter-out FORCE,$^); echo "release $(RELEASE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn place place-report ci-flow FORCE

# SYNTHESIS
$(FOWEY_BUILD)/hash/synth.sha: design.json $(FOWEY_RTL) $(call fowey_script,synth) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/synth.v: $(FOWEY_BUILD)/hash/synth.sha
	$(FOWEY_ENV) CORE_PERIOD=7.14 RTL_FILES="$(FOWEY_RTL)" yosys -l $(FOWEY_BUILD)/synth.log -c $(call fowey_script,synth) > /dev/null
	mv $(FOWEY_BUILD)/1_synth.v $@

synth: $(FOWEY_BUILD)/synth.v

# FLOORPLAN, PADS, SRAMS AND SCAN FLOPS
$(FOWEY_BUILD)/hash/floorplan.sha: $(FOWEY_BUILD)/synth.v $(FOWEY_SETUP) $(call fowey_script,floorplan) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/2_floorplan.odb: $(FOWEY_BUILD)/hash/floorplan.sha
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/2_floorplan.log $(call fowey_script,floorplan)

floorplan: $(FOWEY_BUILD)/2_floorplan.odb

# POWER GRID
$(FOWEY_BUILD)/hash/pdn.sha: $(FOWEY_BUILD)/2_floorplan.odb $(FOWEY_SETUP) $(call fowey_script,pdn) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/3_pdn.odb: $(FOWEY_BUILD)/hash/pdn.sha
	@mkdir -p $(FOWEY_BUILD)/reports
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/3_pdn.log $(call fowey_script,pdn)

pdn: $(FOWEY_BUILD)/3_pdn.odb

# PLACEMENT
$(FOWEY_BUILD)/hash/global_place.sha: $(FOWEY_BUILD)/3_pdn.odb $(FOWEY_SETUP) $(call fowey_script,global_place) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/4_gpl.odb: $(FOWEY_BUILD)/hash/global_place.sha
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/4_gpl.log $(call fowey_script,global_place)

$(FOWEY_BUILD)/hash/detail_place.sha: $(FOWEY_BUILD)/4_gpl.odb $(FOWEY_SETUP) $(call fowey_script,detail_place) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/5_place.odb: $(FOWEY_BUILD)/hash/detail_place.sha
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/5_place.log $(call fowey_script,detail_place)

place: $(FOWEY_BUILD)/5_place.odb

# PLACED REPORT
# Timing in mode func at the slow corner, utilization and a layout picture.
place-report: $(FOWEY_BUILD)/5_place.odb
	@mkdir -p $(FOWEY_BUILD)/reports
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/reports/place_report.log $(call fowey_script,report_place)
	klayout -zz -r flow/picture.py -rd cells_file=$(FOWEY_BUILD)/reports/place_cells.csv -rd out_file=$(FOWEY_BUILD)/reports/place.png -rd width=1200
	@cat $(FOWEY_BUILD)/reports/place_summary.txt

# CI
# Synthesis through global placement. Every stage stops on a constraint that matches nothing, the power grid stage
# on a supply pin that the grid does not reach, and the checks on an unconstrained endpoint, an illegal macro or
# an unconnected supply pin.
ci-flow: $(FOWEY_BUILD)/4_gpl.odb
	@mkdir -p $(FOWEY_BUILD)/reports
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/reports/ci_checks.log $(call fowey_script,checks)
