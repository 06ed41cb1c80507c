// Write leaf of one channel
module vpf_dist_leaf
  import vpf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // beat from the last broadcast stage of its half
  input  logic               beat_write,
  input  logic [BEAT_W-1:0]  beat_data,
  input  logic [CTX_W-1:0]   beat_ctx,
  input  logic [PAGE_W-1:0]  beat_page,
  input  logic [SLOT_W-1:0]  beat_pslot,
  input  logic               beat_first,
  input  logic               beat_last,
  input  logic [CRC_W-1:0]   beat_crc,

  // one pulse per beat sent on
  output logic               credit_pulse,

  // slice write port
  output logic               hs_wr_valid,
  input  logic               hs_wr_ready,
  output logic [WORD_W-1:0]  hs_wr_data,
  output logic [CTX_W-1:0]   hs_wr_ctx,
  output logic [PAGE_W-1:0]  hs_wr_page,
  output logic [SLOT_W-1:0]  hs_wr_pslot,
  output logic               hs_wr_first,
  output logic               hs_wr_last,
  output logic [CRC_W-1:0]   hs_wr_crc
);

  localparam int N_WORD = 2 * LEAF_BEATS;
  localparam int COUNT_W = $clog2(LEAF_BEATS + 1);

  logic [LEAF_BEATS-1:0] write_select;
  logic [N_WORD-1:0]     word_select;
  logic [LEAF_BEATS-1:0] entry_select;
  logic [COUNT_W-1:0]    count;
  logic                  accept;
  logic                  pop;
  logic [BEAT_W-1:0]     entry_data [LEAF_BEATS];
  logic [CTX_W-1:0]      entry_ctx [LEAF_BEATS];
  logic [PAGE_W-1:0]     entry_page [LEAF_BEATS];
  logic [SLOT_W-1:0]     entry_pslot [LEAF_BEATS];
  logic [LEAF_BEATS-1:0] entry_first;
  logic [LEAF_BEATS-1:0] entry_last;
  logic [CRC_W-1:0]      entry_crc [LEAF_BEATS];

  // FIFO entries behind clock gates
  for (genvar i = 0; i < LEAF_BEATS; i++) begin : g_entry
    logic              entry_clk;
    logic [BEAT_W-1:0] data;
    logic [CTX_W-1:0]  ctx;
    logic [PAGE_W-1:0] page;
    logic [SLOT_W-1:0] pslot;
    logic              first;
    logic              last;
    logic [CRC_W-1:0]  crc;

    vpf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((beat_write & write_select[i]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      ctx <= beat_ctx;
      page <= beat_page;
      pslot <= beat_pslot;
      first <= beat_first;
      last <= beat_last;
      crc <= beat_crc;
    end

    assign entry_data[i] = data;
    assign entry_ctx[i] = ctx;
    assign entry_page[i] = page;
    assign entry_pslot[i] = pslot;
    assign entry_first[i] = first;
    assign entry_last[i] = last;
    assign entry_crc[i] = crc;
    assign entry_select[i] = word_select[2*i] | word_select[2*i+1];
  end

  // Words go out straight from the entries through one AND-OR level, selected by a one-hot
  // word pointer: even word then odd word of each entry in turn.
  always_comb begin
    hs_wr_data = '0;
    hs_wr_ctx = '0;
    hs_wr_page = '0;
    hs_wr_pslot = '0;
    hs_wr_first = 1'b0;
    hs_wr_last = 1'b0;
    hs_wr_crc = '0;
    for (int i = 0; i < LEAF_BEATS; i++) begin
      hs_wr_data |= {WORD_W{word_select[2*i]}} & entry_data[i][WORD_W-1:0];
      hs_wr_data |= {WORD_W{word_select[2*i+1]}} & entry_data[i][BEAT_W-1:WORD_W];
      hs_wr_ctx |= {CTX_W{entry_select[i]}} & entry_ctx[i];
      hs_wr_page |= {PAGE_W{entry_select[i]}} & entry_page[i];
      hs_wr_pslot |= {SLOT_W{entry_select[i]}} & entry_pslot[i];
      hs_wr_first |= entry_select[i] & entry_first[i];
      hs_wr_last |= word_select[2*i+1] & entry_last[i];
      hs_wr_crc |= {CRC_W{entry_select[i]}} & entry_crc[i];
    end
  end

  assign hs_wr_valid = count != '0;

  // a beat leaves with its odd word
  assign accept = hs_wr_valid & hs_wr_ready;
  assign pop = accept & (|(word_select & {LEAF_BEATS{2'b10}}));
  assign credit_pulse = pop;

  // pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= LEAF_BEATS'(1);
      word_select <= N_WORD'(1);
      count <= '0;
    end else begin
      if (beat_write) begin
        write_select <= {write_select[LEAF_BEATS-2:0], write_select[LEAF_BEATS-1]};
      end
      if (accept) begin
        word_select <= {word_select[N_WORD-2:0], word_select[N_WORD-1]};
      end
      count <= count + COUNT_W'(beat_write) - COUNT_W'(pop);
    end
  end

  // the distributor's credits keep the FIFO from overflowing
  assert property (@(posedge clk) disable iff (rst) !(beat_write && count == COUNT_W'(LEAF_BEATS)));

endmodule
