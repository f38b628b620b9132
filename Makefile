# SETTINGS
BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)
RTL := $(sort $(wildcard rtl/*.v))
STAGE_DEPS := flow/settings.tcl
SDC := constraints/func.sdc constraints/shift.sdc

include tools/tools.mk

.PHONY: synth floorplan place spares cts route eco final gds handoff picture check-floorplan check-floorplan-bad equivalence clean-flow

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

# SPARE CELLS AND CLOCK TREE
spares: $(BUILD)/7_spares.odb
cts: $(BUILD)/8_cts.odb

$(BUILD)/7_spares.odb: $(BUILD)/6_detail_place.odb flow/spares.tcl $(STAGE_DEPS)
	$(call run_stage,flow/spares.tcl,7_spares)
	@grep ^SPARES $(BUILD)/7_spares.log

$(BUILD)/8_cts.odb: $(BUILD)/7_spares.odb flow/cts.tcl $(SDC) $(STAGE_DEPS)
	$(call run_stage,flow/cts.tcl,8_cts)
	@grep -E '^(SRAM|TIMING|LIMITS)' $(BUILD)/8_cts.log

# ROUTING
route: $(BUILD)/10_detail_route.odb
eco: $(BUILD)/11_eco.odb

$(BUILD)/9_global_route.odb: $(BUILD)/8_cts.odb flow/global_route.tcl $(SDC) $(STAGE_DEPS)
	$(call run_stage,flow/global_route.tcl,9_global_route)
	@grep -E '^(TIMING|LIMITS)' $(BUILD)/9_global_route.log

$(BUILD)/10_detail_route.odb: $(BUILD)/9_global_route.odb flow/detail_route.tcl $(SDC) $(STAGE_DEPS)
	$(call run_stage,flow/detail_route.tcl,10_detail_route)
	@grep -E '^(TIMING|LIMITS)' $(BUILD)/10_detail_route.log

$(BUILD)/11_eco.odb: $(BUILD)/10_detail_route.odb flow/eco.tcl $(SDC) $(STAGE_DEPS)
	$(call run_stage,flow/eco.tcl,11_eco)
	@grep -E '^(ECO|TIMING 11_eco |LIMITS 11_eco )' $(BUILD)/11_eco.log

# DECAP, FILL AND FINAL VIEWS
final: $(BUILD)/final/abaya_bf.def

$(BUILD)/12_fill.odb: $(BUILD)/11_eco.odb flow/fill.tcl $(STAGE_DEPS)
	$(call run_stage,flow/fill.tcl,12_fill)
	@grep ^DECAP $(BUILD)/12_fill.log

$(BUILD)/final/abaya_bf.def: $(BUILD)/12_fill.odb flow/final.tcl $(SDC) $(STAGE_DEPS)
	$(call run_stage,flow/final.tcl,13_final)
	@grep -E '^(TIMING|LIMITS)|check_drc|ANT-000' $(BUILD)/13_final.log

# GDS
# The GDS holds the kit's layouts of cells, pads, SRAMs and the bond pad, then the kit's seal ring at the
# die's edge, then density fill in the top cell.
gds: $(BUILD)/final/abaya_bf.gds

setting = $(shell echo 'source flow/settings.tcl; puts [join [set $(1)]]' | tclsh)
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FINAL := $(BUILD)/final

$(FINAL)/abaya_bf.gds: $(FINAL)/abaya_bf.def flow/stream.py flow/density_fill.py $(STAGE_DEPS)
	$(KLAYOUT_KIT) -r $(call setting,kit_scripts)/bondpad.py -rd diameter=70.0 -rd shape=square \
		-rd output=$(abspath $(FINAL))/bondpad_70x70.gds > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	klayout -zz -r flow/stream.py -rd def_file=$< -rd map_file=$(call setting,layer_map) \
		-rd lef_files="$(call setting,tech_lef) $(call setting,cell_lef) $(call setting,pad_lefs) $(call setting,sram_lefs)" \
		-rd gds_files="$(call setting,cell_gds) $(call setting,sram_gds)" -rd bond_pad=$(FINAL)/bondpad_70x70.gds \
		-rd output=$(FINAL)/abaya_bf.streamed.gds >> $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	side=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $<); \
	$(KLAYOUT_KIT) -r $(call setting,kit_scripts)/sealring.py -rd width=$$side -rd height=$$side \
		-rd input=$(abspath $(FINAL))/abaya_bf.streamed.gds -rd output=$(abspath $(FINAL))/abaya_bf.sealed.gds \
		>> $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	klayout -zz -r flow/density_fill.py -rd input=$(FINAL)/abaya_bf.sealed.gds -rd output=$(FINAL)/abaya_bf.filled.gds \
		-rd seal_offset=$(call setting,seal_offset) -rd threads=$(call setting,route_threads) >> $(FINAL)/gds.log 2>&1 \
		|| { tail -20 $(FINAL)/gds.log; exit 1; }
	mv $(FINAL)/abaya_bf.filled.gds $@
	@grep -E '^(STREAM|FILL)' $(FINAL)/gds.log

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own.
HANDOFF := build/handoff
CORNERS := slow typ fast

handoff: $(FINAL)/abaya_bf.gds
	@mkdir -p $(HANDOFF)
	for corner in $(CORNERS); do \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	done
	cp $(FINAL)/abaya_bf.gds $(FINAL)/abaya_bf.v $(FINAL)/abaya_bf.def $(SDC) $(HANDOFF)/
	@ls $(HANDOFF)

# PICTURE
picture: doc/layout_placed.png doc/layout_final.png

doc/layout_placed.png: $(BUILD)/6_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/6_detail_place.def PICTURE_PNG=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

doc/layout_final.png: $(FINAL)/abaya_bf.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture_final.log 2>&1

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
