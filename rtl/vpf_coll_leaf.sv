// Read leaf of one channel
module vpf_coll_leaf
  import vpf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // slice read port
  input  logic               hs_rd_valid,
  output logic               hs_rd_ready,
  input  logic [WORD_W-1:0]  hs_rd_data,
  input  logic [CTX_W-1:0]   hs_rd_ctx,
  input  logic [SLOT_W-1:0]  hs_rd_slot,
  input  logic [OFF_W-1:0]   hs_rd_off,
  input  logic               hs_rd_rebuilt,

  // beat up the link, offset of the pair without bit 0
  output logic               beat_send,
  output logic [BEAT_W-1:0]  beat_data,
  output logic [CTX_W-1:0]   beat_ctx,
  output logic [SLOT_W-1:0]  beat_slot,
  output logic [OFF_W-2:0]   beat_off,
  output logic               beat_rebuilt,

  // one pulse per entry freed in the centre FIFO
  input  logic               credit_return
);

  localparam int CREDIT_W = $clog2(CENTRE_BEATS + 1);

  logic                accept;
  logic                even_taken;
  logic                pair_full;
  logic                pair_full_next;
  logic [CREDIT_W-1:0] credit;
  logic [CREDIT_W-1:0] credit_next;

  assign accept = hs_rd_valid & hs_rd_ready;

  // The pair register is the beat register: the even word fills the low half and the tags,
  // the odd word the high half. The next even word may overwrite the low half in the same
  // edge at which the full beat goes up the link.
  always_ff @(posedge clk) begin
    if (accept & ~even_taken) begin
      beat_data[WORD_W-1:0] <= hs_rd_data;
      beat_ctx <= hs_rd_ctx;
      beat_slot <= hs_rd_slot;
      beat_off <= hs_rd_off[OFF_W-1:1];
      beat_rebuilt <= hs_rd_rebuilt;
    end
    if (accept & even_taken) begin
      beat_data[BEAT_W-1:WORD_W] <= hs_rd_data;
    end
  end

  // send a full beat only with a credit of the centre FIFO
  assign beat_send = pair_full & (credit != '0);
  assign pair_full_next = (pair_full & ~beat_send) | (accept & even_taken);
  assign credit_next = credit - CREDIT_W'(beat_send) + CREDIT_W'(credit_return);

  // A full beat that cannot leave at the next edge stops the next word; else any word fits.
  always_ff @(posedge clk) begin
    if (rst) begin
      even_taken <= 1'b0;
      pair_full <= 1'b0;
      credit <= CREDIT_W'(CENTRE_BEATS);
      hs_rd_ready <= 1'b0;
    end else begin
      even_taken <= even_taken ^ accept;
      pair_full <= pair_full_next;
      credit <= credit_next;
      hs_rd_ready <= ~(pair_full_next & (credit_next == '0));
    end
  end

  // the slice sends aligned pairs, even offset first
  assert property (@(posedge clk) disable iff (rst) !accept || hs_rd_off[0] == even_taken);

endmodule
