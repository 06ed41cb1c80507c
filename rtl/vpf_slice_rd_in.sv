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
      ctx_select[i] = ch_rd_ctx == CTX_W'(i);
    end
  end

  // the port register takes every accepted word
  assign ch_rd_ready = ready & rst_sync_n;
  assign accept = ch_rd_valid & ch_rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
    port_word <= '{ch_rd_data, ch_rd_ctx, ctx_select, ch_rd_slot, ch_rd_off, ch_rd_open, ch_rd_fwd, ch_rd_acc};
  end

  // the head is the oldest skid word, else the port register
  assign head = (skid_count != 2'd0) ? skid_word[read_ptr] : port_word;
  assign head_valid = (skid_count != 2'd0) | port_valid;
  assign head_data = head.data;
  assign head_ctx = head.ctx;
  assign head_ctx_select = head.ctx_select;
  assign head_slot = head.slot;
  assign head_off = head.off;
  assign head_open = head.open;
  assign head_fwd = head.fwd;
  assign head_acc = head.acc;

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
