{
  "top": "peipus_se",
  "files": [
    "build/peipus_se_lp/source/rtl/peipus_pkg.sv",
    "build/peipus_se_lp/source/rtl/clock_gate.sv",
    "build/peipus_se_lp/source/rtl/sram_256x128.sv",
    "build/peipus_se_lp/source/rtl/sram_256x32.sv",
    "build/peipus_se_lp/source/rtl/sram_2p_128x64.sv",
    "build/peipus_se_lp/source/rtl/requantizer.sv",
    "build/peipus_se_lp/source/rtl/expansion_lane.sv",
    "build/peipus_se_lp/source/rtl/expansion_array.sv",
    "build/peipus_se_lp/source/rtl/depthwise_lane.sv",
    "build/peipus_se_lp/source/rtl/line_buffer.sv",
    "build/peipus_se_lp/source/rtl/depthwise_array.sv",
    "build/peipus_se_lp/source/rtl/projection_lane.sv",
    "build/peipus_se_lp/source/rtl/output_packer.sv",
    "build/peipus_se_lp/source/rtl/projection_array.sv",
    "build/peipus_se_lp/source/rtl/pool_gate.sv",
    "build/peipus_se_lp/source/rtl/sequencer.sv",
    "build/peipus_se_lp/source/rtl/stream_in.sv",
    "build/peipus_se_lp/source/rtl/stream_out.sv",
    "build/peipus_se_lp/source/rtl/peipus_se.sv"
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
      "build/peipus_se_lp/source/tb/macros/fakeram_256x128.sv",
      "build/peipus_se_lp/source/tb/macros/fakeram7_256x32.sv",
      "build/peipus_se_lp/source/tb/macros/fakeregfile_128x64.sv",
      "build/peipus_se_lp/source/tb/macros/ICGx1_ASAP7_75t_L.sv",
      "build/peipus_se_lp/source/tb/peipus_se_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/peipus_se_lp/source/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/peipus_se_lp/source/tests/cases",
      "+test=largest +cases=build/peipus_se_lp/source/tests/cases",
      "+test=shapes +cases=build/peipus_se_lp/source/tests/cases",
      "+test=gate +then=pixel_rate +cases=build/peipus_se_lp/source/tests/cases",
      "+test=loads +cases=build/peipus_se_lp/source/tests/cases",
      "+test=errors +cases=build/peipus_se_lp/source/tests/cases",
      "+test=stress +seed=1 +cases=build/peipus_se_lp/source/tests/cases",
      "+test=stress +seed=2 +case=shapes +cases=build/peipus_se_lp/source/tests/cases",
      "+test=stress +seed=3 +case=errors +cases=build/peipus_se_lp/source/tests/cases",
      "+test=reset_mid +then=phase +cases=build/peipus_se_lp/source/tests/cases",
      "+test=reset_random +seed=1 +seeds=2 +cases=build/peipus_se_lp/source/tests/cases",
      "+test=irq +cases=build/peipus_se_lp/source/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/peipus_se_lp/source/model/peipus_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/peipus_se_lp_func.sdc"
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
