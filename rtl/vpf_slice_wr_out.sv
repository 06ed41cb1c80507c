// Write delay stages and east write port
module vpf_slice_wr_out
  import vpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_sync_n,

  // write bus
  input  logic                    bus_advance,
  input  logic [CTX_W-1:0]        bus_ctx,
  input  logic [OFF_W-1:0]        bus_off,
  input  logic [SLOT_W-1:0]       bus_slot,
  input  logic [WORD_W-1:0]       bus_data,
  input  logic                    bus_sector_end,
  input  logic                    bus_page_end,
  input  logic [SLOT_W-1:0]       bus_pslot,
  output logic                    bus_ready,
  input  logic                    crc_error,

  // parity readout bus
  input  logic                    parity_valid,
  input  logic [WORD_W-1:0]       parity_data,
  output logic                    parity_ready,
  output logic                    parity_done,
  output logic [CTX_W-1:0]        parity_ctx,

  output logic                    ch_wr_valid,
  input  logic                    ch_wr_ready,
  output logic [WORD_W-1:0]       ch_wr_data,
  output logic [CTX_W-1:0]        ch_wr_ctx,
  output logic [SLOT_W-1:0]       ch_wr_slot,
  output logic [OFF_W-1:0]        ch_wr_off,
  output logic                    ch_wr_parity,
  output logic                    ch_wr_crc_err
);

  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [CTX_W-1:0]  ctx;
    logic [SLOT_W-1:0] slot;
    logic [OFF_W-1:0]  off;
    logic              parity;
    logic              crc_err;
  } word_t;

  // delay stages
  logic              w3_valid;
  logic [CTX_W-1:0]  w3_ctx;
  logic [OFF_W-1:0]  w3_off;
  logic [SLOT_W-1:0] w3_slot;
  logic [WORD_W-1:0] w3_data;
  logic              w3_sector_end;
  logic              w3_page_end;
  logic [SLOT_W-1:0] w3_pslot;
  logic              w4_valid;
  word_t             w4_word;
  logic              w4_page_end;
  logic [SLOT_W-1:0] w4_pslot;
  logic              w3_move;
  logic              w4_move;

  // parity readout in progress
  logic              parity_active;
  logic [SLOT_W-1:0] parity_slot;
  logic [OFF_W-1:0]  parity_count;

  // east port
  logic              ready;
  word_t             port_word;
  logic              in_valid;
  word_t             in_word;
  logic              take;

  // W4 waits while a parity readout owns the port
  assign w4_move = w4_valid & ~parity_active & ready;
  assign w3_move = w3_valid & (~w4_valid | w4_move);
  assign bus_ready = ~w3_valid | w3_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      w3_valid <= 1'b0;
      w4_valid <= 1'b0;
    end else begin
      w3_valid <= bus_advance | (w3_valid & ~w3_move);
      w4_valid <= w3_move | (w4_valid & ~w4_move);
    end
  end

  always_ff @(posedge clk) begin
    if (bus_ready) begin
      w3_ctx <= bus_ctx;
      w3_off <= bus_off;
      w3_slot <= bus_slot;
      w3_data <= bus_data;
      w3_sector_end <= bus_sector_end;
      w3_page_end <= bus_page_end;
      w3_pslot <= bus_pslot;
    end
  end

  // join the CRC flag to the sector's last word
  always_ff @(posedge clk) begin
    if (w3_move) begin
      w4_word <= '{w3_data, w3_ctx, w3_slot, w3_off, 1'b0, w3_sector_end & crc_error};
      w4_page_end <= w3_page_end;
      w4_pslot <= w3_pslot;
    end
  end

  // The engine reading out drives the parity bus alone; the ready goes to all engines.
  assign parity_ready = parity_active & ready;

  // the port takes the parity readout or the data word of W4
  always_comb begin
    if (parity_active) begin
      in_valid = parity_valid;
      in_word = '{parity_data, parity_ctx, parity_slot, parity_count, 1'b1, 1'b0};
    end else begin
      in_valid = w4_valid;
      in_word = w4_word;
    end
  end
  assign take = in_valid & ready;

  // The readout starts with the page's last data word and ends with its 512th word.
  assign parity_done = take & parity_active & (&parity_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_active <= 1'b0;
    end else if (take) begin
      if (!parity_active && w4_page_end) begin
        parity_active <= 1'b1;
      end else if (parity_done) begin
        parity_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (!parity_active) begin
        parity_ctx <= w4_word.ctx;
        parity_slot <= w4_pslot;
        parity_count <= '0;
      end else begin
        parity_count <= parity_count + 1'b1;
      end
    end
  end

  // register the port word behind a skid buffer
  vpf_out_buffer #(
    .WIDTH ($bits(word_t))
  ) u_port (
    .clk        (clk),
    .rst        (rst),
    .rst_sync_n (rst_sync_n),
    .in_valid   (in_valid),
    .in_ready   (ready),
    .in_data    (in_word),
    .out_valid  (ch_wr_valid),
    .out_ready  (ch_wr_ready),
    .out_data   (port_word)
  );

  // split the port word
  assign ch_wr_data = port_word.data;
  assign ch_wr_ctx = port_word.ctx;
  assign ch_wr_slot = port_word.slot;
  assign ch_wr_off = port_word.off;
  assign ch_wr_parity = port_word.parity;
  assign ch_wr_crc_err = port_word.crc_err;

endmodule
