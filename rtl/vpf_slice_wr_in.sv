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

  logic             ready;
  logic [N_CTX-1:0] ctx_select;
  logic             accept;
  logic             port_valid;
  word_t            port_word;
  logic [1:0]       skid_count;
  word_t            skid_word [2];
  logic             write_ptr;
  logic             read_ptr;
  logic             to_skid;
  logic             skid_take;
  logic [1:0]       skid_count_next;
  word_t            head;

  // decode the context at the port, so that lookups need no decoder
  always_comb begin
    for (int i = 0; i < N_CTX; i++) begin
      ctx_select[i] = hs_wr_ctx == CTX_W'(i);
    end
  end

  // the port register takes every accepted word
  assign hs_wr_ready = ready & rst_sync_n;
  assign accept = hs_wr_valid & hs_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
    port_word <= '{hs_wr_data, hs_wr_ctx, ctx_select, hs_wr_page, hs_wr_pslot, hs_wr_first, hs_wr_last, hs_wr_crc};
  end

  // the head is the oldest skid word, else the port register
  assign head = (skid_count != 2'd0) ? skid_word[read_ptr] : port_word;
  assign head_valid = (skid_count != 2'd0) | port_valid;
  assign head_data = head.data;
  assign head_ctx = head.ctx;
  assign head_ctx_select = head.ctx_select;
  assign head_page = head.page;
  assign head_pslot = head.pslot;
  assign head_first = head.first;
  assign head_last = head.last;
  assign head_crc = head.crc;

  // a port word that is not taken moves into the skid buffer
  assign skid_take = head_take & (skid_count != 2'd0);
  assign to_skid = port_valid & ~(head_take & (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(to_skid) - 2'(skid_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      write_ptr <= write_ptr ^ to_skid;
      read_ptr <= read_ptr ^ skid_take;
    end
  end

  // The free entry copies the port register every cycle, so the data does not wait for the take.
  always_ff @(posedge clk) begin
    if (skid_count != 2'd2) begin
      skid_word[write_ptr] <= port_word;
    end
  end

  // Ready is registered, so it must leave room for the word that arrives while it falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~init_clearing & ((32'(skid_count_next) + 32'(accept)) <= 1);
    end
  end

endmodule
