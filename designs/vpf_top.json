{
  "top": "vpf_top",
  "files": [
    "rtl/vpf_pkg.sv",
    "rtl/vpf_sram_256x64.sv",
    "rtl/vpf_clock_gate.sv",
    "rtl/vpf_sync.sv",
    "rtl/vpf_reset_sync.sv",
    "rtl/vpf_crc64.sv",
    "rtl/vpf_parity_rmw.sv",
    "rtl/vpf_ctx_table.sv",
    "rtl/vpf_dealer.sv",
    "rtl/vpf_skid_buffer.sv",
    "rtl/vpf_out_buffer.sv",
    "rtl/vpf_slice_wr_in.sv",
    "rtl/vpf_slice_wr_out.sv",
    "rtl/vpf_slice_rd_in.sv",
    "rtl/vpf_slice_rd_out.sv",
    "rtl/vpf_slice.sv",
    "rtl/vpf_rot_table.sv",
    "rtl/vpf_host_wr.sv",
    "rtl/vpf_distributor.sv",
    "rtl/vpf_dist_leaf.sv",
    "rtl/vpf_coll_leaf.sv",
    "rtl/vpf_collector.sv",
    "rtl/vpf_apb_bridge.sv",
    "rtl/vpf_regfile.sv",
    "rtl/vpf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpf_top_tb",
    "files": [
      "tb/vpf_model_pkg.sv",
      "tb/vpf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +pclk_phase_ns=3.217",
      "+test=latency +seed=2 +pclk_phase_ns=0.431",
      "+test=cycles +seed=3 +pclk_phase_ns=7.905",
      "+test=contexts +seed=4 +pclk_phase_ns=2.648",
      "+test=errors +seed=5 +pclk_phase_ns=5.123",
      "+test=registers +seed=6 +pclk_phase_ns=9.377",
      "+test=backpressure +seed=7 +pclk_phase_ns=1.589",
      "+test=interleave +seed=8 +pclk_phase_ns=4.052",
      "+test=reset_core +seed=9 +pclk_phase_ns=6.311",
      "+test=reset_apb +seed=10 +pclk_phase_ns=8.766",
      "+test=reset_sweep +seed=11 +pclk_phase_ns=0.977",
      "+test=every_context +seed=12 +pclk_phase_ns=6.789 +watchdog=400000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vpf_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "vpf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpf_top/setup.tcl",
    "sdc": [
      "constraints/vpf_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
