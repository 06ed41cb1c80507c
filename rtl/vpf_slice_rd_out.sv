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
  logic       port_valid;
  word_t      port_word;
  logic [1:0] skid_count;
  word_t      skid_word [2];
  logic       write_ptr;
  logic       read_ptr;
  logic       leave;
  logic       in_valid;
  word_t      in_word;
  logic       take;
  logic       in_to_port;
  logic       in_to_skid;
  logic       skid_to_port;
  logic [1:0] skid_count_next;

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

  // The skid buffer feeds the port register first; it holds words only while the port
  // register is full. The ready input comes in at the last gate of each next state.
  assign leave = hs_rd_valid & hs_rd_ready;
  assign skid_to_port = leave & (skid_count != 2'd0);
  assign in_to_port = take & (~port_valid | (leave & (skid_count == 2'd0)));
  assign in_to_skid = take & ~in_to_port;

  always_comb begin
    if (leave) begin
      skid_count_next = (skid_count == 2'd0) ? 2'd0 : skid_count - 2'd1 + 2'(take);
    end else if (port_valid) begin
      skid_count_next = skid_count + 2'(take);
    end else begin
      skid_count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_valid <= (port_valid & ~leave) | skid_to_port | in_to_port;
      skid_count <= skid_count_next;
      write_ptr <= write_ptr ^ in_to_skid;
      read_ptr <= read_ptr ^ skid_to_port;
      ready <= skid_count_next != 2'd2;
    end
  end

  // The free entry copies every input word, so only the port register waits for the ready.
  always_ff @(posedge clk) begin
    if (skid_count != 2'd2) begin
      skid_word[write_ptr] <= in_word;
    end
    if (skid_to_port || in_to_port) begin
      port_word <= (skid_count != 2'd0) ? skid_word[read_ptr] : in_word;
    end
  end

  assign hs_rd_valid = port_valid & rst_sync_n;
  assign hs_rd_data = port_word.data;
  assign hs_rd_ctx = port_word.ctx;
  assign hs_rd_slot = port_word.slot;
  assign hs_rd_off = port_word.off;
  assign hs_rd_rebuilt = port_word.rebuilt;

endmodule
