// Cagliari-VPF top level
module vpf_top
  import vpf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,
  input  logic                       scan_en,
  input  logic                       test_mode,
  // chains 0 to 5 are stitched after placement and are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [69:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [69:0]                scan_out,

  // host write stream
  input  logic                       host_wr_valid,
  output logic                       host_wr_ready,
  input  logic [BEAT_W-1:0]          host_wr_data,
  input  logic [CHAN_W-1:0]          host_wr_chan,
  input  logic [CTX_W-1:0]           host_wr_ctx,
  input  logic [PAGE_W-1:0]          host_wr_page,
  input  logic                       host_wr_first,
  input  logic                       host_wr_last,
  input  logic [CRC_W-1:0]           host_wr_crc,

  // host read stream
  output logic                       host_rd_valid,
  input  logic                       host_rd_ready,
  output logic [BEAT_W-1:0]          host_rd_data,
  output logic [CHAN_W-1:0]          host_rd_chan,
  output logic [CTX_W-1:0]           host_rd_ctx,
  output logic [SLOT_W-1:0]          host_rd_slot,
  output logic [OFF_W-1:0]           host_rd_off,
  output logic                       host_rd_rebuilt,

  // channel write streams
  output logic [N_CHAN-1:0]          ch_wr_valid,
  input  logic [N_CHAN-1:0]          ch_wr_ready,
  output logic [N_CHAN*WORD_W-1:0]   ch_wr_data,
  output logic [N_CHAN*CTX_W-1:0]    ch_wr_ctx,
  output logic [N_CHAN*SLOT_W-1:0]   ch_wr_slot,
  output logic [N_CHAN*OFF_W-1:0]    ch_wr_off,
  output logic [N_CHAN-1:0]          ch_wr_parity,
  output logic [N_CHAN-1:0]          ch_wr_crc_err,

  // channel read streams
  input  logic [N_CHAN-1:0]          ch_rd_valid,
  output logic [N_CHAN-1:0]          ch_rd_ready,
  input  logic [N_CHAN*WORD_W-1:0]   ch_rd_data,
  input  logic [N_CHAN*CTX_W-1:0]    ch_rd_ctx,
  input  logic [N_CHAN*SLOT_W-1:0]   ch_rd_slot,
  input  logic [N_CHAN*OFF_W-1:0]    ch_rd_off,
  input  logic [N_CHAN-1:0]          ch_rd_open,
  input  logic [N_CHAN-1:0]          ch_rd_fwd,
  input  logic [N_CHAN-1:0]          ch_rd_acc,

  // APB4: paddr[1:0] and pprot are ignored, and the bridge needs no penable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                apb_paddr,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [31:0]                apb_pwdata,
  input  logic [3:0]                 apb_pstrb,
  input  logic [2:0]                 apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,
  output logic                       apb_irq
);

  // resets
  logic                        rst;
  logic                        rst_sync_n;
  logic                        apb_rst;
  logic                        apb_rst_sync_n;

  // register access between the clocks
  logic                        req;
  logic [9:0]                  req_addr;
  logic                        req_write;
  logic [31:0]                 req_wdata;
  logic [3:0]                  req_strb;
  logic                        ack;
  logic [31:0]                 ack_rdata;
  logic                        ack_error;
  logic                        core_irq;

  // rotation tables
  logic [2*N_CHAN-1:0]         rot_write;
  logic [3:0]                  rot_strb;
  logic [31:0]                 rot_wdata;
  logic [3:0]                  rot_read_index;
  logic [31:0]                 rot_rdata;
  logic [CHAN_W-1:0]           lookup_chan;
  logic [3:0]                  lookup_page;
  logic [SLOT_W-1:0]           lookup_slot;

  // head beat of the host write port
  logic                        head_valid;
  logic                        head_go;
  logic [BEAT_W-1:0]           head_data;
  logic [CHAN_W-1:0]           head_chan;
  logic [CTX_W-1:0]            head_ctx;
  logic [PAGE_W-1:0]           head_page;
  logic [SLOT_W-1:0]           head_pslot;
  logic                        head_first;
  logic                        head_last;
  logic [CRC_W-1:0]            head_crc;

  // write broadcast to the leaves
  logic [N_CHAN-1:0]           leaf_write;
  logic [N_CHAN-1:0]           leaf_credit;
  logic [BEAT_W-1:0]           north_data;
  logic [CTX_W-1:0]            north_ctx;
  logic [PAGE_W-1:0]           north_page;
  logic [SLOT_W-1:0]           north_pslot;
  logic                        north_first;
  logic                        north_last;
  logic [CRC_W-1:0]            north_crc;
  logic [BEAT_W-1:0]           south_data;
  logic [CTX_W-1:0]            south_ctx;
  logic [PAGE_W-1:0]           south_page;
  logic [SLOT_W-1:0]           south_pslot;
  logic                        south_first;
  logic                        south_last;
  logic [CRC_W-1:0]            south_crc;

  // configuration
  logic [CTX_W-1:0]            cfg_wr_ctx;
  logic [N_CHAN-1:0]           cfg_abort_valid;
  logic [CTX_W-1:0]            cfg_abort_ctx;
  logic [CTX_W-1:0]            north_cfg_wr_ctx;
  logic [CTX_W-1:0]            south_cfg_wr_ctx;
  logic [N_CHAN-1:0]           slice_abort_valid;
  logic [CTX_W-1:0]            north_abort_ctx;
  logic [CTX_W-1:0]            south_abort_ctx;

  // slice write ports
  logic [N_CHAN-1:0]           slice_wr_valid;
  logic [N_CHAN-1:0]           slice_wr_ready;
  logic [N_CHAN*WORD_W-1:0]    slice_wr_data;
  logic [N_CHAN*CTX_W-1:0]     slice_wr_ctx;
  logic [N_CHAN*PAGE_W-1:0]    slice_wr_page;
  logic [N_CHAN*SLOT_W-1:0]    slice_wr_pslot;
  logic [N_CHAN-1:0]           slice_wr_first;
  logic [N_CHAN-1:0]           slice_wr_last;
  logic [N_CHAN*CRC_W-1:0]     slice_wr_crc;

  // slice read ports
  logic [N_CHAN-1:0]           slice_rd_valid;
  logic [N_CHAN-1:0]           slice_rd_ready;
  logic [N_CHAN*WORD_W-1:0]    slice_rd_data;
  logic [N_CHAN*CTX_W-1:0]     slice_rd_ctx;
  logic [N_CHAN*SLOT_W-1:0]    slice_rd_slot;
  logic [N_CHAN*OFF_W-1:0]     slice_rd_off;
  logic [N_CHAN-1:0]           slice_rd_rebuilt;

  // read links to the centre
  logic [N_CHAN-1:0]           link_send;
  logic [N_CHAN*BEAT_W-1:0]    link_data;
  logic [N_CHAN*CTX_W-1:0]     link_ctx;
  logic [N_CHAN*SLOT_W-1:0]    link_slot;
  logic [N_CHAN*(OFF_W-1)-1:0] link_off;
  logic [N_CHAN-1:0]           link_rebuilt;
  logic [N_CHAN-1:0]           centre_credit;

  // slice status, at the slices and at the centre
  logic [N_CHAN*N_CTX-1:0]     slice_ctx_busy;
  logic [N_CHAN-1:0]           slice_clearing;
  logic [N_CHAN*N_EVENT-1:0]   slice_event;
  logic [N_CHAN*N_CTX-1:0]     sts_ctx_busy;
  logic [N_CHAN-1:0]           sts_clearing;
  logic [N_CHAN*N_EVENT-1:0]   sts_event;

  // synchronize the resets in their own domains
  vpf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_sync_n (rst_sync_n)
  );

  vpf_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst        (apb_rst),
    .rst_sync_n (apb_rst_sync_n)
  );

  // registers
  vpf_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .rst         (apb_rst),
    .rst_sync_n  (apb_rst_sync_n),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error),
    .core_rst    (rst),
    .core_irq    (core_irq)
  );

  vpf_regfile u_regfile (
    .clk             (clk),
    .rst             (rst),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .req_strb        (req_strb),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .irq             (core_irq),
    .cfg_wr_ctx      (cfg_wr_ctx),
    .cfg_abort_valid (cfg_abort_valid),
    .cfg_abort_ctx   (cfg_abort_ctx),
    .sts_ctx_busy    (sts_ctx_busy),
    .sts_clearing    (sts_clearing),
    .sts_event       (sts_event),
    .rot_write       (rot_write),
    .rot_strb        (rot_strb),
    .rot_wdata       (rot_wdata),
    .rot_read_index  (rot_read_index),
    .rot_rdata       (rot_rdata)
  );

  vpf_rot_table u_rot_table (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_word  (rot_write),
    .write_strb  (rot_strb),
    .write_data  (rot_wdata),
    .read_index  (rot_read_index),
    .read_data   (rot_rdata),
    .lookup_chan (lookup_chan),
    .lookup_page (lookup_page),
    .lookup_slot (lookup_slot)
  );

  // write path at the centre
  vpf_host_wr u_host_wr (
    .clk            (clk),
    .rst            (rst),
    .rst_sync_n     (rst_sync_n),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_data   (host_wr_data),
    .host_wr_chan   (host_wr_chan),
    .host_wr_ctx    (host_wr_ctx),
    .host_wr_page   (host_wr_page),
    .host_wr_first  (host_wr_first),
    .host_wr_last   (host_wr_last),
    .host_wr_crc    (host_wr_crc),
    .slice_clearing (sts_clearing),
    .lookup_chan    (lookup_chan),
    .lookup_page    (lookup_page),
    .lookup_slot    (lookup_slot),
    .head_valid     (head_valid),
    .head_go        (head_go),
    .head_data      (head_data),
    .head_chan      (head_chan),
    .head_ctx       (head_ctx),
    .head_page      (head_page),
    .head_pslot     (head_pslot),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_crc       (head_crc)
  );

  vpf_distributor u_distributor (
    .clk               (clk),
    .rst               (rst),
    .head_valid        (head_valid),
    .head_go           (head_go),
    .head_data         (head_data),
    .head_chan         (head_chan),
    .head_ctx          (head_ctx),
    .head_page         (head_page),
    .head_pslot        (head_pslot),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_crc          (head_crc),
    .leaf_credit       (leaf_credit),
    .leaf_write        (leaf_write),
    .north_data        (north_data),
    .north_ctx         (north_ctx),
    .north_page        (north_page),
    .north_pslot       (north_pslot),
    .north_first       (north_first),
    .north_last        (north_last),
    .north_crc         (north_crc),
    .south_data        (south_data),
    .south_ctx         (south_ctx),
    .south_page        (south_page),
    .south_pslot       (south_pslot),
    .south_first       (south_first),
    .south_last        (south_last),
    .south_crc         (south_crc),
    .cfg_wr_ctx        (cfg_wr_ctx),
    .cfg_abort_valid   (cfg_abort_valid),
    .cfg_abort_ctx     (cfg_abort_ctx),
    .north_cfg_wr_ctx  (north_cfg_wr_ctx),
    .south_cfg_wr_ctx  (south_cfg_wr_ctx),
    .slice_abort_valid (slice_abort_valid),
    .north_abort_ctx   (north_abort_ctx),
    .south_abort_ctx   (south_abort_ctx)
  );

  // read path at the centre
  vpf_collector u_collector (
    .clk             (clk),
    .rst             (rst),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .beat_send       (link_send),
    .beat_data       (link_data),
    .beat_ctx        (link_ctx),
    .beat_slot       (link_slot),
    .beat_off        (link_off),
    .beat_rebuilt    (link_rebuilt),
    .credit_return   (centre_credit),
    .slice_ctx_busy  (slice_ctx_busy),
    .slice_clearing  (slice_clearing),
    .slice_event     (slice_event),
    .sts_ctx_busy    (sts_ctx_busy),
    .sts_clearing    (sts_clearing),
    .sts_event       (sts_event),
    .host_rd_valid   (host_rd_valid),
    .host_rd_ready   (host_rd_ready),
    .host_rd_data    (host_rd_data),
    .host_rd_chan    (host_rd_chan),
    .host_rd_ctx     (host_rd_ctx),
    .host_rd_slot    (host_rd_slot),
    .host_rd_off     (host_rd_off),
    .host_rd_rebuilt (host_rd_rebuilt)
  );

  // Each channel has its write leaf, read leaf and slice. Channels 0 to 3 take the north
  // broadcast and channels 4 to 7 the south.
  for (genvar channel = 0; channel < N_CHAN; channel++) begin : g_channel
    localparam bit NORTH = channel < N_CHAN / 2;

    vpf_dist_leaf u_dist_leaf (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .beat_write   (leaf_write[channel]),
      .beat_data    (NORTH ? north_data : south_data),
      .beat_ctx     (NORTH ? north_ctx : south_ctx),
      .beat_page    (NORTH ? north_page : south_page),
      .beat_pslot   (NORTH ? north_pslot : south_pslot),
      .beat_first   (NORTH ? north_first : south_first),
      .beat_last    (NORTH ? north_last : south_last),
      .beat_crc     (NORTH ? north_crc : south_crc),
      .credit_pulse (leaf_credit[channel]),
      .hs_wr_valid  (slice_wr_valid[channel]),
      .hs_wr_ready  (slice_wr_ready[channel]),
      .hs_wr_data   (slice_wr_data[WORD_W*channel +: WORD_W]),
      .hs_wr_ctx    (slice_wr_ctx[CTX_W*channel +: CTX_W]),
      .hs_wr_page   (slice_wr_page[PAGE_W*channel +: PAGE_W]),
      .hs_wr_pslot  (slice_wr_pslot[SLOT_W*channel +: SLOT_W]),
      .hs_wr_first  (slice_wr_first[channel]),
      .hs_wr_last   (slice_wr_last[channel]),
      .hs_wr_crc    (slice_wr_crc[CRC_W*channel +: CRC_W])
    );

    vpf_coll_leaf u_coll_leaf (
      .clk           (clk),
      .rst           (rst),
      .hs_rd_valid   (slice_rd_valid[channel]),
      .hs_rd_ready   (slice_rd_ready[channel]),
      .hs_rd_data    (slice_rd_data[WORD_W*channel +: WORD_W]),
      .hs_rd_ctx     (slice_rd_ctx[CTX_W*channel +: CTX_W]),
      .hs_rd_slot    (slice_rd_slot[SLOT_W*channel +: SLOT_W]),
      .hs_rd_off     (slice_rd_off[OFF_W*channel +: OFF_W]),
      .hs_rd_rebuilt (slice_rd_rebuilt[channel]),
      .beat_send     (link_send[channel]),
      .beat_data     (link_data[BEAT_W*channel +: BEAT_W]),
      .beat_ctx      (link_ctx[CTX_W*channel +: CTX_W]),
      .beat_slot     (link_slot[SLOT_W*channel +: SLOT_W]),
      .beat_off      (link_off[(OFF_W-1)*channel +: OFF_W-1]),
      .beat_rebuilt  (link_rebuilt[channel]),
      .credit_return (centre_credit[channel])
    );

    vpf_slice u_slice (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[6+8*channel +: 8]),
      .scan_out        (scan_out[6+8*channel +: 8]),
      .hs_wr_valid     (slice_wr_valid[channel]),
      .hs_wr_ready     (slice_wr_ready[channel]),
      .hs_wr_data      (slice_wr_data[WORD_W*channel +: WORD_W]),
      .hs_wr_ctx       (slice_wr_ctx[CTX_W*channel +: CTX_W]),
      .hs_wr_page      (slice_wr_page[PAGE_W*channel +: PAGE_W]),
      .hs_wr_pslot     (slice_wr_pslot[SLOT_W*channel +: SLOT_W]),
      .hs_wr_first     (slice_wr_first[channel]),
      .hs_wr_last      (slice_wr_last[channel]),
      .hs_wr_crc       (slice_wr_crc[CRC_W*channel +: CRC_W]),
      .hs_rd_valid     (slice_rd_valid[channel]),
      .hs_rd_ready     (slice_rd_ready[channel]),
      .hs_rd_data      (slice_rd_data[WORD_W*channel +: WORD_W]),
      .hs_rd_ctx       (slice_rd_ctx[CTX_W*channel +: CTX_W]),
      .hs_rd_slot      (slice_rd_slot[SLOT_W*channel +: SLOT_W]),
      .hs_rd_off       (slice_rd_off[OFF_W*channel +: OFF_W]),
      .hs_rd_rebuilt   (slice_rd_rebuilt[channel]),
      .cfg_wr_ctx      (NORTH ? north_cfg_wr_ctx : south_cfg_wr_ctx),
      .cfg_abort_valid (slice_abort_valid[channel]),
      .cfg_abort_ctx   (NORTH ? north_abort_ctx : south_abort_ctx),
      .sts_ctx_busy    (slice_ctx_busy[N_CTX*channel +: N_CTX]),
      .sts_clearing    (slice_clearing[channel]),
      .sts_event       (slice_event[N_EVENT*channel +: N_EVENT]),
      .ch_wr_valid     (ch_wr_valid[channel]),
      .ch_wr_ready     (ch_wr_ready[channel]),
      .ch_wr_data      (ch_wr_data[WORD_W*channel +: WORD_W]),
      .ch_wr_ctx       (ch_wr_ctx[CTX_W*channel +: CTX_W]),
      .ch_wr_slot      (ch_wr_slot[SLOT_W*channel +: SLOT_W]),
      .ch_wr_off       (ch_wr_off[OFF_W*channel +: OFF_W]),
      .ch_wr_parity    (ch_wr_parity[channel]),
      .ch_wr_crc_err   (ch_wr_crc_err[channel]),
      .ch_rd_valid     (ch_rd_valid[channel]),
      .ch_rd_ready     (ch_rd_ready[channel]),
      .ch_rd_data      (ch_rd_data[WORD_W*channel +: WORD_W]),
      .ch_rd_ctx       (ch_rd_ctx[CTX_W*channel +: CTX_W]),
      .ch_rd_slot      (ch_rd_slot[SLOT_W*channel +: SLOT_W]),
      .ch_rd_off       (ch_rd_off[OFF_W*channel +: OFF_W]),
      .ch_rd_open      (ch_rd_open[channel]),
      .ch_rd_fwd       (ch_rd_fwd[channel]),
      .ch_rd_acc       (ch_rd_acc[channel])
    );
  end

  // the top's scan chains are stitched after placement
  assign scan_out[5:0] = '0;

endmodule
