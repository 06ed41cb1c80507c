// Host write port
module vpf_host_wr
  import vpf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_sync_n,

  // host write stream
  input  logic                 host_wr_valid,
  output logic                 host_wr_ready,
  input  logic [BEAT_W-1:0]    host_wr_data,
  input  logic [CHAN_W-1:0]    host_wr_chan,
  input  logic [CTX_W-1:0]     host_wr_ctx,
  input  logic [PAGE_W-1:0]    host_wr_page,
  input  logic                 host_wr_first,
  input  logic                 host_wr_last,
  input  logic [CRC_W-1:0]     host_wr_crc,

  // bank clear of each slice
  input  logic [N_CHAN-1:0]    slice_clearing,

  // rotation table lookup
  output logic [CHAN_W-1:0]    lookup_chan,
  output logic [3:0]           lookup_page,
  input  logic [SLOT_W-1:0]    lookup_slot,

  // head beat to the distributor
  output logic                 head_valid,
  input  logic                 head_go,
  output logic [BEAT_W-1:0]    head_data,
  output logic [CHAN_W-1:0]    head_chan,
  output logic [CTX_W-1:0]     head_ctx,
  output logic [PAGE_W-1:0]    head_page,
  output logic [SLOT_W-1:0]    head_pslot,
  output logic                 head_first,
  output logic                 head_last,
  output logic [CRC_W-1:0]     head_crc
);

  localparam int ENTRY_W = BEAT_W + CHAN_W + CTX_W + PAGE_W + 2 + CRC_W;
  localparam int SECTOR_BEATS = SECTOR_WORDS / 2;
  localparam int BEAT_COUNT_W = $clog2(SECTOR_BEATS);

  logic                           ready;
  logic                           accept;
  logic                           port_valid;
  logic [BEAT_W-1:0]              port_data;
  logic [CHAN_W-1:0]              port_chan;
  logic [CTX_W-1:0]               port_ctx;
  logic [PAGE_W-1:0]              port_page;
  logic                           port_first;
  logic                           port_last;
  logic [CRC_W-1:0]               port_crc;
  logic [ENTRY_W-1:0]             port_entry;
  logic [1:0]                     skid_full;
  logic [1:0]                     skid_shifted;
  logic [1:0]                     skid_place;
  logic [1:0]                     skid_next;
  logic [ENTRY_W-1:0]             skid_entry [2];
  logic [SLOT_W-1:0]              skid_slot [2];
  logic                           skid_push;
  logic                           skid_pop;
  logic [ENTRY_W-1:0]             head_entry;
  logic [SLOT_W-1:0]              head_slot;
  logic [N_CHAN-1:0]              seen_clearing;
  logic                           clear_done;
  logic [N_CHAN-1:0][BEAT_COUNT_W-1:0] beat_count;
  logic [N_CHAN-1:0]              sector_start;
  logic [N_CHAN-1:0][SLOT_W-1:0]  pslot_held;
  logic                           page_open;

  // port register, loaded every cycle
  assign accept = host_wr_valid & host_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= host_wr_data;
    port_chan <= host_wr_chan;
    port_ctx <= host_wr_ctx;
    port_page <= host_wr_page;
    port_first <= host_wr_first;
    port_last <= host_wr_last;
    port_crc <= host_wr_crc;
  end

  assign port_entry = {port_data, port_chan, port_ctx, port_page, port_first, port_last, port_crc};

  // Look up the rotation entry of the beat in the port register. It travels with the beat
  // into the skid buffer, so no lookup waits for the head select.
  assign lookup_chan = port_chan;
  assign lookup_page = port_page[3:0];

  // head: oldest skid entry, else the port register
  assign head_valid = skid_full[0] | port_valid;
  assign head_entry = skid_full[0] ? skid_entry[0] : port_entry;
  assign head_slot = skid_full[0] ? skid_slot[0] : lookup_slot;
  assign {head_data, head_chan, head_ctx, head_page, head_first, head_last, head_crc} = head_entry;

  // a port beat that does not leave goes into the skid buffer, filled in order
  assign skid_pop = skid_full[0] & head_go;
  assign skid_push = port_valid & (skid_full[0] | ~head_go);
  assign skid_shifted = skid_pop ? {1'b0, skid_full[1]} : skid_full;
  assign skid_place = skid_push ? ~skid_shifted & {skid_shifted[0], 1'b1} : '0;
  assign skid_next = skid_shifted | skid_place;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_full <= '0;
    end else begin
      skid_full <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop & skid_full[1]) begin
      skid_entry[0] <= skid_entry[1];
      skid_slot[0] <= skid_slot[1];
    end else if (skid_place[0]) begin
      skid_entry[0] <= port_entry;
      skid_slot[0] <= lookup_slot;
    end
    if (skid_place[1]) begin
      skid_entry[1] <= port_entry;
      skid_slot[1] <= lookup_slot;
    end
  end

  // The ready register assumes no beat leaves in the next two cycles: a beat accepted
  // next enters the port register and then the skid buffer, which must have room for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= clear_done & ~skid_next[1] & ~(skid_next[0] & accept);
    end
  end

  assign host_wr_ready = ready & rst_sync_n;

  // Every slice reports its bank clear after reset. Ready stays low until each has been
  // seen clearing and none is clearing any more; later clears (aborts) do not stop it.
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_clearing <= '0;
      clear_done <= 1'b0;
    end else begin
      seen_clearing <= seen_clearing | slice_clearing;
      clear_done <= clear_done | ((&seen_clearing) & ~(|slice_clearing));
    end
  end

  // Count each channel's beats to find its sector boundaries, as the slice counts its words.
  // Last is only checked, by the slice, so a misplaced last moves no boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      sector_start <= '1;
    end else if (head_go) begin
      beat_count[head_chan] <= beat_count[head_chan] + 1'b1;
      sector_start[head_chan] <= &beat_count[head_chan];
    end
  end

  // parity slot: the entry of a page's first beat, held for its channel (reset, as a sector
  // that opens no page reads it)
  assign page_open = sector_start[head_chan] & head_first;
  assign head_pslot = page_open ? head_slot : pslot_held[head_chan];

  always_ff @(posedge clk) begin
    if (rst) begin
      pslot_held <= '0;
    end else if (head_go & page_open) begin
      pslot_held[head_chan] <= head_slot;
    end
  end

  // the ready register leaves room for every accepted beat
  assert property (@(posedge clk) disable iff (rst) !(skid_push && skid_shifted[1]));

endmodule
