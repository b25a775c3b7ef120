# Release 1.2: perceptron-only fallback, a metal-only ECO of both revisions

# Sources of the change
# The RTL and testbench of release 1.1 stay in rtl/ and tb/, because the
# released layouts are rebuilt from them. The change is a patch that make
# applies to a copy.
FALLBACK_PATCH := eco/fallback.patch
FALLBACK_SOURCE := build/fallback_source
FALLBACK_DESIGN := $(FALLBACK_SOURCE)/design.json
FALLBACK_RTL = $(shell jq -r '.files[]' $(FALLBACK_DESIGN))

.PHONY: fallback-source fallback-synth
fallback-source: $(FALLBACK_DESIGN)
fallback-synth: $(SHIP)/synth.v

$(FALLBACK_DESIGN): $(FALLBACK_PATCH) design.json $(RTL) $(shell jq -r '.bench.files[]' design.json)
	rm -rf $(FALLBACK_SOURCE)
	mkdir -p $(FALLBACK_SOURCE)
	cp -r rtl tb $(FALLBACK_SOURCE)/
	cp design.json $(FALLBACK_SOURCE)/
	patch -s -p1 -d $(FALLBACK_SOURCE) < $(FALLBACK_PATCH)
	jq --arg folder $(FALLBACK_SOURCE) '.files |= map($$folder + "/" + .) | .bench.files |= map($$folder + "/" + .) | .model = $$folder + "/" + .model' \
		$@ > $@.new
	mv $@.new $@
	@echo "fallback: $(FALLBACK_PATCH) applied to a copy in $(FALLBACK_SOURCE)"

# Synthesis of the changed RTL, the reference of the equivalence check
$(SHIP)/synth.hash: $(FALLBACK_DESIGN) FORCE
	@mkdir -p $(SHIP)/logs
	$(call hash_inputs,fallback synth,$(FALLBACK_RTL) flow/scripts/synth.tcl flow/scripts/abc.script flow/lib/platform.tcl $(SETUP),TABLES=$(TABLES))

$(SHIP)/synth.v: $(SHIP)/synth.hash
	FLOW_BUILD=$(SHIP) RTL_FILES="$(FALLBACK_RTL)" SYNTH_NETLIST=$@ yosys -c flow/scripts/synth.tcl > $(SHIP)/logs/synth.log 2>&1 \
		|| { tail -20 $(SHIP)/logs/synth.log; exit 1; }
	@grep "^synth:" $(SHIP)/logs/synth.log

# Released layouts
# The ECO starts from release 1.1's final layout of each revision, which the
# stages above rebuild from the committed flow. Its placement must give the
# checksums of release 1.1, or the flow stops here.
BASE_SUMS := eco/base.sha256

# Arguments: final DEF, revision letter
define check_base
	component_sum=`sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(1) | sha256sum | cut -d' ' -f1`; \
	whole_sum=`sha256sum < $(1) | cut -d' ' -f1`; \
	grep -q "^$$component_sum $(2) components$$" $(BASE_SUMS) \
		|| { echo "fallback: the COMPONENTS of $(1) ($$component_sum) differ from release 1.1's revision $(2)"; exit 1; }; \
	grep -q "^$$whole_sum $(2) def$$" $(BASE_SUMS) \
		|| { echo "fallback: $(1) ($$whole_sum) differs from release 1.1's revision $(2)"; exit 1; }; \
	echo "fallback: $(1) is release 1.1's revision $(2) ($$component_sum)"
endef

$(SHIP)/base.ok: $(BUILD)/final.odb $(BASE_SUMS)
	@mkdir -p $(SHIP)/logs
	@$(call check_base,$(BUILD)/final.def,A)
	touch $@

$(SHIP_B)/base.ok: $(BUILD_B)/final.odb $(BASE_SUMS)
	@mkdir -p $(SHIP_B)/logs
	@$(call check_base,$(BUILD_B)/final.def,B)
	touch $@

# The ECO
# The edit stage makes the change from spares, times the new paths on
# placement estimates and saves the edit with the changed nets unrouted. The
# route stage routes them in the block among the other nets' wires, and the
# final stage extracts, times and writes the views. Each stops on a miss.
ECO_STAGES := flow/scripts/metal_eco_edit.tcl flow/scripts/metal_eco_route.tcl flow/scripts/metal_eco_final.tcl \
	flow/lib/metal_eco.tcl flow/lib/icg_liberty.tcl flow/lib/spares.tcl flow/predictor/fallback.tcl $(LIBRARY) $(REPORTS)

# The detailed router can stop on a pin without access (DRT-1231) of a net
# that the change did not touch. The route stage is then run again with that
# net routed among the changed ones, for a few rounds.
ECO_ROUNDS := 4

# Arguments: output folder, base folder, settings, constraints
define run_metal_eco
	@rm -f $(1)/eco_access_pins.txt $(1)/eco_routed $(1)/logs/eco_route*.log
	@export FLOW_SETUP=$(3) FLOW_BUILD=$(1) ECO_NAME=fallback ECO_CHANGE=flow/predictor/fallback.tcl \
		ECO_FUNCTION=apply_perceptron_fallback STAGE_INPUT=$(2)/final.odb BASE_SPEF=$(2)/final.spef; \
	$(OPENROAD) flow/scripts/metal_eco_edit.tcl > $(1)/logs/eco_edit.log 2>&1 \
		|| { tail -20 $(1)/logs/eco_edit.log; exit 1; }; \
	for round in `seq $(ECO_ROUNDS)`; do \
		if $(OPENROAD) flow/scripts/metal_eco_route.tcl > $(1)/logs/eco_route_$$round.log 2>&1; then \
			touch $(1)/eco_routed; \
			break; \
		fi; \
		pins=`sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(1)/logs/eco_route_$$round.log`; \
		test -n "$$pins" || { tail -20 $(1)/logs/eco_route_$$round.log; exit 1; }; \
		echo "fallback: round $$round stopped on pins without access: $$pins; their nets are routed again"; \
		printf "%s\n" "$$pins" >> $(1)/eco_access_pins.txt; \
	done; \
	test -f $(1)/eco_routed || { echo "fallback: no route in $(ECO_ROUNDS) rounds"; exit 1; }; \
	$(OPENROAD) flow/scripts/metal_eco_final.tcl > $(1)/logs/eco_final.log 2>&1 \
		|| { tail -20 $(1)/logs/eco_final.log; exit 1; }
	@grep -h "^fallback:\|^timing:" $(1)/logs/eco_edit.log $(1)/logs/eco_route_*.log
	@grep "^fallback:\|^timing:\|^endpoints:\|^slew:\|^check:" $(1)/logs/eco_final.log
endef

$(SHIP)/eco.hash: $(SHIP)/base.ok FORCE
	$(call hash_inputs,fallback,$(BUILD)/final.odb $(BUILD)/final.spef $(ECO_STAGES) $(SETUP) constraints/func.sdc,)

$(SHIP)/final.odb: $(SHIP)/eco.hash
	$(call run_metal_eco,$(SHIP),$(BUILD),$(SETUP))

$(SHIP_B)/eco.hash: $(SHIP_B)/base.ok FORCE
	$(call hash_inputs,fallback-b,$(BUILD_B)/final.odb $(BUILD_B)/final.spef $(ECO_STAGES) $(SETUP_B) $(SETUP) constraints/func_b.sdc,)

$(SHIP_B)/final.odb: $(SHIP_B)/eco.hash
	$(call run_metal_eco,$(SHIP_B),$(BUILD_B),$(SETUP_B))

$(SHIP)/final.def $(SHIP)/final.v $(SHIP)/final.spef: $(SHIP)/final.odb ;
$(SHIP_B)/final.def $(SHIP_B)/final.v $(SHIP_B)/final.spef: $(SHIP_B)/final.odb ;

$(SHIP)/final.gds: $(SHIP)/final.odb
	$(call stream_gds,$(SHIP),$(SHIP)/logs)

$(SHIP_B)/final.gds: $(SHIP_B)/final.odb
	$(call stream_gds,$(SHIP_B),$(SHIP_B)/logs)

.PHONY: fallback fallback-b image-fallback
fallback: $(SHIP)/final.gds
fallback-b: $(SHIP_B)/final.gds

# Picture of A's change: the used spares in cyan, and a red line from each
# changed net's driver to each of its loads (B's is image-b)
image-fallback: $(SHIP)/final.png

$(SHIP)/final.png: $(SHIP)/final.odb
	klayout -zz -rd boxes_file=$(SHIP)/reports/final_boxes.txt -rd out_file=$@ -r flow/scripts/image.py

# Checks of the change
.PHONY: check-base check-spares-used check-masks check-masks-b

# The checksum gate, on a copy of A's released DEF with one cell moved
check-base: $(SHIP)/base.ok
	@mkdir -p $(SHIP_LOG)
	python3 tests/cases/base_fault.py $(BUILD)/final.def $(SHIP)/base_fault.def > $(SHIP_LOG)/base_fault_copy.log
	! ( $(call check_base,$(SHIP)/base_fault.def,A) ) > $(SHIP_LOG)/base_fault.log 2>&1
	grep -q "COMPONENTS of $(SHIP)/base_fault.def .* differ from release 1.1's revision A" $(SHIP_LOG)/base_fault.log
	@echo "check-base: a copy of the released DEF with one cell moved stops the flow"

# Used spares on copies of A's released database
# The legal copy and its list must pass with the reach reported. The faulted
# copy, the faulted list, a missing list and a run without the placed
# database must fail, each on its own items.
SPARES_USED := $(SHIP)/spares_used
check-spares-used: $(BUILD)/final.odb
	DB=$< USED_COPIES=$(SPARES_USED) $(OPENROAD) tests/cases/spares_fault.tcl > $(SHIP_LOG)/spares_used_copy.log 2>&1 \
		|| { tail -20 $(SHIP_LOG)/spares_used_copy.log; exit 1; }
	DB=$(SPARES_USED)/used_legal.odb PLACED_DB=$(BUILD)/3_place.odb USED_SPARES=$(SPARES_USED)/used_legal.txt \
		$(OPENROAD) scripts/check_spares.tcl > $(SHIP_LOG)/spares_used_legal.log 2>&1 || { cat $(SHIP_LOG)/spares_used_legal.log; exit 1; }
	@grep "^check_spares: \(used\|reach\)" $(SHIP_LOG)/spares_used_legal.log
	grep -q "^check_spares: used *pass 2 named.* 2 used" $(SHIP_LOG)/spares_used_legal.log
	test `grep -c "^check_spares: reach    [a-z0-9]* *[0-9.]* um at" $(SHIP_LOG)/spares_used_legal.log` -eq 10
	! DB=$(SPARES_USED)/used_fault.odb PLACED_DB=$(BUILD)/3_place.odb USED_SPARES=$(SPARES_USED)/used_fault.txt \
		$(OPENROAD) scripts/check_spares.tcl > $(SHIP_LOG)/spares_used_fault.log 2>&1
	tail -n 1 $(SHIP_LOG)/spares_used_fault.log | grep -q "^check_spares: FAIL groups, fixed, tied, unused, frozen$$"
	for pattern in "groups *FAIL.*spare_35_inv" "fixed *FAIL.*spare_33_inv (LOCKED)" "tied *FAIL.*spare_30_buf/A" \
		"tied *FAIL.*spare_32_nor2/B" "unused *FAIL.*spare_30_buf/Y" "unused *FAIL.*spare_31_tie/L" "frozen *FAIL.*spare_34_buf"; do \
		grep -q "^check_spares: $$pattern" $(SHIP_LOG)/spares_used_fault.log || { echo "check-spares-used: no $$pattern"; exit 1; }; \
	done
	! DB=$(SPARES_USED)/used_legal.odb PLACED_DB=$(BUILD)/3_place.odb USED_SPARES=$(SPARES_USED)/list_fault.txt \
		$(OPENROAD) scripts/check_spares.tcl > $(SHIP_LOG)/spares_list_fault.log 2>&1
	tail -n 1 $(SHIP_LOG)/spares_list_fault.log | grep -q "^check_spares: FAIL used$$"
	for pattern in "1 missing from the database" "1 named twice (spare_20_inv)" "1 no spare" \
		"1 still unused (spare_40_xor2)" "1 unread (line 8)"; do \
		grep -q "^check_spares: used *FAIL.*$$pattern" $(SHIP_LOG)/spares_list_fault.log || { echo "check-spares-used: no $$pattern"; exit 1; }; \
	done
	! DB=$(SPARES_USED)/used_legal.odb PLACED_DB=$(BUILD)/3_place.odb USED_SPARES=$(SPARES_USED)/no_such_list.txt \
		$(OPENROAD) scripts/check_spares.tcl > $(SHIP_LOG)/spares_list_missing.log 2>&1
	grep -q "^check_spares: used *FAIL cannot read" $(SHIP_LOG)/spares_list_missing.log
	! DB=$(SPARES_USED)/used_legal.odb USED_SPARES=$(SPARES_USED)/used_legal.txt \
		$(OPENROAD) scripts/check_spares.tcl > $(SHIP_LOG)/spares_used_unplaced.log 2>&1
	tail -n 1 $(SHIP_LOG)/spares_used_unplaced.log | grep -q "^check_spares: FAIL frozen$$"
	@echo "check-spares-used: the legal copy passes with the reach of the unused spares reported, the faulted copy fails groups, fixed, tied, unused and frozen, the faulted list fails used, and a missing list or placed database fails"

# Masks of the change
# No layer below M1 may differ between release 1.1's GDS and release 1.2's.
# Faulted copies of the released GDS exercise the
# script: a moved cell, a redrawn cell, a moved macro, a moved placement
# blockage and broken inputs must fail, and a moved M3 wire must pass.
PYTHON_EXE ?= python3
COMPARE_MASKS := $(PYTHON_EXE) scripts/compare_masks.py
MASKS_BASE := $(BUILD)/final.gds
MASKS_NEW := $(SHIP)/final.gds
MASKS_FAULT := $(SHIP)/masks_fault

# Arguments: released GDS, changed GDS, log folder
define compare_masks
	@mkdir -p $(3)
	$(COMPARE_MASKS) $(1) $(2) $(DESIGN) --table $(3)/compare_masks.csv > $(3)/compare_masks.log 2>&1 \
		|| { grep "^compare_masks: layers that differ\|^compare_masks: FAIL" $(3)/compare_masks.log; exit 1; }
	@tail -n 2 $(3)/compare_masks.log
endef

check-masks: $(MASKS_BASE) $(MASKS_NEW)
	$(call compare_masks,$<,$(MASKS_NEW),$(SHIP_LOG))
	$(PYTHON_EXE) tests/cases/masks_fault.py $< $(DESIGN) $(MASKS_FAULT) > $(SHIP_LOG)/masks_fault_copy.log
	$(COMPARE_MASKS) $< $< $(DESIGN) > $(SHIP_LOG)/masks_self.log 2>&1
	grep -q "^compare_masks: layers that differ: none$$" $(SHIP_LOG)/masks_self.log
	$(COMPARE_MASKS) $< $(MASKS_FAULT)/wire_moved.gds $(DESIGN) > $(SHIP_LOG)/masks_wire_moved.log 2>&1
	grep -q "^compare_masks: layers that differ: M3 30/0$$" $(SHIP_LOG)/masks_wire_moved.log
	! $(COMPARE_MASKS) $< $(MASKS_FAULT)/cell_moved.gds $(DESIGN) > $(SHIP_LOG)/masks_cell_moved.log 2>&1
	grep -q "^compare_masks: FAIL layers below M1 differ: well drawing 1/0, .*Gate drawing 7/0, .*Active drawing 11/0, .*V0 drawing 18/0, .*BOUNDARY drawing 100/0$$" \
		$(SHIP_LOG)/masks_cell_moved.log
	! $(COMPARE_MASKS) $< $(MASKS_FAULT)/cell_redrawn.gds $(DESIGN) > $(SHIP_LOG)/masks_cell_redrawn.log 2>&1
	grep -q "^compare_masks: FAIL layers below M1 differ: Gate drawing 7/0$$" $(SHIP_LOG)/masks_cell_redrawn.log
	! $(COMPARE_MASKS) $< $(MASKS_FAULT)/macro_moved.gds $(DESIGN) > $(SHIP_LOG)/masks_macro_moved.log 2>&1
	grep -q "^compare_masks: FAIL placements of blank cells changed: fakeregfile_" $(SHIP_LOG)/masks_macro_moved.log
	! $(COMPARE_MASKS) $< $(MASKS_FAULT)/blockage_moved.gds $(DESIGN) > $(SHIP_LOG)/masks_blockage_moved.log 2>&1
	grep -q "^compare_masks: FAIL layers outside the kit's layer properties differ: 31/0$$" $(SHIP_LOG)/masks_blockage_moved.log
	! $(COMPARE_MASKS) $< $(MASKS_FAULT)/no_top.gds $(DESIGN) > $(SHIP_LOG)/masks_no_top.log 2>&1
	grep -q "^compare_masks: FAIL no cell $(DESIGN) in " $(SHIP_LOG)/masks_no_top.log
	! $(COMPARE_MASKS) $< $(MASKS_FAULT)/dbu.gds $(DESIGN) > $(SHIP_LOG)/masks_dbu.log 2>&1
	grep -q "^compare_masks: FAIL database units differ" $(SHIP_LOG)/masks_dbu.log
	! $(COMPARE_MASKS) $< $(MASKS_FAULT)/truncated.gds $(DESIGN) > $(SHIP_LOG)/masks_truncated.log 2>&1
	grep -q "^compare_masks: FAIL cannot read " $(SHIP_LOG)/masks_truncated.log
	! $(COMPARE_MASKS) $< $(MASKS_FAULT)/missing.gds $(DESIGN) > $(SHIP_LOG)/masks_missing.log 2>&1
	grep -q "^compare_masks: FAIL missing file " $(SHIP_LOG)/masks_missing.log
	! $(COMPARE_MASKS) $< $< $(DESIGN) --layers $(MASKS_FAULT)/unparsed.lyp > $(SHIP_LOG)/masks_unparsed.log 2>&1
	grep -q "^compare_masks: FAIL unparsed layer source 'M1 drawing'" $(SHIP_LOG)/masks_unparsed.log
	! $(COMPARE_MASKS) $< $< $(DESIGN) --layers $(MASKS_FAULT)/no_m1.lyp > $(SHIP_LOG)/masks_no_m1.log 2>&1
	grep -q "^compare_masks: FAIL no M1 or V0 in layer properties" $(SHIP_LOG)/masks_no_m1.log
	! $(COMPARE_MASKS) $< $< $(DESIGN) --layers $(MASKS_FAULT)/missing.lyp > $(SHIP_LOG)/masks_missing_lyp.log 2>&1
	grep -q "^compare_masks: FAIL cannot read layer properties" $(SHIP_LOG)/masks_missing_lyp.log
	! env -u FLOW_HOME $(COMPARE_MASKS) $< $< $(DESIGN) > $(SHIP_LOG)/masks_no_flow_home.log 2>&1
	grep -q "^compare_masks: FAIL FLOW_HOME is not set" $(SHIP_LOG)/masks_no_flow_home.log
	@echo "check-masks: the released GDS passes against itself and with a moved M3 wire, and fails with a moved cell, a redrawn cell, a moved macro, a moved blockage, no top cell, other units, a cut stream, no file and spoilt layer properties"

# Revision B's masks, against its own release 1.1 GDS. A's faulted copies
# exercise the same script.
check-masks-b: $(BUILD_B)/final.gds $(SHIP_B)/final.gds
	$(call compare_masks,$<,$(SHIP_B)/final.gds,$(SHIP_LOG_B))
