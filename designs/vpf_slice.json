{
  "top": "vpf_slice",
  "files": [
    "rtl/vpf_pkg.sv",
    "rtl/vpf_sram_256x64.sv",
    "rtl/vpf_clock_gate.sv",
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
    "rtl/vpf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vpf_slice_tb",
    "files": [
      "tb/vpf_model_pkg.sv",
      "tb/vpf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=page_cycles",
      "+test=rebuild_cycles",
      "+test=contexts +seed=3",
      "+test=cfg_change +seed=4",
      "+test=errors +seed=5",
      "+test=abandon_abort +seed=6",
      "+test=stress +seed=7",
      "+test=stress +seed=8",
      "+test=reset_phase +seed=9",
      "+test=reset_phase +seed=10",
      "+test=reset_rebuild +seed=11",
      "+test=soak +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vpf_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpf_slice/setup.tcl",
    "sdc": [
      "constraints/vpf_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
