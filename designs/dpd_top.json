{
  "top": "dpd_top",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_blend.sv",
    "rtl/dpd_clock_divider.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_complex_mult.sv",
    "rtl/dpd_dwell_seq.sv",
    "rtl/dpd_envelope.sv",
    "rtl/dpd_fetch_reg.sv",
    "rtl/dpd_fetch_streamer.sv",
    "rtl/dpd_gain_ram.sv",
    "rtl/dpd_gray_pointer.sv",
    "rtl/dpd_kernel_ram.sv",
    "rtl/dpd_kernel_store.sv",
    "rtl/dpd_kernel_switch.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_link_output.sv",
    "rtl/dpd_link_phase.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_ring_access.sv",
    "rtl/dpd_ring_node.sv",
    "rtl/dpd_sample_line.sv",
    "rtl/dpd_schedule_ram.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_sysref_pipe.sv",
    "rtl/dpd_tap_sum.sv",
    "rtl/dpd_tlm_fifo.sv",
    "rtl/dpd_unit_reset.sv",
    "rtl/dpd_update_engine.sv",
    "rtl/dpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "clk_tlm",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tlm_n",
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
    "top": "dpd_top_tb",
    "files": [
      "tb/dpd_ref_pkg.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/dpd_top_env_pkg.sv",
      "tb/dpd_top_lane_agent.sv",
      "tb/dpd_top_tlm_agent.sv",
      "tb/dpd_top_ring_agent.sv",
      "tb/dpd_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switching",
      "+test=update",
      "+test=ring",
      "+test=sysref",
      "+test=reset_dsp",
      "+test=reset_tlm",
      "+test=reset_ring",
      "+test=sweep_tlm",
      "+test=sweep_ring",
      "+test=reset_repeat",
      "+test=random_start +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "dpd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_top/setup.tcl",
    "sdc": [
      "constraints/dpd_top.func.sdc"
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
