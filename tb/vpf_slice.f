rtl/vpf_pkg.sv
rtl/vpf_sram_256x64.sv
rtl/vpf_clock_gate.sv
rtl/vpf_sync.sv
rtl/vpf_reset_sync.sv
rtl/vpf_crc64.sv
rtl/vpf_dealer.sv
rtl/vpf_ctx_table.sv
rtl/vpf_parity_rmw.sv
rtl/vpf_slice_wr_in.sv
rtl/vpf_slice_wr_out.sv
rtl/vpf_slice_rd_in.sv
rtl/vpf_slice_rd_out.sv
rtl/vpf_slice.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/vpf_model_pkg.sv
tb/vpf_slice_tb.sv
