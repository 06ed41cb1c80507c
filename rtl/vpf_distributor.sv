// Write distributor
module vpf_distributor
  import vpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // head beat of the host port
  input  logic                      head_valid,
  output logic                      head_go,
  input  logic [BEAT_W-1:0]         head_data,
  input  logic [CHAN_W-1:0]         head_chan,
  input  logic [CTX_W-1:0]          head_ctx,
  input  logic [PAGE_W-1:0]         head_page,
  input  logic [SLOT_W-1:0]         head_pslot,
  input  logic                      head_first,
  input  logic                      head_last,
  input  logic [CRC_W-1:0]          head_crc,

  // one credit pulse per beat a leaf sends on
  input  logic [N_CHAN-1:0]         leaf_credit,

  // beats to the leaves, north half for channels 0 to 3, south half for 4 to 7
  output logic [N_CHAN-1:0]         leaf_write,
  output logic [BEAT_W-1:0]         north_data,
  output logic [CTX_W-1:0]          north_ctx,
  output logic [PAGE_W-1:0]         north_page,
  output logic [SLOT_W-1:0]         north_pslot,
  output logic                      north_first,
  output logic                      north_last,
  output logic [CRC_W-1:0]          north_crc,
  output logic [BEAT_W-1:0]         south_data,
  output logic [CTX_W-1:0]          south_ctx,
  output logic [PAGE_W-1:0]         south_page,
  output logic [SLOT_W-1:0]         south_pslot,
  output logic                      south_first,
  output logic                      south_last,
  output logic [CRC_W-1:0]          south_crc,

  // configuration from the register file
  input  logic [CTX_W-1:0]          cfg_wr_ctx,
  input  logic [N_CHAN-1:0]         cfg_abort_valid,
  input  logic [CTX_W-1:0]          cfg_abort_ctx,

  // configuration to the slices
  output logic [CTX_W-1:0]          north_cfg_wr_ctx,
  output logic [CTX_W-1:0]          south_cfg_wr_ctx,
  output logic [N_CHAN-1:0]         slice_abort_valid,
  output logic [CTX_W-1:0]          north_abort_ctx,
  output logic [CTX_W-1:0]          south_abort_ctx
);

  localparam int CREDIT_W = $clog2(LEAF_BEATS + 1);
  localparam int LEAF_ENTRY_W = BEAT_W + CTX_W + PAGE_W + SLOT_W + 2 + CRC_W;
  localparam logic [CTX_W-1:0] WR_CTX_RESET = CTX_W'(N_CTX - 2);

  logic [N_CHAN-1:0][CREDIT_W-1:0] credit;
  logic [N_CHAN-1:0]               credit_available;
  logic [N_CHAN-1:0]               take;
  logic [N_CHAN-1:0]               credit_stage1;
  logic [N_CHAN-1:0]               credit_stage2;
  logic [LEAF_ENTRY_W-1:0]         head_entry;
  logic                            north_load;
  logic                            south_load;
  logic [LEAF_ENTRY_W-1:0]         north_stage1;
  logic [LEAF_ENTRY_W-1:0]         north_stage2;
  logic [LEAF_ENTRY_W-1:0]         south_stage1;
  logic [LEAF_ENTRY_W-1:0]         south_stage2;
  logic [N_CHAN-1:0]               write_stage1;
  logic [CTX_W-1:0]                north_wr_ctx_stage1;
  logic [CTX_W-1:0]                south_wr_ctx_stage1;
  logic [N_CHAN-1:0]               abort_valid_stage1;
  logic [CTX_W-1:0]                north_abort_ctx_stage1;
  logic [CTX_W-1:0]                south_abort_ctx_stage1;

  // the head beat leaves only with a credit of its leaf
  for (genvar k = 0; k < N_CHAN; k++) begin : g_credit
    assign credit_available[k] = credit[k] != '0;
  end

  assign head_go = head_valid & credit_available[head_chan];
  assign take = head_go ? N_CHAN'(1) << head_chan : '0;

  // return credits through two spine registers
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_stage1 <= '0;
      credit_stage2 <= '0;
    end else begin
      credit_stage1 <= leaf_credit;
      credit_stage2 <= credit_stage1;
    end
  end

  // free entries of each leaf
  always_ff @(posedge clk) begin
    for (int k = 0; k < N_CHAN; k++) begin
      if (rst) begin
        credit[k] <= CREDIT_W'(LEAF_BEATS);
      end else begin
        credit[k] <= credit[k] - CREDIT_W'(take[k]) + CREDIT_W'(credit_stage2[k]);
      end
    end
  end

  // Broadcast stage 1 loads any valid head beat of its half, whether or not it leaves, so its
  // enable comes from the head alone; only the leaf write bits depend on the credit.
  assign head_entry = {head_data, head_ctx, head_page, head_pslot, head_first, head_last, head_crc};
  assign north_load = head_valid & ~head_chan[CHAN_W-1];
  assign south_load = head_valid & head_chan[CHAN_W-1];

  always_ff @(posedge clk) begin
    if (north_load) begin
      north_stage1 <= head_entry;
    end
    if (south_load) begin
      south_stage1 <= head_entry;
    end
  end

  // stage 2 follows stage 1 every cycle
  always_ff @(posedge clk) begin
    north_stage2 <= north_stage1;
    south_stage2 <= south_stage1;
  end

  // leaf write bits ride with the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      write_stage1 <= '0;
      leaf_write <= '0;
    end else begin
      write_stage1 <= take;
      leaf_write <= write_stage1;
    end
  end

  assign {north_data, north_ctx, north_page, north_pslot, north_first, north_last, north_crc} = north_stage2;
  assign {south_data, south_ctx, south_page, south_pslot, south_first, south_last, south_crc} = south_stage2;

  // configuration through two spine registers, one copy per half
  always_ff @(posedge clk) begin
    if (rst) begin
      north_wr_ctx_stage1 <= WR_CTX_RESET;
      south_wr_ctx_stage1 <= WR_CTX_RESET;
      north_cfg_wr_ctx <= WR_CTX_RESET;
      south_cfg_wr_ctx <= WR_CTX_RESET;
      abort_valid_stage1 <= '0;
      slice_abort_valid <= '0;
    end else begin
      north_wr_ctx_stage1 <= cfg_wr_ctx;
      south_wr_ctx_stage1 <= cfg_wr_ctx;
      north_cfg_wr_ctx <= north_wr_ctx_stage1;
      south_cfg_wr_ctx <= south_wr_ctx_stage1;
      abort_valid_stage1 <= cfg_abort_valid;
      slice_abort_valid <= abort_valid_stage1;
    end
  end

  always_ff @(posedge clk) begin
    north_abort_ctx_stage1 <= cfg_abort_ctx;
    south_abort_ctx_stage1 <= cfg_abort_ctx;
    north_abort_ctx <= north_abort_ctx_stage1;
    south_abort_ctx <= south_abort_ctx_stage1;
  end

endmodule
