# SETTINGS
BUILD := build/flow
RTL := $(sort $(wildcard rtl/*.v))
STAGE_DEPS := flow/settings.tcl

include tools/tools.mk

.PHONY: synth floorplan place picture check-floorplan check-floorplan-bad equivalence clean-flow

# Runs a layout stage and keeps its log; on a failure the end of the log is shown.
define run_stage
	@mkdir -p $(BUILD)
	$(RUN_LAYOUT) $(1) > $(BUILD)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(2).log; exit 1; }
endef

# SYNTHESIS
synth: $(BUILD)/synth/abaya_bf.v

$(BUILD)/synth/abaya_bf.v: $(RTL) constraints/func.sdc tools/synth.tcl $(STAGE_DEPS)
	@mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	@cat $(BUILD)/synth/units.txt

# FLOORPLAN
floorplan: $(BUILD)/3_pdn.odb

$(BUILD)/1_floorplan.odb: $(BUILD)/synth/abaya_bf.v flow/floorplan.tcl $(STAGE_DEPS)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)
	@grep ^FLOORPLAN $(BUILD)/1_floorplan.log

$(BUILD)/2_scan_swap.odb: $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(STAGE_DEPS)
	$(call run_stage,flow/scan_swap.tcl,2_scan_swap)

$(BUILD)/3_pdn.odb: $(BUILD)/2_scan_swap.odb flow/pdn.tcl $(STAGE_DEPS)
	$(call run_stage,flow/pdn.tcl,3_pdn)

# PLACEMENT
place: $(BUILD)/reports/place_timing.txt

$(BUILD)/4_global_place.odb: $(BUILD)/3_pdn.odb flow/global_place.tcl constraints/func.sdc $(STAGE_DEPS)
	$(call run_stage,flow/global_place.tcl,4_global_place)

$(BUILD)/5_scan_stitch.odb: $(BUILD)/4_global_place.odb flow/scan_stitch.tcl $(STAGE_DEPS)
	$(call run_stage,flow/scan_stitch.tcl,5_scan_stitch)
	@grep ^SCAN $(BUILD)/5_scan_stitch.log

$(BUILD)/6_detail_place.odb: $(BUILD)/5_scan_stitch.odb flow/detail_place.tcl constraints/func.sdc $(STAGE_DEPS)
	$(call run_stage,flow/detail_place.tcl,6_detail_place)

$(BUILD)/reports/place_timing.txt: $(BUILD)/6_detail_place.odb flow/report_place.tcl constraints/func.sdc $(STAGE_DEPS)
	$(call run_stage,flow/report_place.tcl,report_place)
	@cat $(BUILD)/reports/place_timing.txt

# PICTURE
picture: doc/layout_placed.png

doc/layout_placed.png: $(BUILD)/6_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/6_detail_place.def PICTURE_PNG=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

# CHECKS
check-floorplan: $(BUILD)/6_detail_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/6_detail_place.def

# The case turns ring 4 to face the pad ring; the check must refuse it.
check-floorplan-bad: $(BUILD)/6_detail_place.odb
	sed -f tests/cases/ring_4_flipped.sed $(BUILD)/6_detail_place.def > $(BUILD)/ring_4_flipped.def
	! python3 scripts/check_floorplan.py $(BUILD)/ring_4_flipped.def

equivalence: $(BUILD)/6_detail_place.odb
	$(PROVE_EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/6_detail_place.v $(RTL)

clean-flow:
	rm -rf $(BUILD)
