# Predictor implementation flow

DESIGN := predictor
BUILD := build/$(DESIGN)
SHIP := build/$(DESIGN)_fallback
SHIP_LOG := $(SHIP)/logs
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
.PHONY: check-model check-sdc check-sdc-signoff paths check-spares check-spares-final image-final all synth scan floorplan pdn place cts grt route eco final gds views image check-clock check-vt check-disturbed check-scan check-reset check-views checks signoff flow-ci check-floorplan early ci clean FORCE
all: place image

synth: $(BUILD)/synth.v
scan: $(BUILD)/2_1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
image: $(BUILD)/3_place.png
image-final: $(BUILD)/final.png

# The CI flow stops after placement, whose checks fail the run on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply.
flow-ci: place

# Floorplan and scan targets, on the real database and on a faulted copy
# that must fail the check
check-floorplan: $(BUILD)/3_place.odb
	FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl
	PLACED_DB=$< FAULT_DB=$(BUILD)/fault.odb FLOORPLAN_DB=$(BUILD)/2_floorplan.odb \
		FAULT_FLOORPLAN_DB=$(BUILD)/fault_floorplan.odb $(OPENROAD) tests/cases/floorplan_fault.tcl > $(LOG)/fault.log 2>&1
	! FLOORPLAN_DB=$(BUILD)/fault_floorplan.odb PLACED_DB=$(BUILD)/fault.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOG)/fault_check.log 2>&1
	for item in utilization pins keepout macro_row scan_chains; do grep -q "$$item *FAIL" $(LOG)/fault_check.log || exit 1; done
	@echo "check-floorplan: the faulted copy fails utilization, pins, keepout, macro_row and scan_chains"

# Spare cells on the placed database, and the stage's load check, each on a
# faulted copy that must fail
check-spares: $(BUILD)/3_place.odb
	DB=$< $(OPENROAD) scripts/check_spares.tcl > $(LOG)/check_spares.log 2>&1 || { cat $(LOG)/check_spares.log; exit 1; }
	@grep "^check_spares:" $(LOG)/check_spares.log
	DB=$< FAULT_DB=$(BUILD)/spares_fault.odb $(OPENROAD) tests/cases/spares_fault.tcl > $(LOG)/spares_fault_copy.log 2>&1
	! DB=$(BUILD)/spares_fault.odb PLACED_DB=$< $(OPENROAD) scripts/check_spares.tcl > $(LOG)/spares_fault.log 2>&1
	for item in groups tied unused reach frozen; do grep -q "$$item *FAIL" $(LOG)/spares_fault.log || exit 1; done
	! DB=$< $(OPENROAD) tests/cases/loads_fault.tcl > $(LOG)/loads_fault.log 2>&1
	grep -q "check: 1 cells drive no load: loads_fault_buffer" $(LOG)/loads_fault.log
	@echo "check-spares: the faulted copy fails groups, tied, unused, reach and frozen, and an unloaded buffer fails the load check"

# Spare cells on the final database, unchanged since placement but for the
# spares that the ECO lists as used. The reach of the spares left is a figure.
check-spares-final: $(SHIP)/final.odb
	DB=$< PLACED_DB=$(BUILD)/3_place.odb USED_SPARES=$(SHIP)/spares_used.txt $(OPENROAD) scripts/check_spares.tcl > $(SHIP_LOG)/check_spares_final.log 2>&1 \
		|| { cat $(SHIP_LOG)/check_spares_final.log; exit 1; }
	@grep "^check_spares:" $(SHIP_LOG)/check_spares_final.log

# Constraints and taps at sign-off, on the placed database
early: $(BUILD)/3_place.odb fallback-source
	signoff run signoff/$(DESIGN).toml --early $<

# Own checks on the final database
# Each check also runs on a faulted copy that it must fail. The extraction of
# the final stage serves every corner, because the kit has one set of
# extraction rules.
FINAL_SPEF := SPEF_SLOW=$(SHIP)/final.spef SPEF_FAST=$(SHIP)/final.spef SPEF_TYPICAL=$(SHIP)/final.spef

check-clock: $(SHIP)/final.odb
	DB=$< $(FINAL_SPEF) $(OPENROAD) scripts/clock_skew.tcl
	DB=$< FAULT_DB=$(SHIP)/clock_skew_fault.odb $(OPENROAD) tests/cases/clock_skew_fault.tcl > $(SHIP_LOG)/clock_skew_fault_copy.log 2>&1
	! DB=$(SHIP)/clock_skew_fault.odb $(OPENROAD) scripts/clock_skew.tcl > $(SHIP_LOG)/clock_skew_fault.log 2>&1
	grep -q "skew *FAIL" $(SHIP_LOG)/clock_skew_fault.log
	! DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/clock_skew.tcl > $(SHIP_LOG)/clock_skew_ideal.log 2>&1
	grep -q "no clock tree on core_clk" $(SHIP_LOG)/clock_skew_ideal.log
	@echo "check-clock: the faulted copy fails skew and the placed database fails for want of a tree"

check-vt: $(SHIP)/final.odb
	DB=$< $(OPENROAD) scripts/vt_share.tcl
	DB=$< FAULT_DB=$(SHIP)/vt_share_fault.odb $(OPENROAD) tests/cases/vt_share_fault.tcl > $(SHIP_LOG)/vt_share_fault_copy.log 2>&1
	! DB=$(SHIP)/vt_share_fault.odb $(OPENROAD) scripts/vt_share.tcl > $(SHIP_LOG)/vt_share_fault.log 2>&1
	grep -q "vt_share: FAIL SLVT" $(SHIP_LOG)/vt_share_fault.log
	@echo "check-vt: the faulted copy fails the SLVT share"

# The disturbed-cell count is revision B's. Until its database exists, the
# check runs on a legal and a faulted copy of revision A.
check-disturbed: $(SHIP)/final.odb
	DB=$< FAULT_DB=$(SHIP)/disturbed_fault.odb $(OPENROAD) tests/cases/disturbed_fault.tcl > $(SHIP_LOG)/disturbed_fault_copy.log 2>&1
	DB=$< LEGAL_DB=$(SHIP)/disturbed_legal.odb $(OPENROAD) tests/cases/disturbed_fault.tcl > $(SHIP_LOG)/disturbed_legal_copy.log 2>&1
	BASE_DB=$< ECO_DB=$(SHIP)/disturbed_legal.odb $(OPENROAD) scripts/disturbed.tcl
	! BASE_DB=$< ECO_DB=$(SHIP)/disturbed_fault.odb $(OPENROAD) scripts/disturbed.tcl > $(SHIP_LOG)/disturbed_fault.log 2>&1
	for item in share flops_added clock_cells macros flop_moves; do grep -q "$$item *FAIL" $(SHIP_LOG)/disturbed_fault.log || exit 1; done
	@echo "check-disturbed: the faulted copy fails share, flops_added, clock_cells, macros and flop_moves"

# Hand-off views
# Each corner's timing model is written in a session of its own, and each
# mode's constraints are written from the timer as plain SDC.
VIEW_CORNERS := slow fast typical
# Arguments: build folder, log folder, constraint files of the functional and
# the shift mode
define write_views
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_FOLDER=$(1)/views STAGE_INPUT=$< USED_SPARES=$(1)/spares_used.txt \
			$(OPENROAD) flow/scripts/views.tcl > $(2)/7_views_$$corner.log 2>&1 || { tail -20 $(2)/7_views_$$corner.log; exit 1; }; \
		grep "^views:" $(2)/7_views_$$corner.log; \
	done; \
	python3 flow/scripts/model_area.py $(1)/views/$(DESIGN).lef \
		$(foreach corner,$(VIEW_CORNERS),$(1)/views/$(DESIGN)_$(corner).lib) || exit 1; \
	for pair in func:$(word 1,$(3)) shift:$(word 2,$(3)); do \
		mode=$${pair%%:*}; \
		VIEW_MODE=$$mode MODE_SDC=$${pair#*:} VIEW_FOLDER=$(1)/views STAGE_INPUT=$< \
			$(OPENROAD) flow/scripts/handoff_sdc.tcl > $(2)/7_sdc_$$mode.log 2>&1 || { tail -20 $(2)/7_sdc_$$mode.log; exit 1; }; \
		grep "^handoff_sdc:" $(2)/7_sdc_$$mode.log; \
	done
	cp $(1)/final.v $(1)/final.spef $(1)/final.gds $(1)/views/
endef

views: $(SHIP)/final.odb $(SHIP)/final.gds
	$(call write_views,$(SHIP),$(SHIP_LOG),constraints/func.sdc constraints/shift.sdc)

# Time the timing models against the flat block, and a faulted model
check-model: views
	VIEW_FOLDER=$(SHIP)/views COMPARE_FOLDER=$(SHIP)/model_compare $(OPENROAD) scripts/model_compare.tcl \
		> $(SHIP_LOG)/model_compare.log 2>&1 || { grep "^model_compare: .*FAIL\|^model_compare: beyond" $(SHIP_LOG)/model_compare.log; exit 1; }
	@tail -n 1 $(SHIP_LOG)/model_compare.log
	python3 tests/cases/model_fault.py $(SHIP)/views $(SHIP)/model_fault > $(SHIP_LOG)/model_fault_copy.log
	! MODEL_CORNERS=slow VIEW_FOLDER=$(SHIP)/model_fault COMPARE_FOLDER=$(SHIP)/model_fault_compare \
		$(OPENROAD) scripts/model_compare.tcl > $(SHIP_LOG)/model_fault.log 2>&1
	awk '$$2 == "slow" && $$3 == "setup" && $$6 == "FAIL" && (($$5 == "request_valid" && $$12 > 40) || \
		($$5 == "response_valid" && $$12 < -400)) {found++} END {exit found != 2}' $(SHIP_LOG)/model_fault.log
	@echo "check-model: the faulted model fails request_valid's setup and response_valid's edge"

# Hand-off constraints
# Each mode's hand-off SDC must hold SDC commands only and give the worst
# setup and hold slack of the project's constraints within 1 ps at SS and FF.
SDC_CORNERS := slow:SS fast:FF
# Arguments: build folder, log folder, log name, variables for the read-back ($$tag is the sign-off's corner)
define read_back_sdc
	for pair in $(SDC_CORNERS); do corner=$${pair%%:*}; tag=$${pair#*:}; for mode in func shift; do \
		VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_FOLDER=$(1)/views $(4) $(OPENROAD) scripts/sdc_readback.tcl \
			> $(2)/$(3)_$${mode}_$$corner.log 2>&1 || { grep "^sdc_readback:" $(2)/$(3)_$${mode}_$$corner.log; exit 1; }; \
		tail -n 1 $(2)/$(3)_$${mode}_$$corner.log; \
	done; done
endef

check-sdc: views
	python3 scripts/check_sdc.py $(SHIP)/views/func.sdc $(SHIP)/views/shift.sdc
	! python3 scripts/check_sdc.py constraints/func.sdc > $(SHIP_LOG)/check_sdc_project.log
	grep -q "source is no SDC command" $(SHIP_LOG)/check_sdc_project.log
	$(call read_back_sdc,$(SHIP),$(SHIP_LOG),sdc_readback,)
	python3 tests/cases/sdc_fault.py $(SHIP)/views $(SHIP)/sdc_fault > $(SHIP_LOG)/sdc_fault_copy.log
	! python3 scripts/check_sdc.py $(SHIP)/sdc_fault/shift.sdc > $(SHIP_LOG)/sdc_fault_check.log
	grep -q "source is no SDC command" $(SHIP_LOG)/sdc_fault_check.log
	! VIEW_CORNER=slow VIEW_MODE=func VIEW_FOLDER=$(SHIP)/sdc_fault $(OPENROAD) scripts/sdc_readback.tcl > $(SHIP_LOG)/sdc_fault_readback.log 2>&1
	tail -n 1 $(SHIP_LOG)/sdc_fault_readback.log | grep -q "^sdc_readback: FAIL constraints, macros, ports (func at slow)$$"
	@echo "check-sdc: constraints/func.sdc and the faulted shift.sdc are not SDC, and the faulted func.sdc fails constraints, macros and ports"

# Against the sign-off's worst slacks, after a sign-off run of the same database
SIGNOFF_OUT := build/signoff/$(DESIGN)
check-sdc-signoff: views
	$(call read_back_sdc,$(SHIP),$(SHIP_LOG),sdc_signoff,SPEF=$(SIGNOFF_OUT)/parasitics/$$tag.spef SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json SIGNOFF_DB=$(SHIP)/final.odb)
	python3 tests/cases/sdc_fault.py $(SHIP)/views $(SHIP)/sdc_fault $(SIGNOFF_OUT)/report.json > $(SHIP_LOG)/sdc_fault_copy.log
	! SIGNOFF_REPORT=$(SHIP)/sdc_fault/report.json SIGNOFF_DB=$(SHIP)/final.odb VIEW_CORNER=slow VIEW_MODE=func \
		VIEW_FOLDER=$(SHIP)/views $(OPENROAD) scripts/sdc_readback.tcl > $(SHIP_LOG)/sdc_fault_signoff.log 2>&1
	tail -n 1 $(SHIP_LOG)/sdc_fault_signoff.log | grep -q "^sdc_readback: FAIL signoff (func at slow)$$"
	@echo "check-sdc-signoff: each mode's hand-off SDC gives the sign-off's worst slacks within 1 ps, and a report moved by 2 ps fails"

# Read the hand-off views back into OpenROAD and KLayout, and a faulted copy
# that must fail
check-views: views
	VIEW_FOLDER=$(SHIP)/views $(OPENROAD) scripts/read_views.tcl > $(SHIP_LOG)/read_views.log 2>&1 || { grep "^read_" $(SHIP_LOG)/read_views.log; exit 1; }
	@grep "^read_" $(SHIP_LOG)/read_views.log
	python3 tests/cases/views_fault.py $(SHIP)/views $(SHIP)/views_fault > $(SHIP_LOG)/views_fault_copy.log
	! VIEW_FOLDER=$(SHIP)/views_fault $(OPENROAD) scripts/read_views.tcl > $(SHIP_LOG)/views_fault.log 2>&1
	tail -n 1 $(SHIP_LOG)/views_fault.log | grep -q "^read_views: FAIL corners, lef, sdc$$"
	@echo "check-views: the faulted copy fails corners, lef and sdc"

# Worst setup path at the slow corner and worst hold path at the fast one, in
# each mode, on the extracted final database
# Arguments: build folder, log folder, constraint setup file, report stage name
define report_paths
	for mode in func shift; do \
		TIMING_MODE=$$mode FLOW_SETUP=$(3) FLOW_BUILD=$(1) PATH_STAGE=$(4) STAGE_INPUT=$(1)/final.odb \
			$(OPENROAD) flow/scripts/paths.tcl > $(2)/paths_$$mode.log 2>&1 || { tail -20 $(2)/paths_$$mode.log; exit 1; }; \
		grep "^paths:" $(2)/paths_$$mode.log; \
	done
endef

paths: $(SHIP)/final.odb
	$(call report_paths,$(SHIP),$(SHIP_LOG),$(SETUP),final)

# Scan shift through every chain and the four-state reset simulation, on the
# final netlist. The chains are those that placement stitched.
CHAIN_LIST := $(BUILD)/reports/3_place_scan_chains.txt

check-scan: $(SHIP)/final.odb
	NETLIST_DB=$< CHAIN_LIST=$(CHAIN_LIST) $(OPENROAD) scripts/scan_shift.tcl
	NETLIST_DB=$< CHAIN_LIST=$(CHAIN_LIST) FAULT_DB=$(SHIP)/scan_fault.odb \
		$(OPENROAD) tests/cases/scan_shift_fault.tcl > $(SHIP_LOG)/scan_fault.log 2>&1
	! NETLIST_DB=$(SHIP)/scan_fault.odb CHAIN_LIST=$(CHAIN_LIST) NETSIM_DIR=$(SHIP)/netsim/scan_fault \
		$(OPENROAD) scripts/scan_shift.tcl > $(SHIP_LOG)/scan_fault_check.log 2>&1
	tail -n 1 $(SHIP_LOG)/scan_fault_check.log | grep -q "^scan_shift: FAIL wrong bits out of chain 3, chain 5$$"
	! NETLIST_DB=$< CHAIN_LIST=$(SHIP)/no_such_list.txt $(OPENROAD) scripts/scan_shift.tcl > $(SHIP_LOG)/scan_missing.log 2>&1
	tail -n 1 $(SHIP_LOG)/scan_missing.log | grep -q "^scan_shift: FAIL missing file"
	@echo "check-scan: the faulted copy fails chains 3 and 5, and a missing chain list fails"

check-reset: $(SHIP)/final.odb
	NETLIST_DB=$< $(OPENROAD) scripts/reset_xprop.tcl
	NETLIST_DB=$< FAULT_DB=$(SHIP)/reset_fault.odb $(OPENROAD) tests/cases/reset_xprop_fault.tcl > $(SHIP_LOG)/reset_fault.log 2>&1
	! NETLIST_DB=$(SHIP)/reset_fault.odb NETSIM_DIR=$(SHIP)/netsim/reset_fault \
		$(OPENROAD) scripts/reset_xprop.tcl > $(SHIP_LOG)/reset_fault_check.log 2>&1
	tail -n 1 $(SHIP_LOG)/reset_fault_check.log | grep -q "^reset_xprop: FAIL unknown after the reset: .*resolve_ready"
	@echo "check-reset: the copy without a core reset leaves resolve_ready unknown"

checks: check-floorplan check-spares check-base check-spares-final check-spares-used check-masks check-clock check-vt check-disturbed check-scan check-reset check-views check-sdc check-model

# Full sign-off
# From a clean checkout this rebuilds release 1.1's layout of revision A to
# the GDS, checks it against the released checksums, makes the ECO of
# release 1.2 on it, runs the own checks and then the whole sign-off, and
# records its figures. Revision B follows in the same way.
signoff: $(SHIP)/synth.v $(SHIP)/final.gds views checks
	signoff run signoff/$(DESIGN).toml --record
	$(MAKE) check-sdc-signoff
	$(MAKE) signoff-b

# Continuous integration
ci: flow-ci check-floorplan check-spares fallback-source early
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
	@echo "ci: passed the flow through placement, the floorplan and spare checks, early sign-off and the function checks with coverage"
	@echo "ci: 5 passed, 0 failed"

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
	$(call hash_inputs,pdn,$< flow/scripts/pdn.tcl flow/$(DESIGN)/pdn.tcl $(LIBRARY) $(SETUP),)

$(BUILD)/place.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call hash_inputs,place,$< $(BUILD)/1_synth_sources.txt flow/scripts/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(LIBRARY) $(REPORTS) $(SETUP) constraints/func.sdc,)

$(BUILD)/cts.hash: $(BUILD)/3_place.odb FORCE
	$(call hash_inputs,cts,$< flow/scripts/cts.tcl flow/lib/clock.tcl flow/$(DESIGN)/clock.tcl $(LIBRARY) $(REPORTS) $(SETUP) constraints/func.sdc,)

$(BUILD)/grt.hash: $(BUILD)/4_cts.odb FORCE
	$(call hash_inputs,grt,$< flow/scripts/grt.tcl $(LIBRARY) $(REPORTS) $(SETUP) constraints/func.sdc,)

$(BUILD)/route.hash: $(BUILD)/5_1_grt.odb FORCE
	$(call hash_inputs,route,$< flow/scripts/route.tcl $(LIBRARY) $(REPORTS) $(SETUP) constraints/func.sdc,)

$(BUILD)/eco.hash: $(BUILD)/5_2_route.odb FORCE
	$(call hash_inputs,eco,$< flow/scripts/eco.tcl flow/lib/eco.tcl flow/$(DESIGN)/eco.tcl $(LIBRARY) $(REPORTS) $(SETUP) constraints/func.sdc,)

$(BUILD)/final.hash: $(BUILD)/5_3_eco.odb FORCE
	$(call hash_inputs,final,$< flow/scripts/final.tcl $(LIBRARY) $(REPORTS) $(SETUP) constraints/func.sdc,)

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

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	STAGE_INPUT=$(BUILD)/3_place.odb STAGE_OUTPUT=$@ $(OPENROAD) flow/scripts/cts.tcl > $(LOG)/4_cts.log 2>&1 \
		|| { tail -20 $(LOG)/4_cts.log; exit 1; }
	@grep "^timing:\|^clock:\|^check:\|^constraints:" $(LOG)/4_cts.log

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.hash
	STAGE_INPUT=$(BUILD)/4_cts.odb STAGE_OUTPUT=$@ $(OPENROAD) flow/scripts/grt.tcl > $(LOG)/5_1_grt.log 2>&1 \
		|| { tail -20 $(LOG)/5_1_grt.log; exit 1; }
	@grep "^timing:\|^check:\|^constraints:" $(LOG)/5_1_grt.log

$(BUILD)/5_2_route.odb: $(BUILD)/route.hash
	STAGE_INPUT=$(BUILD)/5_1_grt.odb STAGE_OUTPUT=$@ $(OPENROAD) flow/scripts/route.tcl > $(LOG)/5_2_route.log 2>&1 \
		|| { tail -20 $(LOG)/5_2_route.log; exit 1; }
	@grep "^timing:\|^check:\|^constraints:" $(LOG)/5_2_route.log

$(BUILD)/5_3_eco_choices.odb: $(BUILD)/eco.hash
	STAGE_INPUT=$(BUILD)/5_2_route.odb STAGE_OUTPUT=$@ $(OPENROAD) flow/scripts/eco.tcl > $(LOG)/5_3_eco.log 2>&1 \
		|| { tail -20 $(LOG)/5_3_eco.log; exit 1; }
	@grep "^timing:\|^check:\|^constraints:\|^eco:\|^slew:" $(LOG)/5_3_eco.log

# The ECO decides on its own extraction, which drops the router's patches
# from what its session writes, so its cell choices are copied onto the
# routed database in a session of their own.
$(BUILD)/apply.hash: $(BUILD)/5_3_eco_choices.odb FORCE
	$(call hash_inputs,apply,$< $(BUILD)/5_2_route.odb flow/scripts/eco_apply.tcl $(LIBRARY) $(SETUP),)

$(BUILD)/5_3_eco.odb: $(BUILD)/apply.hash
	ECO_CHOICES=$(BUILD)/5_3_eco_choices.odb STAGE_INPUT=$(BUILD)/5_2_route.odb STAGE_OUTPUT=$@ \
		$(OPENROAD) flow/scripts/eco_apply.tcl > $(LOG)/5_3_eco_apply.log 2>&1 || { tail -20 $(LOG)/5_3_eco_apply.log; exit 1; }
	@grep "^eco_apply:\|^check:" $(LOG)/5_3_eco_apply.log

$(BUILD)/final.odb: $(BUILD)/final.hash
	STAGE_INPUT=$(BUILD)/5_3_eco.odb STAGE_OUTPUT=$@ $(OPENROAD) flow/scripts/final.tcl > $(LOG)/6_final.log 2>&1 \
		|| { tail -20 $(LOG)/6_final.log; exit 1; }
	@grep "^timing:\|^check:\|^constraints:" $(LOG)/6_final.log

# Stream out the GDS
# KLayout reads the DEF through a run-time copy of the platform's technology
# file that points at the kit's LEFs, and merges the kit's cell layouts. The
# SRAM macros have no layout in the kit, so their cells stay empty.
CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds

# Arguments: build folder with final.def, log folder
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --reference-dir $(1) \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(1)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/6_gds.log 2>&1 || { tail -20 $(2)/6_gds.log; exit 1; }
	@grep "ERROR\|All LEF cells\|ignored" $(2)/6_gds.log | sort | uniq -c
endef

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(call stream_gds,$(BUILD),$(LOG))

$(BUILD)/final.png: $(BUILD)/final.odb
	klayout -zz -rd boxes_file=$(BUILD)/reports/final_boxes.txt -rd out_file=$@ -r flow/scripts/image.py

$(BUILD)/3_place.png: $(BUILD)/image.hash
	klayout -zz -rd boxes_file=$(BUILD)/reports/3_place_boxes.txt -rd out_file=$@ -r flow/scripts/image.py

clean:
	rm -rf $(BUILD)

FORCE:

include flow/revision_b.mk
include flow/fallback.mk
