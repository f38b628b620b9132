# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
RUN_LAYOUT = LAYOUT_OPTIONS=tools/layout_options.tcl laypnr -exit

# EQUIVALENCE
PROVE_EQUIVALENCE = tclsh tools/equivalence.tcl
PROVE_EQUIVALENCE_RTL = tclsh tools/equivalence_rtl.tcl

# FOUR-STATE TESTBENCH RUNS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(TB_SRAMS)

bench-4state:
	@mkdir -p build/tb/4state
	@fail=0; for run in $(TB_RUNS); do \
		poppy sim +define+FUNCTIONAL --top abaya_bf_tb --threads 4 tb/abaya_bf_tb.sv $(RTL) $(TB_KIT_MODELS) \
			+test=$$run +period_ns=8.695 > build/tb/4state/$$run.log 2>&1 || fail=1; \
		echo "$$run: $$(grep '^BENCH' build/tb/4state/$$run.log | tail -1)"; \
		grep -q '^BENCH PASS' build/tb/4state/$$run.log || fail=1; \
	done; exit $$fail

.PHONY: bench-4state

# SCAN SHIFT AND RESET SIMULATIONS
# A netlist runs from an unknown state on the kit's cell models with their specify blocks off.
SCAN_SHIFT_SIMULATOR = poppy sim --top scan_shift_tb +define+FUNCTIONAL -nospecify --threads 4 $(TB_KIT_MODELS)
RESET_X_SIMULATOR = poppy sim --top reset_x_tb +define+FUNCTIONAL --threads 4 $(TB_KIT_MODELS)
RESET_X_NETLIST_SIMULATOR = poppy sim --top reset_x_tb +define+FUNCTIONAL +define+NETLIST -nospecify --threads 4 $(TB_KIT_MODELS)

# BIST SIMULATION OF THE NETLIST
# Zero delay with specify blocks off. Two cases run side by side, so each takes two threads.
BIST_NETLIST_SIMULATOR = poppy sim --top bist_netlist_tb +define+FUNCTIONAL -nospecify --threads 2 --build-threads 2 \
	$(TB_KIT_MODELS)

# CROSSING STABILITY SIMULATIONS
# A reference copy of the design runs beside the bench's, and two simulations share the four threads of a check.
STABILITY_RTL_SIMULATOR = poppy sim +define+FUNCTIONAL --top abaya_bf_tb --threads 2 --build-threads 2 $(TB_KIT_MODELS)
STABILITY_NETLIST_SIMULATOR = poppy sim +define+FUNCTIONAL -nospecify --top abaya_bf_tb --threads 2 --build-threads 2 \
	$(TB_KIT_MODELS)

# TIMING-ANNOTATED NETLIST RUNS
# The kit's cell and SRAM models keep their specify blocks, negative limits act, and a violation toggles the
# cell's notifier. The SRAMs are timed at their pins, so the SDF's clock-to-output is the macro's own.
# One thread a simulation: a BIST case given four kept one core busy, so cases run side by side instead.
TIMED_SRAMS := RM_IHPSG13_1P_512x16_c2_bm_bist,RM_IHPSG13_1P_512x32_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist
TIMED_SIMULATOR = poppy sim -neg_tchk -tchk_xgen -sdf_macro $(TIMED_SRAMS) --threads 1 --build-threads 1 $(TB_KIT_MODELS)
TIMED_TOP = --top {top}
TIMED_SDF_slow = -sdf max:{scope}={file}
TIMED_SDF_fast = -sdf min:{scope}={file}
TIMED_REPORT = -tchk_report {file}
