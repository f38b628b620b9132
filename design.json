{
  "top": "abaya_bf",
  "files": [
    "rtl/abaya_bf.v",
    "rtl/abaya_core.v",
    "rtl/adc_frontend.v",
    "rtl/async_fifo.v",
    "rtl/bist_control.v",
    "rtl/bist_engine.v",
    "rtl/capture.v",
    "rtl/capture_decimator.v",
    "rtl/chip_registers.v",
    "rtl/clock_gate.v",
    "rtl/correlator.v",
    "rtl/correlator_lane.v",
    "rtl/correlator_replica.v",
    "rtl/correlator_result.v",
    "rtl/peak_entry.v",
    "rtl/peak_interpolator.v",
    "rtl/peak_magnitude.v",
    "rtl/peak_unit.v",
    "rtl/phase_cordic.v",
    "rtl/phase_multiplier.v",
    "rtl/phase_unit.v",
    "rtl/register_ring.v",
    "rtl/reset_control.v",
    "rtl/ring_node.v",
    "rtl/ring_port.v",
    "rtl/sample_ring.v",
    "rtl/sram_512x16.v",
    "rtl/sram_512x32.v",
    "rtl/sram_512x64.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_adc",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abaya_bf_tb",
    "files": [
      "tb/abaya_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=ring",
      "+test=bist",
      "+test=gain",
      "+test=resets",
      "+test=restart",
      "+test=irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abaya_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "sg13g2_IOPadIn"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": 1280
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
