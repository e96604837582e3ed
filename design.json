{
  "top": "peipus_se",
  "files": [
    "rtl/peipus_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/requantizer.sv",
    "rtl/expansion_lane.sv",
    "rtl/expansion_array.sv",
    "rtl/depthwise_lane.sv",
    "rtl/line_buffer.sv",
    "rtl/depthwise_array.sv",
    "rtl/projection_lane.sv",
    "rtl/output_packer.sv",
    "rtl/projection_array.sv",
    "rtl/pool_gate.sv",
    "rtl/sequencer.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/peipus_se.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "peipus_se_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/ICGx1_ASAP7_75t_L.sv",
      "tb/peipus_se_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=largest",
      "+test=shapes",
      "+test=gate",
      "+test=loads",
      "+test=errors",
      "+test=stress +seed=1",
      "+test=stress +seed=2 +case=shapes",
      "+test=stress +seed=3 +case=errors",
      "+test=reset_mid",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/peipus_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/peipus_se_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
