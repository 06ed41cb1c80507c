// Channel slice
module vpf_slice
  import vpf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,

  input  logic              hs_wr_valid,
  output logic              hs_wr_ready,
  input  logic [WORD_W-1:0] hs_wr_data,
  input  logic [CTX_W-1:0]  hs_wr_ctx,
  input  logic [PAGE_W-1:0] hs_wr_page,
  input  logic [SLOT_W-1:0] hs_wr_pslot,
  input  logic              hs_wr_first,
  input  logic              hs_wr_last,
  input  logic [CRC_W-1:0]  hs_wr_crc,

  output logic              hs_rd_valid,
  input  logic              hs_rd_ready,
  output logic [WORD_W-1:0] hs_rd_data,
  output logic [CTX_W-1:0]  hs_rd_ctx,
  output logic [SLOT_W-1:0] hs_rd_slot,
  output logic [OFF_W-1:0]  hs_rd_off,
  output logic              hs_rd_rebuilt,

  input  logic [CTX_W-1:0]  cfg_wr_ctx,
  input  logic              cfg_abort_valid,
  input  logic [CTX_W-1:0]  cfg_abort_ctx,
  output logic [N_CTX-1:0]  sts_ctx_busy,
  output logic              sts_clearing,
  output logic [N_EVENT-1:0] sts_event,

  output logic              ch_wr_valid,
  input  logic              ch_wr_ready,
  output logic [WORD_W-1:0] ch_wr_data,
  output logic [CTX_W-1:0]  ch_wr_ctx,
  output logic [SLOT_W-1:0] ch_wr_slot,
  output logic [OFF_W-1:0]  ch_wr_off,
  output logic              ch_wr_parity,
  output logic              ch_wr_crc_err,

  input  logic              ch_rd_valid,
  output logic              ch_rd_ready,
  input  logic [WORD_W-1:0] ch_rd_data,
  input  logic [CTX_W-1:0]  ch_rd_ctx,
  input  logic [SLOT_W-1:0] ch_rd_slot,
  input  logic [OFF_W-1:0]  ch_rd_off,
  input  logic              ch_rd_open,
  input  logic              ch_rd_fwd,
  input  logic              ch_rd_acc
);

  logic rst;
  logic rst_sync_n;
  logic init_clearing;

  // write input head
  logic              wr_head_valid;
  logic [WORD_W-1:0] wr_head_data;
  logic [CTX_W-1:0]  wr_head_ctx;
  logic [N_CTX-1:0]  wr_head_ctx_select;
  logic [PAGE_W-1:0] wr_head_page;
  logic [SLOT_W-1:0] wr_head_pslot;
  logic              wr_head_first;
  logic              wr_head_last;
  logic [CRC_W-1:0]  wr_head_crc;
  logic              wr_head_take;
  logic              word_first;
  logic              word_last;

  // dealer and context table
  logic [CTX_W-1:0]        wr_ctx_limit;
  logic [N_CTX-1:0]        ctx_page_open;
  logic [N_CTX-1:0]        ctx_rebuilding;
  logic [N_CTX-1:0]        ctx_abort_pending;
  logic [N_CTX*PAGE_W-1:0] ctx_page;
  logic [N_CTX*SLOT_W-1:0] ctx_pslot;
  logic [N_CTX*4-1:0]      ctx_data_slot;
  logic [N_CTX*3-1:0]      ctx_position;
  logic                    open_valid;
  logic                    sector_done;
  logic                    page_done;
  logic [CTX_W-1:0]        sector_ctx;
  logic [PAGE_W-1:0]       open_page;
  logic [SLOT_W-1:0]       open_pslot;
  logic [3:0]              next_data_slot;
  logic [2:0]              next_position;
  logic [N_CTX-1:0]        sector_busy;

  // write bus
  logic              wr_bus_valid;
  logic [CTX_W-1:0]  wr_bus_ctx;
  logic [OFF_W-1:0]  wr_bus_off;
  logic [SLOT_W-1:0] wr_bus_slot;
  logic [WORD_W-1:0] wr_bus_data;
  logic              wr_bus_sector_end;
  logic              wr_bus_page_end;
  logic [SLOT_W-1:0] wr_bus_pslot;
  logic              wr_bus_advance;
  logic              wr_out_ready;
  logic              crc_error;

  // read input head
  logic              rd_head_valid;
  logic [WORD_W-1:0] rd_head_data;
  logic [CTX_W-1:0]  rd_head_ctx;
  logic [N_CTX-1:0]  rd_head_ctx_select;
  logic [SLOT_W-1:0] rd_head_slot;
  logic [OFF_W-1:0]  rd_head_off;
  logic              rd_head_open;
  logic              rd_head_fwd;
  logic              rd_head_acc;
  logic              rd_head_take;

  // read bus
  logic              rd_bus_acc;
  logic [CTX_W-1:0]  rd_bus_ctx;
  logic [SLOT_W-1:0] rd_bus_slot;
  logic [OFF_W-1:0]  rd_bus_off;
  logic [WORD_W-1:0] rd_bus_data;
  logic              rd_bus_last;
  logic              rd_bus_advance;
  logic              fwd_offer;
  logic              fwd_ready;
  logic              readout_owned;

  // engines
  logic [N_CTX-1:0]  wr_engine_ready;
  logic [N_CTX-1:0]  rd_engine_ready;
  logic              wr_target_ready;
  logic              rd_target_ready;
  logic [N_CTX-1:0]  engine_clearing;
  logic [N_CTX-1:0]  clear_start;

  // shared readout buses
  logic [N_CTX-1:0]        engine_parity_valid;
  logic [N_CTX*WORD_W-1:0] engine_parity_data;
  logic [N_CTX-1:0]        engine_rebuilt_early;
  logic [N_CTX-1:0]        engine_rebuilt_valid;
  logic [N_CTX*WORD_W-1:0] engine_rebuilt_data;
  logic                    parity_valid;
  logic [WORD_W-1:0]       parity_data;
  logic                    parity_ready;
  logic                    parity_done;
  logic [CTX_W-1:0]        parity_ctx;
  logic                    rebuilt_early;
  logic                    rebuilt_valid;
  logic [WORD_W-1:0]       rebuilt_data;
  logic                    rebuilt_ready;
  logic                    rebuilt_grant;
  logic [CTX_W-1:0]        rebuilt_grant_ctx;
  logic                    rebuilt_done;
  logic [N_CTX-1:0]        rebuilt_leaving;
  logic [N_CTX*SLOT_W-1:0] rebuilt_slot;

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = '0;

  vpf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_sync_n (rst_sync_n)
  );

  vpf_slice_wr_in u_wr_in (
    .clk             (clk),
    .rst             (rst),
    .rst_sync_n      (rst_sync_n),
    .init_clearing   (init_clearing),
    .hs_wr_valid     (hs_wr_valid),
    .hs_wr_ready     (hs_wr_ready),
    .hs_wr_data      (hs_wr_data),
    .hs_wr_ctx       (hs_wr_ctx),
    .hs_wr_page      (hs_wr_page),
    .hs_wr_pslot     (hs_wr_pslot),
    .hs_wr_first     (hs_wr_first),
    .hs_wr_last      (hs_wr_last),
    .hs_wr_crc       (hs_wr_crc),
    .head_valid      (wr_head_valid),
    .head_data       (wr_head_data),
    .head_ctx        (wr_head_ctx),
    .head_ctx_select (wr_head_ctx_select),
    .head_page       (wr_head_page),
    .head_pslot      (wr_head_pslot),
    .head_first      (wr_head_first),
    .head_last       (wr_head_last),
    .head_crc        (wr_head_crc),
    .head_take       (wr_head_take)
  );

  vpf_crc64 u_crc (
    .clk        (clk),
    .rst        (rst),
    .word_take  (wr_head_take),
    .word_first (word_first),
    .word_last  (word_last),
    .word_crc   (wr_head_crc),
    .bus_valid  (wr_bus_valid),
    .bus_data   (wr_bus_data),
    .crc_error  (crc_error),
    .crc_event  (sts_event[EV_CRC])
  );

  vpf_dealer u_dealer (
    .clk               (clk),
    .rst               (rst),
    .wr_ctx_limit      (wr_ctx_limit),
    .head_valid        (wr_head_valid),
    .head_data         (wr_head_data),
    .head_ctx          (wr_head_ctx),
    .head_ctx_select   (wr_head_ctx_select),
    .head_page         (wr_head_page),
    .head_pslot        (wr_head_pslot),
    .head_first        (wr_head_first),
    .head_last         (wr_head_last),
    .head_take         (wr_head_take),
    .word_first        (word_first),
    .word_last         (word_last),
    .ctx_page_open     (ctx_page_open),
    .ctx_rebuilding    (ctx_rebuilding),
    .ctx_abort_pending (ctx_abort_pending),
    .ctx_page          (ctx_page),
    .ctx_pslot         (ctx_pslot),
    .ctx_data_slot     (ctx_data_slot),
    .ctx_position      (ctx_position),
    .open_valid        (open_valid),
    .sector_done       (sector_done),
    .page_done         (page_done),
    .sector_ctx        (sector_ctx),
    .open_page         (open_page),
    .open_pslot        (open_pslot),
    .next_data_slot    (next_data_slot),
    .next_position     (next_position),
    .sector_busy       (sector_busy),
    .bus_valid         (wr_bus_valid),
    .bus_ctx           (wr_bus_ctx),
    .bus_off           (wr_bus_off),
    .bus_slot          (wr_bus_slot),
    .bus_data          (wr_bus_data),
    .bus_sector_end    (wr_bus_sector_end),
    .bus_page_end      (wr_bus_page_end),
    .bus_pslot         (wr_bus_pslot),
    .bus_advance       (wr_bus_advance),
    .events            (sts_event[EV_WR_FRAMING:EV_WR_RANGE])
  );

  vpf_ctx_table u_ctx_table (
    .clk               (clk),
    .rst               (rst),
    .cfg_wr_ctx        (cfg_wr_ctx),
    .cfg_abort_valid   (cfg_abort_valid),
    .cfg_abort_ctx     (cfg_abort_ctx),
    .wr_ctx_limit      (wr_ctx_limit),
    .ctx_page_open     (ctx_page_open),
    .ctx_rebuilding    (ctx_rebuilding),
    .ctx_abort_pending (ctx_abort_pending),
    .ctx_page          (ctx_page),
    .ctx_pslot         (ctx_pslot),
    .ctx_data_slot     (ctx_data_slot),
    .ctx_position      (ctx_position),
    .open_valid        (open_valid),
    .open_ctx          (wr_head_ctx),
    .open_page         (open_page),
    .open_pslot        (open_pslot),
    .sector_done       (sector_done),
    .page_done         (page_done),
    .sector_ctx        (sector_ctx),
    .next_data_slot    (next_data_slot),
    .next_position     (next_position),
    .sector_busy       (sector_busy),
    .wr_bus_valid      (wr_bus_valid),
    .wr_bus_ctx        (wr_bus_ctx),
    .head_valid        (rd_head_valid),
    .head_data         (rd_head_data),
    .head_ctx          (rd_head_ctx),
    .head_ctx_select   (rd_head_ctx_select),
    .head_slot         (rd_head_slot),
    .head_off          (rd_head_off),
    .head_open         (rd_head_open),
    .head_fwd          (rd_head_fwd),
    .head_acc          (rd_head_acc),
    .head_take         (rd_head_take),
    .bus_acc           (rd_bus_acc),
    .bus_ctx           (rd_bus_ctx),
    .bus_slot          (rd_bus_slot),
    .bus_off           (rd_bus_off),
    .bus_data          (rd_bus_data),
    .bus_last          (rd_bus_last),
    .bus_advance       (rd_bus_advance),
    .fwd_offer         (fwd_offer),
    .fwd_ready         (fwd_ready),
    .readout_owned     (readout_owned),
    .engine_ready      (rd_target_ready),
    .engine_clearing   (engine_clearing),
    .parity_done       (parity_done),
    .parity_ctx        (parity_ctx),
    .rebuilt_done      (rebuilt_done),
    .rebuilt_ctx       (rebuilt_grant_ctx),
    .clear_start       (clear_start),
    .rebuilt_leaving   (rebuilt_leaving),
    .rebuilt_slot      (rebuilt_slot),
    .init_clearing     (init_clearing),
    .sts_ctx_busy      (sts_ctx_busy),
    .sts_clearing      (sts_clearing),
    .events            (sts_event[EV_RD_ABANDON:EV_RD_RANGE])
  );

  // the write bus moves when W3 and the engine of its context take it
  assign wr_bus_advance = wr_bus_valid & wr_out_ready & wr_target_ready;

  // One engine per context, fed from the write bus or the read bus. Each engine decodes
  // the bus context itself and drives a readout bus only while it owns it, so that only
  // the shared buses run along the band.
  for (genvar i = 0; i < N_CTX; i++) begin : g_ctx
    logic       wr_target;
    logic       rd_target;
    logic [1:0] in_ready;
    logic       in_hold_ready;

    assign wr_target = wr_bus_valid & (wr_bus_ctx == CTX_W'(i));
    assign rd_target = rd_bus_acc & (rd_bus_ctx == CTX_W'(i));

    vpf_parity_rmw u_rmw (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .in_valid      (wr_target | rd_target),
      .in_accept     ((wr_target & wr_bus_advance) | (rd_target & rd_bus_advance)),
      .in_off        (wr_target ? wr_bus_off : rd_bus_off),
      .in_data       (wr_target ? wr_bus_data : rd_bus_data),
      .in_last       (wr_target ? wr_bus_page_end : rd_bus_last),
      .in_parity     (wr_target),
      .in_ready      (in_ready),
      .in_hold_ready (in_hold_ready),
      .parity_valid  (engine_parity_valid[i]),
      .parity_data   (engine_parity_data[i*WORD_W +: WORD_W]),
      .parity_ready  (parity_ready),
      .rebuilt_grant (rebuilt_grant & (rebuilt_grant_ctx == CTX_W'(i))),
      .rebuilt_early (engine_rebuilt_early[i]),
      .rebuilt_valid (engine_rebuilt_valid[i]),
      .rebuilt_data  (engine_rebuilt_data[i*WORD_W +: WORD_W]),
      .rebuilt_ready (rebuilt_ready),
      .clear_start   (clear_start[i]),
      .clearing      (engine_clearing[i])
    );

    // each bus takes the ready of its word's bank; a read word may also wait in the
    // hold buffer behind a readout
    assign wr_engine_ready[i] = wr_target & in_ready[wr_bus_off[0]];
    assign rd_engine_ready[i] = rd_target & (in_ready[rd_bus_off[0]] | in_hold_ready);
  end

  assign wr_target_ready = |wr_engine_ready;
  assign rd_target_ready = |rd_engine_ready;

  // Each readout bus is the OR of the engines' words, all zero but the owner's.
  always_comb begin
    parity_valid = 1'b0;
    parity_data = '0;
    rebuilt_early = 1'b0;
    rebuilt_valid = 1'b0;
    rebuilt_data = '0;
    for (int i = 0; i < N_CTX; i++) begin
      parity_valid |= engine_parity_valid[i];
      parity_data |= engine_parity_data[i*WORD_W +: WORD_W];
      rebuilt_early |= engine_rebuilt_early[i];
      rebuilt_valid |= engine_rebuilt_valid[i];
      rebuilt_data |= engine_rebuilt_data[i*WORD_W +: WORD_W];
    end
  end

  // one engine at most drives each readout bus
  parity_owner : assert property (@(posedge clk) disable iff (rst) $onehot0(engine_parity_valid));
  rebuilt_owner : assert property (@(posedge clk) disable iff (rst) $onehot0(engine_rebuilt_valid));

  vpf_slice_wr_out u_wr_out (
    .clk            (clk),
    .rst            (rst),
    .rst_sync_n     (rst_sync_n),
    .bus_advance    (wr_bus_advance),
    .bus_ctx        (wr_bus_ctx),
    .bus_off        (wr_bus_off),
    .bus_slot       (wr_bus_slot),
    .bus_data       (wr_bus_data),
    .bus_sector_end (wr_bus_sector_end),
    .bus_page_end   (wr_bus_page_end),
    .bus_pslot      (wr_bus_pslot),
    .bus_ready      (wr_out_ready),
    .crc_error      (crc_error),
    .parity_valid   (parity_valid),
    .parity_data    (parity_data),
    .parity_ready   (parity_ready),
    .parity_done    (parity_done),
    .parity_ctx     (parity_ctx),
    .ch_wr_valid    (ch_wr_valid),
    .ch_wr_ready    (ch_wr_ready),
    .ch_wr_data     (ch_wr_data),
    .ch_wr_ctx      (ch_wr_ctx),
    .ch_wr_slot     (ch_wr_slot),
    .ch_wr_off      (ch_wr_off),
    .ch_wr_parity   (ch_wr_parity),
    .ch_wr_crc_err  (ch_wr_crc_err)
  );

  vpf_slice_rd_in u_rd_in (
    .clk             (clk),
    .rst             (rst),
    .rst_sync_n      (rst_sync_n),
    .init_clearing   (init_clearing),
    .ch_rd_valid     (ch_rd_valid),
    .ch_rd_ready     (ch_rd_ready),
    .ch_rd_data      (ch_rd_data),
    .ch_rd_ctx       (ch_rd_ctx),
    .ch_rd_slot      (ch_rd_slot),
    .ch_rd_off       (ch_rd_off),
    .ch_rd_open      (ch_rd_open),
    .ch_rd_fwd       (ch_rd_fwd),
    .ch_rd_acc       (ch_rd_acc),
    .head_valid      (rd_head_valid),
    .head_data       (rd_head_data),
    .head_ctx        (rd_head_ctx),
    .head_ctx_select (rd_head_ctx_select),
    .head_slot       (rd_head_slot),
    .head_off        (rd_head_off),
    .head_open       (rd_head_open),
    .head_fwd        (rd_head_fwd),
    .head_acc        (rd_head_acc),
    .head_take       (rd_head_take)
  );

  vpf_slice_rd_out u_rd_out (
    .clk               (clk),
    .rst               (rst),
    .rst_sync_n        (rst_sync_n),
    .fwd_valid         (fwd_offer),
    .fwd_ctx           (rd_bus_ctx),
    .fwd_slot          (rd_bus_slot),
    .fwd_off           (rd_bus_off),
    .fwd_data          (rd_bus_data),
    .fwd_ready         (fwd_ready),
    .rebuilt_early     (rebuilt_early),
    .rebuilt_valid     (rebuilt_valid),
    .rebuilt_data      (rebuilt_data),
    .rebuilt_ready     (rebuilt_ready),
    .rebuilt_leaving   (rebuilt_leaving),
    .rebuilt_slot      (rebuilt_slot),
    .rebuilt_grant     (rebuilt_grant),
    .rebuilt_grant_ctx (rebuilt_grant_ctx),
    .rebuilt_done      (rebuilt_done),
    .readout_owned     (readout_owned),
    .hs_rd_valid       (hs_rd_valid),
    .hs_rd_ready       (hs_rd_ready),
    .hs_rd_data        (hs_rd_data),
    .hs_rd_ctx         (hs_rd_ctx),
    .hs_rd_slot        (hs_rd_slot),
    .hs_rd_off         (hs_rd_off),
    .hs_rd_rebuilt     (hs_rd_rebuilt)
  );

endmodule
