[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The flow platform's view of this macro states A_DOUT max_capacitance as 6.4e-14 pF, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Naming the input pad brings in the IO LEF, which the layout's corner, filler and pad cells come from.
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/sg13g2_iopadin_model.v"]

# The bond pad is bare metal on the pad's output, so its Liberty view holds one pin and no arc.
[[macro]]
name = "bondpad_70x70"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70_model.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different clock domains"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board-side pins and the scan and test ports; the ADC and ring budgets of the specification bind first.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_adc_gain_stb/pad", "u_pad_adc_gain_ch_0/pad", "u_pad_adc_gain_ch_1/pad", "u_pad_adc_gain_ch_2/pad", "u_pad_adc_gain_0/pad", "u_pad_adc_gain_1/pad", "u_pad_ring_sdo/pad", "u_pad_ring_sfo/pad", "u_pad_ring_irq/pad", "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad"]
reason = "the board loads every output with up to 10 pF, beyond the 16 mA pad's Liberty limits of 2.1 pF and 1.2 ns but inside its timing tables, which reach 15 pF"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_frontend.config_ack", "u_core.u_capture.config_req", "u_core.u_fifo.rd_gray", "u_core.u_fifo.wr_gray", "u_core.u_register_ring.gen_node[*].u_node.request", "u_core.u_register_ring.gen_node[*].u_port.ack", "u_core.u_register_ring.u_chip_registers.irq_level"]
reason = "four-phase request and acknowledge levels, Gray-coded FIFO pointers and the result-ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core.u_reset_control.u_core_release.stage1", "u_core.u_reset_control.u_core_release.stage2", "u_core.u_reset_control.u_adc_core_up.stage1", "u_core.u_reset_control.u_ring_core_up.stage1"]
reason = "the core reset pin, released through its own synchronizer and seen by the ADC and ring domains through theirs"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_core.u_reset_control.u_adc_release.stage1", "u_core.u_reset_control.u_adc_release.stage2", "u_core.u_reset_control.u_core_adc_up.stage1"]
reason = "the ADC reset pin, released through its own synchronizer and seen by the core through its own"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_core.u_reset_control.u_ring_release.stage1", "u_core.u_reset_control.u_ring_release.stage2", "u_core.u_reset_control.u_core_ring_up.stage1"]
reason = "the ring reset pin, released through its own synchronizer and seen by the core through its own"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_ring.gen_node[*].u_port.ok", "u_core.u_register_ring.gen_node[*].u_port.rdata"]
to = ["u_core.u_register_ring.gen_node[*].u_node.granted", "u_core.u_register_ring.gen_node[*].u_node.data"]
reason = "read data and answer held stable by the core side until the request falls; the node takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.storage"]
to = ["u_core.u_capture.word"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.config_word"]
to = ["u_core.u_adc_frontend.manual_codes", "u_core.u_adc_frontend.manual_mode", "u_core.u_adc_frontend.recovery_limit"]
reason = "configuration word held stable by the core until the acknowledge; the front end loads it on the synchronized request"

# Every register, macro pin and clock gate enable of clk_core that the ring's command and write data
# reach, as the crossings report of run r28 lists them. Clock gate copies follow their gate's name.
[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_ring.gen_node[*].u_node.command", "u_core.u_register_ring.gen_node[*].u_node.data"]
to = [
    "u_core.u_bist_control.bist_busy",
    "u_core.u_bist_control.engine_start",
    "u_core.u_bist_control.reg_ok",
    "u_core.u_bist_control.reg_rdata",
    "u_core.u_capture.config_pending",
    "u_core.u_capture.enabled",
    "u_core.u_capture.fill_ahead",
    "u_core.u_capture.fill_count",
    "u_core.u_capture.gain_codes",
    "u_core.u_capture.gain_manual",
    "u_core.u_capture.gain_recovery",
    "u_core.u_capture.reg_ok",
    "u_core.u_capture.reg_rdata",
    "u_core.u_capture.restart_count",
    "u_core.u_capture.stream_restart",
    "u_core.u_correlator.accepted",
    "u_core.u_correlator.answer",
    "u_core.u_correlator.array_enabled",
    "u_core.u_correlator.done",
    "u_core.u_correlator.pass_cycles_last",
    "u_core.u_correlator.pass_cycles_longest",
    "u_core.u_correlator.read_channel",
    "u_core.u_correlator.read_host",
    "u_core.u_correlator.read_sweep",
    "u_core.u_correlator.read_valid",
    "u_core.u_correlator.replica_address",
    "u_core.u_correlator.replica_loaded",
    "u_core.u_correlator.result_address",
    "u_core.u_correlator.result_pending",
    "u_core.u_correlator.ring_addr_even",
    "u_core.u_correlator.ring_addr_odd",
    "u_core.u_correlator.ring_address",
    "u_core.u_correlator.ring_rd_en",
    "u_core.u_correlator.step",
    "u_core.u_correlator.step_replica",
    "u_core.u_correlator.u_answer_gate.u_cell*.GATE",
    "u_core.u_correlator.u_newest_lag_gate.u_cell*.GATE",
    "u_core.u_correlator.u_pass_cycles_last_gate.u_cell*.GATE",
    "u_core.u_correlator.u_pass_cycles_longest_gate.u_cell*.GATE",
    "u_core.u_correlator.u_replica.u_sram.u_macro.A_DIN",
    "u_core.u_correlator.u_replica.u_sram.u_macro.A_REN",
    "u_core.u_correlator.u_replica.u_sram.u_macro.A_WEN",
    "u_core.u_correlator.u_replica_address_gate.u_cell*.GATE",
    "u_core.u_correlator.u_result_address_gate.u_cell*.GATE",
    "u_core.u_correlator.u_result_dn.u_sram.macro_read_q",
    "u_core.u_correlator.u_result_dn.u_sram.u_macro.A_ADDR",
    "u_core.u_correlator.u_result_dn.u_sram.u_macro.A_MEN",
    "u_core.u_correlator.u_result_dn.u_sram.u_macro.A_REN",
    "u_core.u_correlator.u_result_up.u_sram.macro_read_q",
    "u_core.u_correlator.u_result_up.u_sram.u_macro.A_ADDR",
    "u_core.u_correlator.u_result_up.u_sram.u_macro.A_MEN",
    "u_core.u_correlator.u_result_up.u_sram.u_macro.A_REN",
    "u_core.u_correlator.u_ring_address_gate.u_cell*.GATE",
    "u_core.u_peak_unit.armed",
    "u_core.u_peak_unit.closed",
    "u_core.u_peak_unit.declared_down",
    "u_core.u_peak_unit.entry[*].u_entry.declared",
    "u_core.u_peak_unit.entry[*].u_entry.state",
    "u_core.u_peak_unit.phase_clear",
    "u_core.u_peak_unit.result_aborted",
    "u_core.u_peak_unit.result_ready",
    "u_core.u_peak_unit.threshold",
    "u_core.u_peak_unit.time_down",
    "u_core.u_peak_unit.u_clock_gate.u_cell*.GATE",
    "u_core.u_peak_unit.u_closed_gate.u_cell*.GATE",
    "u_core.u_peak_unit.u_interpolator.state",
    "u_core.u_peak_unit.u_threshold_gate.u_cell*.GATE",
    "u_core.u_peak_unit.u_window_length_gate.u_cell*.GATE",
    "u_core.u_peak_unit.u_window_start_gate.u_cell*.GATE",
    "u_core.u_peak_unit.window_length",
    "u_core.u_peak_unit.window_start",
    "u_core.u_phase_unit.delay_scale",
    "u_core.u_phase_unit.phase_per_lag",
    "u_core.u_phase_unit.reference",
    "u_core.u_phase_unit.u_delay_scale_gate.u_cell*.GATE",
    "u_core.u_phase_unit.u_phase_per_lag_gate.u_cell*.GATE",
    "u_core.u_register_ring.gen_node[3].u_port.ok",
    "u_core.u_register_ring.gen_node[3].u_port.rdata",
    "u_core.u_register_ring.gen_node[4].u_port.ok",
    "u_core.u_register_ring.gen_node[4].u_port.rdata",
    "u_core.u_register_ring.u_chip_registers.irq_enable",
    "u_core.u_register_ring.u_chip_registers.irq_enable_bist",
    "u_core.u_register_ring.u_chip_registers.reg_ok",
    "u_core.u_register_ring.u_chip_registers.reg_rdata",
    "u_core.u_register_ring.u_chip_registers.scratch",
    "u_core.u_register_ring.u_chip_registers.u_scratch_gate.u_cell*.GATE",
]
reason = "command and write data held stable by the node until the acknowledge; the core side acts on the synchronized request"
