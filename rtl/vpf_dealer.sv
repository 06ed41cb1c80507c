// Sector checks and chunk dealing
module vpf_dealer
  import vpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [CTX_W-1:0]        wr_ctx_limit,

  input  logic                    head_valid,
  input  logic [WORD_W-1:0]       head_data,
  input  logic [CTX_W-1:0]        head_ctx,
  input  logic [N_CTX-1:0]        head_ctx_select,
  input  logic [PAGE_W-1:0]       head_page,
  input  logic [SLOT_W-1:0]       head_pslot,
  input  logic                    head_first,
  input  logic                    head_last,
  output logic                    head_take,
  output logic                    word_first,
  output logic                    word_last,

  input  logic [N_CTX-1:0]        ctx_page_open,
  input  logic [N_CTX-1:0]        ctx_rebuilding,
  input  logic [N_CTX-1:0]        ctx_abort_pending,
  input  logic [N_CTX*PAGE_W-1:0] ctx_page,
  input  logic [N_CTX*SLOT_W-1:0] ctx_pslot,
  input  logic [N_CTX*4-1:0]      ctx_data_slot,
  input  logic [N_CTX*3-1:0]      ctx_position,
  output logic                    open_valid,
  output logic                    sector_done,
  output logic                    page_done,
  output logic [CTX_W-1:0]        sector_ctx,
  output logic [PAGE_W-1:0]       open_page,
  output logic [SLOT_W-1:0]       open_pslot,
  output logic [3:0]              next_data_slot,
  output logic [2:0]              next_position,
  output logic [N_CTX-1:0]        sector_busy,

  output logic                    bus_valid,
  output logic [CTX_W-1:0]        bus_ctx,
  output logic [OFF_W-1:0]        bus_off,
  output logic [SLOT_W-1:0]       bus_slot,
  output logic [WORD_W-1:0]       bus_data,
  output logic                    bus_sector_end,
  output logic                    bus_page_end,
  output logic [SLOT_W-1:0]       bus_pslot,
  input  logic                    bus_advance,

  output logic [EV_WR_FRAMING:0]  events
);

  localparam logic [3:0] LAST_DATA_SLOT = 4'(N_DATA_SLOT - 1);
  localparam logic [2:0] LAST_POSITION = 3'(N_CHUNK / N_DATA_SLOT - 1);

  // sector in progress
  logic [8:0]        word_count;
  logic              sector_keep;
  logic [3:0]        data_slot;
  logic [2:0]        position;
  logic [SLOT_W-1:0] parity_slot;
  logic [SLOT_W-1:0] slot_tag;

  // context entry of the head
  logic              entry_page_open;
  logic              entry_rebuilding;
  logic              entry_abort_pending;
  logic              entry_page_match;
  logic [SLOT_W-1:0] entry_pslot;
  logic [3:0]        entry_data_slot;
  logic [2:0]        entry_position;

  logic              fail_range;
  logic              fail_kind;
  logic              fail_busy;
  logic              fail_unopened;
  logic              keep;
  logic [3:0]        start_data_slot;
  logic [2:0]        start_position;
  logic [SLOT_W-1:0] start_pslot;
  logic [3:0]        cur_data_slot;
  logic [2:0]        cur_position;
  logic [SLOT_W-1:0] cur_pslot;
  logic [SLOT_W-1:0] cur_slot;
  logic              chunk_last;
  logic              page_last;
  logic              bus_free;

  function automatic logic [SLOT_W-1:0] slot_of(input logic [3:0] data, input logic [SLOT_W-1:0] pslot);
    return data + SLOT_W'(data >= pslot);
  endfunction

  assign word_first = word_count == '0;
  assign word_last = &word_count;
  assign chunk_last = &word_count[5:0];

  // look up the head's context, comparing the page of every context at once
  always_comb begin
    entry_page_open = 1'b0;
    entry_rebuilding = 1'b0;
    entry_abort_pending = 1'b0;
    entry_page_match = 1'b0;
    entry_pslot = '0;
    entry_data_slot = '0;
    entry_position = '0;
    for (int i = 0; i < N_CTX; i++) begin
      entry_page_open |= head_ctx_select[i] & ctx_page_open[i];
      entry_rebuilding |= head_ctx_select[i] & ctx_rebuilding[i];
      entry_abort_pending |= head_ctx_select[i] & ctx_abort_pending[i];
      entry_page_match |= head_ctx_select[i] & (ctx_page[i*PAGE_W +: PAGE_W] == head_page);
      entry_pslot |= {SLOT_W{head_ctx_select[i]}} & ctx_pslot[i*SLOT_W +: SLOT_W];
      entry_data_slot |= {4{head_ctx_select[i]}} & ctx_data_slot[i*4 +: 4];
      entry_position |= {3{head_ctx_select[i]}} & ctx_position[i*3 +: 3];
    end
  end

  // check the sector on its first word
  assign fail_range = ~|head_ctx_select;
  assign fail_kind = head_ctx >= wr_ctx_limit;
  assign fail_busy = entry_rebuilding | (entry_page_open & (head_first | ~entry_page_match));
  assign fail_unopened = ~head_first & ~entry_page_open;
  assign keep = word_first ? ~(fail_range | fail_kind | fail_busy | fail_unopened) : sector_keep;

  // counters of the sector's first word
  assign start_data_slot = head_first ? '0 : entry_data_slot;
  assign start_position = head_first ? '0 : entry_position;
  assign start_pslot = head_first ? head_pslot : entry_pslot;

  assign cur_data_slot = word_first ? start_data_slot : data_slot;
  assign cur_position = word_first ? start_position : position;
  assign cur_pslot = word_first ? start_pslot : parity_slot;
  assign cur_slot = word_first ? slot_of(start_data_slot, start_pslot) : slot_tag;
  assign page_last = (data_slot == LAST_DATA_SLOT) & (position == LAST_POSITION) & word_last;

  // A word waits while the bus is full; the first word also waits for an abort of its context.
  assign bus_free = ~bus_valid | bus_advance;
  assign head_take = head_valid & bus_free & ~(word_first & entry_abort_pending);

  // count the words and chunks
  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
      sector_keep <= 1'b0;
    end else if (head_take) begin
      word_count <= word_count + 1'b1;
      sector_keep <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      if (word_first) begin
        sector_ctx <= head_ctx;
        parity_slot <= start_pslot;
      end
      if (chunk_last) begin
        data_slot <= next_data_slot;
        position <= next_position;
        slot_tag <= slot_of(next_data_slot, parity_slot);
      end else begin
        data_slot <= cur_data_slot;
        position <= cur_position;
        slot_tag <= cur_slot;
      end
    end
  end

  // advance to the next data slot, and to the next position after the last
  assign next_data_slot = (data_slot == LAST_DATA_SLOT) ? '0 : data_slot + 1'b1;
  assign next_position = (data_slot == LAST_DATA_SLOT) ? position + 1'b1 : position;

  // update the context table
  assign open_valid = head_take & word_first & keep & head_first;
  assign open_page = head_page;
  assign open_pslot = head_pslot;
  assign sector_done = head_take & word_last & sector_keep;
  assign page_done = sector_done & page_last;

  // a sector is in progress from its first word until its last word leaves the bus
  always_comb begin
    for (int i = 0; i < N_CTX; i++) begin
      sector_busy[i] = (~word_first & sector_keep & (sector_ctx == CTX_W'(i)))
                     | (bus_valid & (bus_ctx == CTX_W'(i)));
    end
  end

  // load the write bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else if (bus_free) begin
      bus_valid <= head_take & keep;
    end
  end

  // the payload loads whenever the bus is free, so only the flag waits for the take
  always_ff @(posedge clk) begin
    if (bus_free) begin
      bus_ctx <= word_first ? head_ctx : sector_ctx;
      bus_off <= {cur_position, word_count[5:0]};
      bus_slot <= cur_slot;
      bus_data <= head_data;
      bus_sector_end <= word_last;
      bus_page_end <= page_last;
      bus_pslot <= cur_pslot;
    end
  end

  // report the first failing check and the framing
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[EV_WR_RANGE] <= head_take & word_first & fail_range;
      events[EV_WR_KIND] <= head_take & word_first & ~fail_range & fail_kind;
      events[EV_WR_BUSY] <= head_take & word_first & ~fail_range & ~fail_kind & fail_busy;
      events[EV_WR_UNOPENED] <= head_take & word_first & ~fail_range & ~fail_kind & ~fail_busy & fail_unopened;
      events[EV_WR_FRAMING] <= head_take & (head_last != word_last);
    end
  end

endmodule
