# Predictor implementation flow

DESIGN := predictor
BUILD := build/$(DESIGN)
SETUP := flow/$(DESIGN)/setup.tcl
NUM_THREADS ?= 8
TABLES ?= 10
FLOW_HOME ?= /opt/orfs/flow

RTL := $(shell jq -r '.files[]' design.json)
LIBRARY := flow/lib/platform.tcl flow/lib/corners.tcl flow/lib/checks.tcl
REPORTS := flow/lib/reports.tcl

export FLOW_HOME NUM_THREADS TABLES
export FLOW_SETUP := $(SETUP)
export FLOW_BUILD := $(BUILD)

OPENROAD := openroad -no_init -exit
LOG := $(BUILD)/logs

.DELETE_ON_ERROR:
.PHONY: all synth scan floorplan pdn place image flow-ci check-floorplan early ci clean FORCE
all: place image

synth: $(BUILD)/synth.v
scan: $(BUILD)/2_1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
image: $(BUILD)/3_place.png

# The CI flow stops after placement, whose checks fail the run on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply.
flow-ci: place

# Floorplan and scan targets, on the real database and on a faulted copy
# that must fail the check
check-floorplan: $(BUILD)/3_place.odb
	FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl
	PLACED_DB=$< FAULT_DB=$(BUILD)/fault.odb $(OPENROAD) tests/cases/floorplan_fault.tcl > $(LOG)/fault.log 2>&1
	! FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/fault.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOG)/fault_check.log 2>&1
	grep -q "pins *FAIL" $(LOG)/fault_check.log && grep -q "keepout *FAIL" $(LOG)/fault_check.log \
		&& grep -q "macro_row *FAIL" $(LOG)/fault_check.log
	@echo "check-floorplan: the faulted copy fails pins, keepout and macro_row"

# Constraints and taps at sign-off, on the placed database
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

# Continuous integration
ci: flow-ci check-floorplan early
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants
	@echo "ci: passed the flow through placement, the floorplan check, early sign-off and the function checks"
	@echo "ci: 4 passed, 0 failed"

# Input hashes
# Each stage depends on a hash of the content of its inputs and settings. The
# hash file is rewritten only when the hash changes, so a new date alone on an
# input does not redo a stage.
define hash_inputs
	@mkdir -p $(LOG)
	@sha256sum $(2) > $@.new
	@echo "$(3)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(1) changed"; fi
endef

$(BUILD)/synth.hash: FORCE
	$(call hash_inputs,synth,$(RTL) flow/scripts/synth.tcl flow/scripts/abc.script flow/lib/platform.tcl $(SETUP) design.json,TABLES=$(TABLES))

$(BUILD)/scan.hash: $(BUILD)/1_synth.v FORCE
	$(call hash_inputs,scan,$< flow/scripts/scan.tcl $(LIBRARY) $(SETUP) constraints/shift.sdc,)

$(BUILD)/floorplan.hash: $(BUILD)/2_1_scan.odb FORCE
	$(call hash_inputs,floorplan,$< flow/scripts/floorplan.tcl flow/$(DESIGN)/floorplan.tcl $(LIBRARY) $(SETUP),TABLES=$(TABLES))

$(BUILD)/pdn.hash: $(BUILD)/2_2_floorplan.odb FORCE
	$(call hash_inputs,pdn,$< flow/scripts/pdn.tcl $(LIBRARY) $(SETUP),)

$(BUILD)/place.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call hash_inputs,place,$< $(BUILD)/1_synth_sources.txt flow/scripts/place.tcl $(LIBRARY) $(REPORTS) $(SETUP) constraints/func.sdc,)

$(BUILD)/image.hash: $(BUILD)/3_place.odb FORCE
	$(call hash_inputs,image,$(BUILD)/reports/3_place_boxes.txt flow/scripts/image.py,)

# Stages
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	RTL_FILES="$(RTL)" SYNTH_NETLIST=$@ yosys -c flow/scripts/synth.tcl > $(LOG)/1_synth.log 2>&1 \
		|| { tail -20 $(LOG)/1_synth.log; exit 1; }
	@grep "^synth:" $(LOG)/1_synth.log

$(BUILD)/synth.v: $(BUILD)/1_synth.v
	cp $< $@

$(BUILD)/2_1_scan.odb: $(BUILD)/scan.hash
	STAGE_INPUT=$(BUILD)/1_synth.v STAGE_OUTPUT=$@ $(OPENROAD) flow/scripts/scan.tcl > $(LOG)/2_1_scan.log 2>&1 \
		|| { tail -20 $(LOG)/2_1_scan.log; exit 1; }
	@grep "^scan:\|^constraints:" $(LOG)/2_1_scan.log

$(BUILD)/2_2_floorplan.odb: $(BUILD)/floorplan.hash
	STAGE_INPUT=$(BUILD)/2_1_scan.odb STAGE_OUTPUT=$@ $(OPENROAD) flow/scripts/floorplan.tcl > $(LOG)/2_2_floorplan.log 2>&1 \
		|| { tail -20 $(LOG)/2_2_floorplan.log; exit 1; }
	@grep "^floorplan:\|^check:" $(LOG)/2_2_floorplan.log

$(BUILD)/2_floorplan.odb: $(BUILD)/pdn.hash
	STAGE_INPUT=$(BUILD)/2_2_floorplan.odb STAGE_OUTPUT=$@ $(OPENROAD) flow/scripts/pdn.tcl > $(LOG)/2_3_pdn.log 2>&1 \
		|| { tail -20 $(LOG)/2_3_pdn.log; exit 1; }
	@grep "^check:" $(LOG)/2_3_pdn.log

$(BUILD)/3_place.odb: $(BUILD)/place.hash
	STAGE_INPUT=$(BUILD)/2_floorplan.odb STAGE_OUTPUT=$@ $(OPENROAD) flow/scripts/place.tcl > $(LOG)/3_place.log 2>&1 \
		|| { tail -20 $(LOG)/3_place.log; exit 1; }
	@grep "^timing:\|^cells:\|^density:\|^congestion:\|^check:\|^constraints:" $(LOG)/3_place.log

$(BUILD)/3_place.png: $(BUILD)/image.hash
	klayout -zz -rd boxes_file=$(BUILD)/reports/3_place_boxes.txt -rd out_file=$@ -r flow/scripts/image.py

clean:
	rm -rf $(BUILD)

FORCE:
