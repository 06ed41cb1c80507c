rtl/vpf_pkg.sv
rtl/vpf_sram_256x64.sv
rtl/vpf_clock_gate.sv
rtl/vpf_sync.sv
rtl/vpf_reset_sync.sv
rtl/vpf_crc64.sv
rtl/vpf_dealer.sv
rtl/vpf_ctx_table.sv
rtl/vpf_parity_rmw.sv
rtl/vpf_skid_buffer.sv
rtl/vpf_out_buffer.sv
rtl/vpf_slice_wr_in.sv
rtl/vpf_slice_wr_out.sv
rtl/vpf_slice_rd_in.sv
rtl/vpf_slice_rd_out.sv
rtl/vpf_slice.sv
rtl/vpf_host_wr.sv
rtl/vpf_distributor.sv
rtl/vpf_dist_leaf.sv
rtl/vpf_coll_leaf.sv
rtl/vpf_collector.sv
rtl/vpf_rot_table.sv
rtl/vpf_apb_bridge.sv
rtl/vpf_regfile.sv
rtl/vpf_top.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/vpf_model_pkg.sv
tb/vpf_top_tb.sv
