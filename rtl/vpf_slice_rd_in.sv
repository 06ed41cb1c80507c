// East read port
module vpf_slice_rd_in
  import vpf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_sync_n,
  input  logic              init_clearing,

  input  logic              ch_rd_valid,
  output logic              ch_rd_ready,
  input  logic [WORD_W-1:0] ch_rd_data,
  input  logic [CTX_W-1:0]  ch_rd_ctx,
  input  logic [SLOT_W-1:0] ch_rd_slot,
  input  logic [OFF_W-1:0]  ch_rd_off,
  input  logic              ch_rd_open,
  input  logic              ch_rd_fwd,
  input  logic              ch_rd_acc,

  output logic              head_valid,
  output logic [WORD_W-1:0] head_data,
  output logic [CTX_W-1:0]  head_ctx,
  output logic [N_CTX-1:0]  head_ctx_select,
  output logic [SLOT_W-1:0] head_slot,
  output logic [OFF_W-1:0]  head_off,
  output logic              head_open,
  output logic              head_fwd,
  output logic              head_acc,
  input  logic              head_take
);

  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [CTX_W-1:0]  ctx;
    logic [N_CTX-1:0]  ctx_select;
    logic [SLOT_W-1:0] slot;
    logic [OFF_W-1:0]  off;
    logic              open;
    logic              fwd;
    logic              acc;
  } word_t;

  logic [N_CTX-1:0] ctx_select;
  word_t            in_word;
  word_t            head;

  // decode the context at the port, so that lookups need no decoder
  always_comb begin
    for (int i = 0; i < N_CTX; i++) begin
      ctx_select[i] = ch_rd_ctx == CTX_W'(i);
    end
  end

  // register the port word and hold it until taken
  assign in_word = '{ch_rd_data, ch_rd_ctx, ctx_select, ch_rd_slot, ch_rd_off, ch_rd_open, ch_rd_fwd, ch_rd_acc};

  vpf_skid_buffer #(
    .WIDTH ($bits(word_t))
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .rst_sync_n (rst_sync_n),
    .hold_off   (init_clearing),
    .in_valid   (ch_rd_valid),
    .in_ready   (ch_rd_ready),
    .in_data    (in_word),
    .head_valid (head_valid),
    .head_data  (head),
    .head_take  (head_take)
  );

  // split the head word
  assign head_data = head.data;
  assign head_ctx = head.ctx;
  assign head_ctx_select = head.ctx_select;
  assign head_slot = head.slot;
  assign head_off = head.off;
  assign head_open = head.open;
  assign head_fwd = head.fwd;
  assign head_acc = head.acc;

endmodule
