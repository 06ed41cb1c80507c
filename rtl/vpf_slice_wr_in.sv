// West write port
module vpf_slice_wr_in
  import vpf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_sync_n,
  input  logic              init_clearing,

  input  logic              hs_wr_valid,
  output logic              hs_wr_ready,
  input  logic [WORD_W-1:0] hs_wr_data,
  input  logic [CTX_W-1:0]  hs_wr_ctx,
  input  logic [PAGE_W-1:0] hs_wr_page,
  input  logic [SLOT_W-1:0] hs_wr_pslot,
  input  logic              hs_wr_first,
  input  logic              hs_wr_last,
  input  logic [CRC_W-1:0]  hs_wr_crc,

  output logic              head_valid,
  output logic [WORD_W-1:0] head_data,
  output logic [CTX_W-1:0]  head_ctx,
  output logic [N_CTX-1:0]  head_ctx_select,
  output logic [PAGE_W-1:0] head_page,
  output logic [SLOT_W-1:0] head_pslot,
  output logic              head_first,
  output logic              head_last,
  output logic [CRC_W-1:0]  head_crc,
  input  logic              head_take
);

  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [CTX_W-1:0]  ctx;
    logic [N_CTX-1:0]  ctx_select;
    logic [PAGE_W-1:0] page;
    logic [SLOT_W-1:0] pslot;
    logic              first;
    logic              last;
    logic [CRC_W-1:0]  crc;
  } word_t;

  logic [N_CTX-1:0] ctx_select;
  word_t            in_word;
  word_t            head;

  // decode the context at the port, so that lookups need no decoder
  always_comb begin
    for (int i = 0; i < N_CTX; i++) begin
      ctx_select[i] = hs_wr_ctx == CTX_W'(i);
    end
  end

  // register the port word and hold it until taken
  assign in_word = '{hs_wr_data, hs_wr_ctx, ctx_select, hs_wr_page, hs_wr_pslot, hs_wr_first, hs_wr_last, hs_wr_crc};

  vpf_skid_buffer #(
    .WIDTH ($bits(word_t))
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .rst_sync_n (rst_sync_n),
    .hold_off   (init_clearing),
    .in_valid   (hs_wr_valid),
    .in_ready   (hs_wr_ready),
    .in_data    (in_word),
    .head_valid (head_valid),
    .head_data  (head),
    .head_take  (head_take)
  );

  // split the head word
  assign head_data = head.data;
  assign head_ctx = head.ctx;
  assign head_ctx_select = head.ctx_select;
  assign head_page = head.page;
  assign head_pslot = head.pslot;
  assign head_first = head.first;
  assign head_last = head.last;
  assign head_crc = head.crc;

endmodule
