# SETTINGS
BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)
RTL := $(sort $(wildcard rtl/*.v))
STAGE_DEPS := flow/settings.tcl
SDC := constraints/func.sdc constraints/shift.sdc

include tools/tools.mk

.PHONY: synth floorplan place spares cts route power-recovery eco final gds handoff picture check-floorplan \
	check-floorplan-bad equivalence equivalence-rtl equivalence-rtl-bad clean-flow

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
	@grep -E '^(GATES|LEAVES|SRAM|CLOCK|TIMING|LIMITS)' $(BUILD)/8_cts.log

# ROUTING
route: $(BUILD)/10_detail_route.odb
power-recovery: $(BUILD)/10_power_recovery.odb
eco: $(BUILD)/11_eco.odb

$(BUILD)/9_global_route.odb: $(BUILD)/8_cts.odb flow/global_route.tcl $(SDC) $(STAGE_DEPS)
	$(call run_stage,flow/global_route.tcl,9_global_route)
	@grep -E '^(TIMING|LIMITS)' $(BUILD)/9_global_route.log

$(BUILD)/10_detail_route.odb: $(BUILD)/9_global_route.odb flow/detail_route.tcl $(SDC) $(STAGE_DEPS)
	$(call run_stage,flow/detail_route.tcl,10_detail_route)
	@grep -E '^(TIMING|LIMITS)' $(BUILD)/10_detail_route.log

$(BUILD)/10_power_recovery.odb: $(BUILD)/10_detail_route.odb flow/power_recovery.tcl scripts/fill_parasitics.py \
		flow/fill_capacitance.txt $(SDC) $(STAGE_DEPS)
	$(call run_stage,flow/power_recovery.tcl,10_power_recovery)
	@grep -E '^(POWER|TIMING|LIMITS)' $(BUILD)/10_power_recovery.log

$(BUILD)/11_eco.odb: $(BUILD)/10_power_recovery.odb flow/eco.tcl $(SDC) $(STAGE_DEPS)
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
# The GDS holds the kit's layouts of cells, pads, SRAMs and the flow platform's bond pad, then the kit's seal ring at the
# die's edge, then density fill in the top cell.
gds: $(BUILD)/final/abaya_bf.gds

setting = $(shell echo 'source flow/settings.tcl; puts [join [set $(1)]]' | tclsh)
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FINAL := $(BUILD)/final

$(FINAL)/abaya_bf.gds: $(FINAL)/abaya_bf.def flow/stream.py flow/density_fill.py $(STAGE_DEPS)
	klayout -zz -r flow/stream.py -rd def_file=$< -rd map_file=$(call setting,layer_map) \
		-rd lef_files="$(call setting,tech_lef) $(call setting,cell_lef) $(call setting,pad_lefs) $(call setting,sram_lefs)" \
		-rd gds_files="$(call setting,cell_gds) $(call setting,sram_gds)" -rd bond_pad=$(call setting,bond_pad_gds) \
		-rd bond_pad_output=$(FINAL)/bondpad_70x70.gds \
		-rd output=$(FINAL)/abaya_bf.streamed.gds > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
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
# Each corner's timing view is written in a session of its own, from sign-off's extraction of that corner.
# Sign-off reads the layout that signoff/abaya_bf.toml names, which is build/flow's.
HANDOFF ?= build/handoff
HANDOFF_CONFIG ?= signoff/abaya_bf.toml
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_FUNC_SDC ?= constraints/func.sdc
CORNERS := slow typ fast
SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

handoff: $(HANDOFF_FINAL)/abaya_bf.gds
	@mkdir -p $(HANDOFF)
	signoff run $(HANDOFF_CONFIG) --only parasitics --out $(HANDOFF)/signoff -j 2 > $(HANDOFF)/parasitics.log 2>&1 \
		|| { tail -20 $(HANDOFF)/parasitics.log; exit 1; }
	for pair in $(SIGNOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/signoff/parasitics/$${pair#*:}.spef HANDOFF_DIR=$(HANDOFF) \
			$(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	done
	cp $(HANDOFF_FINAL)/abaya_bf.gds $(HANDOFF_FINAL)/abaya_bf.v $(HANDOFF_FINAL)/abaya_bf.def constraints/shift.sdc $(HANDOFF)/
	cat $(HANDOFF_FUNC_SDC) > $(HANDOFF)/func.sdc
	@ls $(HANDOFF)

# HAND-OFF READ-BACK
# Each corner is read back in two sessions: the flat netlist with the cell views and the corner's SPEF,
# then the LEF abstract and the block's Liberty view in a board wrapper, which compares the two.
HANDOFF_CHECK ?= build/handoff_check
readback = for side in flat view; do \
	READBACK_CORNER=$(2) READBACK_SIDE=$$side READBACK_VIEWS=$(1) READBACK_DIR=$(3) $(RUN_LAYOUT) flow/handoff_readback.tcl \
		> $(3)/$(2)_$$side.log 2>&1; status=$$?; \
	grep "^READBACK" $(3)/$(2)_$$side.log; \
	[ $$status -eq 0 ] || { grep -q "^READBACK \(FAIL\|MISSING\)" $(3)/$(2)_$$side.log || tail -5 $(3)/$(2)_$$side.log; exit 1; }; \
	done

.PHONY: handoff-check handoff-check-bad

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@for corner in $(CORNERS); do \
		( $(call readback,$(HANDOFF),$${corner},$(HANDOFF_CHECK)) ) || exit 1; \
	done

# The case scales the late clock-to-output tables of adc_gain[0] in the slow view by 1.1, which the read-back
# must refuse.
handoff-check-bad: CHECKS := $(HANDOFF_CHECK)
handoff-check-bad:
	@mkdir -p $(HANDOFF_CHECK)/arc_scaled/views
	@for view in $(HANDOFF)/*; do ln -sf $$(realpath $$view) $(HANDOFF_CHECK)/arc_scaled/views/; done
	rm -f $(HANDOFF_CHECK)/arc_scaled/views/abaya_bf_slow.lib
	awk -f tests/cases/checks/liberty_arc_scaled.awk $(HANDOFF)/abaya_bf_slow.lib > $(HANDOFF_CHECK)/arc_scaled/views/abaya_bf_slow.lib
	$(call expect_failure,sh -c '$(call readback,$(HANDOFF_CHECK)/arc_scaled/views,slow,$(HANDOFF_CHECK)/arc_scaled)',arc_scaled,READBACK FAIL slow adc_out adc_gain.0. max)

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

# RTL AGAINST RELEASE 3.2
# The reference is release 3.2's RTL, the last one signed off, taken from the repository's history, so
# a shallow checkout cannot run the proof.
RELEASE_3_2 := 3b613ff
EQUIVALENCE_RTL := build/equivalence_rtl
ADDED_REGISTERS := tests/cases/equivalence/added_registers.txt
REMOVED_REGISTERS := tests/cases/equivalence/removed_registers.txt
CHANGED_REGISTERS := tests/cases/equivalence/changed_registers.txt
REGISTER_LISTS := $(ADDED_REGISTERS) $(REMOVED_REGISTERS) $(CHANGED_REGISTERS)

# The folder is named by the commit, so a reference from an earlier target is never reused.
GOLDEN_RTL := $(EQUIVALENCE_RTL)/golden_$(RELEASE_3_2)/rtl

$(GOLDEN_RTL):
	mkdir -p $(@D)
	git archive -o $(@D)/rtl.tar $(RELEASE_3_2) rtl
	tar -xf $(@D)/rtl.tar -C $(@D)

equivalence-rtl: $(GOLDEN_RTL) $(RTL)
	$(PROVE_EQUIVALENCE_RTL) $(EQUIVALENCE_RTL)/proof $< rtl $(REGISTER_LISTS)

# The case ties the enable of the peak value gate high, so the bank loads in every cycle.
equivalence-rtl-bad: CHECKS := $(EQUIVALENCE_RTL)/bad
equivalence-rtl-bad: $(GOLDEN_RTL) $(RTL)
	rm -rf $(CHECKS)/rtl
	mkdir -p $(CHECKS)
	cp -r rtl $(CHECKS)/rtl
	sed -i -f tests/cases/equivalence/value_enable_high.sed $(CHECKS)/rtl/peak_entry.v
	@! cmp -s rtl/peak_entry.v $(CHECKS)/rtl/peak_entry.v || { echo "value_enable_high: no value gate to tie high"; exit 1; }
	$(call expect_failure,$(PROVE_EQUIVALENCE_RTL) $(CHECKS)/proof $< $(CHECKS)/rtl $(REGISTER_LISTS),value_enable_high,FAIL changed: .*value differs from the reference and is not listed)

clean-flow:
	rm -rf $(BUILD)

# TESTBENCH
# The kit's cell and pad models do not compile in Verilator, so tb/kit_cells.sv stands in for them here;
# sign-off brings its own models of kit cells.
TB_RUNS := workload peak ring bist gain resets restart irq

# Runs that sign-off's list leaves out, because its gate-level runs repeat every listed run many times.
# They run on the RTL here and in CI.
TB_LONG_RUNS := lap lap_passed
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_SRAMS := $(foreach size,512x16 512x32 512x64,$(SRAM_VERILOG)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

build/tb/obj/Vabaya_bf_tb: tb/abaya_bf_tb.sv tb/kit_cells.sv $(RTL)
	@mkdir -p build/tb
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY \
		+define+FUNCTIONAL --top-module abaya_bf_tb -Mdir build/tb/obj -j 4 \
		tb/abaya_bf_tb.sv tb/kit_cells.sv $(RTL) $(TB_SRAMS) > build/tb/build.log 2>&1 || { tail -30 build/tb/build.log; exit 1; }

bench: build/tb/obj/Vabaya_bf_tb
	@fail=0; for run in $(TB_RUNS) $(TB_LONG_RUNS); do \
		build/tb/obj/Vabaya_bf_tb +test=$$run +period_ns=8.695 > build/tb/$$run.log 2>&1; \
		echo "$$run: $$(grep '^BENCH' build/tb/$$run.log | tail -1)"; \
		grep -q '^BENCH PASS' build/tb/$$run.log || fail=1; \
	done; exit $$fail

bench-long: build/tb/obj/Vabaya_bf_tb
	@fail=0; for run in $(TB_LONG_RUNS); do \
		build/tb/obj/Vabaya_bf_tb +test=$$run +period_ns=8.695 > build/tb/$$run.log 2>&1; \
		echo "$$run: $$(grep '^BENCH' build/tb/$$run.log | tail -1)"; \
		grep -q '^BENCH PASS' build/tb/$$run.log || fail=1; \
	done; exit $$fail

# MODEL
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

.PHONY: bench bench-long cases model-test

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

.PHONY: ci

# OWN CHECKS
# Targets that sign-off does not measure, each on the final layout or netlist unless named otherwise.
# The final netlist is written with the final DEF, so targets on the netlist wait for the DEF.
CHECKS := build/checks
FINAL_DEF ?= $(BUILD)/final/abaya_bf.def
FINAL_NETLIST ?= $(BUILD)/final/abaya_bf.v
FINAL_GDS ?= $(BUILD)/final/abaya_bf.gds
SPARES_DEF ?= $(BUILD)/7_spares.def
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CHECK_LEFS := $(addprefix --lef ,$(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_PLATFORM)/lef/sg13g2_io.lef $(CHECK_PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach size,512x16 512x32 512x64,$(SRAM_LEF_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef))
CHECK_LAYOUT := python3 scripts/check_layout.py $(CHECK_LEFS)

.PHONY: checks checks-bad check-scan-shift check-reset-x check-reset-x-netlist check-utilization check-spares \
	check-decap check-tm2 check-scan-shift-bad check-reset-x-bad check-utilization-bad check-spares-bad \
	check-decap-bad check-tm2-bad check-bist-netlist check-bist-netlist-bad

checks: check-scan-shift check-reset-x check-reset-x-netlist check-utilization check-spares check-decap check-tm2 \
	check-bist-netlist check-fill-timing ir-shift timing-report power-breakdown gating-report equivalence-rtl timed-runs

checks-bad: check-scan-shift-bad check-reset-x-bad check-utilization-bad check-spares-bad check-decap-bad check-tm2-bad \
	check-bist-netlist-bad check-fill-timing-bad ir-shift-bad timing-report-bad gating-report-bad equivalence-rtl-bad \
	timed-runs-bad

# A check given a bad input must fail, and with the miss that the input was made for.
define expect_failure
	@mkdir -p $(CHECKS)
	@! $(1) > $(CHECKS)/$(2).log 2>&1 || { cat $(CHECKS)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; }
	@grep -q '$(3)' $(CHECKS)/$(2).log || { cat $(CHECKS)/$(2).log; echo "$(2): the check failed without '$(3)'"; exit 1; }
	@echo "$(2): refused as expected: $$(grep -m 1 '$(3)' $(CHECKS)/$(2).log)"
endef

check-scan-shift: $(FINAL_DEF) tb/scan_shift_tb.sv
	python3 scripts/check_scan_shift.py --simulator "$(SCAN_SHIFT_SIMULATOR)" --log $(CHECKS)/scan_shift.log \
		$(FINAL_NETLIST) $(SCAN_CHAINS)

# The case ties the scan input of one ring node flop low, which cuts its chain.
check-scan-shift-bad: $(BUILD)/6_detail_place.odb tb/scan_shift_tb.sv
	@mkdir -p $(CHECKS)
	sed -f tests/cases/checks/scan_link_cut.sed $(BUILD)/6_detail_place.v > $(CHECKS)/scan_link_cut.v
	$(call expect_failure,python3 scripts/check_scan_shift.py --simulator "$(SCAN_SHIFT_SIMULATOR)" \
		--log $(CHECKS)/scan_link_cut_simulation.log $(CHECKS)/scan_link_cut.v $(SCAN_CHAINS),scan_link_cut,SCAN ERROR chain)

RESET_X_RTL ?= $(RTL)

# The RTL holds scan_out at 0, and so does the netlist while test_mode is low.
RESET_X_NETLIST_FLAGS ?= --scan-out-low

check-reset-x: $(RESET_X_RTL) tb/reset_x_tb.sv
	python3 scripts/check_reset_x.py --simulator "$(RESET_X_SIMULATOR)" --log $(CHECKS)/reset_x.log --internal \
		--scan-out-low $(RESET_X_RTL)

check-reset-x-netlist: $(FINAL_DEF) tb/reset_x_tb.sv
	python3 scripts/check_reset_x.py --simulator "$(RESET_X_NETLIST_SIMULATOR)" --log $(CHECKS)/reset_x_netlist.log \
		$(RESET_X_NETLIST_FLAGS) $(FINAL_NETLIST)

# The case drops the reset of the peak unit's aborted flag, which then reaches ring_irq unknown.
check-reset-x-bad: $(RTL) tb/reset_x_tb.sv
	@mkdir -p $(CHECKS)/reset_removed
	sed -f tests/cases/checks/peak_unit_no_abort_reset.sed rtl/peak_unit.v > $(CHECKS)/reset_removed/peak_unit.v
	$(call expect_failure,python3 scripts/check_reset_x.py --simulator "$(RESET_X_SIMULATOR)" \
		--log $(CHECKS)/reset_removed_simulation.log --internal $(filter-out rtl/peak_unit.v,$(RTL)) \
		$(CHECKS)/reset_removed/peak_unit.v,reset_removed,RESET ERROR .* ring_irq is x)

check-utilization: $(FINAL_DEF)
	$(CHECK_LAYOUT) utilization --limit 52:54 $(FINAL_DEF)

# The case adds two rows far outside the core, which enlarges it.
check-utilization-bad: $(BUILD)/6_detail_place.odb
	@mkdir -p $(CHECKS)
	sed -f tests/cases/checks/core_enlarged.sed $(BUILD)/6_detail_place.def > $(CHECKS)/core_enlarged.def
	$(call expect_failure,$(CHECK_LAYOUT) utilization --limit 52:54 $(CHECKS)/core_enlarged.def,core_enlarged,lies outside 52 to 54%)

check-spares: $(FINAL_DEF)
	$(CHECK_LAYOUT) spares --netlist $(FINAL_NETLIST) $(FINAL_DEF)

# The case renames the spare groups 0 to 39, so that they no longer count as spares.
check-spares-bad: $(BUILD)/7_spares.odb
	@mkdir -p $(CHECKS)
	sed -f tests/cases/checks/spares_removed.sed $(SPARES_DEF) > $(CHECKS)/spares_removed.def
	$(call expect_failure,$(CHECK_LAYOUT) spares $(CHECKS)/spares_removed.def,spares_removed,MISS flop u_core)

check-decap: $(FINAL_DEF)
	$(CHECK_LAYOUT) decap $(FINAL_DEF)

# The case takes every two-site fill cell out of the rows.
check-decap-bad: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	sed -f tests/cases/checks/fill_removed.sed $(FINAL_DEF) > $(CHECKS)/fill_removed.def
	$(call expect_failure,$(CHECK_LAYOUT) decap $(CHECKS)/fill_removed.def,fill_removed,MISS row)

# Metal density of the final GDS by layer, which the specification's Metal fill section uses.
fill-density: $(FINAL_GDS)
	python3 scripts/fill_density.py $(FINAL_GDS) --def $(FINAL_DEF)

.PHONY: fill-density

# The decap cell's capacitance and leakage, which the specification's Decap section uses.
decap-capacitance:
	@mkdir -p $(CHECKS)
	sed 's|$$PDK_ROOT|$(PDK_ROOT)|g' scripts/decap_capacitance.sp > $(CHECKS)/decap_capacitance.sp
	ngspice -b $(CHECKS)/decap_capacitance.sp > $(CHECKS)/decap_capacitance.log 2>&1
	@test "$$(grep -c '^DECAP' $(CHECKS)/decap_capacitance.log)" = 2 || { cat $(CHECKS)/decap_capacitance.log; exit 1; }
	@grep '^DECAP' $(CHECKS)/decap_capacitance.log

.PHONY: decap-capacitance

check-tm2: $(FINAL_GDS)
	python3 scripts/check_layout.py tm2 $(FINAL_GDS)

check-tm2-bad:
	$(call expect_failure,$(CHECK_LAYOUT) tm2 --map $(CHECK_PLATFORM)/sg13g2.map tests/cases/checks/tm2_close.def,tm2_close,MISS 4.00 um)

# Two cases run side by side within the four threads of a check.
BIST_NETLIST_LOGS ?= build/bist_netlist
BIST_NETLIST_TB ?= tb/bist_netlist_tb.sv
BIST_NETLIST_FLAGS ?= --interrupt

check-bist-netlist: $(FINAL_DEF) $(BIST_NETLIST_TB)
	python3 scripts/check_bist_netlist.py --simulator "$(BIST_NETLIST_SIMULATOR)" --parallel 2 \
		--testbench $(BIST_NETLIST_TB) $(BIST_NETLIST_FLAGS) \
		--log-dir $(BIST_NETLIST_LOGS) $(FINAL_NETLIST)

# The case ties the fail flag of the result down engine low, so that its stuck bit goes unreported.
check-bist-netlist-bad: $(FINAL_DEF) tb/bist_netlist_tb.sv
	@mkdir -p $(CHECKS)
	sed -f tests/cases/checks/result_dn_fail_tied.sed $(FINAL_NETLIST) > $(CHECKS)/result_dn_fail_tied.v
	$(call expect_failure,python3 scripts/check_bist_netlist.py --simulator "$(BIST_NETLIST_SIMULATOR)" --parallel 2 \
		--log-dir $(BIST_NETLIST_LOGS)/result_dn_fail_tied \
		$(CHECKS)/result_dn_fail_tied.v,result_dn_fail_tied,BIST ERROR result_dn: u_result_dn reported no failure)

# FILL TIMING
# Sign-off extracts the database, which holds no density fill. Each net gets the fill's capacitance for
# its routed length on each layer in a copy of each corner's SPEF, and both modes are timed again. The
# layout and parasitics are those of the sign-off folder, so a new whole sign-off run is checked as is.
# OpenROAD times it, as sign-off does: the layout tool's timer read the slew of one net on the replica
# SRAM's A_MEN hold path as 0.089 ns against sign-off's 0.041, and missed sign-off's worst hold by 3.7 ps.
FILL_TIMER := openroad -no_splash -exit
FILL_SIGNOFF ?= build/signoff/abaya_bf
FILL_TIMING ?= build/fill_timing
FILL_CAPACITANCE ?= flow/fill_capacitance.txt
FILL_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: check-fill-timing check-fill-timing-bad

check-fill-timing: $(FILL_SIGNOFF)/layout/final.def flow/fill_timing.tcl scripts/fill_parasitics.py $(FILL_CAPACITANCE)
	@mkdir -p $(FILL_TIMING)
	@for corner in $(FILL_CORNERS); do \
		python3 scripts/fill_parasitics.py --def $< --capacitance $(FILL_CAPACITANCE) \
			--spef $(FILL_SIGNOFF)/parasitics/$$corner.spef --output $(FILL_TIMING)/$$corner.spef \
			> $(FILL_TIMING)/$$corner.spef.log 2>&1 || { cat $(FILL_TIMING)/$$corner.spef.log; exit 1; }; \
		grep '^FILL SPEF' $(FILL_TIMING)/$$corner.spef.log; \
	done
	@status=0; for mode in func shift; do for corner in $(FILL_CORNERS); do \
		log=$(FILL_TIMING)/$${mode}_$$corner.log; \
		FILL_MODE=$$mode FILL_CORNER=$$corner FILL_SIGNOFF=$(FILL_SIGNOFF) FILL_SPEF=$(FILL_TIMING)/$$corner.spef \
			$(FILL_TIMER) flow/fill_timing.tcl > $$log 2>&1 || status=1; \
		grep -E '^FILL (func|shift|MISS|ERROR|NOTE) ' $$log || { tail -20 $$log; status=1; }; \
	done; done; exit $$status

# The case raises the added capacitance to ten times the derived figures, which must break setup.
check-fill-timing-bad: $(FILL_SIGNOFF)/layout/final.def flow/fill_timing.tcl scripts/fill_parasitics.py
	$(call expect_failure,$(MAKE) --no-print-directory check-fill-timing FILL_SIGNOFF=$(FILL_SIGNOFF) \
		FILL_CAPACITANCE=tests/cases/checks/fill_capacitance_heavy.txt FILL_TIMING=$(CHECKS)/fill_heavy,fill_heavy,FILL MISS func slow setup)

# SCAN SHIFT IR DROP
# Static IR drop of the final layout at the slow corner in scan shift at 40 ns, for a random pattern and
# for 0101, which toggles every flop in every cycle. The parasitics are those of a sign-off run on the
# same layout. The figures are a report, and only a rail over 2% fails.
IR_SHIFT := build/ir_shift
IR_SHIFT_SPEF ?= build/signoff/abaya_bf/parasitics/slow_1p08V_125C.spef
IR_SHIFT_PATTERNS := random alternating
IR_SHIFT_RUN = IR_SPEF=$(IR_SHIFT_SPEF) IR_SDC=constraints/shift.sdc IR_LABEL=shift $(RUN_LAYOUT) flow/ir_shift.tcl

.PHONY: ir-shift ir-shift-bad

$(IR_SHIFT)/shift_%.vcd: $(FINAL_DEF) tb/scan_shift_tb.sv scripts/check_scan_shift.py
	python3 scripts/check_scan_shift.py --simulator "$(SCAN_SHIFT_SIMULATOR)" --log $(IR_SHIFT)/scan_shift_$*.log \
		--pattern $* --vcd $@ $(FINAL_NETLIST) $(SCAN_CHAINS) || { rm -f $@; exit 1; }

ir-shift: $(foreach pattern,$(IR_SHIFT_PATTERNS),$(IR_SHIFT)/shift_$(pattern).vcd) flow/ir_shift.tcl $(IR_SHIFT_SPEF)
	@status=0; for pattern in $(IR_SHIFT_PATTERNS); do \
		IR_DIR=$(IR_SHIFT)/$$pattern IR_ACTIVITY=$(IR_SHIFT)/shift_$$pattern.vcd IR_LIMIT_PCT=2.0 $(IR_SHIFT_RUN) \
			> $(IR_SHIFT)/$$pattern.log 2>&1 || status=1; \
		grep -E '^(POWER|IR )' $(IR_SHIFT)/$$pattern.log; \
		test $$(grep -c '^IR shift V[DS][DS] ' $(IR_SHIFT)/$$pattern.log) -eq 2 \
			|| { tail -20 $(IR_SHIFT)/$$pattern.log; echo "ir-shift: figures missing for the $$pattern pattern"; exit 1; }; \
	done; exit $$status

# The limit is set below the drop of the random pattern, so the report must refuse the layout.
ir-shift-bad: $(IR_SHIFT)/shift_random.vcd flow/ir_shift.tcl $(IR_SHIFT_SPEF)
	$(call expect_failure,IR_DIR=$(IR_SHIFT)/tight_limit IR_ACTIVITY=$< IR_LIMIT_PCT=0.1 $(IR_SHIFT_RUN),ir_shift_tight_limit,IR ERROR VDD drops)

# POWER REPORTS
# Power by unit and kind, and the clock gates with the flops left ungated, from a whole sign-off run's power
# results on the final netlist of the same layout. POWER_COMPARE names an earlier run and its netlist.
POWER_SIGNOFF ?= build/signoff/abaya_bf
POWER_REPORTS := build/power
POWER_COMPARE ?=
UNGATED_REASONS ?= flow/ungated_reasons.txt

.PHONY: power-breakdown gating-report gating-report-bad

power-breakdown: $(POWER_SIGNOFF)/power/instances.tsv
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(FINAL_NETLIST) --output $(POWER_REPORTS)/power_breakdown.rst \
		$(if $(POWER_COMPARE),--compare $(POWER_COMPARE))

gating-report: $(POWER_SIGNOFF)/power/instances.tsv $(UNGATED_REASONS)
	python3 scripts/gating_report.py $(POWER_SIGNOFF) $(FINAL_NETLIST) --reasons $(UNGATED_REASONS) \
		--output $(POWER_REPORTS)/gating_report.rst

# The case ties the enable of the peak unit's gate high, which the workload's activity alone would not show.
gating-report-bad: $(POWER_SIGNOFF)/power/instances.tsv $(UNGATED_REASONS)
	@mkdir -p $(CHECKS)
	sed -f tests/cases/checks/gate_enable_tied_high.sed $(FINAL_NETLIST) > $(CHECKS)/gate_enable_tied_high.v
	$(call expect_failure,python3 scripts/gating_report.py $(POWER_SIGNOFF) $(CHECKS)/gate_enable_tied_high.v \
		--reasons $(UNGATED_REASONS),gate_enable_tied_high,GATING FAIL u_core.u_peak_unit.u_clock_gate.u_cell: enable always high)

# SIGN-OFF
# Rebuilds the layout from the sources, then runs the sign-off command and the project's own checks.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

signoff: $(FINAL)/abaya_bf.gds
	signoff run signoff/abaya_bf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
		$(MAKE) -j1 -k checks checks-bad || status=1; exit $$status

.PHONY: signoff

# TIMING REPORT
# Tables and worst paths from a whole sign-off run's timing reports, and the clock trees of the flow's final
# database at each corner with that run's parasitics. Nothing is rebuilt: the run and the database must exist.
TIMING_SIGNOFF ?= build/signoff/abaya_bf
TIMING_TABLES := build/timing_tables
TIMING_UNTIMED ?= --untimed=func:scan_out
TIMING_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

timing-report:
	@mkdir -p $(TIMING_TABLES)
	python3 scripts/timing_tables.py $(TIMING_SIGNOFF) $(TIMING_TABLES)/timing_tables.rst $(TIMING_UNTIMED)
	python3 scripts/worst_paths.py $(TIMING_SIGNOFF) $(TIMING_TABLES)/worst_paths.rst --work $(TIMING_TABLES)/sessions
	for pair in $(TIMING_CORNERS); do \
		corner=$${pair%%:*}; \
		CLOCK_CORNER=$$corner CLOCK_SPEF=$(TIMING_SIGNOFF)/parasitics/$${pair#*:}.spef CLOCK_REPORT=$(TIMING_TABLES)/clock_$$corner.txt \
			$(RUN_LAYOUT) flow/clock_report.tcl > $(TIMING_TABLES)/clock_$$corner.log 2>&1 \
			|| { tail -20 $(TIMING_TABLES)/clock_$$corner.log; exit 1; }; \
	done
	@cat $(TIMING_TABLES)/clock_*.txt

# The case cuts the first arrival line of one setup report short, which the tables must refuse.
timing-report-bad: CHECKS := $(TIMING_TABLES)/arrival_cut
timing-report-bad:
	rm -rf $(CHECKS) && mkdir -p $(CHECKS)
	cp -rs $(abspath $(TIMING_SIGNOFF))/timing $(CHECKS)/timing
	ln -s $(abspath $(TIMING_SIGNOFF))/report.json $(CHECKS)/report.json
	rm $(CHECKS)/timing/func/slow_1p08V_125C/setup.rpt
	sed -f tests/cases/timing/arrival_cut.sed $(TIMING_SIGNOFF)/timing/func/slow_1p08V_125C/setup.rpt \
		> $(CHECKS)/timing/func/slow_1p08V_125C/setup.rpt
	$(call expect_failure,python3 scripts/timing_tables.py $(CHECKS) $(CHECKS)/timing_tables.rst,arrival_cut,unparsed line)

.PHONY: timing-report timing-report-bad

# CROSSING STABILITY
# Sign-off judges the crossings' structure only. Here the source of every qualified crossing is made unknown for
# its destinations' clock while their synchronized qualifier is low, in the bench runs on the RTL and the final
# netlist, and each destination is compared with a second copy of the design that sees the real source. The
# destinations are traced in the netlist, and the RTL runs watch the same ones.
STABILITY := $(CHECKS)/crossing_stability
STABILITY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STABILITY_LIBERTY := $(addprefix --liberty ,$(STABILITY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(STABILITY_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach size,512x16 512x32 512x64,$(STABILITY_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib))
STABILITY_CHECK = python3 scripts/check_crossing_stability.py --simulator "$(STABILITY_NETLIST_SIMULATOR)" \
	$(STABILITY_LIBERTY) --parallel 2

.PHONY: check-crossing-stability check-crossing-stability-bad rel21-netlist

checks: check-crossing-stability
checks-bad: check-crossing-stability-bad

check-crossing-stability: $(FINAL_DEF) $(RTL) tb/abaya_bf_tb.sv tb/crossing_stability_probe.sv
	$(STABILITY_CHECK) --rtl-simulator "$(STABILITY_RTL_SIMULATOR)" --rtl $(RTL) --work $(STABILITY)/release \
		$(FINAL_NETLIST)

# Release 2.1 is rebuilt by its own make in a tree taken from its release commit, so a shallow checkout cannot
# build it. Variables given on this command line are kept from that make, since they name this tree's folders.
REL21_COMMIT := 3058f60
REL21_TREE := build/release_2.1
REL21_NETLIST ?= $(REL21_TREE)/build/rel21/final/abaya_bf.v

rel21-netlist: $(REL21_TREE)/build/rel21/final/abaya_bf.v

$(REL21_TREE)/build/rel21/final/abaya_bf.v:
	rm -rf $(REL21_TREE)
	mkdir -p $(REL21_TREE)
	git archive -o $(REL21_TREE).tar $(REL21_COMMIT)
	tar -xf $(REL21_TREE).tar -C $(REL21_TREE)
	cd $(REL21_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) rel21

# Release 2.1's peak read registers load in every cycle a value that the ring's command selects, and the second
# case ties the enable of release 3.0's time_down gate high. Each must fail by that register's name in the peak
# run, which reads the peak registers while the entries hold declared peaks.
check-crossing-stability-bad: $(FINAL_DEF) $(REL21_NETLIST) tb/abaya_bf_tb.sv tb/crossing_stability_probe.sv
	@mkdir -p $(STABILITY)
	sed -f tests/cases/stability/time_down_gate_tied.sed $(FINAL_NETLIST) > $(STABILITY)/time_down_gate_tied.v
	@! cmp -s $(FINAL_NETLIST) $(STABILITY)/time_down_gate_tied.v || { echo "time_down_gate_tied: no gate to tie"; exit 1; }
	$(call expect_failure,$(STABILITY_CHECK) --runs peak --work $(STABILITY)/release_2.1 $(REL21_NETLIST),stability_release_2.1,STABILITY ERROR .*u_core.u_peak_unit.time_down)
	$(call expect_failure,$(STABILITY_CHECK) --runs peak --work $(STABILITY)/time_down_gate_tied $(STABILITY)/time_down_gate_tied.v,time_down_gate_tied,STABILITY ERROR .*u_core.u_peak_unit.time_down)

# TIMING-ANNOTATED NETLIST RUNS
# SDF of the final netlist at the slow corner (maximum delays) and the fast corner (minimum delays), from
# sign-off's extraction, which holds no density fill. The slow SDF is therefore about 0.3 ns optimistic at the
# worst path, and the fill-load timing (check-fill-timing) stays the timing figure of the layout.
# The scan shift, BIST, reset and workload benches then run on the kit's timed models with that SDF, each
# at both corners.
TIMED ?= build/timed
TIMED_NETLIST ?= $(FINAL_NETLIST)
TIMED_CHAINS ?= $(SCAN_CHAINS)
TIMED_SPEF_DIR ?= build/signoff/abaya_bf/parasitics
TIMED_RESET_FLAGS ?= $(RESET_X_NETLIST_FLAGS)
TIMED_PARALLEL ?= 6
TIMED_SDF := $(TIMED)/sdf
TIMED_RUNS := scan-slow scan-fast bist-slow bist-fast reset-slow reset-fast workload-slow workload-fast
spef_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

.PHONY: sdf timed-runs timed-runs-bad timed-summary timed-bist-bad timed-scan-bad timed-missing-bad \
	timed-reset-window-bad check-reset-x-scan-out-bad $(addprefix timed-,$(TIMED_RUNS))

sdf: $(TIMED_SDF)/abaya_bf_slow.sdf $(TIMED_SDF)/abaya_bf_fast.sdf

define sdf_target
$(TIMED_SDF)/abaya_bf_$(1).sdf: $(TIMED_NETLIST) $(TIMED_SPEF_DIR)/$(call spef_corner,$(1)).spef flow/write_sdf.tcl \
		constraints/func.sdc $(STAGE_DEPS)
	@mkdir -p $(TIMED_SDF)
	SDF_CORNER=$(1) SDF_NETLIST=$(TIMED_NETLIST) SDF_SPEF=$(TIMED_SPEF_DIR)/$(call spef_corner,$(1)).spef SDF_OUTPUT=$$@ \
		$$(RUN_LAYOUT) flow/write_sdf.tcl > $(TIMED_SDF)/$(1).log 2>&1 || { tail -20 $(TIMED_SDF)/$(1).log; rm -f $$@; exit 1; }
	@grep '^SDF ' $(TIMED_SDF)/$(1).log
endef

$(foreach corner,slow fast,$(eval $(call sdf_target,$(corner))))

# A run named RUN-CORNER, for example bist-fast, in its own folder.
timed_run = python3 scripts/timed_run.py --run $(1) --corner $(2) --simulator "$(TIMED_SIMULATOR)" \
	--top-option "$(TIMED_TOP)" --sdf-option "$(TIMED_SDF_$(2))" --report-option "$(TIMED_REPORT)" \
	--sdf $(3) --chains $(TIMED_CHAINS) --output $(4) --parallel $(TIMED_PARALLEL) $(5) $(TIMED_NETLIST)
run_words = $(subst -, ,$(1))

define timed_target
timed-$(1)-$(2): $(TIMED_SDF)/abaya_bf_$(2).sdf
	$$(call timed_run,$(1),$(2),$$<,$(TIMED)/$(1)-$(2),$(if $(filter reset,$(1)),$$(addprefix --check-flag=,$$(TIMED_RESET_FLAGS))))
endef

$(foreach run,$(TIMED_RUNS),$(eval $(call timed_target,$(word 1,$(call run_words,$(run))),$(word 2,$(call run_words,$(run))))))

# The two workload runs take about half an hour each, so they start first and the others run beside them.
TIMED_JOBS ?= 4
TIMED_ORDER := workload-slow workload-fast bist-slow bist-fast scan-slow scan-fast reset-slow reset-fast

timed-runs:
	@status=0; $(MAKE) --no-print-directory -k -j $(TIMED_JOBS) $(addprefix timed-,$(TIMED_ORDER)) || status=1; \
	$(MAKE) --no-print-directory timed-summary; exit $$status

timed-summary:
	@for run in $(TIMED_RUNS); do \
		cat $(TIMED)/$$run/summary.txt 2>/dev/null || echo "TIMED $$run: not run"; \
	done

timed-runs-bad: timed-bist-bad timed-scan-bad timed-missing-bad timed-reset-window-bad check-reset-x-scan-out-bad

# The case gives u_ring_3's macro a clock-to-output of 10 ns, longer than the core period, so its engine
# reads old words and BIST must fail.
timed-bist-bad: $(TIMED_SDF)/abaya_bf_slow.sdf
	@mkdir -p $(CHECKS)
	sed -f tests/cases/timed/sram_output_late.sed $< > $(CHECKS)/sram_output_late.sdf
	@! cmp -s $< $(CHECKS)/sram_output_late.sdf || { echo "sram_output_late: no clock-to-output changed"; exit 1; }
	$(call expect_failure,$(call timed_run,bist,slow,$(CHECKS)/sram_output_late.sdf,$(CHECKS)/sram_output_late),sram_output_late,u_ring_3 failed on a good memory)

# The case takes the delay out of one scan link at the fast corner (the launching flop's clock-to-output and the
# wire) and gives both flops' clock wires from their shared buffer 100 ps, so the shifted bit reaches the scan
# input at the capturing edge, inside its setup and hold window. The link is found in the SDF, so the case
# follows the chain order of each layout. The kit's hold limit there is negative, so the simulator names the
# violation a setup one.
timed-scan-bad: $(TIMED_SDF)/abaya_bf_fast.sdf scripts/scan_link_case.py
	@mkdir -p $(CHECKS)
	python3 scripts/scan_link_case.py $< $(CHECKS)/scan_link_short.sdf > $(CHECKS)/scan_link_short.flop
	$(call expect_failure,$(call timed_run,scan,fast,$(CHECKS)/scan_link_short.sdf,$(CHECKS)/scan_link_short),scan_link_short,TIMED VIOLATION .* setup )
	@grep 'TIMED VIOLATION .* setup ' $(CHECKS)/scan_link_short.log | grep -qF "$$(cat $(CHECKS)/scan_link_short.flop)" \
		|| { echo "scan_link_short: no setup violation at $$(cat $(CHECKS)/scan_link_short.flop)"; exit 1; }

# The case renames one spare flop in the SDF, so that its entries reach no instance.
timed-missing-bad: $(TIMED_SDF)/abaya_bf_slow.sdf
	@mkdir -p $(CHECKS)
	sed -f tests/cases/timed/instance_missing.sed $< > $(CHECKS)/instance_missing.sdf
	@! cmp -s $< $(CHECKS)/instance_missing.sdf || { echo "instance_missing: no instance renamed"; exit 1; }
	$(call expect_failure,$(call timed_run,reset,slow,$(CHECKS)/instance_missing.sdf,$(CHECKS)/instance_missing),instance_missing,TIMED ERROR .* SDF entries not applied)

# The case gives the core's configuration request flop a setup limit of 8 ns, so that it fails at its first
# changes after the core reset has ended. The ring reset is still asserted then, and its window must not
# cover a flop of clk_core.
timed-reset-window-bad: $(TIMED_SDF)/abaya_bf_slow.sdf
	@mkdir -p $(CHECKS)
	sed -f tests/cases/timed/config_req_setup_long.sed $< > $(CHECKS)/config_req_setup_long.sdf
	@! cmp -s $< $(CHECKS)/config_req_setup_long.sdf || { echo "config_req_setup_long: no limit changed"; exit 1; }
	$(call expect_failure,$(call timed_run,reset,slow,$(CHECKS)/config_req_setup_long.sdf,$(CHECKS)/config_req_setup_long,$(addprefix --check-flag=,$(TIMED_RESET_FLAGS))),config_req_setup_long,TIMED VIOLATION .* setup u_core.u_capture.config_req.* inside the rst_ring_n window)

# The final netlist with the test_mode input of the four scan_out gates tied high, so that the chain ends
# reach the pads in functional mode.
check-reset-x-scan-out-bad: $(TIMED_NETLIST) tb/reset_x_tb.sv
	@mkdir -p $(CHECKS)
	sed -f tests/cases/timed/scan_out_gate_open.sed $(TIMED_NETLIST) > $(CHECKS)/scan_out_gate_open.v
	@test $$(diff $(TIMED_NETLIST) $(CHECKS)/scan_out_gate_open.v | grep -c '^>') -eq 4 \
		|| { echo "scan_out_gate_open: not all four gate inputs were tied"; exit 1; }
	$(call expect_failure,python3 scripts/check_reset_x.py --simulator "$(RESET_X_NETLIST_SIMULATOR)" --scan-out-low \
		--log $(CHECKS)/scan_out_gate_open_simulation.log $(CHECKS)/scan_out_gate_open.v,scan_out_gate_open,RESET ERROR .* scan_out is .* not 0000)
