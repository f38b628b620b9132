# SETTINGS
BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)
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

# TESTBENCH
# The kit's cell and pad models do not compile in Verilator, so tb/kit_cells.sv stands in for them here;
# sign-off brings its own models of kit cells.
TB_RUNS := workload peak ring bist gain resets restart
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_SRAMS := $(foreach size,512x16 512x32 512x64,$(SRAM_VERILOG)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

build/tb/obj/Vabaya_bf_tb: tb/abaya_bf_tb.sv tb/kit_cells.sv $(RTL)
	@mkdir -p build/tb
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY \
		+define+FUNCTIONAL --top-module abaya_bf_tb -Mdir build/tb/obj -j 4 \
		tb/abaya_bf_tb.sv tb/kit_cells.sv $(RTL) $(TB_SRAMS) > build/tb/build.log 2>&1 || { tail -30 build/tb/build.log; exit 1; }

bench: build/tb/obj/Vabaya_bf_tb
	@fail=0; for run in $(TB_RUNS); do \
		build/tb/obj/Vabaya_bf_tb +test=$$run +period_ns=8.695 > build/tb/$$run.log 2>&1; \
		echo "$$run: $$(grep '^BENCH' build/tb/$$run.log | tail -1)"; \
		grep -q '^BENCH PASS' build/tb/$$run.log || fail=1; \
	done; exit $$fail

# MODEL
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

.PHONY: bench cases model-test

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

.PHONY: ci
