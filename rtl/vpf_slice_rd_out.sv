// West read port
module vpf_slice_rd_out
  import vpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_sync_n,

  // forwarded word of the read bus
  input  logic                    fwd_valid,
  input  logic [CTX_W-1:0]        fwd_ctx,
  input  logic [SLOT_W-1:0]       fwd_slot,
  input  logic [OFF_W-1:0]        fwd_off,
  input  logic [WORD_W-1:0]       fwd_data,
  output logic                    fwd_ready,

  // rebuilt readout bus
  input  logic                    rebuilt_early,
  input  logic                    rebuilt_valid,
  input  logic [WORD_W-1:0]       rebuilt_data,
  output logic                    rebuilt_ready,
  input  logic [N_CTX-1:0]        rebuilt_leaving,
  input  logic [N_CTX*SLOT_W-1:0] rebuilt_slot,
  output logic                    rebuilt_grant,
  output logic [CTX_W-1:0]        rebuilt_grant_ctx,
  output logic                    rebuilt_done,
  output logic                    readout_owned,

  output logic                    hs_rd_valid,
  input  logic                    hs_rd_ready,
  output logic [WORD_W-1:0]       hs_rd_data,
  output logic [CTX_W-1:0]        hs_rd_ctx,
  output logic [SLOT_W-1:0]       hs_rd_slot,
  output logic [OFF_W-1:0]        hs_rd_off,
  output logic                    hs_rd_rebuilt
);

  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [CTX_W-1:0]  ctx;
    logic [SLOT_W-1:0] slot;
    logic [OFF_W-1:0]  off;
    logic              rebuilt;
  } word_t;

  // rebuilt readout that owns the port
  logic              owner_active;
  logic [OFF_W-1:0]  readout_count;
  logic              mid_pair;
  logic              pick_valid;
  logic              acquire;
  logic              use_readout;
  logic [SLOT_W-1:0] grant_slot;

  // west port
  logic       ready;
  word_t      port_word;
  logic       in_valid;
  word_t      in_word;
  logic       take;

  // Grant the rebuilt bus to the lowest context whose codeword leaves, until its 512th
  // word has entered the port. The grant comes before the engine's first readout word.
  always_ff @(posedge clk) begin
    if (rst) begin
      rebuilt_grant <= 1'b0;
    end else if (!rebuilt_grant) begin
      rebuilt_grant <= |rebuilt_leaving;
    end else if (rebuilt_done) begin
      rebuilt_grant <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rebuilt_grant) begin
      for (int i = N_CTX - 1; i >= 0; i--) begin
        if (rebuilt_leaving[i]) begin
          rebuilt_grant_ctx <= CTX_W'(i);
        end
      end
    end
  end

  // The early flag of the granted engine sets the pick a cycle before its first word
  // reaches the bus, so that the port is taken as that word arrives; the pick waits
  // for no valid from the band.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (rebuilt_early | rebuilt_valid) & ~(take & use_readout);
    end
  end

  // take the port only between forwarded pairs
  assign acquire = ~owner_active & pick_valid & ~mid_pair;
  assign use_readout = owner_active | acquire;

  always_comb begin
    grant_slot = '0;
    for (int i = 0; i < N_CTX; i++) begin
      if (rebuilt_grant_ctx == CTX_W'(i)) begin
        grant_slot = rebuilt_slot[i*SLOT_W +: SLOT_W];
      end
    end
  end

  assign rebuilt_ready = use_readout & ready;
  assign fwd_ready = ~use_readout & ready;
  assign readout_owned = owner_active;

  // the port takes the rebuilt readout or the forwarded word
  always_comb begin
    if (use_readout) begin
      in_valid = rebuilt_valid;
      in_word = '{rebuilt_data, rebuilt_grant_ctx, grant_slot, readout_count, 1'b1};
    end else begin
      in_valid = fwd_valid;
      in_word = '{fwd_data, fwd_ctx, fwd_slot, fwd_off, 1'b0};
    end
  end
  assign take = in_valid & ready;

  // own the port from the first rebuilt word to the 512th
  assign rebuilt_done = take & owner_active & (&readout_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_active <= 1'b0;
      mid_pair <= 1'b0;
    end else if (take) begin
      if (acquire) begin
        owner_active <= 1'b1;
      end else if (rebuilt_done) begin
        owner_active <= 1'b0;
      end
      if (!use_readout) begin
        mid_pair <= ~fwd_off[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && use_readout) begin
      readout_count <= readout_count + 1'b1;
    end else if (!owner_active) begin
      readout_count <= '0;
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
    .out_valid  (hs_rd_valid),
    .out_ready  (hs_rd_ready),
    .out_data   (port_word)
  );

  // split the port word
  assign hs_rd_data = port_word.data;
  assign hs_rd_ctx = port_word.ctx;
  assign hs_rd_slot = port_word.slot;
  assign hs_rd_off = port_word.off;
  assign hs_rd_rebuilt = port_word.rebuilt;

endmodule
