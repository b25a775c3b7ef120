# Revision B, by ECO on revision A's routed database

BUILD_B := build/$(DESIGN)_b
SHIP_B := build/$(DESIGN)_b_fallback
SHIP_LOG_B := $(SHIP_B)/logs
SETUP_B := flow/$(DESIGN)/eco_b.tcl
LOG_B := $(BUILD_B)/logs
A_FINAL ?= $(BUILD)/final.odb
A_CHAIN_LIST ?= $(CHAIN_LIST)
A_SYNTH ?= $(BUILD)/synth.v
B_SPEF := SPEF_SLOW=$(SHIP_B)/final.spef SPEF_FAST=$(SHIP_B)/final.spef SPEF_TYPICAL=$(SHIP_B)/final.spef

.PHONY: eco-b gds-b views-b timing-b checks-b signoff-b check-disturbed-b check-clock-b check-scan-b check-reset-b \
	check-views-b check-vt-b check-spares-b paths-b check-sdc-b check-sdc-signoff-b check-model-b image-b
eco-b: $(BUILD_B)/final.odb $(BUILD_B)/synth.v
gds-b: $(BUILD_B)/final.gds

$(BUILD_B)/eco_b.hash: $(A_FINAL) FORCE
	@mkdir -p $(LOG_B)
	$(call hash_inputs,eco-b,$< $(basename $<).spef flow/scripts/eco_b.tcl flow/lib/eco.tcl flow/lib/split.tcl $(SETUP_B) flow/$(DESIGN)/eco.tcl $(LIBRARY) $(REPORTS) $(SETUP) constraints/func_b.sdc,)

# The ECO routes the block into eco_b_routed.odb, and then chooses its cells
# on its own extraction, which drops the router's patches from what that
# session writes. Its choices are copied onto the routed database in a
# session of their own, and the final stage of revision A writes the views.
$(BUILD_B)/eco_b_choices.odb: $(BUILD_B)/eco_b.hash
	FLOW_SETUP=$(SETUP_B) FLOW_BUILD=$(BUILD_B) STAGE_INPUT=$(A_FINAL) STAGE_OUTPUT=$@ \
		$(OPENROAD) flow/scripts/eco_b.tcl > $(LOG_B)/eco_b.log 2>&1 || { tail -20 $(LOG_B)/eco_b.log; exit 1; }
	@grep "^timing:\|^check:\|^constraints:\|^eco_b:\|^slew:\|^cells:" $(LOG_B)/eco_b.log

$(BUILD_B)/apply.hash: $(BUILD_B)/eco_b_choices.odb FORCE
	$(call hash_inputs,apply-b,$< $(BUILD_B)/eco_b_routed.odb flow/scripts/eco_apply.tcl $(LIBRARY) $(SETUP_B) $(SETUP),)

$(BUILD_B)/eco_b.odb: $(BUILD_B)/apply.hash
	FLOW_SETUP=$(SETUP_B) FLOW_BUILD=$(BUILD_B) ECO_CHOICES=$(BUILD_B)/eco_b_choices.odb \
		STAGE_INPUT=$(BUILD_B)/eco_b_routed.odb STAGE_OUTPUT=$@ \
		$(OPENROAD) flow/scripts/eco_apply.tcl > $(LOG_B)/eco_b_apply.log 2>&1 || { tail -20 $(LOG_B)/eco_b_apply.log; exit 1; }
	@grep "^eco_apply:\|^check:" $(LOG_B)/eco_b_apply.log

$(BUILD_B)/final.hash: $(BUILD_B)/eco_b.odb FORCE
	$(call hash_inputs,final-b,$< flow/scripts/final.tcl $(LIBRARY) $(REPORTS) $(SETUP_B) $(SETUP) constraints/func_b.sdc,)

$(BUILD_B)/final.odb: $(BUILD_B)/final.hash
	FLOW_SETUP=$(SETUP_B) FLOW_BUILD=$(BUILD_B) STAGE_INPUT=$(BUILD_B)/eco_b.odb STAGE_OUTPUT=$@ \
		$(OPENROAD) flow/scripts/final.tcl > $(LOG_B)/final.log 2>&1 || { tail -20 $(LOG_B)/final.log; exit 1; }
	@grep "^timing:\|^check:\|^constraints:" $(LOG_B)/final.log

$(BUILD_B)/final.def $(BUILD_B)/final.v $(BUILD_B)/final.spef: $(BUILD_B)/final.odb ;

# The RTL is A's, so equivalence is proved against A's synthesized netlist
$(BUILD_B)/synth.v: $(A_SYNTH)
	@mkdir -p $(BUILD_B)
	cp $< $@

$(BUILD_B)/final.gds: $(BUILD_B)/final.odb
	$(call stream_gds,$(BUILD_B),$(LOG_B))

# Layout picture of B, from the boxes that its final stage wrote
image-b: $(SHIP_B)/final.png
$(SHIP_B)/final.png: $(SHIP_B)/final.odb
	klayout -zz -rd boxes_file=$(SHIP_B)/reports/final_boxes.txt -rd out_file=$@ -r flow/scripts/image.py

views-b: $(SHIP_B)/final.odb $(SHIP_B)/final.gds
	export FLOW_SETUP=$(SETUP_B); $(call write_views,$(SHIP_B),$(SHIP_LOG_B),constraints/func_b.sdc constraints/shift_b.sdc)

# Timing models of B against B's flat block; A's faulted model exercises the
# same script
check-model-b: views-b
	FLOW_SETUP=$(SETUP_B) VIEW_FOLDER=$(SHIP_B)/views COMPARE_FOLDER=$(SHIP_B)/model_compare $(OPENROAD) scripts/model_compare.tcl \
		> $(SHIP_LOG_B)/model_compare.log 2>&1 || { grep "^model_compare: .*FAIL\|^model_compare: beyond" $(SHIP_LOG_B)/model_compare.log; exit 1; }
	@tail -n 1 $(SHIP_LOG_B)/model_compare.log

# Hand-off constraints of B, read back as A's are; A's faulted copies
# exercise the same scripts
check-sdc-b: views-b
	python3 scripts/check_sdc.py $(SHIP_B)/views/func.sdc $(SHIP_B)/views/shift.sdc
	export FLOW_SETUP=$(SETUP_B); $(call read_back_sdc,$(SHIP_B),$(SHIP_LOG_B),sdc_readback,)

check-sdc-signoff-b: views-b
	export FLOW_SETUP=$(SETUP_B); $(call read_back_sdc,$(SHIP_B),$(SHIP_LOG_B),sdc_signoff,SPEF=build/signoff/$(DESIGN)_b/parasitics/$$tag.spef SIGNOFF_REPORT=build/signoff/$(DESIGN)_b/report.json SIGNOFF_DB=$(SHIP_B)/final.odb)

# Timing of both modes on the extracted parasitics
timing-b: $(SHIP_B)/final.odb
	for mode in func shift; do \
		TIMING_MODE=$$mode FLOW_SETUP=$(SETUP_B) FLOW_BUILD=$(BUILD_B) STAGE_INPUT=$< $(OPENROAD) flow/scripts/timing_b.tcl \
			> $(SHIP_LOG_B)/timing_$$mode.log 2>&1 || { tail -20 $(SHIP_LOG_B)/timing_$$mode.log; exit 1; }; \
		grep "^timing:" $(SHIP_LOG_B)/timing_$$mode.log; \
	done

paths-b: $(SHIP_B)/final.odb
	$(call report_paths,$(SHIP_B),$(SHIP_LOG_B),$(SETUP_B),final_b)

# Own checks against revision A
# The disturbed count is taken against A's database of the same release.
# It covers the share of changed instances, added flops, clock cells, macros
# and flop moves. The clock, scan, reset and threshold voltage checks run
# unchanged on B's database. Their faulted inputs are exercised by the
# checks of revision A, since none of the scripts changed for B.
check-disturbed-b: $(SHIP_B)/final.odb $(SHIP)/final.odb
	BASE_DB=$(SHIP)/final.odb ECO_DB=$< $(OPENROAD) scripts/disturbed.tcl > $(SHIP_LOG_B)/disturbed.log 2>&1 \
		|| { cat $(SHIP_LOG_B)/disturbed.log; exit 1; }
	grep "^disturbed:" $(SHIP_LOG_B)/disturbed.log

check-clock-b: $(SHIP_B)/final.odb
	FLOW_SETUP=$(SETUP_B) DB=$< $(B_SPEF) $(OPENROAD) scripts/clock_skew.tcl > $(SHIP_LOG_B)/clock_skew.log 2>&1 \
		|| { cat $(SHIP_LOG_B)/clock_skew.log; exit 1; }
	grep "^clock_skew: .*\(pass\|FAIL\|PASS\)" $(SHIP_LOG_B)/clock_skew.log

check-scan-b: $(SHIP_B)/final.odb
	NETLIST_DB=$< CHAIN_LIST=$(A_CHAIN_LIST) NETSIM_DIR=$(SHIP_B)/netsim/scan_shift \
		$(OPENROAD) scripts/scan_shift.tcl > $(SHIP_LOG_B)/scan_shift.log 2>&1 || { tail -20 $(SHIP_LOG_B)/scan_shift.log; exit 1; }
	tail -n 1 $(SHIP_LOG_B)/scan_shift.log

check-reset-b: $(SHIP_B)/final.odb
	NETLIST_DB=$< NETSIM_DIR=$(SHIP_B)/netsim/reset_xprop \
		$(OPENROAD) scripts/reset_xprop.tcl > $(SHIP_LOG_B)/reset_xprop.log 2>&1 || { tail -20 $(SHIP_LOG_B)/reset_xprop.log; exit 1; }
	tail -n 1 $(SHIP_LOG_B)/reset_xprop.log

# The hand-off views of B are read back as A's are; the faulted copy of A's
# views exercises the same script.
check-views-b: views-b
	FLOW_SETUP=$(SETUP_B) VIEW_FOLDER=$(SHIP_B)/views $(OPENROAD) scripts/read_views.tcl > $(SHIP_LOG_B)/read_views.log 2>&1 \
		|| { grep "^read_" $(SHIP_LOG_B)/read_views.log; exit 1; }
	@grep "^read_" $(SHIP_LOG_B)/read_views.log

check-vt-b: $(SHIP_B)/final.odb
	DB=$< $(OPENROAD) scripts/vt_share.tcl > $(SHIP_LOG_B)/vt_share.log 2>&1 || { grep "^vt_share" $(SHIP_LOG_B)/vt_share.log; exit 1; }
	grep "^vt_share: PASS" $(SHIP_LOG_B)/vt_share.log

# The spares of A's placement must stand unchanged in B, but for those that
# B's ECO lists as used
check-spares-b: $(SHIP_B)/final.odb
	DB=$< PLACED_DB=$(BUILD)/3_place.odb USED_SPARES=$(SHIP_B)/spares_used.txt $(OPENROAD) scripts/check_spares.tcl > $(SHIP_LOG_B)/check_spares.log 2>&1 \
		|| { cat $(SHIP_LOG_B)/check_spares.log; exit 1; }
	@grep "^check_spares:" $(SHIP_LOG_B)/check_spares.log

checks-b: check-spares-b check-masks-b check-sdc-b check-model-b check-disturbed-b check-clock-b check-scan-b check-reset-b check-views-b check-vt-b

# Full sign-off of revision B
signoff-b: $(SHIP)/synth.v $(SHIP_B)/final.gds views-b checks-b
	signoff run signoff/$(DESIGN)_b.toml --record
	$(MAKE) check-sdc-signoff-b
