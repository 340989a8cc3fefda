{
  "top": "dpd_lane",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_blend.sv",
    "rtl/dpd_clock_divider.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_complex_mult.sv",
    "rtl/dpd_envelope.sv",
    "rtl/dpd_gain_ram.sv",
    "rtl/dpd_kernel_switch.sv",
    "rtl/dpd_link_output.sv",
    "rtl/dpd_link_phase.sv",
    "rtl/dpd_sample_line.sv",
    "rtl/dpd_tap_sum.sv",
    "rtl/dpd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_lane_tb",
    "files": [
      "tb/dpd_ref_pkg.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/dpd_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switching",
      "+test=sweep",
      "+test=resets",
      "+test=gaps",
      "+test=start +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_lane/setup.tcl",
    "sdc": [
      "constraints/dpd_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
