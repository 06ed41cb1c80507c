// Context state and read checks
module vpf_ctx_table
  import vpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [CTX_W-1:0]        cfg_wr_ctx,
  input  logic                    cfg_abort_valid,
  input  logic [CTX_W-1:0]        cfg_abort_ctx,
  output logic [CTX_W-1:0]        wr_ctx_limit,

  // dealer
  output logic [N_CTX-1:0]        ctx_page_open,
  output logic [N_CTX-1:0]        ctx_rebuilding,
  output logic [N_CTX-1:0]        ctx_abort_pending,
  output logic [N_CTX*PAGE_W-1:0] ctx_page,
  output logic [N_CTX*SLOT_W-1:0] ctx_pslot,
  output logic [N_CTX*4-1:0]      ctx_data_slot,
  output logic [N_CTX*3-1:0]      ctx_position,
  input  logic                    open_valid,
  input  logic [CTX_W-1:0]        open_ctx,
  input  logic [PAGE_W-1:0]       open_page,
  input  logic [SLOT_W-1:0]       open_pslot,
  input  logic                    sector_done,
  input  logic                    page_done,
  input  logic [CTX_W-1:0]        sector_ctx,
  input  logic [3:0]              next_data_slot,
  input  logic [2:0]              next_position,
  input  logic [N_CTX-1:0]        sector_busy,
  input  logic                    wr_bus_valid,
  input  logic [CTX_W-1:0]        wr_bus_ctx,

  // read input
  input  logic                    head_valid,
  input  logic [WORD_W-1:0]       head_data,
  input  logic [CTX_W-1:0]        head_ctx,
  input  logic [N_CTX-1:0]        head_ctx_select,
  input  logic [SLOT_W-1:0]       head_slot,
  input  logic [OFF_W-1:0]        head_off,
  input  logic                    head_open,
  input  logic                    head_fwd,
  input  logic                    head_acc,
  output logic                    head_take,

  // read bus
  output logic                    bus_acc,
  output logic [CTX_W-1:0]        bus_ctx,
  output logic [SLOT_W-1:0]       bus_slot,
  output logic [OFF_W-1:0]        bus_off,
  output logic [WORD_W-1:0]       bus_data,
  output logic                    bus_last,
  output logic                    bus_advance,
  output logic                    fwd_offer,
  input  logic                    fwd_ready,
  input  logic                    readout_owned,

  // engines and readouts
  input  logic                    engine_ready,
  input  logic [N_CTX-1:0]        engine_clearing,
  input  logic                    parity_done,
  input  logic [CTX_W-1:0]        parity_ctx,
  input  logic                    rebuilt_done,
  input  logic [CTX_W-1:0]        rebuilt_ctx,
  output logic [N_CTX-1:0]        clear_start,
  output logic [N_CTX-1:0]        rebuilt_leaving,
  output logic [N_CTX*SLOT_W-1:0] rebuilt_slot,

  // status
  output logic                    init_clearing,
  output logic [N_CTX-1:0]        sts_ctx_busy,
  output logic                    sts_clearing,
  output logic [EV_RD_ABANDON:EV_RD_RANGE] events
);

  localparam int CHUNK_BITS = N_SLOT * 8;
  localparam int COUNT_W = $clog2(N_CHUNK + 1);

  logic                             bus_fwd;
  logic [N_CTX-1:0]                 page_leaving;
  logic [N_CTX-1:0][CHUNK_BITS-1:0] bitmap;
  logic [N_CTX-1:0][COUNT_W-1:0]    chunk_count;

  // bitmap update of the last edge, applied at the next
  logic [N_CTX-1:0]  wipe_row;
  logic              mark_valid;
  logic              mark_last;
  logic [CTX_W-1:0]  mark_ctx;
  logic [SLOT_W+2:0] mark_index;

  // context whose last chunk is now in its bitmap
  logic              slot_load;
  logic [CTX_W-1:0]  slot_ctx;

  // page of the last open, stored at the next edge
  logic              open_stored;
  logic [CTX_W-1:0]  open_stored_ctx;
  logic [PAGE_W-1:0] open_stored_page;
  logic [SLOT_W-1:0] open_stored_pslot;

  // context entry of the read head
  logic entry_page_open;
  logic entry_rebuilding;
  logic entry_leaving;
  logic entry_clearing;
  logic entry_chunk_in;
  logic entry_count_last;

  logic             bus_holds_head_ctx;
  logic             wr_bus_holds_head_ctx;
  logic             range_fail;
  logic             checked;
  logic             wait_clear;
  logic             wait_open;
  logic             abandon;
  logic             unopened;
  logic             duplicate;
  logic             pass;
  logic             chunk_end;
  logic             complete;
  logic             bus_free;
  logic [N_CTX-1:0] abort_apply;
  logic [N_CTX-1:0] start_clear;

  // The configuration is registered, so the checks do not start at a port.
  always_ff @(posedge clk) begin
    wr_ctx_limit <= cfg_wr_ctx;
  end

  // look up the head's context
  always_comb begin
    entry_page_open = 1'b0;
    entry_rebuilding = 1'b0;
    entry_leaving = 1'b0;
    entry_clearing = 1'b0;
    entry_chunk_in = 1'b0;
    entry_count_last = 1'b0;
    for (int i = 0; i < N_CTX; i++) begin
      entry_page_open |= head_ctx_select[i] & ctx_page_open[i];
      entry_rebuilding |= head_ctx_select[i] & ctx_rebuilding[i];
      entry_leaving |= head_ctx_select[i] & (page_leaving[i] | rebuilt_leaving[i]);
      entry_clearing |= head_ctx_select[i] & (engine_clearing[i] | clear_start[i] | ctx_abort_pending[i]);
      entry_chunk_in |= head_ctx_select[i] & ((bitmap[i][{head_slot, head_off[8:6]}] & ~wipe_row[i])
                      | (mark_valid & (mark_ctx == CTX_W'(i)) & (mark_index == {head_slot, head_off[8:6]})));
      entry_count_last |= head_ctx_select[i] & ~wipe_row[i]
                        & (chunk_count[i] == COUNT_W'(mark_valid && mark_ctx == CTX_W'(i) ? N_CHUNK - 2 : N_CHUNK - 1));
    end
  end

  // check an accumulated word
  assign bus_holds_head_ctx = bus_acc & (bus_ctx == head_ctx);
  assign range_fail = head_acc & (~|head_ctx_select | (head_ctx < wr_ctx_limit));
  assign checked = head_acc & ~range_fail;
  assign unopened = checked & ~head_open & ~entry_rebuilding;
  assign duplicate = checked & ~head_open & entry_rebuilding & entry_chunk_in;

  // An open on a free context, or on one whose codeword is leaving, opens it at once; the
  // engine takes its words once it has read the old codeword. On a context that is still
  // accumulating, the open abandons that rebuild, which clears the banks, so it waits for
  // a leaving codeword and for the word ahead of it on the bus. A page's last word leaves the
  // dealer before its engine takes it: when cfg_wr_ctx has just made that page's context a
  // rebuild context, the open also waits until the write bus has handed that word on.
  assign wr_bus_holds_head_ctx = wr_bus_valid & (wr_bus_ctx == head_ctx);
  assign wait_clear = checked & entry_clearing;
  assign wait_open = checked & head_open & (entry_page_open | wr_bus_holds_head_ctx
                   | (entry_rebuilding & (entry_leaving | bus_holds_head_ctx)));
  assign abandon = head_valid & ~readout_owned & checked & head_open & entry_rebuilding & ~wait_clear & ~wait_open;
  assign pass = checked & ~wait_clear & ~wait_open & ~abandon & ~unopened & ~duplicate;

  assign chunk_end = &head_off[5:0];
  assign complete = pass & ~head_open & chunk_end & entry_count_last;

  // take the head when the bus is free, unless it waits
  assign bus_free = ~(bus_fwd | bus_acc) | bus_advance;
  assign head_take = head_valid & ~readout_owned & bus_free & ~wait_clear & ~wait_open & ~abandon;

  // move the bus word on when each of its destinations takes it; offer the forwarded
  // word only when the engine takes the accumulated one too
  assign fwd_offer = bus_fwd & (~bus_acc | engine_ready) & ~readout_owned;
  assign bus_advance = (bus_fwd | bus_acc) & (~bus_fwd | fwd_ready) & (~bus_acc | engine_ready) & ~readout_owned;

  // load the read bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_fwd <= 1'b0;
      bus_acc <= 1'b0;
    end else if (bus_free) begin
      bus_fwd <= head_take & head_fwd;
      bus_acc <= head_take & pass;
    end
  end

  // the payload loads whenever the bus is free, so only the flags wait for the checks
  always_ff @(posedge clk) begin
    if (bus_free) begin
      bus_ctx <= head_ctx;
      bus_slot <= head_slot;
      bus_off <= head_off;
      bus_data <= head_data;
      bus_last <= complete;
    end
  end

  // An abort waits until no sector or bus word of its context is in flight and no
  // codeword leaves it; the words for it wait meanwhile.
  always_comb begin
    for (int i = 0; i < N_CTX; i++) begin
      abort_apply[i] = ctx_abort_pending[i] & ~page_leaving[i] & ~rebuilt_leaving[i] & ~sector_busy[i]
                     & ~(bus_acc & (bus_ctx == CTX_W'(i)));
      start_clear[i] = abort_apply[i] | (abandon & (head_ctx == CTX_W'(i)));
    end
  end

  // update each context
  always_ff @(posedge clk) begin
    for (int i = 0; i < N_CTX; i++) begin
      if (rst) begin
        ctx_page_open[i] <= 1'b0;
        page_leaving[i] <= 1'b0;
        ctx_rebuilding[i] <= 1'b0;
        rebuilt_leaving[i] <= 1'b0;
        ctx_abort_pending[i] <= 1'b0;
        clear_start[i] <= 1'b0;
      end else begin
        clear_start[i] <= start_clear[i];

        if (cfg_abort_valid && cfg_abort_ctx == CTX_W'(i)) begin
          ctx_abort_pending[i] <= 1'b1;
        end else if (abort_apply[i]) begin
          ctx_abort_pending[i] <= 1'b0;
        end

        // a codeword leaves from its last word until its 512th word has entered its port
        page_leaving[i] <= (page_leaving[i] & ~(parity_done & (parity_ctx == CTX_W'(i))))
                         | (page_done & (sector_ctx == CTX_W'(i)));
        rebuilt_leaving[i] <= (rebuilt_leaving[i] & ~(rebuilt_done & (rebuilt_ctx == CTX_W'(i))))
                            | (complete & head_take & (head_ctx == CTX_W'(i)));

        // write page
        if (start_clear[i]) begin
          ctx_page_open[i] <= 1'b0;
        end else if (open_valid && open_ctx == CTX_W'(i)) begin
          ctx_page_open[i] <= 1'b1;
        end else if (page_done && sector_ctx == CTX_W'(i)) begin
          ctx_page_open[i] <= 1'b0;
        end

        // rebuild
        if (start_clear[i]) begin
          ctx_rebuilding[i] <= 1'b0;
        end else if (head_take && pass && head_ctx == CTX_W'(i)) begin
          if (head_open) begin
            ctx_rebuilding[i] <= 1'b1;
          end else if (complete) begin
            ctx_rebuilding[i] <= 1'b0;
          end
        end
      end
    end
  end

  // The bitmap and the chunk count are written a cycle after the check, so the check's
  // outcome drives a few registers instead of all bitmap bits; the lookup above sees the
  // update in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      wipe_row <= '0;
      mark_valid <= 1'b0;
    end else begin
      for (int i = 0; i < N_CTX; i++) begin
        wipe_row[i] <= start_clear[i] | (head_take & pass & head_open & (head_ctx == CTX_W'(i)));
      end
      mark_valid <= head_take & pass & chunk_end;
    end
    mark_last <= complete;
    mark_ctx <= head_ctx;
    mark_index <= {head_slot, head_off[8:6]};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_CTX; i++) begin
      if (rst || wipe_row[i]) begin
        bitmap[i] <= '0;
        chunk_count[i] <= '0;
      end
      if (!rst && mark_valid && mark_ctx == CTX_W'(i)) begin
        bitmap[i][mark_index] <= 1'b1;
        chunk_count[i] <= wipe_row[i] ? COUNT_W'(1) : chunk_count[i] + 1'b1;
      end
    end
  end

  // Store the page of an open a cycle late. It is read again only by the next sector of
  // that context, at least a sector later.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_stored <= 1'b0;
    end else begin
      open_stored <= open_valid;
    end
    open_stored_ctx <= open_ctx;
    open_stored_page <= open_page;
    open_stored_pslot <= open_pslot;
  end

  // store the page and the dealer's counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < N_CTX; i++) begin
      if (open_stored && open_stored_ctx == CTX_W'(i)) begin
        ctx_page[i*PAGE_W +: PAGE_W] <= open_stored_page;
        ctx_pslot[i*SLOT_W +: SLOT_W] <= open_stored_pslot;
      end
      if (sector_done && sector_ctx == CTX_W'(i)) begin
        ctx_data_slot[i*4 +: 4] <= next_data_slot;
        ctx_position[i*3 +: 3] <= next_position;
      end
    end
  end

  // Latch the rebuilt slot, the lowest slot that misses a chunk, once the last chunk is in
  // the bitmap and before a new open of the context can wipe it.
  function automatic logic [SLOT_W-1:0] missing_slot(input logic [CHUNK_BITS-1:0] chunks);
    missing_slot = '0;
    for (int s = N_SLOT - 1; s >= 0; s--) begin
      if (chunks[s*8 +: 8] != 8'hFF) begin
        missing_slot = SLOT_W'(s);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_load <= 1'b0;
    end else begin
      slot_load <= mark_valid & mark_last;
    end
    slot_ctx <= mark_ctx;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_CTX; i++) begin
      if (slot_load && slot_ctx == CTX_W'(i)) begin
        rebuilt_slot[i*SLOT_W +: SLOT_W] <= missing_slot(bitmap[i]);
      end
    end
  end

  // The ports stay closed until the clear after reset is over.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_clearing <= 1'b1;
    end else begin
      init_clearing <= init_clearing & engine_clearing[0];
    end
  end

  // register the status and the events
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_ctx_busy <= '0;
      sts_clearing <= 1'b0;
      events <= '0;
    end else begin
      sts_ctx_busy <= ctx_page_open | ctx_rebuilding | page_leaving | rebuilt_leaving
                    | engine_clearing | clear_start | ctx_abort_pending;
      sts_clearing <= |(engine_clearing | clear_start);
      events[EV_RD_RANGE] <= head_take & range_fail;
      events[EV_RD_UNOPENED] <= head_take & unopened;
      events[EV_RD_DUPLICATE] <= head_take & duplicate;
      events[EV_RD_ABANDON] <= abandon;
    end
  end

endmodule
