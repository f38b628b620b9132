{
  "top": "abaya_bf",
  "files": [
    "build/rev2/rtl/abaya_bf.v",
    "build/rev2/rtl/abaya_core.v",
    "build/rev2/rtl/adc_frontend.v",
    "build/rev2/rtl/async_fifo.v",
    "build/rev2/rtl/bist_control.v",
    "build/rev2/rtl/bist_engine.v",
    "build/rev2/rtl/capture.v",
    "build/rev2/rtl/capture_decimator.v",
    "build/rev2/rtl/chip_registers.v",
    "build/rev2/rtl/clock_gate.v",
    "build/rev2/rtl/correlator.v",
    "build/rev2/rtl/correlator_lane.v",
    "build/rev2/rtl/correlator_replica.v",
    "build/rev2/rtl/correlator_result.v",
    "build/rev2/rtl/peak_entry.v",
    "build/rev2/rtl/peak_interpolator.v",
    "build/rev2/rtl/peak_magnitude.v",
    "build/rev2/rtl/peak_unit.v",
    "build/rev2/rtl/phase_cordic.v",
    "build/rev2/rtl/phase_multiplier.v",
    "build/rev2/rtl/phase_unit.v",
    "build/rev2/rtl/register_ring.v",
    "build/rev2/rtl/reset_control.v",
    "build/rev2/rtl/ring_node.v",
    "build/rev2/rtl/ring_port.v",
    "build/rev2/rtl/sample_ring.v",
    "build/rev2/rtl/sram_512x16.v",
    "build/rev2/rtl/sram_512x32.v",
    "build/rev2/rtl/sram_512x64.v",
    "build/rev2/rtl/sync_2ff.v"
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
      "build/rev2/tb/abaya_bf_tb.sv"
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
