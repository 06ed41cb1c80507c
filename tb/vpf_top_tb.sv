// Top-level testbench
module vpf_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vpf_pkg::*;
  import vpf_model_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CFG = 12'h004;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ABORT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ERR = 12'h040;
  localparam logic [11:0] ADDR_CRC_ERRORS = 12'h060;
  localparam logic [11:0] ADDR_BUSY = 12'h080;
  localparam logic [11:0] ADDR_ROT = 12'h100;

  // register values
  localparam logic [31:0] ID_VALUE = {16'h5650, 8'(N_CTX), 8'h01};
  localparam int CFG_RESET = N_CTX - 2;
  localparam logic [7:0] IRQ_EN_RESET = 8'hFF;

  // register kinds
  localparam int REG_NONE = 0;
  localparam int REG_ID = 1;
  localparam int REG_CFG = 2;
  localparam int REG_IRQ_EN = 3;
  localparam int REG_IRQ_STATUS = 4;
  localparam int REG_ABORT = 5;
  localparam int REG_STATUS = 6;
  localparam int REG_ERR = 7;
  localparam int REG_CRC_ERRORS = 8;
  localparam int REG_BUSY = 9;
  localparam int REG_ROT = 10;

  // host write policies
  localparam int POLICY_ROUND_ROBIN = 0;
  localparam int POLICY_RANDOM = 1;
  localparam int POLICY_SECTOR = 2;

  // limits
  localparam int APB_TIMEOUT_PCLKS = 400;
  localparam int BANK_CLEAR_CYCLES = 256;
  localparam int LATENCY_LIMIT = 10;
  localparam int LATENCY_PLANNED = 9;
  localparam int PAGE_CYCLES = 8192;
  localparam int MAX_ERRORS = 20;
  localparam int SETTLE_CYCLES = 64;

  // clocks, resets and test pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [69:0] scan_in = '0;
  logic [69:0] scan_out;

  // host write stream
  logic host_wr_valid = 1'b0;
  logic host_wr_ready;
  logic [BEAT_W-1:0] host_wr_data = '0;
  logic [CHAN_W-1:0] host_wr_chan = '0;
  logic [CTX_W-1:0] host_wr_ctx = '0;
  logic [PAGE_W-1:0] host_wr_page = '0;
  logic host_wr_first = 1'b0;
  logic host_wr_last = 1'b0;
  logic [CRC_W-1:0] host_wr_crc = '0;

  // host read stream
  logic host_rd_valid;
  logic host_rd_ready = 1'b1;
  logic [BEAT_W-1:0] host_rd_data;
  logic [CHAN_W-1:0] host_rd_chan;
  logic [CTX_W-1:0] host_rd_ctx;
  logic [SLOT_W-1:0] host_rd_slot;
  logic [OFF_W-1:0] host_rd_off;
  logic host_rd_rebuilt;

  // channel write streams
  logic [N_CHAN-1:0] ch_wr_valid;
  logic [N_CHAN-1:0] ch_wr_ready = '1;
  logic [N_CHAN*WORD_W-1:0] ch_wr_data;
  logic [N_CHAN*CTX_W-1:0] ch_wr_ctx;
  logic [N_CHAN*SLOT_W-1:0] ch_wr_slot;
  logic [N_CHAN*OFF_W-1:0] ch_wr_off;
  logic [N_CHAN-1:0] ch_wr_parity;
  logic [N_CHAN-1:0] ch_wr_crc_err;

  // channel read streams
  logic [N_CHAN-1:0] ch_rd_valid = '0;
  logic [N_CHAN-1:0] ch_rd_ready;
  logic [N_CHAN*WORD_W-1:0] ch_rd_data = '0;
  logic [N_CHAN*CTX_W-1:0] ch_rd_ctx = '0;
  logic [N_CHAN*SLOT_W-1:0] ch_rd_slot = '0;
  logic [N_CHAN*OFF_W-1:0] ch_rd_off = '0;
  logic [N_CHAN-1:0] ch_rd_open = '0;
  logic [N_CHAN-1:0] ch_rd_fwd = '0;
  logic [N_CHAN-1:0] ch_rd_acc = '0;

  // APB4
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  vpf_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_wr_valid   (host_wr_valid),
    .host_wr_ready   (host_wr_ready),
    .host_wr_data    (host_wr_data),
    .host_wr_chan    (host_wr_chan),
    .host_wr_ctx     (host_wr_ctx),
    .host_wr_page    (host_wr_page),
    .host_wr_first   (host_wr_first),
    .host_wr_last    (host_wr_last),
    .host_wr_crc     (host_wr_crc),
    .host_rd_valid   (host_rd_valid),
    .host_rd_ready   (host_rd_ready),
    .host_rd_data    (host_rd_data),
    .host_rd_chan    (host_rd_chan),
    .host_rd_ctx     (host_rd_ctx),
    .host_rd_slot    (host_rd_slot),
    .host_rd_off     (host_rd_off),
    .host_rd_rebuilt (host_rd_rebuilt),
    .ch_wr_valid     (ch_wr_valid),
    .ch_wr_ready     (ch_wr_ready),
    .ch_wr_data      (ch_wr_data),
    .ch_wr_ctx       (ch_wr_ctx),
    .ch_wr_slot      (ch_wr_slot),
    .ch_wr_off       (ch_wr_off),
    .ch_wr_parity    (ch_wr_parity),
    .ch_wr_crc_err   (ch_wr_crc_err),
    .ch_rd_valid     (ch_rd_valid),
    .ch_rd_ready     (ch_rd_ready),
    .ch_rd_data      (ch_rd_data),
    .ch_rd_ctx       (ch_rd_ctx),
    .ch_rd_slot      (ch_rd_slot),
    .ch_rd_off       (ch_rd_off),
    .ch_rd_open      (ch_rd_open),
    .ch_rd_fwd       (ch_rd_fwd),
    .ch_rd_acc       (ch_rd_acc),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq)
  );

  // run control

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.714;
  real clk_high_ns = 0.357;
  real clk_low_ns = 0.357;
  real pclk_phase_ns = 0.0;
  longint watchdog_cycles = 150000;
  int error_count = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  // outputs are judged once the first reset has acted
  bit checks_armed = 1'b0;
  int core_reset_count = 0;
  int apb_reset_count = 0;
  longint core_release_cycle = 0;
  longint quiet_until = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  // xorshift generator, the same in every simulator
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random_data();
    return {random_word(), random_word()};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclks(int count);
    repeat (count) @(posedge pclk);
  endtask

  // reference models and register shadow

  vpf_slice_model model[N_CHAN];
  int events_folded[N_CHAN][N_EVENT];

  logic [2:0] cfg_shadow = 3'(CFG_RESET);
  logic [7:0] irq_en_shadow = IRQ_EN_RESET;
  logic [N_EVENT-1:0] err_shadow[N_CHAN];
  int crc_errors_shadow[N_CHAN];
  logic [SLOT_W-1:0] rot_shadow[N_CHAN][16];

  // STATUS is checked only where a test knows it; -1 leaves it unchecked
  int status_expected = 0;

  // fold new model events into the sticky ERR bits and the CRC counters
  function automatic void fold_events(int k);
    int count;
    for (int b = 0; b < N_EVENT; b++) begin
      count = model[k].event_count[b];
      if (count > events_folded[k][b]) begin
        err_shadow[k][b] = 1'b1;
        if (b == EV_CRC) begin
          crc_errors_shadow[k] += count - events_folded[k][b];
          if (crc_errors_shadow[k] > 32'hFFFF) begin
            crc_errors_shadow[k] = 32'hFFFF;
          end
        end
        events_folded[k][b] = count;
      end
    end
  endfunction

  function automatic logic [7:0] irq_status_shadow();
    logic [7:0] result;
    for (int k = 0; k < N_CHAN; k++) begin
      result[k] = |err_shadow[k];
    end
    return result;
  endfunction

  function automatic bit irq_expected();
    return |(irq_status_shadow() & irq_en_shadow);
  endfunction

  // host write source

  hs_wr_word_t write_stream[N_CHAN][$];
  int write_sector_word[N_CHAN];
  bit write_hold[N_CHAN];
  int write_interval[N_CHAN];
  longint write_last_beat[N_CHAN];
  bit write_hold_first = 1'b0;
  int write_policy = POLICY_ROUND_ROBIN;
  int write_gap_percent = 0;
  int write_gap_left = 0;
  int write_next_channel = 0;
  int write_sector_channel = -1;
  int write_reset_seen = 0;

  // the presented beat
  bit write_presenting = 1'b0;
  int write_channel = 0;
  hs_wr_word_t write_even;
  hs_wr_word_t write_odd;

  // counts and latency marks
  longint host_beats_accepted = 0;
  longint host_beats_per_channel[N_CHAN];
  int write_latency_state[N_CHAN];
  longint write_latency_start[N_CHAN];
  int write_latency[N_CHAN];
  longint first_host_accept_cycle = -1;

  function automatic bit write_eligible(int k);
    if (write_hold[k] || write_stream[k].size() < 2) begin
      return 0;
    end
    if (write_interval[k] > 0 && cycle - write_last_beat[k] < write_interval[k]) begin
      return 0;
    end
    if (write_hold_first && write_sector_word[k] == 0 && write_stream[k][0].first) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic int pick_write_channel();
    int candidates[$];
    int k;
    if (write_policy == POLICY_SECTOR && write_sector_channel >= 0) begin
      if (write_eligible(write_sector_channel)) begin
        return write_sector_channel;
      end
      if (write_sector_word[write_sector_channel] != 0) begin
        return -1;
      end
    end
    for (int i = 0; i < N_CHAN; i++) begin
      k = (write_next_channel + i) % N_CHAN;
      if (write_eligible(k)) begin
        candidates.push_back(k);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if (write_policy == POLICY_RANDOM) begin
      return candidates[random_below(candidates.size())];
    end
    return candidates[0];
  endfunction

  // one beat accepted at the host port: look up the rotation and run the channel's model
  function automatic void host_beat_accepted(int k, hs_wr_word_t even, hs_wr_word_t odd);
    logic [SLOT_W-1:0] pslot;
    pslot = rot_shadow[k][even.page[3:0]];
    even.pslot = pslot;
    odd.pslot = pslot;
    model[k].write_word(even);
    model[k].write_word(odd);
    fold_events(k);
    host_beats_accepted++;
    host_beats_per_channel[k]++;
    if (first_host_accept_cycle < 0) begin
      first_host_accept_cycle = cycle;
    end
    if (write_latency_state[k] == 1) begin
      write_latency_start[k] = cycle;
      write_latency_state[k] = 2;
    end
  endfunction

  always @(posedge clk) begin : host_write_source
    int k;

    // transfer at this edge
    if (host_wr_valid === 1'b1 && host_wr_ready === 1'b1) begin
      if (rst_n === 1'b1) begin
        host_beat_accepted(write_channel, write_even, write_odd);
      end
      write_presenting = 1'b0;
    end
    if (checks_armed && $isunknown(host_wr_ready)) begin
      fail("host_wr_ready is unknown");
    end

    // a core reset drops the presented beat
    if (write_reset_seen != core_reset_count) begin
      write_reset_seen = core_reset_count;
      write_presenting = 1'b0;
      write_gap_left = 0;
      write_sector_channel = -1;
      for (int c = 0; c < N_CHAN; c++) begin
        write_sector_word[c] = 0;
      end
    end

    // choose the next beat, with idle gaps of one or two cycles
    if (!write_presenting) begin
      if (write_gap_left > 0) begin
        write_gap_left--;
      end else if (write_gap_percent > 0 && chance(write_gap_percent)) begin
        write_gap_left = random_below(2);
      end else begin
        k = pick_write_channel();
        if (k >= 0) begin
          write_even = write_stream[k].pop_front();
          write_odd = write_stream[k].pop_front();
          write_channel = k;
          write_presenting = 1'b1;
          write_last_beat[k] = cycle;
          write_next_channel = (k + 1) % N_CHAN;
          write_sector_word[k] = (write_sector_word[k] + 2) % SECTOR_WORDS;
          write_sector_channel = (write_sector_word[k] == 0) ? -1 : k;
        end
      end
    end

    // drive the port; an idle port carries random sideband
    if (write_presenting) begin
      host_wr_valid <= 1'b1;
      host_wr_data <= {write_odd.data, write_even.data};
      host_wr_chan <= CHAN_W'(write_channel);
      host_wr_ctx <= write_even.ctx;
      host_wr_page <= write_even.page;
      host_wr_first <= write_even.first;
      host_wr_last <= write_odd.last;
      host_wr_crc <= write_even.crc;
    end else begin
      host_wr_valid <= 1'b0;
      host_wr_data <= {random_data(), random_data()};
      host_wr_chan <= CHAN_W'(random_word());
      host_wr_ctx <= CTX_W'(random_word());
      host_wr_page <= PAGE_W'(random_word());
      host_wr_first <= 1'(random_word());
      host_wr_last <= 1'(random_word());
      host_wr_crc <= random_word();
    end
  end

  // channel read sources

  ch_rd_word_t read_stream[N_CHAN][$];
  bit read_hold[N_CHAN];
  int read_gap_percent[N_CHAN];
  int read_gap_left[N_CHAN];
  bit read_presenting[N_CHAN];
  ch_rd_word_t read_word[N_CHAN];
  int read_reset_seen = 0;

  longint channel_words_read[N_CHAN];
  longint rebuild_open_cycles[N_CHAN][$];
  int read_latency_state[N_CHAN];
  longint read_latency_start[N_CHAN];
  int read_latency[N_CHAN];

  function automatic void channel_word_accepted(int k, ch_rd_word_t word);
    channel_words_read[k]++;
    if (word.acc && word.open) begin
      rebuild_open_cycles[k].push_back(cycle);
    end
    if (read_latency_state[k] == 1) begin
      read_latency_start[k] = cycle;
      read_latency_state[k] = 2;
    end
    model[k].read_word(word);
    fold_events(k);
  endfunction

  always @(posedge clk) begin : channel_read_sources
    bit flush;
    flush = (read_reset_seen != core_reset_count);
    read_reset_seen = core_reset_count;
    for (int k = 0; k < N_CHAN; k++) begin

      // transfer at this edge
      if (ch_rd_valid[k] === 1'b1 && ch_rd_ready[k] === 1'b1) begin
        if (rst_n === 1'b1) begin
          channel_word_accepted(k, read_word[k]);
        end
        read_presenting[k] = 1'b0;
      end
      if (checks_armed && $isunknown(ch_rd_ready[k])) begin
        fail($sformatf("ch_rd_ready[%0d] is unknown", k));
      end
      if (flush) begin
        read_presenting[k] = 1'b0;
        read_gap_left[k] = 0;
      end

      // choose the next word, with idle gaps of one or two cycles
      if (!read_presenting[k]) begin
        if (read_gap_left[k] > 0) begin
          read_gap_left[k]--;
        end else if (read_gap_percent[k] > 0 && chance(read_gap_percent[k])) begin
          read_gap_left[k] = random_below(2);
        end else if (!read_hold[k] && read_stream[k].size() > 0) begin
          read_word[k] = read_stream[k].pop_front();
          read_presenting[k] = 1'b1;
        end
      end

      // drive the port; an idle port carries random fields
      if (read_presenting[k]) begin
        ch_rd_valid[k] <= 1'b1;
        ch_rd_data[WORD_W*k +: WORD_W] <= read_word[k].data;
        ch_rd_ctx[CTX_W*k +: CTX_W] <= read_word[k].ctx;
        ch_rd_slot[SLOT_W*k +: SLOT_W] <= read_word[k].slot;
        ch_rd_off[OFF_W*k +: OFF_W] <= read_word[k].off;
        ch_rd_open[k] <= read_word[k].open;
        ch_rd_fwd[k] <= read_word[k].fwd;
        ch_rd_acc[k] <= read_word[k].acc;
      end else begin
        ch_rd_valid[k] <= 1'b0;
        ch_rd_data[WORD_W*k +: WORD_W] <= random_data();
        ch_rd_ctx[CTX_W*k +: CTX_W] <= CTX_W'(random_word());
        ch_rd_slot[SLOT_W*k +: SLOT_W] <= SLOT_W'(random_word());
        ch_rd_off[OFF_W*k +: OFF_W] <= OFF_W'(random_word());
        ch_rd_open[k] <= 1'(random_word());
        ch_rd_fwd[k] <= 1'(random_word());
        ch_rd_acc[k] <= 1'(random_word());
      end
    end
  end

  // channel write sinks

  int write_stall_percent[N_CHAN];
  int write_stall_longest[N_CHAN];
  int write_stall_left[N_CHAN];
  longint channel_words_written[N_CHAN];
  bit write_page_boundary[N_CHAN];
  longint page_start_cycles[N_CHAN][$];
  longint write_idle_in_stream[N_CHAN];
  longint write_last_word_cycle[N_CHAN];
  bit write_stalled[N_CHAN];
  ch_wr_word_t write_stalled_word[N_CHAN];
  int write_stall_reset[N_CHAN];

  // the page's last data word left at the last edge, so its first parity word is due
  bit parity_due[N_CHAN];
  longint parity_follow_checked[N_CHAN];

  // The check holds where the page's last sector reached its engine with no gap, so that
  // its last word was read straight from the bus; a test sets it for such pages.
  bit parity_follow_check[N_CHAN];

  function automatic ch_wr_word_t channel_write_word(int k);
    ch_wr_word_t word;
    word.data = ch_wr_data[WORD_W*k +: WORD_W];
    word.ctx = ch_wr_ctx[CTX_W*k +: CTX_W];
    word.slot = ch_wr_slot[SLOT_W*k +: SLOT_W];
    word.off = ch_wr_off[OFF_W*k +: OFF_W];
    word.parity = ch_wr_parity[k];
    word.crc_err = ch_wr_crc_err[k];
    return word;
  endfunction

  function automatic string describe_write(ch_wr_word_t word);
    return $sformatf("ctx %0d slot %0d off %0d parity %0d crc_err %0d data %016h", word.ctx,
                     word.slot, word.off, word.parity, word.crc_err, word.data);
  endfunction

  // compare one channel word with the model's next word
  function automatic void check_channel_write(int k, ch_wr_word_t seen);
    ch_wr_word_t expected;
    if (model[k].ch_wr_expected.size() == 0) begin
      fail($sformatf("channel %0d wrote a word that no accepted sector explains: %s", k,
                     describe_write(seen)));
      return;
    end
    expected = model[k].ch_wr_expected.pop_front();
    if (seen !== expected) begin
      fail($sformatf("MISMATCH channel %0d write word\n    seen     %s\n    expected %s", k,
                     describe_write(seen), describe_write(expected)));
    end

    // page boundaries and idle cycles inside a stream, for page_cycles
    if (!seen.parity && write_page_boundary[k]) begin
      page_start_cycles[k].push_back(cycle);
    end
    write_page_boundary[k] = seen.parity && seen.off == OFF_W'(SECTOR_WORDS - 1);
    if (write_last_word_cycle[k] >= 0) begin
      write_idle_in_stream[k] += cycle - write_last_word_cycle[k] - 1;
    end
    write_last_word_cycle[k] = cycle;
    channel_words_written[k]++;
  endfunction

  always @(posedge clk) begin : channel_write_sinks
    ch_wr_word_t seen;
    for (int k = 0; k < N_CHAN; k++) begin
      seen = channel_write_word(k);
      if (checks_armed && $isunknown(ch_wr_valid[k])) begin
        fail($sformatf("ch_wr_valid[%0d] is unknown", k));
      end

      // a stalled word stays until it is taken
      if (write_stalled[k] && rst_n === 1'b1 && write_stall_reset[k] == core_reset_count) begin
        if (ch_wr_valid[k] !== 1'b1) begin
          fail($sformatf("channel %0d withdrew ch_wr_valid before ch_wr_ready", k));
        end else if (seen !== write_stalled_word[k]) begin
          fail($sformatf("channel %0d changed a stalled write word: %s, then %s", k,
                         describe_write(write_stalled_word[k]), describe_write(seen)));
        end
      end
      write_stalled[k] = ch_wr_valid[k] === 1'b1 && ch_wr_ready[k] === 1'b0 && rst_n === 1'b1;
      write_stalled_word[k] = seen;
      write_stall_reset[k] = core_reset_count;

      // With the channel ready, the first parity word leaves in the cycle after the page's
      // last data word.
      if (parity_follow_check[k] && parity_due[k] && ch_wr_ready[k] === 1'b1 && rst_n === 1'b1) begin
        parity_follow_checked[k]++;
        if (ch_wr_valid[k] !== 1'b1) begin
          fail($sformatf("channel %0d: no word in the cycle after a page's last data word, expected its first parity word",
                         k));
        end
      end
      parity_due[k] = 1'b0;

      // transfer at this edge
      if (ch_wr_valid[k] === 1'b1 && ch_wr_ready[k] === 1'b1 && rst_n === 1'b1) begin
        check_channel_write(k, seen);
        parity_due[k] = !seen.parity && model[k].ch_wr_expected.size() > 0 &&
                        model[k].ch_wr_expected[0].parity && model[k].ch_wr_expected[0].off == '0;
      end
      if (write_latency_state[k] == 2 && ch_wr_valid[k] === 1'b1) begin
        write_latency[k] = int'(cycle - write_latency_start[k]);
        write_latency_state[k] = 3;
      end

      // ready pattern: stalls of random length
      if (write_stall_left[k] > 0) begin
        write_stall_left[k]--;
        ch_wr_ready[k] <= 1'b0;
      end else if (write_stall_percent[k] > 0 && chance(write_stall_percent[k])) begin
        write_stall_left[k] = random_below(write_stall_longest[k]);
        ch_wr_ready[k] <= 1'b0;
      end else begin
        ch_wr_ready[k] <= 1'b1;
      end
    end
  end

  // host read sink

  int read_stall_percent = 0;
  int read_stall_longest = 1;
  int read_stall_left = 0;
  longint host_beats_read = 0;
  longint host_beats_read_per_channel[N_CHAN];
  int rebuilt_ctx[N_CHAN];
  int rebuilt_next_off[N_CHAN];
  int rebuilt_codewords[N_CHAN];
  bit read_stalled = 1'b0;
  logic [BEAT_W+CHAN_W+CTX_W+SLOT_W+OFF_W:0] read_stalled_beat;
  int read_stall_reset = 0;

  function automatic string describe_read(logic [BEAT_W-1:0] data, int k, int ctx, int slot,
                                          int off, bit rebuilt);
    return $sformatf("chan %0d ctx %0d slot %0d off %0d rebuilt %0d data %032h", k, ctx, slot,
                     off, rebuilt, data);
  endfunction

  // In Verilator 5.046, pop_front() of a queue in an array member of a class object empties the
  // whole queue, and an empty slice q[2:1] keeps one element, so the pair is read by index and
  // the rest reassigned.
  function automatic void drop_rebuilt_pair(int k, int ctx);
    hs_rd_word_t rest[$];
    if (model[k].rebuilt_expected[ctx].size() > 2) begin
      rest = model[k].rebuilt_expected[ctx][2:$];
    end
    model[k].rebuilt_expected[ctx] = rest;
  endfunction

  // Round-robin order: while every channel has beats waiting at the centre, the host read
  // port takes the channels in turn, so any eight beats in a row come from eight channels.
  bit arbiter_checking = 1'b0;
  int arbiter_recent[$];
  longint arbiter_beats_checked = 0;

  function automatic void arbiter_restart();
    arbiter_recent.delete();
  endfunction

  function automatic void check_arbiter_turn(int k);
    logic [N_CHAN-1:0] served;
    string order;
    if (!arbiter_checking) begin
      return;
    end
    arbiter_recent.push_back(k);
    if (arbiter_recent.size() > N_CHAN) begin
      void'(arbiter_recent.pop_front());
    end
    if (arbiter_recent.size() == N_CHAN) begin
      served = '0;
      order = "";
      foreach (arbiter_recent[i]) begin
        served[arbiter_recent[i]] = 1'b1;
        order = {order, $sformatf(" %0d", arbiter_recent[i])};
      end
      if (served != '1) begin
        fail($sformatf("arbiter: eight beats in a row while every channel waits came from channels%s",
                       order));
      end
    end
    arbiter_beats_checked++;
  endfunction

  // compare one host read beat with the model's next pair of its channel
  function automatic void check_host_read();
    int k;
    int ctx;
    hs_rd_word_t even;
    hs_rd_word_t odd;
    string seen;
    k = int'(host_rd_chan);
    ctx = int'(host_rd_ctx);
    seen = describe_read(host_rd_data, k, ctx, int'(host_rd_slot), int'(host_rd_off),
                         host_rd_rebuilt);
    host_beats_read++;
    host_beats_read_per_channel[k]++;
    check_arbiter_turn(k);
    if (host_rd_off[0] !== 1'b0) begin
      fail($sformatf("host read beat with an odd offset: %s", seen));
    end

    // a rebuilt codeword leaves whole, in offset order
    if (host_rd_rebuilt === 1'b1) begin
      if (rebuilt_ctx[k] < 0) begin
        if (host_rd_off !== '0) begin
          fail($sformatf("rebuilt codeword starts at a nonzero offset: %s", seen));
        end
        rebuilt_ctx[k] = ctx;
        rebuilt_next_off[k] = 0;
      end else if (ctx != rebuilt_ctx[k]) begin
        fail($sformatf("rebuilt codeword of context %0d broken by another context: %s",
                       rebuilt_ctx[k], seen));
      end
      if (ctx >= N_CTX || model[k].rebuilt_expected[ctx].size() < 2) begin
        fail($sformatf("rebuilt beat that no completed rebuild explains: %s", seen));
        return;
      end
      even = model[k].rebuilt_expected[ctx][0];
      odd = model[k].rebuilt_expected[ctx][1];
      drop_rebuilt_pair(k, ctx);
      if (int'(even.off) != rebuilt_next_off[k]) begin
        fail($sformatf("bench lost its place in a rebuilt codeword of channel %0d", k));
      end
      rebuilt_next_off[k] += 2;
      if (rebuilt_next_off[k] == SECTOR_WORDS) begin
        rebuilt_ctx[k] = -1;
        rebuilt_codewords[k]++;
      end
    end else begin
      if (rebuilt_ctx[k] >= 0) begin
        fail($sformatf("forwarded beat inside a rebuilt codeword of context %0d: %s",
                       rebuilt_ctx[k], seen));
      end
      if (model[k].forward_expected.size() < 2) begin
        fail($sformatf("forwarded beat that no channel word explains: %s", seen));
        return;
      end
      even = model[k].forward_expected.pop_front();
      odd = model[k].forward_expected.pop_front();
      if (even.off[0] != 1'b0 || odd.off != even.off + 1 || odd.slot != even.slot ||
          odd.ctx != even.ctx) begin
        fail($sformatf("bench sent a forwarded pair that is not aligned on channel %0d", k));
      end
    end

    // data and every tag of the pair
    if (host_rd_data !== {odd.data, even.data} || host_rd_ctx !== even.ctx ||
        host_rd_slot !== even.slot || host_rd_off !== even.off ||
        host_rd_rebuilt !== even.rebuilt) begin
      fail($sformatf("MISMATCH host read beat\n    seen     %s\n    expected %s", seen,
                     describe_read({odd.data, even.data}, k, int'(even.ctx), int'(even.slot),
                                   int'(even.off), even.rebuilt)));
    end
  endfunction

  always @(posedge clk) begin : host_read_sink
    logic [BEAT_W+CHAN_W+CTX_W+SLOT_W+OFF_W:0] beat;
    beat = {host_rd_data, host_rd_chan, host_rd_ctx, host_rd_slot, host_rd_off, host_rd_rebuilt};
    if (checks_armed && $isunknown(host_rd_valid)) begin
      fail("host_rd_valid is unknown");
    end

    // a stalled beat stays until it is taken
    if (read_stalled && rst_n === 1'b1 && read_stall_reset == core_reset_count) begin
      if (host_rd_valid !== 1'b1) begin
        fail("host_rd_valid withdrawn before host_rd_ready");
      end else if (beat !== read_stalled_beat) begin
        fail("host read beat changed while stalled");
      end
    end
    read_stalled = host_rd_valid === 1'b1 && host_rd_ready === 1'b0 && rst_n === 1'b1;
    read_stalled_beat = beat;
    read_stall_reset = core_reset_count;

    // transfer at this edge
    if (host_rd_valid === 1'b1 && host_rd_ready === 1'b1 && rst_n === 1'b1) begin
      check_host_read();
    end
    if (host_rd_valid === 1'b1 && read_latency_state[int'(host_rd_chan)] == 2) begin
      read_latency[int'(host_rd_chan)] = int'(cycle - read_latency_start[int'(host_rd_chan)]);
      read_latency_state[int'(host_rd_chan)] = 3;
    end

    // ready pattern: stalls of random length
    if (read_stall_left > 0) begin
      read_stall_left--;
      host_rd_ready <= 1'b0;
    end else if (read_stall_percent > 0 && chance(read_stall_percent)) begin
      read_stall_left = random_below(read_stall_longest);
      host_rd_ready <= 1'b0;
    end else begin
      host_rd_ready <= 1'b1;
    end
  end

  // reset checks: no transfer from the first edge of a reset on

  function automatic void check_core_ports_low(string when);
    if (host_wr_ready !== 1'b0) begin
      fail($sformatf("host_wr_ready is %b %s", host_wr_ready, when));
    end
    if (ch_rd_ready !== '0) begin
      fail($sformatf("ch_rd_ready is %b %s", ch_rd_ready, when));
    end
    if (host_rd_valid !== 1'b0) begin
      fail($sformatf("host_rd_valid is %b %s", host_rd_valid, when));
    end
    if (ch_wr_valid !== '0) begin
      fail($sformatf("ch_wr_valid is %b %s", ch_wr_valid, when));
    end
  endfunction

  always @(posedge clk) begin : core_reset_check
    if (checks_armed) begin
      if (rst_n !== 1'b1) begin
        check_core_ports_low("at a clk edge inside the core reset");
      end else if (cycle <= quiet_until) begin
        check_core_ports_low("during the bank clear after the core reset");
      end
    end
  end

  always @(posedge pclk) begin : apb_reset_check
    pclk_cycle++;
    if (checks_armed && presetn !== 1'b1 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready is %b at a pclk edge inside presetn", apb_pready));
    end
    if (checks_armed && presetn === 1'b1 && $isunknown(apb_irq)) begin
      fail("apb_irq is unknown");
    end
  end

  // bench state after a core reset

  function automatic void reset_rotation_shadow(int k);
    for (int i = 0; i < 16; i++) begin
      rot_shadow[k][i] = SLOT_W'(i);
    end
  endfunction

  // rst_n clears the register file, every context and pipeline: drop all expected outputs
  function automatic void core_reset_state();
    core_reset_count++;
    cfg_shadow = 3'(CFG_RESET);
    irq_en_shadow = IRQ_EN_RESET;
    for (int k = 0; k < N_CHAN; k++) begin
      model[k].reset();
      model[k].set_cfg_wr_ctx(CFG_RESET);
      fold_events(k);
      err_shadow[k] = '0;
      crc_errors_shadow[k] = 0;
      reset_rotation_shadow(k);
      write_stream[k].delete();
      read_stream[k].delete();
      rebuilt_ctx[k] = -1;
      rebuilt_next_off[k] = 0;
      write_page_boundary[k] = 1'b1;
      write_last_word_cycle[k] = -1;
    end
  endfunction

  function automatic void bench_init();
    for (int k = 0; k < N_CHAN; k++) begin
      model[k] = new(CFG_RESET);
      for (int b = 0; b < N_EVENT; b++) begin
        events_folded[k][b] = 0;
      end
      write_sector_word[k] = 0;
      write_hold[k] = 1'b0;
      write_interval[k] = 0;
      write_last_beat[k] = 0;
      host_beats_per_channel[k] = 0;
      write_latency_state[k] = 0;
      write_latency_start[k] = 0;
      write_latency[k] = -1;
      read_hold[k] = 1'b0;
      read_gap_percent[k] = 0;
      read_gap_left[k] = 0;
      read_presenting[k] = 1'b0;
      channel_words_read[k] = 0;
      read_latency_state[k] = 0;
      read_latency_start[k] = 0;
      read_latency[k] = -1;
      write_stall_percent[k] = 0;
      write_stall_longest[k] = 1;
      write_stall_left[k] = 0;
      channel_words_written[k] = 0;
      write_idle_in_stream[k] = 0;
      write_stalled[k] = 1'b0;
      write_stall_reset[k] = 0;
      parity_due[k] = 1'b0;
      parity_follow_checked[k] = 0;
      parity_follow_check[k] = 1'b0;
      host_beats_read_per_channel[k] = 0;
      rebuilt_codewords[k] = 0;
    end
    core_reset_state();
    core_reset_count = 0;
  endfunction

  // resets

  // a random instant inside a clk cycle, away from its edges
  task automatic wait_clk_phase();
    int phase_ps;
    @(posedge clk);
    phase_ps = 20 + random_below(int'(period_ns * 1000.0) - 40);
    #(phase_ps * 1ps);
  endtask

  // rst_n low for length_ns from now
  task automatic core_reset_pulse(real length_ns);
    rst_n = 1'b0;
    core_reset_state();
    #(5ps);
    check_core_ports_low("5 ps after rst_n fell");
    #(length_ns * 1ns - 5ps);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    quiet_until = cycle + BANK_CLEAR_CYCLES;
  endtask

  // presetn low for length_ns from now; the APB master drops its access
  task automatic apb_reset_pulse(real length_ns);
    presetn = 1'b0;
    apb_reset_count++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    #(5ps);
    if (apb_pready !== 1'b0) begin
      fail("apb_pready is not 0 5 ps after presetn fell");
    end
    #(length_ns * 1ns - 5ps);
    presetn = 1'b1;
  endtask

  // APB master

  bit apb_busy = 1'b0;
  int apb_last_wait_states = 0;

  // one transfer whose setup phase starts at the next pclk edge
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata,
                              output bit slverr, output bit dropped);
    int reset_mark;
    int waits;
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
    reset_mark = apb_reset_count;
    dropped = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    waits = 0;

    // setup phase
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= (write || strb != 4'h0) ? wdata : random_word();
    apb_pstrb <= strb;
    apb_pprot <= 3'(random_word());
    @(posedge pclk);
    if (reset_mark != apb_reset_count) begin
      dropped = 1'b1;
    end else begin

      // access phase until pready
      apb_penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (reset_mark != apb_reset_count) begin
          dropped = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        if (apb_pready !== 1'b0) begin
          fail("apb_pready is unknown in an access");
        end
        waits++;
        if (waits > APB_TIMEOUT_PCLKS) begin
          fail($sformatf("APB access to %03h never ended", addr));
          $display("BENCH FAIL: stopping");
          $finish;
        end
      end
    end
    if (!dropped) begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
    end
    apb_last_wait_states = waits;

    // idle bus with random fields
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'(random_word());
    apb_paddr <= 12'(random_word());
    apb_pwdata <= random_word();
    apb_pstrb <= 4'(random_word());
    apb_busy = 1'b0;
  endtask

  function automatic int decode_register(logic [11:0] addr, output int k, output int w);
    logic [11:0] word_addr;
    word_addr = {addr[11:2], 2'b00};
    k = 0;
    w = 0;
    case (word_addr)
      ADDR_ID: return REG_ID;
      ADDR_CFG: return REG_CFG;
      ADDR_IRQ_EN: return REG_IRQ_EN;
      ADDR_IRQ_STATUS: return REG_IRQ_STATUS;
      ADDR_ABORT: return REG_ABORT;
      ADDR_STATUS: return REG_STATUS;
      default: ;
    endcase
    if (word_addr >= ADDR_ERR && word_addr < ADDR_ERR + 12'h020) begin
      k = int'((word_addr - ADDR_ERR) >> 2);
      return REG_ERR;
    end
    if (word_addr >= ADDR_CRC_ERRORS && word_addr < ADDR_CRC_ERRORS + 12'h020) begin
      k = int'((word_addr - ADDR_CRC_ERRORS) >> 2);
      return REG_CRC_ERRORS;
    end
    if (word_addr >= ADDR_BUSY && word_addr < ADDR_BUSY + 12'h020) begin
      k = int'((word_addr - ADDR_BUSY) >> 2);
      return REG_BUSY;
    end
    if (word_addr >= ADDR_ROT && word_addr < ADDR_ROT + 12'h040) begin
      k = int'((word_addr - ADDR_ROT) >> 3);
      w = int'(word_addr[2]);
      return REG_ROT;
    end
    return REG_NONE;
  endfunction

  function automatic logic [31:0] rotation_word(int k, int w);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      value[4*i +: 4] = rot_shadow[k][8*w + i];
    end
    return value;
  endfunction

  // the value a read must return, with its side effects on the shadow
  function automatic void expected_read(logic [11:0] addr, output logic [31:0] value,
                                        output bit slverr, output bit check_value);
    int k;
    int w;
    int kind;
    kind = decode_register(addr, k, w);
    value = '0;
    slverr = 1'b0;
    check_value = 1'b1;
    case (kind)
      REG_ID: value = ID_VALUE;
      REG_CFG: value = {29'd0, cfg_shadow};
      REG_IRQ_EN: value = {24'd0, irq_en_shadow};
      REG_IRQ_STATUS: value = {24'd0, irq_status_shadow()};
      REG_ABORT: value = '0;
      REG_STATUS: begin
        value = 32'(status_expected);
        check_value = status_expected >= 0;
      end
      REG_ERR: value = 32'(err_shadow[k]);
      REG_CRC_ERRORS: value = 32'(crc_errors_shadow[k]);
      REG_BUSY: value = 32'(model[k].busy());
      REG_ROT: value = rotation_word(k, w);
      default: slverr = 1'b1;
    endcase
  endfunction

  // the effect of a write that was served
  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int k;
    int w;
    int kind;
    logic [N_EVENT-1:0] clear_mask;
    kind = decode_register(addr, k, w);
    case (kind)
      REG_CFG: begin
        if (strb[0]) begin
          cfg_shadow = data[2:0];
          for (int c = 0; c < N_CHAN; c++) begin
            model[c].set_cfg_wr_ctx(int'(data[2:0]));
          end
        end
      end
      REG_IRQ_EN: begin
        if (strb[0]) begin
          irq_en_shadow = data[7:0];
        end
      end
      REG_ABORT: begin
        if (strb[0]) begin
          model[int'(data[6:4])].abort(int'(data[2:0]));
        end
      end
      REG_ERR: begin
        clear_mask = '0;
        if (strb[0]) begin
          clear_mask[7:0] = data[7:0];
        end
        if (strb[1]) begin
          clear_mask[9:8] = data[9:8];
        end
        err_shadow[k] &= ~clear_mask;
      end
      REG_CRC_ERRORS: begin
        if (strb[0] || strb[1]) begin
          crc_errors_shadow[k] = 0;
        end
      end
      REG_ROT: begin
        for (int i = 0; i < 8; i++) begin
          if (strb[i / 2]) begin
            rot_shadow[k][8*w + i] = data[4*i +: 4];
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic bit register_listed(logic [11:0] addr);
    int k;
    int w;
    return decode_register(addr, k, w) != REG_NONE;
  endfunction

  // the response to a write of a read-only register is not specified
  function automatic bit register_read_only(logic [11:0] addr);
    int k;
    int w;
    int kind;
    kind = decode_register(addr, k, w);
    return kind == REG_ID || kind == REG_IRQ_STATUS || kind == REG_STATUS || kind == REG_BUSY;
  endfunction

  // a read that must be served normally
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [31:0] expected;
    bit expected_slverr;
    bit check_value;
    bit slverr;
    bit dropped;
    @(posedge pclk);
    apb_transfer(1'b0, addr, '0, 4'h0, data, slverr, dropped);
    expected_read(addr, expected, expected_slverr, check_value);
    if (dropped) begin
      fail($sformatf("APB read of %03h dropped", addr));
    end else if (slverr !== expected_slverr) begin
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", addr, slverr,
                     expected_slverr));
    end else if (check_value && data !== expected) begin
      fail($sformatf("MISMATCH APB read of %03h: %08h, expected %08h", addr, data, expected));
    end
  endtask

  task automatic reg_check(input logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  // A read driven with pwdata and pstrb set, which an APB4 master keeps low in a read: it
  // returns the register and writes nothing.
  task automatic reg_read_strobed(input logic [11:0] addr, input logic [31:0] wdata,
                                  input logic [3:0] strb);
    logic [31:0] data;
    logic [31:0] expected;
    bit expected_slverr;
    bit check_value;
    bit slverr;
    bit dropped;
    @(posedge pclk);
    apb_transfer(1'b0, addr, wdata, strb, data, slverr, dropped);
    expected_read(addr, expected, expected_slverr, check_value);
    if (dropped) begin
      fail($sformatf("APB read of %03h with pstrb %h dropped", addr, strb));
    end else if (slverr !== expected_slverr) begin
      fail($sformatf("APB read of %03h with pstrb %h: pslverr %b, expected %b", addr, strb,
                     slverr, expected_slverr));
    end else if (check_value && data !== expected) begin
      fail($sformatf("MISMATCH APB read of %03h with pstrb %h: %08h, expected %08h", addr, strb,
                     data, expected));
    end
    reg_check(addr);
  endtask

  // a write that must be served normally
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    bit slverr;
    bit dropped;
    @(posedge pclk);
    apb_transfer(1'b1, addr, data, strb, unused, slverr, dropped);
    if (dropped) begin
      fail($sformatf("APB write of %03h dropped", addr));
    end else begin
      if (!register_read_only(addr) && slverr !== !register_listed(addr)) begin
        fail($sformatf("APB write of %03h: pslverr %b, expected %b", addr, slverr,
                       !register_listed(addr)));
      end
      apply_write(addr, data, strb);
    end
  endtask

  task automatic abort_context(int k, int ctx);
    reg_write(ADDR_ABORT, {25'd0, 3'(k), 1'b0, 3'(ctx)});
  endtask

  task automatic set_cfg(int value);
    $display("  CFG.wr_ctx <= %0d (contexts %0d and up serve rebuilds)", value, value);
    reg_write(ADDR_CFG, 32'(value));
  endtask

  // apb_irq follows ERR and IRQ_EN within a few pclk cycles
  task automatic check_irq(string when);
    wait_pclks(8);
    if (apb_irq !== irq_expected()) begin
      fail($sformatf("apb_irq is %b %s, expected %b (ERR set on %08b, IRQ_EN %08b)", apb_irq,
                     when, irq_expected(), irq_status_shadow(), irq_en_shadow));
    end
  endtask

  // ERR, CRC_ERRORS and BUSY of some channels, IRQ_STATUS, STATUS and apb_irq
  task automatic check_registers(logic [7:0] channels, string when);
    $display("  checking ERR, the CRC error count and BUSY of channels %08b, IRQ_STATUS, apb_irq %s",
             channels, when);
    for (int k = 0; k < N_CHAN; k++) begin
      if (channels[k]) begin
        reg_check(ADDR_ERR + 12'(4 * k));
        reg_check(ADDR_CRC_ERRORS + 12'(4 * k));
        reg_check(ADDR_BUSY + 12'(4 * k));
      end
    end
    reg_check(ADDR_IRQ_STATUS);
    reg_check(ADDR_STATUS);
    check_irq(when);
  endtask

  task automatic clear_errors(int k);
    reg_write(ADDR_ERR + 12'(4 * k), 32'h3FF);
  endtask

  // traffic

  function automatic void queue_sector(int k, int ctx, int page, bit first, bit bad_crc = 0,
                                       bit missing_last = 0);
    append_sector(write_stream[k], ctx, page, 0, first, bad_crc, missing_last);
  endfunction

  function automatic void queue_page(int k, int ctx, int page);
    append_page(write_stream[k], ctx, page, 0);
  endfunction

  // two pages of one channel open at once, their sectors alternating
  function automatic void queue_two_pages(int k, int ctx_a, int page_a, int ctx_b, int page_b);
    for (int s = 0; s < N_DATA_SLOT; s++) begin
      queue_sector(k, ctx_a, page_a, s == 0);
      queue_sector(k, ctx_b, page_b, s == 0);
    end
  endfunction

  // siblings of a lost codeword; the parity sibling never carries fwd
  function automatic void make_rebuild(ref ch_rd_word_t words[$], input int ctx, int lost,
                                       int parity_slot, int forwarded, sibling_order_e order);
    logic [N_SLOT-1:0] fwd_slots;
    int slot;
    fwd_slots = '0;
    if (forwarded >= N_DATA_SLOT - 1) begin
      fwd_slots = '1;
    end else begin
      for (int i = 0; i < forwarded; i++) begin
        slot = random_below(N_SLOT);
        fwd_slots[slot] = 1'b1;
      end
    end
    fwd_slots[lost] = 1'b0;
    fwd_slots[parity_slot] = 1'b0;
    append_rebuild(words, ctx, lost, fwd_slots, order);
  endfunction

  // good reads: forwarded pairs of any context, slot and offset
  function automatic void make_good_reads(ref ch_rd_word_t words[$], input int pairs);
    ch_rd_word_t word;
    for (int p = 0; p < pairs; p++) begin
      word.ctx = CTX_W'(random_word());
      word.slot = SLOT_W'(random_word());
      word.off = OFF_W'(2 * random_below(SECTOR_WORDS / 2));
      word.open = 1'b0;
      word.fwd = 1'b1;
      word.acc = 1'b0;
      word.data = random_data();
      words.push_back(word);
      word.off = word.off + 1;
      word.data = random_data();
      words.push_back(word);
    end
  endfunction

  // a pair with chosen flags, for the read checks
  function automatic void make_pair(ref ch_rd_word_t words[$], input int ctx, int slot, int off,
                                    bit open, bit fwd, bit acc);
    ch_rd_word_t word;
    word.ctx = CTX_W'(ctx);
    word.slot = SLOT_W'(slot);
    word.off = OFF_W'(off);
    word.open = open;
    word.fwd = fwd;
    word.acc = acc;
    word.data = random_data();
    words.push_back(word);
    word.off = OFF_W'(off + 1);
    word.open = 1'b0;
    word.data = random_data();
    words.push_back(word);
  endfunction

  // merge b into a at random pair boundaries; each keeps its own order
  function automatic void merge_pairs(ref ch_rd_word_t a[$], ref ch_rd_word_t b[$],
                                      input int percent_b);
    ch_rd_word_t merged[$];
    while (a.size() > 0 || b.size() > 0) begin
      if (b.size() > 0 && (a.size() == 0 || chance(percent_b))) begin
        merged.push_back(b.pop_front());
        merged.push_back(b.pop_front());
      end else begin
        merged.push_back(a.pop_front());
        merged.push_back(a.pop_front());
      end
    end
    a = merged;
  endfunction

  function automatic void queue_reads(int k, ref ch_rd_word_t words[$]);
    foreach (words[i]) begin
      read_stream[k].push_back(words[i]);
    end
  endfunction

  function automatic void queue_rebuild(int k, int ctx, int lost, int parity_slot,
                                        int forwarded, sibling_order_e order);
    ch_rd_word_t words[$];
    make_rebuild(words, ctx, lost, parity_slot, forwarded, order);
    queue_reads(k, words);
  endfunction

  function automatic void queue_good_reads(int k, int pairs);
    ch_rd_word_t words[$];
    make_good_reads(words, pairs);
    queue_reads(k, words);
  endfunction

  // a lost slot and a parity slot that differ
  function automatic void pick_slots(output int lost, output int parity_slot);
    lost = random_below(N_SLOT);
    parity_slot = (lost + 1 + random_below(N_SLOT - 1)) % N_SLOT;
  endfunction

  function automatic bit channel_sources_idle(int k);
    return write_stream[k].size() == 0 && read_stream[k].size() == 0 &&
           !read_presenting[k] && !(write_presenting && write_channel == k);
  endfunction

  function automatic bit channel_outputs_idle(int k);
    return model[k].outputs_empty() && rebuilt_ctx[k] < 0;
  endfunction

  // every host write sent and every channel write word seen
  function automatic bit write_outputs_done();
    if (write_presenting) begin
      return 0;
    end
    for (int k = 0; k < N_CHAN; k++) begin
      if (write_stream[k].size() != 0 || model[k].ch_wr_expected.size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_idle();
    for (int k = 0; k < N_CHAN; k++) begin
      if (!channel_sources_idle(k) || !channel_outputs_idle(k)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void report_pending(int k);
    $display("    channel %0d: %0d write words and %0d read words to send, %0d channel words, %0d forwarded words expected",
             k, write_stream[k].size(), read_stream[k].size(), model[k].ch_wr_expected.size(),
             model[k].forward_expected.size());
    for (int c = 0; c < N_CTX; c++) begin
      if (model[k].rebuilt_expected[c].size() > 0) begin
        $display("    channel %0d: %0d rebuilt words of context %0d expected", k,
                 model[k].rebuilt_expected[c].size(), c);
      end
    end
  endfunction

  // all traffic sent and every expected output seen, then a settling margin
  task automatic wait_idle(string what, longint limit = 200000);
    longint start;
    longint next_report;
    start = cycle;
    next_report = cycle + 10000;
    while (!all_idle()) begin
      @(posedge clk);
      if (cycle >= next_report) begin
        $display("  %s: cycle %0d, %0d host beats written, %0d host beats read", what, cycle,
                 host_beats_accepted, host_beats_read);
        next_report = cycle + 10000;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic did not finish within %0d cycles", what, limit));
        for (int k = 0; k < N_CHAN; k++) begin
          report_pending(k);
        end
        return;
      end
    end
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic wait_channel_idle(int k, longint limit = 100000);
    longint start;
    start = cycle;
    while (!(channel_sources_idle(k) && channel_outputs_idle(k))) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("channel %0d: traffic did not finish within %0d cycles", k, limit));
        report_pending(k);
        return;
      end
    end
    wait_cycles(SETTLE_CYCLES);
  endtask

  function automatic void set_ready_stalls(int percent, int longest);
    for (int k = 0; k < N_CHAN; k++) begin
      write_stall_percent[k] = percent;
      write_stall_longest[k] = longest;
    end
    read_stall_percent = percent;
    read_stall_longest = longest;
  endfunction

  function automatic int rebuild_chunks(int k, int ctx);
    return $countones(model[k].bitmap[ctx]);
  endfunction

  // workload: real traffic on all eight channels at once

  task automatic test_workload();
    ch_rd_word_t words[$];
    ch_rd_word_t reads[$];
    int lost;
    int parity_slot;
    longint start;
    longint cycles;
    sibling_order_e orders[3];
    orders = '{ORDER_PAIR_INTERLEAVED, ORDER_RANDOM_PAIRS, ORDER_SEQUENTIAL};
    $display("workload: a page on each of the eight channels, host beats interleaved channel by channel");
    $display("workload: three rebuilds with two forwarded siblings and good reads on each channel");
    write_policy = POLICY_ROUND_ROBIN;
    for (int k = 0; k < N_CHAN; k++) begin
      queue_page(k, k % CFG_RESET, 16 * k + 3 * k + 1);
      write_stall_percent[k] = 2;
      write_stall_longest[k] = 3;
      for (int r = 0; r < 3; r++) begin
        words.delete();
        reads.delete();
        pick_slots(lost, parity_slot);
        make_rebuild(words, CFG_RESET + (r % 2), lost, parity_slot, 2, orders[(k + r) % 3]);
        make_good_reads(reads, 16);
        merge_pairs(words, reads, 1);
        queue_reads(k, words);
      end
    end
    start = cycle;
    wait_idle("workload", 120000);
    cycles = cycle - start - SETTLE_CYCLES;
    $display("workload: %0d cycles, host write port %0.3f beats a cycle, host read port %0.3f beats a cycle",
             cycles, real'(host_beats_accepted) / real'(cycles),
             real'(host_beats_read) / real'(cycles));
    for (int k = 0; k < N_CHAN; k++) begin
      $display("workload: channel %0d wrote %0d words (%0.3f a cycle), read %0d words (%0.3f a cycle), %0d codewords rebuilt",
               k, channel_words_written[k], real'(channel_words_written[k]) / real'(cycles),
               channel_words_read[k], real'(channel_words_read[k]) / real'(cycles),
               rebuilt_codewords[k]);
      if (rebuilt_codewords[k] != 3) begin
        fail($sformatf("workload: channel %0d rebuilt %0d codewords, expected 3", k,
                       rebuilt_codewords[k]));
      end
    end
    if (real'(host_beats_accepted) / real'(cycles) < 0.9) begin
      fail("workload: the host write port took fewer than 0.9 beats a cycle");
    end
    check_registers(8'hFF, "after the workload");
  endtask

  // latency: contention-free, farthest and nearest channels

  task automatic test_latency();
    int order[8];
    int k;
    int worst_write;
    int worst_read;
    order = '{0, 7, 3, 4, 1, 2, 5, 6};
    $display("latency: one sector and one good read pair at a time, idle pipelines, all ports ready");
    for (int i = 0; i < N_CHAN; i++) begin
      k = order[i];

      // host beat accepted to its first channel word valid
      write_latency_state[k] = 1;
      queue_sector(k, 0, 200 + k, 1'b1);
      wait_channel_idle(k);

      // channel word accepted to the host beat carrying it valid
      read_latency_state[k] = 1;
      queue_good_reads(k, 1);
      wait_channel_idle(k);
      if (write_latency_state[k] != 3 || read_latency_state[k] != 3) begin
        fail($sformatf("latency: channel %0d was not measured", k));
      end
      $display("latency: channel %0d write %0d cycles, read %0d cycles", k, write_latency[k],
               read_latency[k]);
      if (write_latency[k] > LATENCY_LIMIT || read_latency[k] > LATENCY_LIMIT) begin
        fail($sformatf("latency: channel %0d is over the limit of %0d cycles", k, LATENCY_LIMIT));
      end
      if (write_latency[k] != LATENCY_PLANNED || read_latency[k] != LATENCY_PLANNED) begin
        $display("latency: note: channel %0d differs from the planned %0d cycles", k,
                 LATENCY_PLANNED);
      end
    end
    worst_write = 0;
    worst_read = 0;
    foreach (order[i]) begin
      if (i < 4) begin
        worst_write = (write_latency[order[i]] > worst_write) ? write_latency[order[i]] :
                      worst_write;
        worst_read = (read_latency[order[i]] > worst_read) ? read_latency[order[i]] : worst_read;
      end
    end
    $display("latency: worst of the farthest (0, 7) and nearest (3, 4) channels");
    $display("FIGURE wr_latency_cycles %0d", worst_write);
    $display("FIGURE rd_latency_cycles %0d", worst_read);

    // free the pages opened by the sectors
    for (int c = 0; c < N_CHAN; c++) begin
      abort_context(c, 0);
    end
    wait_cycles(2 * BANK_CLEAR_CYCLES);
    check_registers(8'hFF, "after aborting the open pages");
  endtask

  // cycles: back-to-back pages and rebuilds

  task automatic test_cycles();
    int page_channel;
    int rebuild_channel;
    longint worst;
    longint interval;
    page_channel = 2;
    rebuild_channel = 5;
    $display("cycles: three back-to-back pages on channel %0d (contexts 0, 0, 1), ch_wr_ready held 1",
             page_channel);
    $display("cycles: four back-to-back rebuilds on channel %0d (contexts %0d, %0d, %0d, %0d), pair-interleaved, data siblings forwarded",
             rebuild_channel, CFG_RESET, CFG_RESET + 1, CFG_RESET + 1, CFG_RESET);
    write_policy = POLICY_SECTOR;
    page_start_cycles[page_channel].delete();
    rebuild_open_cycles[rebuild_channel].delete();
    queue_page(page_channel, 0, 40);
    queue_page(page_channel, 0, 41);
    queue_page(page_channel, 1, 42);
    queue_rebuild(rebuild_channel, CFG_RESET, 3, 12, N_DATA_SLOT, ORDER_PAIR_INTERLEAVED);
    queue_rebuild(rebuild_channel, CFG_RESET + 1, 9, 1, N_DATA_SLOT, ORDER_PAIR_INTERLEAVED);
    queue_rebuild(rebuild_channel, CFG_RESET + 1, 0, 7, N_DATA_SLOT, ORDER_PAIR_INTERLEAVED);
    queue_rebuild(rebuild_channel, CFG_RESET, 14, 5, N_DATA_SLOT, ORDER_PAIR_INTERLEAVED);
    wait_idle("cycles", 70000);

    // pages: exactly 8192 cycles apart, no idle cycle in the whole stream
    if (page_start_cycles[page_channel].size() != 3) begin
      fail($sformatf("cycles: %0d page starts seen, expected 3",
                     page_start_cycles[page_channel].size()));
    end
    worst = 0;
    for (int i = 1; i < page_start_cycles[page_channel].size(); i++) begin
      interval = page_start_cycles[page_channel][i] - page_start_cycles[page_channel][i - 1];
      $display("cycles: page %0d to page %0d: %0d cycles", i - 1, i, interval);
      if (interval != PAGE_CYCLES) begin
        fail($sformatf("cycles: pages %0d cycles apart, expected %0d", interval, PAGE_CYCLES));
      end
      worst = (interval > worst) ? interval : worst;
    end
    $display("cycles: channel %0d wrote %0d words with %0d idle cycles between its first and last word",
             page_channel, channel_words_written[page_channel], write_idle_in_stream[page_channel]);
    if (write_idle_in_stream[page_channel] != 0) begin
      fail("cycles: the page stream had idle cycles with ch_wr_ready held 1");
    end
    $display("FIGURE page_cycles %0d", worst);

    // rebuilds: at most 8192 cycles apart; the input holds for a codeword while the next
    // rebuild's first words wait at the port, so each interval carries the previous codeword
    if (rebuild_open_cycles[rebuild_channel].size() != 4) begin
      fail($sformatf("cycles: %0d rebuild opens seen, expected 4",
                     rebuild_open_cycles[rebuild_channel].size()));
    end
    worst = 0;
    for (int i = 1; i < rebuild_open_cycles[rebuild_channel].size(); i++) begin
      interval = rebuild_open_cycles[rebuild_channel][i] -
                 rebuild_open_cycles[rebuild_channel][i - 1];
      $display("cycles: rebuild %0d to rebuild %0d: %0d cycles", i - 1, i, interval);
      if (interval > PAGE_CYCLES) begin
        fail($sformatf("cycles: rebuilds %0d cycles apart, limit %0d", interval, PAGE_CYCLES));
      end
      worst = (interval > worst) ? interval : worst;
    end
    if (rebuilt_codewords[rebuild_channel] != 4) begin
      fail("cycles: not every rebuild left");
    end
    $display("FIGURE rebuild_cycles %0d", worst);
    check_registers(8'b0010_0100, "after the back-to-back streams");
  endtask

  // contexts: DR-4, DR-5, aborts

  // DR-4: two write pages and two rebuilds open on one channel at once
  task automatic two_of_each(int k);
    ch_rd_word_t first[$];
    ch_rd_word_t second[$];
    $display("contexts: DR-4: channel %0d, pages in contexts 0 and 1 by alternate sectors, rebuilds in contexts %0d and %0d merged pair by pair",
             k, CFG_RESET, CFG_RESET + 1);
    queue_two_pages(k, 0, 20, 1, 21);
    make_rebuild(first, CFG_RESET, 2, 11, 3, ORDER_RANDOM_PAIRS);
    make_rebuild(second, CFG_RESET + 1, 14, 6, 3, ORDER_PAIR_INTERLEAVED);
    merge_pairs(first, second, 50);
    queue_reads(k, first);

    // all four open at once
    wait (host_beats_per_channel[k] >= 4 * 256 && channel_words_read[k] >= 4000);
    $display("contexts: DR-4: channel %0d busy contexts %06b in the model", k, model[k].busy());
    if (model[k].busy() != 6'b110011) begin
      fail("contexts: DR-4: the four contexts are not open at once");
    end
    reg_check(ADDR_BUSY + 12'(4 * k));
    wait_channel_idle(k, 40000);
    $display("contexts: DR-4: channel %0d done, %0d codewords rebuilt", k, rebuilt_codewords[k]);
  endtask

  // abort a write context while a sector is in progress, then reuse it
  task automatic write_abort(int k);
    longint words_before;
    $display("contexts: channel %0d: ABORT of write context 2 during a sector, then a new page in it", k);
    write_interval[k] = 6;
    words_before = channel_words_written[k];
    queue_sector(k, 2, 30, 1'b1);
    wait (channel_words_written[k] >= words_before + 64);
    abort_context(k, 2);
    write_interval[k] = 0;
    wait_channel_idle(k);
    wait_cycles(BANK_CLEAR_CYCLES + 64);
    reg_check(ADDR_BUSY + 12'(4 * k));
    $display("contexts: channel %0d: a following sector of the aborted page must be dropped (ERR 3)", k);
    queue_sector(k, 2, 30, 1'b0);
    queue_page(k, 2, 31);
    wait_channel_idle(k, 40000);
    $display("contexts: channel %0d: new page in the aborted context done", k);
  endtask

  // abort a rebuild context while it accumulates, then reuse it
  task automatic read_abort(int k);
    ch_rd_word_t words[$];
    $display("contexts: channel %0d: ABORT of rebuild context %0d while it accumulates", k,
             CFG_RESET + 1);
    make_rebuild(words, CFG_RESET + 1, 5, 10, 2, ORDER_RANDOM_PAIRS);
    for (int i = 0; i < 1200; i++) begin
      read_stream[k].push_back(words[i]);
    end
    wait_channel_idle(k);
    abort_context(k, CFG_RESET + 1);
    wait_cycles(BANK_CLEAR_CYCLES + 64);
    reg_check(ADDR_BUSY + 12'(4 * k));
    $display("contexts: channel %0d: further siblings of the aborted rebuild are not accumulated (ERR 6)", k);
    for (int i = 1200; i < 1202; i++) begin
      read_stream[k].push_back(words[i]);
    end
    queue_rebuild(k, CFG_RESET + 1, 8, 3, 2, ORDER_PAIR_INTERLEAVED);
    wait_channel_idle(k, 40000);
    $display("contexts: channel %0d: new rebuild in the aborted context done", k);
  endtask

  // abort a rebuild context while its codeword leaves: the codeword leaves whole
  task automatic leaving_abort(int k);
    $display("contexts: channel %0d: ABORT of rebuild context %0d while its codeword leaves", k,
             CFG_RESET);
    queue_rebuild(k, CFG_RESET, 12, 4, 0, ORDER_RANDOM_PAIRS);
    wait (rebuilt_ctx[k] == CFG_RESET);
    read_stall_percent = 80;
    read_stall_longest = 6;
    abort_context(k, CFG_RESET);
    if (rebuilt_ctx[k] != CFG_RESET) begin
      $display("contexts: note: channel %0d codeword had left before the ABORT was served", k);
    end
    wait_channel_idle(k);
    read_stall_percent = 0;
    wait_cycles(BANK_CLEAR_CYCLES + 64);
    queue_rebuild(k, CFG_RESET, 1, 15, 2, ORDER_SEQUENTIAL);
    wait_channel_idle(k, 40000);
    $display("contexts: channel %0d: new rebuild after the abort done", k);
  endtask

  task automatic test_contexts();
    int lost;
    int parity_slot;
    ch_rd_word_t words[$];

    // DR-4 and aborts, CFG at reset
    $display("contexts: phase A, CFG.wr_ctx %0d", CFG_RESET);
    write_policy = POLICY_RANDOM;
    queue_page(6, 3, 22);
    queue_good_reads(7, 400);
    fork
      two_of_each(2);
      write_abort(1);
      read_abort(3);
      leaving_abort(4);
    join
    wait_idle("contexts phase A");
    check_registers(8'hFF, "after phase A");
    for (int k = 0; k < N_CHAN; k++) begin
      clear_errors(k);
    end

    // DR-5: every context serves rebuilds
    $display("contexts: phase B, every context a rebuild context, one rebuild opened in each");
    set_cfg(0);
    for (int k = 0; k < N_CHAN; k++) begin
      if (k < N_CTX) begin
        pick_slots(lost, parity_slot);
        queue_rebuild(k, k, lost, parity_slot, 1, ORDER_RANDOM_PAIRS);
      end
    end
    pick_slots(lost, parity_slot);
    queue_rebuild(6, 0, lost, parity_slot, 0, ORDER_PAIR_INTERLEAVED);
    $display("contexts: a sector for write context 0 is now dropped (ERR 1)");
    queue_sector(7, 0, 60, 1'b1);
    wait_idle("contexts phase B");
    check_registers(8'hFF, "after phase B");
    clear_errors(7);

    // DR-5: every context serves write pages
    $display("contexts: phase C, every context a write context, pages in the former rebuild contexts");
    set_cfg(N_CTX);
    queue_page(3, CFG_RESET, 70);
    queue_page(4, CFG_RESET + 1, 71);
    $display("contexts: an accumulated word for context %0d is now rejected (ERR 5) and still forwarded",
             CFG_RESET + 1);
    make_pair(words, CFG_RESET + 1, 2, 0, 1'b1, 1'b1, 1'b1);
    queue_reads(5, words);
    wait_idle("contexts phase C");
    check_registers(8'hFF, "after phase C");
    clear_errors(5);
    set_cfg(CFG_RESET);
  endtask

  // errors: DR-10 and every ERR bit, IRQ

  // write checks 0 to 3: the sector is dropped
  function automatic void queue_bad_sectors(int k);
    queue_sector(k, N_CTX, 80, 1'b1);
    queue_sector(k, 7, 80, 1'b0);
    queue_sector(k, CFG_RESET, 80, 1'b1);
    queue_sector(k, CFG_RESET + 1, 80, 1'b0);
    queue_sector(k, 0, 80, 1'b0);
  endfunction

  // read checks on the first channel: range, unopened, duplicate chunk
  function automatic void queue_read_errors(int k);
    ch_rd_word_t words[$];
    ch_rd_word_t duplicate;
    make_pair(words, 0, 3, 10, 1'b1, 1'b1, 1'b1);
    make_pair(words, 7, 4, 20, 1'b0, 1'b0, 1'b1);
    make_pair(words, CFG_RESET, 5, 30, 1'b0, 1'b1, 1'b1);
    queue_reads(k, words);
    words.delete();
    make_rebuild(words, CFG_RESET + 1, 7, 3, 2, ORDER_SEQUENTIAL);
    for (int i = 0; i < 64; i++) begin
      read_stream[k].push_back(words[i]);
    end
    for (int i = 0; i < 64; i++) begin
      duplicate = words[i];
      duplicate.open = 1'b0;
      duplicate.fwd = 1'b0;
      duplicate.data = random_data();
      read_stream[k].push_back(duplicate);
    end
    for (int i = 64; i < words.size(); i++) begin
      read_stream[k].push_back(words[i]);
    end
  endfunction

  // a rebuild abandoned by a new open
  function automatic void queue_abandon(int k);
    ch_rd_word_t words[$];
    make_rebuild(words, CFG_RESET, 9, 2, 1, ORDER_RANDOM_PAIRS);
    for (int i = 0; i < 700; i++) begin
      read_stream[k].push_back(words[i]);
    end
    queue_rebuild(k, CFG_RESET, 4, 13, 2, ORDER_PAIR_INTERLEAVED);
  endfunction

  task automatic test_errors();
    $display("errors: DR-10: channels 1 and 6 get sectors for context %0d, 7, rebuild contexts and an unopened context",
             N_CTX);
    write_policy = POLICY_RANDOM;
    queue_bad_sectors(1);
    queue_bad_sectors(6);
    queue_page(3, 1, 81);
    wait_idle("errors, dropped sectors");
    if (channel_words_written[1] != 0 || channel_words_written[6] != 0) begin
      fail("errors: a dropped sector reached a channel");
    end
    check_registers(8'b0100_1010, "after the dropped sectors");
    if (apb_irq !== 1'b1) begin
      fail("errors: apb_irq is not set after the dropped sectors");
    end

    // interrupt enables and write-1-to-clear with byte strobes
    $display("errors: IRQ_EN masks the interrupt per channel");
    reg_write(ADDR_IRQ_EN, 32'hBD);
    check_irq("with channels 1 and 6 masked");
    reg_write(ADDR_IRQ_EN, 32'h40);
    check_irq("with channel 6 enabled alone");
    reg_write(ADDR_IRQ_EN, 32'h0, 4'h0);
    check_irq("after a write without strobes");
    reg_write(ADDR_IRQ_EN, 32'hFF);
    $display("errors: ERR bits clear by writing 1, byte by byte");
    reg_write(ADDR_ERR + 12'h4, 32'h1);
    reg_check(ADDR_ERR + 12'h4);
    reg_write(ADDR_ERR + 12'h4, 32'hFF, 4'h2);
    reg_check(ADDR_ERR + 12'h4);
    reg_write(ADDR_ERR + 12'h4, 32'hFF, 4'h1);
    reg_check(ADDR_ERR + 12'h4);
    check_irq("with channel 6 alone in error");
    clear_errors(6);
    reg_check(ADDR_IRQ_STATUS);
    check_irq("with no error left");

    // write checks 2 and 3, CRC and framing on a real page
    $display("errors: channel 1: busy context (ERR 2), CRC mismatch (ERR 9), missing last (ERR 4), closed page (ERR 3)");
    queue_sector(1, 0, 50, 1'b1);
    queue_sector(1, 0, 51, 1'b1);
    queue_sector(1, 0, 52, 1'b0);
    for (int s = 1; s < N_DATA_SLOT; s++) begin
      queue_sector(1, 0, 50, 1'b0, s == 3, s == 5);
    end
    queue_sector(1, 0, 50, 1'b0);
    $display("errors: channel 6: three CRC mismatches, the last in a page left open");
    for (int s = 0; s < N_DATA_SLOT; s++) begin
      queue_sector(6, 1, 53, s == 0, s == 9 || s == 14);
    end
    queue_sector(6, 1, 54, 1'b1, 1'b1);

    // read checks
    $display("errors: channel 1: accumulated words outside the rebuild range (ERR 5), unopened (ERR 6), duplicate chunk (ERR 7)");
    queue_read_errors(1);
    $display("errors: channel 6: a rebuild abandoned by a new open (ERR 8)");
    queue_abandon(6);
    queue_good_reads(4, 200);
    wait_idle("errors, pages and rebuilds", 60000);
    $display("errors: the CRC error count holds when read");
    reg_check(ADDR_CRC_ERRORS + 12'h4);
    reg_check(ADDR_CRC_ERRORS + 12'h4);
    check_registers(8'b0100_0010, "after the page and rebuild errors");
    $display("errors: the CRC error count clears when written");
    for (int s = 0; s < 2; s++) begin
      queue_sector(6, 2, 55, s == 0, 1'b1);
    end
    wait_idle("errors, CRC sectors");
    reg_write(ADDR_CRC_ERRORS + 12'h18, 32'h0);
    reg_check(ADDR_CRC_ERRORS + 12'h18);
    clear_errors(1);
    clear_errors(6);
    check_irq("after clearing every error");

    // A sector without last still ends at its 256th beat, so the first sector after it opens
    // a page that looks up its own parity slot: page 8 has slot 8, page 7 slot 7.
    $display("errors: channel 2: a sector without last (ERR 4), then a new page in another context");
    queue_sector(2, 2, 8, 1'b1);
    queue_sector(2, 2, 8, 1'b0, 1'b0, 1'b1);
    queue_page(2, 1, 7);
    wait_idle("errors, the page after a missing last");
    check_registers(8'b0000_0100, "after the missing last");
    clear_errors(2);
    check_irq("after clearing the missing last");
    abort_context(2, 2);
    abort_context(6, 1);
    abort_context(6, 2);
    wait_cycles(BANK_CLEAR_CYCLES + 64);
    check_registers(8'hFF, "at the end");
  endtask

  // registers: reset values, strobes, unlisted addresses, rotation

  task automatic check_every_register(string when);
    $display("registers: every listed register %s", when);
    for (int a = 0; a < 12'h018; a += 4) begin
      reg_check(12'(a));
    end
    for (int a = 12'h040; a < 12'h0A0; a += 4) begin
      reg_check(12'(a));
    end
    for (int a = 12'h100; a < 12'h140; a += 4) begin
      reg_check(12'(a));
    end
  endtask

  task automatic test_registers();
    logic [11:0] unlisted[8];
    unlisted = '{12'h018, 12'h03C, 12'h0A0, 12'h0FC, 12'h140, 12'h200, 12'h804, 12'hFFC};
    check_every_register("at reset");

    $display("registers: address bits 1 and 0 are ignored");
    reg_check(12'h001);
    reg_check(12'h006);
    reg_check(12'h10B);

    $display("registers: unlisted addresses read 0 with pslverr, and writes to them do nothing");
    foreach (unlisted[i]) begin
      reg_check(unlisted[i]);
      reg_write(unlisted[i], random_word());
    end

    $display("registers: byte strobes on CFG, IRQ_EN, ROT");
    reg_write(ADDR_CFG, 32'hFFFF_FFFF, 4'hE);
    reg_check(ADDR_CFG);
    reg_write(ADDR_CFG, 32'hFFFF_FFFA, 4'h1);
    reg_check(ADDR_CFG);
    reg_write(ADDR_CFG, 32'(CFG_RESET));
    reg_write(ADDR_IRQ_EN, 32'h1234_5600, 4'hE);
    reg_check(ADDR_IRQ_EN);
    reg_write(ADDR_IRQ_EN, 32'hFFFF_FF5A, 4'h1);
    reg_check(ADDR_IRQ_EN);
    reg_write(ADDR_IRQ_EN, 32'hFF);
    reg_write(ADDR_ROT + 12'h14, 32'hA5A5_A5A5, 4'h5);
    reg_check(ADDR_ROT + 12'h14);
    reg_write(ADDR_ROT + 12'h24, 32'h0F1E_2D3C, 4'hA);
    reg_check(ADDR_ROT + 12'h24);

    $display("registers: writes to read-only registers do nothing, ABORT reads 0");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_IRQ_STATUS, 32'hFF);
    reg_write(ADDR_STATUS, 32'hFF);
    reg_write(ADDR_BUSY + 12'h8, 32'hFF);
    reg_write(ADDR_ABORT, 32'h77, 4'h0);
    reg_check(ADDR_ABORT);
    check_every_register("after the writes");

    $display("registers: reads with pwdata and every pstrb bit set write nothing to CFG, IRQ_EN, ROT");
    reg_read_strobed(ADDR_CFG, {29'd0, ~cfg_shadow}, 4'hF);
    reg_read_strobed(ADDR_IRQ_EN, {24'd0, ~irq_en_shadow}, 4'hF);
    reg_read_strobed(ADDR_ROT + 12'h14, ~rotation_word(2, 1), 4'hF);
    reg_read_strobed(ADDR_ROT + 12'h38, ~rotation_word(7, 0), 4'hF);

    // a rotation entry written before a page, and one changed while a page is open
    $display("registers: channel 0 page with ROT entry 3 set to 11 before the page");
    reg_write(ADDR_ROT + 12'h00, 32'h0000_B000, 4'h2);
    $display("registers: channel 5 page with ROT entry 7 changed to 2 after its third sector");
    write_policy = POLICY_RANDOM;
    queue_page(0, 0, 32'h0033);
    for (int s = 0; s < 3; s++) begin
      queue_sector(5, 0, 32'h0127, s == 0);
    end
    wait (write_stream[5].size() == 0);
    write_hold[5] = 1'b1;
    wait_cycles(32);
    reg_check(ADDR_BUSY + 12'h14);
    write_hold_first = 1'b1;
    reg_write(ADDR_ROT + 12'h28, 32'h2000_0000, 4'h8);
    write_hold_first = 1'b0;
    for (int s = 3; s < N_DATA_SLOT; s++) begin
      queue_sector(5, 0, 32'h0127, 1'b0);
    end
    queue_sector(5, 1, 32'h0217, 1'b1);
    write_hold[5] = 1'b0;
    wait_idle("registers, rotation pages", 40000);
    check_registers(8'b0010_0001, "after the rotation pages");

    $display("registers: ABORT shows in STATUS while the banks clear, and frees the context in BUSY");
    abort_context(5, 1);
    status_expected = 32'h20;
    reg_check(ADDR_STATUS);
    status_expected = 0;
    wait_cycles(BANK_CLEAR_CYCLES + 64);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_BUSY + 12'h14);
    $display("registers: ABORT of a context beyond N_CTX does nothing");
    abort_context(5, 7);
    wait_cycles(BANK_CLEAR_CYCLES + 64);
    check_every_register("at the end");
  endtask

  // backpressure: DR-9 readouts under random ready, DR-12 input gaps

  task automatic test_backpressure();
    $display("backpressure: random stalls on ch_wr_ready and host_rd_ready, gaps of 1 and 2 cycles on host_wr and ch_rd");
    write_policy = POLICY_RANDOM;
    write_gap_percent = 20;
    for (int k = 0; k < N_CHAN; k++) begin
      write_stall_percent[k] = 15;
      write_stall_longest[k] = 7;
      read_gap_percent[k] = 20;
    end
    read_stall_percent = 25;
    read_stall_longest = 9;
    queue_page(0, 0, 90);
    queue_page(6, 2, 91);
    queue_sector(3, 1, 92, 1'b1);
    queue_rebuild(1, CFG_RESET, 6, 2, 3, ORDER_PAIR_INTERLEAVED);
    queue_rebuild(4, CFG_RESET + 1, 0, 15, 3, ORDER_RANDOM_PAIRS);
    queue_rebuild(7, CFG_RESET, 15, 5, 0, ORDER_PAIR_INTERLEAVED);
    queue_good_reads(2, 300);
    wait_idle("backpressure", 60000);
    for (int k = 0; k < N_CHAN; k++) begin
      write_stall_percent[k] = 0;
      read_gap_percent[k] = 0;
    end
    read_stall_percent = 0;
    write_gap_percent = 0;
    abort_context(3, 1);
    wait_cycles(BANK_CLEAR_CYCLES + 64);
    check_registers(8'hFF, "after the back-pressured streams");
  endtask

  // interleave: sectors of different channels beat by beat, DR-1 host read beats

  task automatic test_interleave();
    ch_rd_word_t words[$];
    ch_rd_word_t reads[$];
    $display("interleave: host beats of all eight channels in random order, beat by beat");
    $display("interleave: DR-1: pair-interleaved siblings with forwarded words on channels 2 and 5, good reads on 0 and 7");
    write_policy = POLICY_RANDOM;
    write_gap_percent = 5;
    queue_page(0, 1, 32'h0100);
    queue_page(7, 1, 32'h0701);
    for (int k = 1; k < 7; k++) begin
      queue_sector(k, 3, 32'h0A00 + k, 1'b1);
      queue_sector(k, 3, 32'h0A00 + k, 1'b0);
    end
    queue_rebuild(2, CFG_RESET, 11, 0, N_DATA_SLOT, ORDER_PAIR_INTERLEAVED);
    make_rebuild(reads, CFG_RESET + 1, 3, 8, N_DATA_SLOT, ORDER_PAIR_INTERLEAVED);
    make_good_reads(words, 300);
    merge_pairs(reads, words, 10);
    queue_reads(5, reads);
    queue_good_reads(0, 600);
    queue_good_reads(7, 600);
    wait_idle("interleave", 60000);
    write_gap_percent = 0;
    for (int k = 1; k < 7; k++) begin
      abort_context(k, 3);
    end
    wait_cycles(BANK_CLEAR_CYCLES + 64);
    check_registers(8'hFF, "after the interleaved streams");
  endtask

  // reset_core: rst_n alone in mid-traffic, DR-6, DR-7, DR-8

  // traffic on all channels that a reset will cut
  function automatic void queue_background(logic [7:0] rebuild_channels);
    int lost;
    int parity_slot;
    for (int k = 0; k < N_CHAN; k++) begin
      if (rebuild_channels[k]) begin
        pick_slots(lost, parity_slot);
        queue_rebuild(k, CFG_RESET, lost, parity_slot, 2, ORDER_RANDOM_PAIRS);
      end else begin
        queue_page(k, k % CFG_RESET, 300 + k);
        queue_good_reads(k, 200);
      end
    end
  endfunction

  // the first APB access after a core reset may end with pslverr; one after 3 pclk edges may not
  task automatic apb_after_core_reset(string what);
    logic [31:0] data;
    bit slverr;
    bit dropped;
    longint release_pclk;
    @(posedge pclk);
    release_pclk = pclk_cycle;
    apb_transfer(1'b0, ADDR_ID, '0, 4'h0, data, slverr, dropped);
    $display("  %s: ID read starting in the first pclk cycle: pslverr %b, data %08h", what,
             slverr, data);
    if (dropped || (slverr && data !== '0) || (!slverr && data !== ID_VALUE) ||
        $isunknown(slverr)) begin
      fail($sformatf("%s: first access after the core reset: pslverr %b data %08h", what,
                     slverr, data));
    end
    while (pclk_cycle < release_pclk + 3) begin
      @(posedge pclk);
    end
    status_expected = 32'hFF;
    reg_check(ADDR_STATUS);
    status_expected = 0;
  endtask

  task automatic test_reset_core();
    ch_rd_word_t words[$];
    logic [31:0] data;
    bit slverr;
    bit dropped;
    real length_ns;

    // a rebuild left one chunk short, among traffic on every channel
    $display("reset_core: traffic on every channel; channel 6 rebuild in context %0d sent up to 119 chunks",
             CFG_RESET + 1);
    write_policy = POLICY_ROUND_ROBIN;
    queue_background(8'b1000_0000);
    make_rebuild(words, CFG_RESET + 1, 15, 0, 0, ORDER_SEQUENTIAL);
    for (int i = 0; i < SECTOR_WORDS * (N_DATA_SLOT - 1) + 448; i++) begin
      read_stream[6].push_back(words[i]);
    end
    wait (read_stream[6].size() == 0 && !read_presenting[6]);
    wait_cycles(16);
    $display("reset_core: channel 6 rebuild holds %0d chunks", rebuild_chunks(6, CFG_RESET + 1));
    if (rebuild_chunks(6, CFG_RESET + 1) != N_CHUNK - 1) begin
      fail("reset_core: the rebuild does not hold 119 chunks");
    end

    // DR-6: rst_n alone, random phase and length, outputs low at once
    length_ns = 30.0 + real'(random_below(15000)) / 1000.0;
    wait_clk_phase();
    $display("reset_core: DR-6: rst_n alone for %0.3f ns in mid-traffic", length_ns);
    core_reset_pulse(length_ns);

    // DR-7: traffic in the first cycle after the reset, a new rebuild that needs 120 chunks
    $display("reset_core: DR-7: new rebuild in context %0d: an unopened word, then 119 chunks, then the last",
             CFG_RESET + 1);
    first_host_accept_cycle = -1;
    queue_page(2, 0, 310);
    words.delete();
    make_pair(words, CFG_RESET + 1, 4, 0, 1'b0, 1'b0, 1'b1);
    queue_reads(6, words);
    words.delete();
    make_rebuild(words, CFG_RESET + 1, 6, 9, 1, ORDER_RANDOM_PAIRS);
    for (int i = 0; i < words.size(); i++) begin
      if (words[i].slot != 0 || words[i].off < 448) begin
        read_stream[6].push_back(words[i]);
      end
    end
    apb_after_core_reset("reset_core");
    wait (first_host_accept_cycle >= 0);
    $display("reset_core: first host beat accepted %0d cycles after rst_n rose",
             first_host_accept_cycle - core_release_cycle);
    wait (read_stream[6].size() == 0 && !read_presenting[6]);
    wait_cycles(600);
    if (rebuilt_codewords[6] != 0 || rebuild_chunks(6, CFG_RESET + 1) != N_CHUNK - 1) begin
      fail("reset_core: bench did not hold the rebuild at 119 chunks");
    end
    reg_check(ADDR_BUSY + 12'h18);
    for (int i = 0; i < words.size(); i++) begin
      if (words[i].slot == 0 && words[i].off >= 448) begin
        read_stream[6].push_back(words[i]);
      end
    end
    wait_idle("reset_core, after the first reset", 40000);
    if (rebuilt_codewords[6] != 1) begin
      fail("reset_core: the rebuild after the reset did not complete");
    end
    check_registers(8'b0100_0100, "after the first reset");
    clear_errors(6);

    // DR-8: accesses while the core is held in reset
    $display("reset_core: DR-8: APB accesses while rst_n is held low end with pslverr and no effect");
    queue_background(8'b0101_0101);
    wait_cycles(1500);
    wait_clk_phase();
    fork
      core_reset_pulse(600.0);
      begin
        wait_pclks(4);
        @(posedge pclk);
        apb_transfer(1'b0, ADDR_ID, '0, 4'h0, data, slverr, dropped);
        if (dropped || slverr !== 1'b1 || data !== '0) begin
          fail($sformatf("reset_core: ID read during the core reset: pslverr %b data %08h",
                         slverr, data));
        end
        @(posedge pclk);
        apb_transfer(1'b1, ADDR_IRQ_EN, 32'h0, 4'hF, data, slverr, dropped);
        if (dropped || slverr !== 1'b1) begin
          fail("reset_core: IRQ_EN write during the core reset did not end with pslverr");
        end
        @(posedge pclk);
        apb_transfer(1'b1, ADDR_CFG, 32'h1, 4'hF, data, slverr, dropped);
        if (dropped || slverr !== 1'b1) begin
          fail("reset_core: CFG write during the core reset did not end with pslverr");
        end
      end
    join
    apb_after_core_reset("reset_core, long reset");
    reg_check(ADDR_CFG);
    reg_check(ADDR_IRQ_EN);

    // minimum length, traffic again
    $display("reset_core: rst_n alone at its minimum length of 30 ns in mid-traffic");
    queue_background(8'b1010_1010);
    wait_cycles(2000);
    wait_clk_phase();
    core_reset_pulse(30.0);
    queue_background(8'b0000_1111);
    apb_after_core_reset("reset_core, minimum length");
    wait_idle("reset_core, after the minimum-length reset", 60000);
    check_registers(8'hFF, "at the end");
  endtask

  // reset_apb: presetn alone, both resets together

  // an APB write cut by presetn after a number of pclk edges; the register holds old or new
  task automatic write_cut_by_presetn(logic [11:0] addr, logic [31:0] value, int edges,
                                      real length_ns);
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] unused;
    bit slverr;
    bit dropped;
    bit served;
    reg_read(addr, value_before);
    @(posedge pclk);
    fork
      apb_transfer(1'b1, addr, value, 4'hF, unused, slverr, dropped);
      begin
        wait_pclks(edges);
        #(1ns + real'(random_below(8000)) * 1ps);
        apb_reset_pulse(length_ns);
      end
    join
    served = !dropped && slverr === 1'b0;

    // the first access after presetn, in its first pclk cycle, is served normally
    @(posedge pclk);
    apb_transfer(1'b0, addr, '0, 4'h0, value_after, slverr, dropped);
    if (dropped || slverr !== 1'b0) begin
      fail($sformatf("reset_apb: first access after presetn: dropped %b pslverr %b", dropped,
                     slverr));
    end
    $display("  write of %08h to %03h, presetn after %0d pclk edges: %s, reads %08h (was %08h)",
             value, addr, edges, served ? "served" : "dropped", value_after, value_before);
    if (served && value_after !== value) begin
      fail($sformatf("reset_apb: register %03h holds %08h after a served write of %08h", addr,
                     value_after, value));
    end else if (value_after !== value_before && value_after !== value) begin
      fail($sformatf("reset_apb: register %03h holds %08h after a dropped write, neither %08h nor %08h",
                     addr, value_after, value_before, value));
    end
    if (value_after === value) begin
      apply_write(addr, value, 4'hF);
    end
  endtask

  task automatic test_reset_apb();
    $display("reset_apb: pages and rebuilds run on every channel while presetn is pulsed");
    write_policy = POLICY_RANDOM;
    queue_background(8'b0110_0110);

    $display("reset_apb: presetn alone, random length, during a write in each pclk cycle of the access");
    for (int edges = 0; edges < 7; edges++) begin
      write_cut_by_presetn(ADDR_IRQ_EN, 32'(8'hC3 ^ edges), edges,
                           20.0 + real'(random_below(20000)) / 1000.0);
    end
    $display("reset_apb: presetn alone at its minimum length of 20 ns");
    for (int edges = 1; edges < 4; edges++) begin
      write_cut_by_presetn(ADDR_ROT + 12'h34, random_word(), edges, 20.0);
    end
    reg_check(ADDR_IRQ_EN);
    wait_idle("reset_apb, traffic through presetn", 60000);
    check_registers(8'hFF, "after presetn");

    // both resets together at their minimum lengths
    $display("reset_apb: rst_n (30 ns) and presetn (20 ns) together in mid-traffic");
    queue_background(8'b1001_1001);
    wait_cycles(3000);
    wait_clk_phase();
    fork
      core_reset_pulse(30.0);
      apb_reset_pulse(20.0);
    join
    queue_background(8'b0011_1100);
    apb_after_core_reset("reset_apb, both resets");
    check_every_register("after both resets");
    wait_idle("reset_apb, after both resets", 60000);
    check_registers(8'hFF, "at the end");
  endtask

  // reset_sweep: DR-8, a core reset in each pclk cycle of an APB access

  task automatic test_reset_sweep();
    logic [31:0] data;
    bit slverr;
    bit dropped;
    int length;
    string outcome;

    // length of a normal access in pclk cycles
    reg_read(ADDR_ID, data);
    length = apb_last_wait_states + 2;
    $display("reset_sweep: an APB access takes %0d pclk cycles", length);

    for (int write = 0; write < 2; write++) begin
      for (int edges = 0; edges <= length + 1; edges++) begin
        if (write == 0) begin
          reg_write(ADDR_IRQ_EN, 32'h5A);
        end
        queue_sector(edges % N_CHAN, 0, 400 + edges, 1'b1);
        wait_cycles(100);

        // the access and a 30 ns core reset that falls in its pclk cycle number edges
        @(posedge pclk);
        fork
          if (write == 1) begin
            apb_transfer(1'b1, ADDR_CFG, 32'h1, 4'hF, data, slverr, dropped);
          end else begin
            apb_transfer(1'b0, ADDR_IRQ_EN, '0, 4'h0, data, slverr, dropped);
          end
          begin
            wait_pclks(edges);
            #(500ps + real'(random_below(9000)) * 1ps);
            core_reset_pulse(30.0);
          end
        join
        outcome = $sformatf("%s, core reset in pclk cycle %0d: pslverr %b data %08h",
                            (write == 1) ? "CFG write" : "IRQ_EN read", edges, slverr, data);
        $display("  %s", outcome);
        if (dropped || $isunknown(slverr)) begin
          fail($sformatf("reset_sweep: %s", outcome));
        end else if (write == 0 && slverr == 1'b0 && data !== 32'h5A) begin
          fail($sformatf("reset_sweep: a read completed with wrong data: %s", outcome));
        end

        // after the reset, every register holds its reset value
        wait_pclks(4);
        reg_check(ADDR_CFG);
        reg_check(ADDR_IRQ_EN);
        reg_check(ADDR_ROT);
        reg_check(ADDR_ERR);
      end
    end

    // traffic is whole after all the resets
    $display("reset_sweep: traffic after the sweep");
    wait_cycles(BANK_CLEAR_CYCLES + 64);
    queue_background(8'b1100_0011);
    wait_idle("reset_sweep, traffic", 60000);
    check_registers(8'hFF, "at the end");
  endtask

  // every_context: pages and rebuilds in every context of every channel

  localparam int SPLIT_CTX = 3;

  function automatic int every_page(int k, int ctx);
    return 32'h2000 + 32'h100 * k + 16 * ctx + ((k + 5 * ctx) % 16);
  endfunction

  // a random sibling order of the three
  function automatic sibling_order_e random_order();
    sibling_order_e orders[3];
    orders = '{ORDER_PAIR_INTERLEAVED, ORDER_RANDOM_PAIRS, ORDER_SEQUENTIAL};
    return orders[random_below(3)];
  endfunction

  // A rebuild whose first chunks lack their first two pairs, so that it opens with the pair
  // at offsets 4 and 5. Each chunk is still in on its word 63, and the codeword is the XOR
  // of the words accumulated.
  function automatic void make_rebuild_opening_mid_chunk(ref ch_rd_word_t words[$],
                                                         input int ctx);
    ch_rd_word_t all[$];
    int lost;
    int parity_slot;
    pick_slots(lost, parity_slot);
    make_rebuild(all, ctx, lost, parity_slot, 0, ORDER_PAIR_INTERLEAVED);
    all[0].open = 1'b0;
    for (int i = 8; i < all.size(); i++) begin
      words.push_back(all[i]);
    end
    words[0].open = 1'b1;
  endfunction

  // clear the errors channel by channel; IRQ_STATUS shows exactly the channels left
  task automatic clear_each_channel(string when);
    $display("  clearing ERR channel by channel, IRQ_STATUS after each, %s", when);
    for (int k = 0; k < N_CHAN; k++) begin
      clear_errors(k);
      reg_check(ADDR_IRQ_STATUS);
    end
    check_irq(when);
  endtask

  // write phase: a page in each of three contexts of every channel, sectors alternating,
  // up to the last sector; one sector of each page has a bad CRC, so every slice raises ERR 9
  task automatic every_context_pages(int first_ctx, string phase);
    $display("every_context: %s: pages in contexts %0d to %0d of every channel up to their last sector, sectors of the three alternating, one sector of each page with a CRC mismatch",
             phase, first_ctx, first_ctx + 2);
    for (int s = 1; s < N_DATA_SLOT - 1; s++) begin
      for (int k = 0; k < N_CHAN; k++) begin
        for (int c = first_ctx; c < first_ctx + 3; c++) begin
          queue_sector(k, c, every_page(k, c), 1'b0, s == 1 + (k + c) % (N_DATA_SLOT - 1));
        end
      end
    end
  endtask

  // The last sector of each page, one sector at a time with ch_wr_ready held 1, so that
  // the engine takes it with no gap: the page's first parity word must then leave in the
  // cycle after its last data word.
  task automatic every_context_page_ends(int first_ctx, string phase);
    int stall_percent[N_CHAN];
    $display("every_context: %s: the last sectors of the pages one at a time, ch_wr_ready held 1; each first parity word must follow its last data word at once",
             phase);
    while (!write_outputs_done()) begin
      @(posedge clk);
    end
    write_policy = POLICY_SECTOR;
    for (int k = 0; k < N_CHAN; k++) begin
      stall_percent[k] = write_stall_percent[k];
      write_stall_percent[k] = 0;
      parity_follow_check[k] = 1'b1;
      for (int c = first_ctx; c < first_ctx + 3; c++) begin
        queue_sector(k, c, every_page(k, c), 1'b0,
                     N_DATA_SLOT - 1 == 1 + (k + c) % (N_DATA_SLOT - 1));
      end
    end
    while (!write_outputs_done()) begin
      @(posedge clk);
    end
    for (int k = 0; k < N_CHAN; k++) begin
      write_stall_percent[k] = stall_percent[k];
      parity_follow_check[k] = 1'b0;
    end
    write_policy = POLICY_RANDOM;
  endtask

  // On every channel 48 good read pairs, a rebuild opened by one forwarded and accumulated
  // pair and a second pair, then a new rebuild in the same context whose open abandons it.
  // All channels forward at once under host_rd_ready stalls, so the read bus of each slice
  // is held by the west port and the rebuild's last word still waits on it when the open
  // reaches the checks: the open must wait for that word before the banks are cleared.
  task automatic abandon_behind_forwarded_pair();
    ch_rd_word_t words[$];
    longint target[N_CHAN];
    int ctx;
    int lost;
    int parity_slot;
    bit passed;
    $display("every_context: on every channel, a rebuild in context %0d + channel %% 3 abandoned by a new open while its last forwarded pair waits on the read bus",
             SPLIT_CTX);
    read_stall_percent = 50;
    read_stall_longest = 4;
    for (int k = 0; k < N_CHAN; k++) begin
      ctx = SPLIT_CTX + k % 3;
      words.delete();
      make_good_reads(words, 48);
      make_pair(words, ctx, (k + 3) % N_SLOT, 0, 1'b1, 1'b1, 1'b1);
      make_pair(words, ctx, (k + 3) % N_SLOT, 2, 1'b0, 1'b1, 1'b1);
      target[k] = channel_words_read[k] + words.size() + 16;
      queue_reads(k, words);
      pick_slots(lost, parity_slot);
      queue_rebuild(k, ctx, lost, parity_slot, 0, random_order());
    end

    // the stalls end once every open has passed the read checks
    do begin
      @(posedge clk);
      passed = 1'b1;
      for (int k = 0; k < N_CHAN; k++) begin
        passed &= channel_words_read[k] >= target[k];
      end
    end while (!passed);
    read_stall_percent = 0;
    wait_idle("every_context, abandoned rebuilds", 40000);
    check_registers(8'hFF, "after the abandoned rebuilds");
  endtask

  ch_rd_word_t held_reads[N_CHAN][$];

  task automatic test_every_context();
    ch_rd_word_t merged[$];
    ch_rd_word_t words[$];
    ch_rd_word_t rest[$];
    int lost;
    int parity_slot;
    longint start;
    longint interval;
    longint worst;
    int smallest;
    int codewords_before[N_CHAN];
    string intervals;
    write_policy = POLICY_RANDOM;

    // phase A: contexts 0 to 2 write pages, 3 to 5 rebuild
    $display("every_context: phase A, CFG.wr_ctx %0d", SPLIT_CTX);
    set_cfg(SPLIT_CTX);
    $display("every_context: phase A: first sectors of three pages, a sector for context 7 (ERR 0) and the first chunk of three rebuilds on every channel");
    for (int k = 0; k < N_CHAN; k++) begin
      for (int c = 0; c < SPLIT_CTX; c++) begin
        queue_sector(k, c, every_page(k, c), 1'b1);
      end
      queue_sector(k, 7, every_page(k, 0), 1'b1);
      merged.delete();
      for (int c = 0; c < 3; c++) begin
        words.delete();
        pick_slots(lost, parity_slot);
        make_rebuild(words, SPLIT_CTX + c, lost, parity_slot, 2, random_order());
        for (int i = 0; i < 64; i++) begin
          read_stream[k].push_back(words[i]);
        end

        // the rest of the three rebuilds merged pair by pair, sent after the check
        rest = words[64:$];
        merge_pairs(merged, rest, 100 / (c + 1));
      end
      held_reads[k] = merged;
    end
    wait_idle("every_context, phase A openings");
    check_registers(8'hFF, "with three pages and three rebuilds open on every channel");
    clear_each_channel("after phase A openings");
    for (int k = 0; k < N_CHAN; k++) begin
      foreach (held_reads[k][i]) begin
        read_stream[k].push_back(held_reads[k][i]);
      end
    end

    $display("every_context: phase A: the rest, with ch_wr_ready and host_rd_ready stalls and gaps on ch_rd");
    for (int k = 0; k < N_CHAN; k++) begin
      write_stall_percent[k] = 15;
      write_stall_longest[k] = 6;
      read_gap_percent[k] = 5;
      for (int c = SPLIT_CTX; c < N_CTX; c++) begin
        for (int r = 0; r < 2; r++) begin
          pick_slots(lost, parity_slot);
          queue_rebuild(k, c, lost, parity_slot, 2, random_order());
        end
      end
    end
    read_stall_percent = 10;
    read_stall_longest = 4;
    $display("every_context: phase A: each rebuild context of every channel then rebuilds twice in a row");
    every_context_pages(0, "phase A");
    every_context_page_ends(0, "phase A");
    wait_idle("every_context, phase A", 150000);
    check_registers(8'hFF, "after phase A");
    abandon_behind_forwarded_pair();

    // phase B: every context writes pages; saturated good reads check the arbiter
    $display("every_context: phase B, every context a write context");
    set_cfg(N_CTX);
    read_stall_percent = 0;
    for (int k = 0; k < N_CHAN; k++) begin
      read_gap_percent[k] = 0;
    end
    $display("every_context: phase B: an accumulated word for context 0 on every channel (ERR 5), then 600 good read pairs on each");
    for (int k = 0; k < N_CHAN; k++) begin
      words.delete();
      make_pair(words, 0, 5, 64, 1'b1, 1'b1, 1'b1);
      queue_reads(k, words);
      queue_good_reads(k, 600);
      for (int c = SPLIT_CTX; c < N_CTX; c++) begin
        queue_sector(k, c, every_page(k, c), 1'b1);
      end
    end

    // every channel has beats waiting: the host read port takes the channels in turn
    arbiter_restart();
    start = host_beats_read;
    while (host_beats_read < start + 256) begin
      @(posedge clk);
    end
    arbiter_checking = 1'b1;
    $display("every_context: phase B: checking the order of the host read beats while every channel waits");
    do begin
      @(posedge clk);
      smallest = read_stream[0].size();
      for (int k = 1; k < N_CHAN; k++) begin
        smallest = (read_stream[k].size() < smallest) ? read_stream[k].size() : smallest;
      end
    end while (smallest >= 64);
    arbiter_checking = 1'b0;
    $display("every_context: phase B: %0d host read beats checked in round-robin order",
             arbiter_beats_checked);
    if (arbiter_beats_checked < 2000) begin
      fail("every_context: too few beats for the arbiter check");
    end
    wait_idle("every_context, phase B openings");
    check_registers(8'hFF, "with three pages open on every channel");
    clear_each_channel("after phase B openings");
    every_context_pages(SPLIT_CTX, "phase B");
    every_context_page_ends(SPLIT_CTX, "phase B");
    wait_idle("every_context, phase B", 150000);
    check_registers(8'hFF, "after phase B");
    for (int k = 0; k < N_CHAN; k++) begin
      $display("every_context: channel %0d: %0d page ends checked for the first parity word in the next cycle",
               k, parity_follow_checked[k]);
      if (parity_follow_checked[k] < 2 * SPLIT_CTX) begin
        fail($sformatf("every_context: channel %0d: %0d page ends checked, expected %0d", k,
                       parity_follow_checked[k], 2 * SPLIT_CTX));
      end
    end

    // Phase C: every context rebuilds, each channel's rebuilds back to back. The channels
    // start 1024 cycles apart, so no two codewords leave at once and the host read port
    // never slows a rebuild; each rebuild interval then stays within 8192 cycles. Each
    // context takes two rebuilds in a row, the first opening in mid-chunk, and the interval
    // from the second, a whole rebuild, to the next shows any cycle that the reuse cost.
    $display("every_context: phase C, every context a rebuild context");
    set_cfg(0);
    for (int k = 0; k < N_CHAN; k++) begin
      write_stall_percent[k] = 0;
      rebuild_open_cycles[k].delete();
      codewords_before[k] = rebuilt_codewords[k];
      read_hold[k] = 1'b1;
      for (int c = 0; c < N_CTX; c++) begin
        words.delete();
        make_rebuild_opening_mid_chunk(words, c);
        queue_reads(k, words);
        pick_slots(lost, parity_slot);
        queue_rebuild(k, c, lost, parity_slot, 0, ORDER_PAIR_INTERLEAVED);
      end
      pick_slots(lost, parity_slot);
      queue_rebuild(k, 0, lost, parity_slot, 0, ORDER_PAIR_INTERLEAVED);
      words.delete();
      make_pair(words, SPLIT_CTX, 2, 128, 1'b0, 1'b0, 1'b1);
      queue_reads(k, words);
    end
    $display("every_context: phase C: contexts 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 0 back to back on every channel, channels started 1024 cycles apart, host_rd_ready held 1");
    $display("every_context: phase C: each first rebuild in a context opens with the pair at offsets 4 and 5; an unopened word (ERR 6) at the end");
    for (int k = 0; k < N_CHAN; k++) begin
      read_hold[k] = 1'b0;
      wait_cycles(1024);
    end
    wait_idle("every_context, phase C", 140000);
    for (int k = 0; k < N_CHAN; k++) begin
      if (rebuilt_codewords[k] - codewords_before[k] != 2 * N_CTX + 1 ||
          rebuild_open_cycles[k].size() != 2 * N_CTX + 1) begin
        fail($sformatf("every_context: channel %0d rebuilt %0d codewords from %0d opens, expected %0d",
                       k, rebuilt_codewords[k] - codewords_before[k],
                       rebuild_open_cycles[k].size(), 2 * N_CTX + 1));
      end
      worst = 0;
      intervals = "";
      for (int i = 1; i < rebuild_open_cycles[k].size(); i++) begin
        interval = rebuild_open_cycles[k][i] - rebuild_open_cycles[k][i - 1];
        worst = (interval > worst) ? interval : worst;
        intervals = {intervals, $sformatf(" %0d", interval)};
        if (interval > PAGE_CYCLES) begin
          fail($sformatf("every_context: channel %0d rebuilds %0d and %0d are %0d cycles apart, limit %0d",
                         k, i - 1, i, interval, PAGE_CYCLES));
        end
      end
      $display("every_context: phase C: channel %0d, rebuild intervals%s, longest %0d cycles", k,
               intervals, worst);
    end
    check_registers(8'hFF, "after phase C");
    clear_each_channel("at the end");
    set_cfg(CFG_RESET);
  endtask

  // run

  initial begin : clock_generators
    int high_ps;
    int period_ps;
    int phase_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(random_word());
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk_high_ns = real'(high_ps) / 1000.0;
    clk_low_ns = real'(period_ps - high_ps) / 1000.0;

    // pclk phase: not a multiple of the clk period, different in each run
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) begin
      pclk_phase_ns = 1.0 + real'(random_below(8000)) / 1000.0;
    end
    phase_ps = int'(pclk_phase_ns * 1000.0) % period_ps;
    if (phase_ps < 50 || phase_ps > period_ps - 50) begin
      pclk_phase_ns += 0.211;
    end
    fork
      forever begin
        #(clk_low_ns * 1ns);
        cycle++;
        clk = 1'b1;
        if (cycle > watchdog_cycles) begin
          $display("BENCH FAIL: watchdog at cycle %0d", cycle);
          $finish;
        end
        #(clk_high_ns * 1ns);
        clk = 1'b0;
      end
      begin
        #(pclk_phase_ns * 1ns);
        forever begin
          pclk = 1'b1;
          #5ns;
          pclk = 1'b0;
          #5ns;
        end
      end
    join_none
  end

  initial begin : main
    bench_init();

    // both resets before the first clock edge, released apart
    #50ps;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_reset_count++;
    core_reset_state();
    $display("vpf_top_tb: test %s, seed %0d, clk period %0.3f ns, pclk 10 ns with phase %0.3f ns",
             test_name, seed, period_ns, pclk_phase_ns);
    if (!crc32_self_check()) begin
      fail("the model's CRC-32 fails its check value");
    end
    wait_cycles(2);
    checks_armed = 1'b1;
    #40ns;
    presetn = 1'b1;
    #13ns;
    rst_n = 1'b1;
    core_release_cycle = cycle;
    quiet_until = cycle + BANK_CLEAR_CYCLES;
    wait_cycles(BANK_CLEAR_CYCLES + 32);
    wait_pclks(4);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "cycles": test_cycles();
      "contexts": test_contexts();
      "errors": test_errors();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "interleave": test_interleave();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_sweep": test_reset_sweep();
      "every_context": test_every_context();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing left over
    wait_idle("end of run", 40000);
    $display("vpf_top_tb: %0d cycles, %0d host beats written, %0d host beats read, %0d errors",
             cycle, host_beats_accepted, host_beats_read, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
