// Read collector
module vpf_collector
  import vpf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_sync_n,
  input  logic                       scan_en,

  // beats from the leaves, one link per channel
  input  logic [N_CHAN-1:0]          beat_send,
  input  logic [N_CHAN*BEAT_W-1:0]   beat_data,
  input  logic [N_CHAN*CTX_W-1:0]    beat_ctx,
  input  logic [N_CHAN*SLOT_W-1:0]   beat_slot,
  input  logic [N_CHAN*(OFF_W-1)-1:0] beat_off,
  input  logic [N_CHAN-1:0]          beat_rebuilt,

  // one credit pulse per centre FIFO entry freed
  output logic [N_CHAN-1:0]          credit_return,

  // status from the slices
  input  logic [N_CHAN*N_CTX-1:0]    slice_ctx_busy,
  input  logic [N_CHAN-1:0]          slice_clearing,
  input  logic [N_CHAN*N_EVENT-1:0]  slice_event,

  // status at the centre
  output logic [N_CHAN*N_CTX-1:0]    sts_ctx_busy,
  output logic [N_CHAN-1:0]          sts_clearing,
  output logic [N_CHAN*N_EVENT-1:0]  sts_event,

  // host read stream
  output logic                       host_rd_valid,
  input  logic                       host_rd_ready,
  output logic [BEAT_W-1:0]          host_rd_data,
  output logic [CHAN_W-1:0]          host_rd_chan,
  output logic [CTX_W-1:0]           host_rd_ctx,
  output logic [SLOT_W-1:0]          host_rd_slot,
  output logic [OFF_W-1:0]           host_rd_off,
  output logic                       host_rd_rebuilt
);

  localparam int LINK_W = BEAT_W + CTX_W + SLOT_W + (OFF_W - 1) + 1;
  localparam int OUT_W = CHAN_W + LINK_W;
  localparam int COUNT_W = $clog2(CENTRE_BEATS + 1);
  localparam int STS_W = N_CTX + 1 + N_EVENT;

  logic [N_CHAN-1:0]                   fifo_ready_next;
  logic [N_CHAN-1:0][CENTRE_BEATS-1:0] fifo_read;
  logic [LINK_W-1:0]                   fifo_entry [N_CHAN][CENTRE_BEATS];
  logic [N_CHAN-1:0]                   priority_mask;
  logic [N_CHAN-1:0]                   mask_next;
  logic [N_CHAN-1:0]                   masked_next;
  logic [N_CHAN-1:0]                   candidate_next;
  logic [N_CHAN-1:0]                   above_grant;
  logic [N_CHAN-1:0]                   below_candidate;
  logic [N_CHAN-1:0]                   grant;
  logic [N_CHAN-1:0]                   pop;
  logic                                push;
  logic                                space;
  logic [OUT_W-1:0]                    selected;
  logic [CHAN_W-1:0]                   selected_chan;
  logic [LINK_W-1:0]                   selected_beat;
  logic [N_CHAN-1:0]                   return_stage1;
  logic                                port_full;
  logic [OUT_W-1:0]                    port_entry;
  logic                                port_load;
  logic [1:0]                          skid_full;
  logic [1:0]                          load_full;
  logic [1:0]                          hold_full;
  logic                                skid_write_select;
  logic                                load_write_select;
  logic                                hold_write_select;
  logic                                skid_read_select;
  logic [OUT_W-1:0]                    skid_entry [2];
  logic [2:0]                          out_count_next;

  // per channel: link, centre FIFO, status
  for (genvar k = 0; k < N_CHAN; k++) begin : g_channel
    logic                    link_valid1;
    logic                    link_valid2;
    logic [LINK_W-1:0]       link_stage1;
    logic [LINK_W-1:0]       link_stage2;
    logic [CENTRE_BEATS-1:0] write_select;
    logic [CENTRE_BEATS-1:0] read_select;
    logic [COUNT_W-1:0]      count;
    logic [COUNT_W-1:0]      count_next;
    logic [STS_W-1:0]        sts_stage1;
    logic [STS_W-1:0]        sts_stage2;

    // Two link registers up the spine. The data follows the leaf's beat register every
    // cycle; the valid bit marks the cycle in which it was sent.
    always_ff @(posedge clk) begin
      if (rst) begin
        link_valid1 <= 1'b0;
        link_valid2 <= 1'b0;
      end else begin
        link_valid1 <= beat_send[k];
        link_valid2 <= link_valid1;
      end
    end

    always_ff @(posedge clk) begin
      link_stage1 <= {beat_data[k*BEAT_W +: BEAT_W], beat_ctx[k*CTX_W +: CTX_W],
                      beat_slot[k*SLOT_W +: SLOT_W], beat_off[k*(OFF_W-1) +: OFF_W-1],
                      beat_rebuilt[k]};
      link_stage2 <= link_stage1;
    end

    // centre FIFO entries behind clock gates
    for (genvar i = 0; i < CENTRE_BEATS; i++) begin : g_entry
      logic              entry_clk;
      logic [LINK_W-1:0] stored;

      vpf_clock_gate u_gate (
        .clk         (clk),
        .enable      ((link_valid2 & write_select[i]) | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= link_stage2;
      end

      assign fifo_entry[k][i] = stored;
    end

    assign fifo_read[k] = read_select;
    assign count_next = count + COUNT_W'(link_valid2) - COUNT_W'(pop[k]);
    assign fifo_ready_next[k] = link_valid2 | (count > COUNT_W'(1)) | ((count != '0) & ~pop[k]);

    // pointers and fill
    always_ff @(posedge clk) begin
      if (rst) begin
        write_select <= CENTRE_BEATS'(1);
        read_select <= CENTRE_BEATS'(1);
        count <= '0;
      end else begin
        if (link_valid2) begin
          write_select <= {write_select[CENTRE_BEATS-2:0], write_select[CENTRE_BEATS-1]};
        end
        if (pop[k]) begin
          read_select <= {read_select[CENTRE_BEATS-2:0], read_select[CENTRE_BEATS-1]};
        end
        count <= count_next;
      end
    end

    // status through two spine registers
    always_ff @(posedge clk) begin
      if (rst) begin
        sts_stage1 <= '0;
        sts_stage2 <= '0;
      end else begin
        sts_stage1 <= {slice_ctx_busy[k*N_CTX +: N_CTX], slice_clearing[k],
                       slice_event[k*N_EVENT +: N_EVENT]};
        sts_stage2 <= sts_stage1;
      end
    end

    assign {sts_ctx_busy[k*N_CTX +: N_CTX], sts_clearing[k], sts_event[k*N_EVENT +: N_EVENT]} = sts_stage2;

    // the leaf's credits keep the FIFO from overflowing
    assert property (@(posedge clk) disable iff (rst) !(link_valid2 && count == COUNT_W'(CENTRE_BEATS)));
  end

  // The grant is registered: it is chosen one cycle ahead, round robin after the last grant,
  // among the FIFOs that will hold a beat in the next cycle.
  assign push = space & (grant != '0);
  assign pop = push ? grant : '0;

  // channels above the grant, and candidates below each channel
  always_comb begin
    for (int i = 0; i < N_CHAN; i++) begin
      above_grant[i] = 1'b0;
      below_candidate[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        above_grant[i] |= grant[j];
        below_candidate[i] |= candidate_next[j];
      end
    end
  end

  assign mask_next = push ? above_grant : priority_mask;
  assign masked_next = fifo_ready_next & mask_next;
  assign candidate_next = (masked_next != '0) ? masked_next : fifo_ready_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
      grant <= '0;
    end else begin
      priority_mask <= mask_next;
      grant <= candidate_next & ~below_candidate;
    end
  end

  // select the head of the granted FIFO in one AND-OR level over all entries
  always_comb begin
    selected_chan = '0;
    selected_beat = '0;
    for (int k = 0; k < N_CHAN; k++) begin
      selected_chan |= {CHAN_W{grant[k]}} & CHAN_W'(k);
      for (int i = 0; i < CENTRE_BEATS; i++) begin
        selected_beat |= {LINK_W{grant[k] & fifo_read[k][i]}} & fifo_entry[k][i];
      end
    end
  end

  assign selected = {selected_chan, selected_beat};

  // return credits down the spine through two registers
  always_ff @(posedge clk) begin
    if (rst) begin
      return_stage1 <= '0;
      credit_return <= '0;
    end else begin
      return_stage1 <= pop;
      credit_return <= return_stage1;
    end
  end

  // Host port register and a 2-entry skid buffer. A push while the port register is full is
  // always written into the skid buffer, and counts there unless the port register takes it
  // in the same edge, so host_rd_ready reaches only the port register and the skid pointers.
  assign port_load = ~port_full | host_rd_ready;

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_entry <= skid_full[0] ? skid_entry[skid_read_select] : selected;
    end
    if (push & port_full) begin
      skid_entry[skid_write_select] <= selected;
    end
  end

  // Skid state when the port register loads (the skid head moves up and a push goes to the
  // port register or behind the head) and when it holds (a push goes into the skid buffer);
  // host_rd_ready picks one in the last gate.
  assign load_full = (skid_full[0] & ~push) ? {1'b0, skid_full[1]} : skid_full;
  assign hold_full = push ? {skid_full[0], 1'b1} : skid_full;
  assign load_write_select = skid_write_select ^ (push & skid_full[0]);
  assign hold_write_select = skid_write_select ^ push;

  // the space flag assumes the host takes nothing
  assign out_count_next = 3'(port_full) + 3'(skid_full[0]) + 3'(skid_full[1]) + 3'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_full <= 1'b0;
      skid_full <= '0;
      skid_write_select <= 1'b0;
      skid_read_select <= 1'b0;
      space <= 1'b0;
    end else begin
      port_full <= port_load ? skid_full[0] | push : 1'b1;
      skid_full <= port_load ? load_full : hold_full;
      skid_write_select <= port_load ? load_write_select : hold_write_select;
      skid_read_select <= skid_read_select ^ (port_load & skid_full[0]);
      space <= (out_count_next <= 3'd2);
    end
  end

  // valid falls at once with rst_n
  assign host_rd_valid = port_full & rst_sync_n;
  assign {host_rd_chan, host_rd_data, host_rd_ctx, host_rd_slot, host_rd_off[OFF_W-1:1], host_rd_rebuilt} = port_entry;
  assign host_rd_off[0] = 1'b0;

  // the space flag leaves room for every push
  assert property (@(posedge clk) disable iff (rst) !(push && port_full && skid_full[1] && !host_rd_ready));

endmodule
