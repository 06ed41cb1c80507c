// Slice testbench
module vpf_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vpf_pkg::*;
  import vpf_model_pkg::*;

  // limits
  localparam int ERROR_LIMIT = 20;
  localparam longint STALL_LIMIT = 4000;
  localparam longint CLEAR_CYCLES = 256;
  localparam real RESET_MIN_NS = 30.0;

  // clock
  real period_ns;
  logic clk;

  // ports
  logic                 rst_n;
  logic                 scan_en;
  logic                 test_mode;
  logic [7:0]           scan_in;
  logic [7:0]           scan_out;
  logic                 hs_wr_valid;
  logic                 hs_wr_ready;
  logic [WORD_W-1:0]    hs_wr_data;
  logic [CTX_W-1:0]     hs_wr_ctx;
  logic [PAGE_W-1:0]    hs_wr_page;
  logic [SLOT_W-1:0]    hs_wr_pslot;
  logic                 hs_wr_first;
  logic                 hs_wr_last;
  logic [CRC_W-1:0]     hs_wr_crc;
  logic                 hs_rd_valid;
  logic                 hs_rd_ready;
  logic [WORD_W-1:0]    hs_rd_data;
  logic [CTX_W-1:0]     hs_rd_ctx;
  logic [SLOT_W-1:0]    hs_rd_slot;
  logic [OFF_W-1:0]     hs_rd_off;
  logic                 hs_rd_rebuilt;
  logic [CTX_W-1:0]     cfg_wr_ctx;
  logic                 cfg_abort_valid;
  logic [CTX_W-1:0]     cfg_abort_ctx;
  logic [N_CTX-1:0]     sts_ctx_busy;
  logic                 sts_clearing;
  logic [N_EVENT-1:0]   sts_event;
  logic                 ch_wr_valid;
  logic                 ch_wr_ready;
  logic [WORD_W-1:0]    ch_wr_data;
  logic [CTX_W-1:0]     ch_wr_ctx;
  logic [SLOT_W-1:0]    ch_wr_slot;
  logic [OFF_W-1:0]     ch_wr_off;
  logic                 ch_wr_parity;
  logic                 ch_wr_crc_err;
  logic                 ch_rd_valid;
  logic                 ch_rd_ready;
  logic [WORD_W-1:0]    ch_rd_data;
  logic [CTX_W-1:0]     ch_rd_ctx;
  logic [SLOT_W-1:0]    ch_rd_slot;
  logic [OFF_W-1:0]     ch_rd_off;
  logic                 ch_rd_open;
  logic                 ch_rd_fwd;
  logic                 ch_rd_acc;

  vpf_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .hs_wr_valid     (hs_wr_valid),
    .hs_wr_ready     (hs_wr_ready),
    .hs_wr_data      (hs_wr_data),
    .hs_wr_ctx       (hs_wr_ctx),
    .hs_wr_page      (hs_wr_page),
    .hs_wr_pslot     (hs_wr_pslot),
    .hs_wr_first     (hs_wr_first),
    .hs_wr_last      (hs_wr_last),
    .hs_wr_crc       (hs_wr_crc),
    .hs_rd_valid     (hs_rd_valid),
    .hs_rd_ready     (hs_rd_ready),
    .hs_rd_data      (hs_rd_data),
    .hs_rd_ctx       (hs_rd_ctx),
    .hs_rd_slot      (hs_rd_slot),
    .hs_rd_off       (hs_rd_off),
    .hs_rd_rebuilt   (hs_rd_rebuilt),
    .cfg_wr_ctx      (cfg_wr_ctx),
    .cfg_abort_valid (cfg_abort_valid),
    .cfg_abort_ctx   (cfg_abort_ctx),
    .sts_ctx_busy    (sts_ctx_busy),
    .sts_clearing    (sts_clearing),
    .sts_event       (sts_event),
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
    .ch_rd_acc       (ch_rd_acc)
  );

  // bench state
  vpf_slice_model model;
  string test_name;
  int seed;
  int error_count;
  longint cycle;
  bit reset_seen;
  bit armed;
  bit finished;
  longint last_progress;

  // stimulus queues and knobs
  hs_wr_word_t wr_queue[$];
  ch_rd_word_t rd_queue[$];
  hs_wr_word_t wr_presented;
  ch_rd_word_t rd_presented;
  bit wr_pause;
  bit rd_pause;
  int wr_gap_percent;
  int rd_gap_percent;
  int wr_gap_left;
  int rd_gap_left;
  int ch_wr_ready_percent;
  int hs_rd_ready_percent;
  int ch_wr_stall_left;
  int hs_rd_stall_left;
  bit ch_wr_hold;

  // observations
  int event_seen[N_EVENT];
  int ch_wr_count;
  int hs_rd_count;
  longint page_starts[$];
  longint rebuild_starts[$];
  bit ch_wr_after_page_end;
  bit ch_wr_held;
  ch_wr_word_t ch_wr_last_held;
  bit hs_rd_held;
  hs_rd_word_t hs_rd_last_held;
  int rebuilt_run_left;
  int rebuilt_run_ctx;
  bit forward_pair_open;
  longint release_cycle;
  bit clear_measure;
  longint wr_ready_first;
  longint rd_ready_first;
  bit clearing_seen;
  int clear_requests;
  longint clearing_cycles;
  int abandons_checked;
  longint first_write_after_reset;
  longint first_read_after_reset;

  // test_mode holds the synchronized reset inactive
  logic core_running;
  assign core_running = rst_n || test_mode;

  // report a mismatch, stop after too many
  function automatic void fail(string text);
    error_count++;
    $display("MISMATCH @%0d: %s", cycle, text);
    if (error_count >= ERROR_LIMIT && !finished) begin
      finished = 1;
      $display("too many mismatches");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // words as text
  function automatic string ch_wr_text(ch_wr_word_t word);
    return $sformatf("data %016h ctx %0d slot %0d off %0d parity %0d crc_err %0d", word.data,
                     word.ctx, word.slot, word.off, word.parity, word.crc_err);
  endfunction

  function automatic string hs_rd_text(hs_rd_word_t word);
    return $sformatf("data %016h ctx %0d slot %0d off %0d rebuilt %0d", word.data, word.ctx,
                     word.slot, word.off, word.rebuilt);
  endfunction

  // clock from +period_ns
  initial begin
    clk = 1'b0;
    period_ns = 0.714;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns, using %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // cycle counter
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive the write input
  always @(posedge clk) begin
    bit transfer;
    transfer = core_running && hs_wr_valid && (hs_wr_ready === 1'b1);
    if (transfer) begin
      if (wr_queue.size() == 0 || wr_queue[0] != wr_presented) begin
        fail("write queue changed under a presented word");
      end else begin
        void'(wr_queue.pop_front());
      end
      model.write_word(wr_presented);
      last_progress <= cycle;
      if (first_write_after_reset < 0) begin
        first_write_after_reset = cycle;
      end
    end
    if (transfer || !hs_wr_valid || !core_running) begin
      if (wr_gap_left > 0 && core_running && !clear_measure) begin
        wr_gap_left--;
        hs_wr_valid <= 1'b0;
      end else if (wr_queue.size() > 0 && !wr_pause) begin
        if (core_running && !clear_measure && int'($urandom % 100) < wr_gap_percent) begin
          wr_gap_left = 1 + ($urandom % 2);
          wr_gap_left--;
          hs_wr_valid <= 1'b0;
        end else begin
          wr_presented = wr_queue[0];
          hs_wr_valid <= 1'b1;
          hs_wr_data <= wr_presented.data;
          hs_wr_ctx <= wr_presented.ctx;
          hs_wr_page <= wr_presented.page;
          hs_wr_pslot <= wr_presented.pslot;
          hs_wr_first <= wr_presented.first;
          hs_wr_last <= wr_presented.last;
          hs_wr_crc <= wr_presented.crc;
        end
      end else begin
        hs_wr_valid <= 1'b0;
      end
    end
  end

  // drive the read input
  always @(posedge clk) begin
    bit transfer;
    transfer = core_running && ch_rd_valid && (ch_rd_ready === 1'b1);
    if (transfer) begin
      if (rd_queue.size() == 0 || rd_queue[0] != rd_presented) begin
        fail("read queue changed under a presented word");
      end else begin
        void'(rd_queue.pop_front());
      end
      if (rd_presented.open && rd_presented.acc) begin
        rebuild_starts.push_back(cycle);
      end
      model.read_word(rd_presented);
      last_progress <= cycle;
      if (first_read_after_reset < 0) begin
        first_read_after_reset = cycle;
      end
    end
    if (transfer || !ch_rd_valid || !core_running) begin
      if (rd_gap_left > 0 && core_running && !clear_measure) begin
        rd_gap_left--;
        ch_rd_valid <= 1'b0;
      end else if (rd_queue.size() > 0 && !rd_pause) begin
        if (core_running && !clear_measure && int'($urandom % 100) < rd_gap_percent) begin
          rd_gap_left = 1 + ($urandom % 2);
          rd_gap_left--;
          ch_rd_valid <= 1'b0;
        end else begin
          rd_presented = rd_queue[0];
          ch_rd_valid <= 1'b1;
          ch_rd_data <= rd_presented.data;
          ch_rd_ctx <= rd_presented.ctx;
          ch_rd_slot <= rd_presented.slot;
          ch_rd_off <= rd_presented.off;
          ch_rd_open <= rd_presented.open;
          ch_rd_fwd <= rd_presented.fwd;
          ch_rd_acc <= rd_presented.acc;
        end
      end else begin
        ch_rd_valid <= 1'b0;
      end
    end
  end

  // drive the output readies, with stalls of 1 to 8 cycles
  always @(posedge clk) begin
    if (ch_wr_hold) begin
      ch_wr_ready <= 1'b0;
    end else if (ch_wr_stall_left > 0) begin
      ch_wr_stall_left--;
      ch_wr_ready <= 1'b0;
    end else if (int'($urandom % 100) >= ch_wr_ready_percent) begin
      ch_wr_stall_left = $urandom % 8;
      ch_wr_ready <= 1'b0;
    end else begin
      ch_wr_ready <= 1'b1;
    end
    if (hs_rd_stall_left > 0) begin
      hs_rd_stall_left--;
      hs_rd_ready <= 1'b0;
    end else if (int'($urandom % 100) >= hs_rd_ready_percent) begin
      hs_rd_stall_left = $urandom % 8;
      hs_rd_ready <= 1'b0;
    end else begin
      hs_rd_ready <= 1'b1;
    end
  end

  // check the channel write output
  always @(posedge clk) begin
    ch_wr_word_t seen;
    ch_wr_word_t expected;
    seen.data = ch_wr_data;
    seen.ctx = ch_wr_ctx;
    seen.slot = ch_wr_slot;
    seen.off = ch_wr_off;
    seen.parity = ch_wr_parity;
    seen.crc_err = ch_wr_crc_err;
    if (armed && core_running) begin

      // a stalled word stays
      if (ch_wr_held && (ch_wr_valid !== 1'b1 || seen !== ch_wr_last_held)) begin
        fail("ch_wr word withdrawn or changed while stalled");
      end
      ch_wr_held = (ch_wr_valid === 1'b1) && (ch_wr_ready !== 1'b1);
      ch_wr_last_held = seen;

      // compare every transfer with the model
      if (ch_wr_valid === 1'b1 && ch_wr_ready === 1'b1) begin
        last_progress <= cycle;
        ch_wr_count++;
        if (model.ch_wr_expected.size() == 0) begin
          fail($sformatf("unexpected ch_wr word ctx %0d slot %0d off %0d parity %0d",
                         seen.ctx, seen.slot, seen.off, seen.parity));
        end else begin
          expected = model.ch_wr_expected.pop_front();
          if (seen !== expected) begin
            fail($sformatf("ch_wr got %s, expected %s", ch_wr_text(seen), ch_wr_text(expected)));
          end
          if (!expected.parity && ch_wr_after_page_end) begin
            page_starts.push_back(cycle);
          end
          ch_wr_after_page_end = expected.parity && (expected.off == OFF_W'(SECTOR_WORDS - 1));
        end
      end
    end else begin
      ch_wr_held = 0;
    end
  end

  // check the slice's read output
  always @(posedge clk) begin
    hs_rd_word_t seen;
    hs_rd_word_t expected;
    int ctx;
    seen.data = hs_rd_data;
    seen.ctx = hs_rd_ctx;
    seen.slot = hs_rd_slot;
    seen.off = hs_rd_off;
    seen.rebuilt = hs_rd_rebuilt;
    if (armed && core_running) begin

      // a stalled word stays
      if (hs_rd_held && (hs_rd_valid !== 1'b1 || seen !== hs_rd_last_held)) begin
        fail("hs_rd word withdrawn or changed while stalled");
      end
      hs_rd_held = (hs_rd_valid === 1'b1) && (hs_rd_ready !== 1'b1);
      hs_rd_last_held = seen;

      if (hs_rd_valid === 1'b1 && hs_rd_ready === 1'b1) begin
        last_progress <= cycle;
        hs_rd_count++;

        // the output switches only between pairs, a rebuilt codeword leaves whole
        if (rebuilt_run_left > 0 && (seen.rebuilt !== 1'b1 || int'(seen.ctx) != rebuilt_run_ctx)) begin
          fail("rebuilt codeword interrupted before its 512th word");
        end
        if (forward_pair_open && seen.rebuilt !== 1'b0) begin
          fail("rebuilt word between the two words of a forwarded pair");
        end

        if (seen.rebuilt === 1'b1) begin
          ctx = int'(seen.ctx);
          if (rebuilt_run_left == 0) begin
            rebuilt_run_left = SECTOR_WORDS;
            rebuilt_run_ctx = ctx;
          end
          rebuilt_run_left--;
          forward_pair_open = 0;
          if (ctx >= N_CTX || model.rebuilt_expected[ctx].size() == 0) begin
            fail($sformatf("unexpected rebuilt word ctx %0d slot %0d off %0d", seen.ctx,
                           seen.slot, seen.off));
            expected = seen;
          end else begin
            expected = model.rebuilt_expected[ctx].pop_front();
          end
        end else begin
          forward_pair_open = (seen.off[0] === 1'b0);
          if (model.forward_expected.size() == 0) begin
            fail($sformatf("unexpected forwarded word ctx %0d slot %0d off %0d", seen.ctx,
                           seen.slot, seen.off));
            expected = seen;
          end else begin
            expected = model.forward_expected.pop_front();
          end
        end
        if (seen !== expected) begin
          fail($sformatf("hs_rd got %s, expected %s", hs_rd_text(seen), hs_rd_text(expected)));
        end
      end
    end else begin
      hs_rd_held = 0;
    end
  end

  // count event pulses, check control outputs for unknowns
  always @(posedge clk) begin
    if (armed && core_running) begin
      if ($isunknown({hs_wr_ready, ch_rd_ready, ch_wr_valid, hs_rd_valid, sts_event,
                      sts_clearing, sts_ctx_busy})) begin
        fail("unknown value on a control output after reset");
      end
      for (int i = 0; i < N_EVENT; i++) begin
        if (sts_event[i] === 1'b1) begin
          event_seen[i]++;
        end
      end
      if (sts_clearing === 1'b1 && !clear_measure) begin
        clearing_cycles++;
      end
    end
  end

  // no transfer from the first edge of a reset on, and none during the bank clear
  always @(posedge clk) begin
    if (reset_seen && !rst_n && !test_mode) begin
      if ({hs_wr_ready, ch_rd_ready, ch_wr_valid, hs_rd_valid} !== 4'b0000) begin
        fail($sformatf("port handshake signal high during reset: wr_ready %b rd_ready %b ch_wr_valid %b hs_rd_valid %b",
                       hs_wr_ready, ch_rd_ready, ch_wr_valid, hs_rd_valid));
      end
    end
    if (clear_measure && core_running) begin
      if (sts_clearing === 1'b1) begin
        clearing_seen = 1;
      end
      if (ch_wr_valid !== 1'b0 || hs_rd_valid !== 1'b0) begin
        fail("output valid during the bank clear");
      end
      if (hs_wr_ready === 1'b1 && wr_ready_first < 0) begin
        wr_ready_first = cycle;
      end
      if (ch_rd_ready === 1'b1 && rd_ready_first < 0) begin
        rd_ready_first = cycle;
      end
      if (wr_ready_first >= 0 && rd_ready_first >= 0) begin
        clear_measure = 0;
        $display("reset: hs_wr_ready after %0d cycles, ch_rd_ready after %0d cycles of rst_n high",
                 wr_ready_first - release_cycle, rd_ready_first - release_cycle);
        if (wr_ready_first - release_cycle < CLEAR_CYCLES ||
            rd_ready_first - release_cycle < CLEAR_CYCLES) begin
          fail($sformatf("ports ready before the %0d-cycle bank clear ended", CLEAR_CYCLES));
        end
        if (!clearing_seen) begin
          fail("sts_clearing never seen high after reset");
        end
      end
    end
  end

  // wait for the ports to open after a reset
  task automatic wait_clear_end();
    while (clear_measure) begin
      @(posedge clk);
      if (cycle - release_cycle > 4 * CLEAR_CYCLES) begin
        finish_bench("watchdog: ports still closed after reset");
      end
    end
  endtask

  // report progress
  always @(posedge clk) begin
    if (armed && cycle % 20000 == 0) begin
      $display("progress @%0d: %0d write and %0d read words in, %0d ch_wr and %0d hs_rd words out, queues %0d/%0d, expected %0d/%0d",
               cycle, model.write_words, model.read_words, ch_wr_count, hs_rd_count,
               wr_queue.size(), rd_queue.size(), model.ch_wr_expected.size(), model.forward_expected.size());
    end
  end

  // watchdog on progress
  always @(posedge clk) begin
    if (wr_queue.size() == 0 && rd_queue.size() == 0 && model.outputs_empty()) begin
      last_progress <= cycle;
    end else if (armed && core_running && !finished && !clear_measure) begin
      if (cycle - last_progress > STALL_LIMIT) begin
        finish_bench($sformatf("watchdog: no transfer for %0d cycles (write queue %0d, read queue %0d, ch_wr expected %0d, forwarded expected %0d)",
                               STALL_LIMIT, wr_queue.size(), rd_queue.size(),
                               model.ch_wr_expected.size(), model.forward_expected.size()));
      end
    end
  end

  // end the run, last line PASS or FAIL
  task automatic finish_bench(string reason);
    if (finished) begin
      return;
    end
    finished = 1;
    if (reason != "") begin
      error_count++;
      $display("%s", reason);
    end
    $display("%0d mismatches, %0d cycles", error_count, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // apply rst_n at a random phase, check that the ports close at once
  task automatic apply_reset(real length_ns);
    real phase;
    @(posedge clk);
    phase = period_ns * real'($urandom % 1000) / 1000.0;
    #(phase);
    rst_n = 1'b0;
    reset_seen = 1;
    #(0.001);
    if ({hs_wr_ready, ch_rd_ready, ch_wr_valid, hs_rd_valid} !== 4'b0000) begin
      fail($sformatf("handshake signals not low at once on reset (phase %0.3f ns): %b", phase,
                     {hs_wr_ready, ch_rd_ready, ch_wr_valid, hs_rd_valid}));
    end
    $display("reset: rst_n low at cycle %0d, phase %0.3f ns, for %0.1f ns", cycle, phase, length_ns);

    // flush the stimulus and the model, keep the event counts
    wr_queue.delete();
    rd_queue.delete();
    model.reset();
    for (int i = 0; i < N_EVENT; i++) begin
      model.event_count[i] = event_seen[i];
    end
    ch_wr_after_page_end = 1;
    rebuilt_run_left = 0;
    forward_pair_open = 0;
    clear_requests = 0;
    clearing_cycles = 0;
    abandons_checked = model.event_count[EV_RD_ABANDON];
    #(length_ns - 0.001);
    release_reset();
  endtask

  // release rst_n and start watching the bank clear
  task automatic release_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    wr_ready_first = -1;
    rd_ready_first = -1;
    clearing_seen = 0;
    clear_measure = 1;
    first_write_after_reset = -1;
    first_read_after_reset = -1;
    last_progress = cycle;
  endtask

  // wait until the stimulus is taken and every expected word seen, then check the status
  task automatic wait_quiet(string label, int idle_cycles = 64);
    while (!(wr_queue.size() == 0 && rd_queue.size() == 0 && !hs_wr_valid && !ch_rd_valid &&
             model.outputs_empty())) begin
      @(posedge clk);
    end
    repeat (idle_cycles) @(posedge clk);
    check_status(label);
  endtask

  // compare events, busy contexts and clearing with the model
  task automatic check_status(string label);
    int requests;
    for (int i = 0; i < N_EVENT; i++) begin
      if (event_seen[i] != model.event_count[i]) begin
        fail($sformatf("%s: sts_event bit %0d pulsed %0d times, expected %0d", label, i,
                       event_seen[i], model.event_count[i]));
      end
    end
    if (sts_ctx_busy !== model.busy()) begin
      fail($sformatf("%s: sts_ctx_busy %b, expected %b", label, sts_ctx_busy, model.busy()));
    end
    if (sts_clearing !== 1'b0) begin
      fail($sformatf("%s: sts_clearing %b while idle", label, sts_clearing));
    end

    // every abort and abandon clears banks for 256 cycles, nothing else does
    requests = clear_requests + model.event_count[EV_RD_ABANDON] - abandons_checked;
    if (requests > 0 && clearing_cycles < CLEAR_CYCLES) begin
      fail($sformatf("%s: %0d bank clears asked, sts_clearing high for only %0d cycles", label,
                     requests, clearing_cycles));
    end
    if (requests == 0 && clearing_cycles != 0) begin
      fail($sformatf("%s: sts_clearing high for %0d cycles with no abort or abandon", label,
                     clearing_cycles));
    end
    clear_requests = 0;
    clearing_cycles = 0;
    abandons_checked = model.event_count[EV_RD_ABANDON];
    $display("%s: checked, events %p, busy %b, %0d pages and %0d rebuilds done", label,
             event_seen, sts_ctx_busy, model.pages_done, model.rebuilds_done);
  endtask

  // change cfg_wr_ctx between pages
  task automatic set_wr_ctx(int value);
    @(posedge clk);
    cfg_wr_ctx <= CTX_W'(value);
    model.set_cfg_wr_ctx(value);
    $display("cfg_wr_ctx set to %0d", value);
    repeat (4) @(posedge clk);
  endtask

  // pulse cfg_abort for one cycle
  task automatic abort_ctx(int ctx);
    @(posedge clk);
    cfg_abort_valid <= 1'b1;
    cfg_abort_ctx <= CTX_W'(ctx);
    model.abort(ctx);
    clear_requests++;
    @(posedge clk);
    cfg_abort_valid <= 1'b0;
    $display("abort of context %0d", ctx);
  endtask

  // wait until a number of words has been taken from a queue
  task automatic wait_write_words(int count);
    int target;
    target = model.write_words + count;
    while (model.write_words < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_read_words(int count);
    int target;
    target = model.read_words + count;
    while (model.read_words < target) begin
      @(posedge clk);
    end
  endtask

  // merge two write streams at random sector boundaries
  function automatic void merge_sectors(ref hs_wr_word_t target[$], ref hs_wr_word_t a[$],
                                        ref hs_wr_word_t b[$]);
    while (a.size() > 0 || b.size() > 0) begin
      bit take_a;
      take_a = (b.size() == 0) || (a.size() > 0 && ($urandom % 2 == 0));
      for (int w = 0; w < SECTOR_WORDS; w++) begin
        if (take_a) begin
          target.push_back(a.pop_front());
        end else begin
          target.push_back(b.pop_front());
        end
      end
    end
  endfunction

  // merge two read streams at random pair boundaries
  function automatic void merge_pairs(ref ch_rd_word_t target[$], ref ch_rd_word_t a[$],
                                      ref ch_rd_word_t b[$]);
    while (a.size() > 0 || b.size() > 0) begin
      bit take_a;
      take_a = (b.size() == 0) || (a.size() > 0 && ($urandom % 2 == 0));
      for (int w = 0; w < 2; w++) begin
        if (take_a) begin
          target.push_back(a.pop_front());
        end else begin
          target.push_back(b.pop_front());
        end
      end
    end
  endfunction

  // hs_wr_crc counts only with a sector's 512th word: scramble it on the others
  function automatic void scramble_crc(ref hs_wr_word_t stream[$]);
    for (int i = 0; i < stream.size(); i++) begin
      if (i % SECTOR_WORDS != SECTOR_WORDS - 1) begin
        stream[i].crc = $urandom;
      end
    end
  endfunction

  // one read pair of chosen flags
  function automatic void append_read_pair(ref ch_rd_word_t stream[$], input int ctx, int slot,
                                           int off, bit open, bit fwd, bit acc);
    ch_rd_word_t entry;
    for (int half = 0; half < 2; half++) begin
      entry.data = {$urandom, $urandom};
      entry.ctx = CTX_W'(ctx);
      entry.slot = SLOT_W'(slot);
      entry.off = OFF_W'(off + half);
      entry.open = open && (half == 0);
      entry.fwd = fwd;
      entry.acc = acc;
      stream.push_back(entry);
    end
  endfunction

  // slots forwarded by a rebuild: every data sibling, never the parity sibling
  function automatic logic [N_SLOT-1:0] data_siblings(int lost_slot, int parity_slot);
    logic [N_SLOT-1:0] mask;
    mask = '1;
    mask[lost_slot] = 1'b0;
    mask[parity_slot] = 1'b0;
    return mask;
  endfunction

  function automatic int other_slot(int slot);
    int result;
    result = $urandom % (N_SLOT - 1);
    return (result >= slot) ? result + 1 : result;
  endfunction

  // print and check the largest interval between starts
  function automatic void report_interval(string name, ref longint starts[$], input longint limit,
                                          int expected_count);
    longint largest;
    largest = 0;
    if (starts.size() < expected_count) begin
      fail($sformatf("%s: %0d starts seen, expected %0d", name, starts.size(), expected_count));
      return;
    end
    for (int i = 1; i < starts.size(); i++) begin
      $display("%s: interval %0d is %0d cycles", name, i, starts[i] - starts[i - 1]);
      if (starts[i] - starts[i - 1] > largest) begin
        largest = starts[i] - starts[i - 1];
      end
    end
    $display("FIGURE %s %0d", name, largest);
    if (largest > limit) begin
      fail($sformatf("%s %0d over %0d", name, largest, limit));
    end
  endfunction

  // DR-3: back-to-back pages, in other and in the same context, every context twice in a row
  task automatic test_page_cycles();
    int contexts[13] = '{0, 1, 1, 0, 0, 2, 2, 3, 3, 4, 4, 5, 5};
    $display("DR-3: cfg_wr_ctx %0d, thirteen back-to-back pages, contexts %p, ch_wr_ready held 1",
             N_CTX, contexts);
    set_wr_ctx(N_CTX);
    for (int p = 0; p < $size(contexts); p++) begin
      for (int s = 0; s < N_DATA_SLOT; s++) begin
        append_sector(wr_queue, contexts[p], 100 + p, (3 + 5 * p) % N_SLOT, s == 0, p == 1 && s == 7);
      end
    end
    page_starts.delete();
    wait_quiet("page_cycles");
    report_interval("page_cycles", page_starts, SECTOR_WORDS * N_SLOT, $size(contexts));
  endtask

  // DR-3, DR-12: back-to-back rebuilds, pair-interleaved siblings, one offset two words apart,
  // every context twice in a row
  task automatic test_rebuild_cycles();
    int contexts[16] = '{4, 5, 4, 5, 5, 4, 4, 0, 0, 1, 1, 2, 2, 3, 3, 5};
    int lost;
    int parity;
    longint interval;
    longint largest;
    $display("DR-3, DR-12: cfg_wr_ctx 0, sixteen back-to-back rebuilds, contexts %p, siblings interleaved pair by pair, data siblings forwarded",
             contexts);
    set_wr_ctx(0);
    for (int r = 0; r < $size(contexts); r++) begin
      // every other rebuild begins with a forwarded and a parity sibling
      lost = $urandom % N_SLOT;
      parity = (r % 2 == 1) ? ((lost < 2) ? 2 : 1) : other_slot(lost);
      append_rebuild(rd_queue, contexts[r], lost, data_siblings(lost, parity),
                     ORDER_PAIR_INTERLEAVED);
    end
    rebuild_starts.delete();
    wait_quiet("rebuild_cycles");

    // an interval holds one rebuild's siblings and the wait for the codeword before it
    if (rebuild_starts.size() != $size(contexts)) begin
      fail($sformatf("rebuild_cycles: %0d rebuilds seen, expected %0d", rebuild_starts.size(),
                     $size(contexts)));
      return;
    end
    largest = 0;
    for (int r = 1; r < $size(contexts); r++) begin
      interval = rebuild_starts[r] - rebuild_starts[r - 1];
      if (r == 1) begin
        $display("rebuild_cycles: rebuild 0 in context %0d, first of the stream: %0d cycles",
                 contexts[0], interval);
      end else begin
        $display("rebuild_cycles: rebuild %0d in context %0d after a rebuild in context %0d: %0d cycles",
                 r - 1, contexts[r - 1], contexts[r - 2], interval);
      end
      if (interval > largest) begin
        largest = interval;
      end
    end
    $display("FIGURE rebuild_cycles %0d", largest);
    if (largest > SECTOR_WORDS * N_SLOT) begin
      fail($sformatf("rebuild_cycles %0d over %0d", largest, SECTOR_WORDS * N_SLOT));
    end
  endtask

  // DR-4: two write pages and two rebuilds open at once
  task automatic test_contexts();
    hs_wr_word_t page_a[$];
    hs_wr_word_t page_b[$];
    ch_rd_word_t rebuild_a[$];
    ch_rd_word_t rebuild_b[$];
    int lost_a;
    int lost_b;
    $display("DR-4: pages in contexts 0 and 1 interleaved by sector, rebuilds in contexts 4 and 5 interleaved by pair, same slots");
    wr_gap_percent = 5;
    rd_gap_percent = 5;
    append_page(page_a, 0, 32, 7);
    append_page(page_b, 1, 33, 7);
    merge_sectors(wr_queue, page_a, page_b);
    lost_a = $urandom % N_SLOT;
    lost_b = $urandom % N_SLOT;
    append_rebuild(rebuild_a, 4, lost_a, data_siblings(lost_a, other_slot(lost_a)), ORDER_RANDOM_PAIRS);
    append_rebuild(rebuild_b, 5, lost_b, data_siblings(lost_b, other_slot(lost_b)), ORDER_RANDOM_PAIRS);
    merge_pairs(rd_queue, rebuild_a, rebuild_b);

    // look at the busy contexts half way
    wait_write_words(7 * SECTOR_WORDS + 100);
    wait_read_words(7000);
    wr_pause = 1;
    rd_pause = 1;
    repeat (40) @(posedge clk);
    while (model.ch_wr_expected.size() != 0 || model.forward_expected.size() != 0) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    check_status("contexts half way");
    wr_pause = 0;
    rd_pause = 0;
    wait_quiet("contexts");

    // a chunk marked in one context must not count in the other
    set_wr_ctx(0);
    rebuild_pair_with_probes(0, 1);
    rebuild_pair_with_probes(2, 3);
    rebuild_pair_with_probes(5, 4);

    // the hold buffer drains after each readout while the read stream is stalled at random
    $display("DR-4, DR-9: two rebuilds in a row in every context, siblings not forwarded, hs_rd_ready at random");
    hs_rd_ready_percent = 60;
    for (int c = 0; c < N_CTX; c++) begin
      for (int r = 0; r < 2; r++) begin
        lost_a = $urandom % N_SLOT;
        append_rebuild(rd_queue, c, lost_a, '0, ORDER_PAIR_INTERLEAVED);
      end
    end
    wait_quiet("two rebuilds in a row in every context");
    hs_rd_ready_percent = 100;
    set_wr_ctx(N_CTX - 2);
  endtask

  // two rebuilds in contexts a and b, interleaved pair by pair, a duplicate of a chunk that is
  // in sent after some chunks of each
  task automatic rebuild_pair_with_probes(int ctx_a, int ctx_b);
    ch_rd_word_t stream_a[$];
    ch_rd_word_t stream_b[$];
    ch_rd_word_t entry;
    int lost_a;
    int lost_b;
    int probes;
    $display("DR-4: rebuilds in contexts %0d and %0d interleaved pair by pair, duplicate chunks probed in each",
             ctx_a, ctx_b);
    lost_a = $urandom % N_SLOT;
    lost_b = $urandom % N_SLOT;
    append_rebuild(stream_a, ctx_a, lost_a, data_siblings(lost_a, other_slot(lost_a)), ORDER_PAIR_INTERLEAVED);
    append_rebuild(stream_b, ctx_b, lost_b, data_siblings(lost_b, other_slot(lost_b)), ORDER_SEQUENTIAL);
    probes = 0;
    while (stream_a.size() > 0 || stream_b.size() > 0) begin
      for (int k = 0; k < 2; k++) begin
        for (int w = 0; w < 2; w++) begin
          if (k == 0 && stream_a.size() > 0) begin
            entry = stream_a.pop_front();
            rd_queue.push_back(entry);
          end else if (k == 1 && stream_b.size() > 0) begin
            entry = stream_b.pop_front();
            rd_queue.push_back(entry);
          end else begin
            continue;
          end

          // the last word of a chunk: probe the chunk, which is now in, every few chunks
          if (entry.off[5:0] == 6'd63 && $urandom % 8 == 0 &&
              (k == 0 ? stream_a.size() : stream_b.size()) > 0) begin
            append_read_pair(rd_queue, int'(entry.ctx), int'(entry.slot),
                             int'({entry.off[8:6], 6'd0}) + 2 * ($urandom % 32), 0,
                             1'($urandom % 2), 1);
            probes++;
          end
        end
      end
    end
    wait_quiet($sformatf("contexts %0d and %0d with %0d duplicate probes", ctx_a, ctx_b, probes));
  endtask

  // DR-5: rebuilds in every rebuild context, cfg_wr_ctx changed between pages
  task automatic test_cfg_change();
    hs_wr_word_t page_a[$];
    hs_wr_word_t page_b[$];
    ch_rd_word_t rebuilds[$];
    ch_rd_word_t one[$];
    ch_rd_word_t merged[$];
    int lost;

    $display("DR-5: cfg_wr_ctx 2, pages in contexts 0 and 1, rebuilds opened in contexts 2 to 5 at once");
    set_wr_ctx(2);
    append_page(page_a, 0, 40, 2);
    append_page(page_b, 1, 41, 9);
    merge_sectors(wr_queue, page_a, page_b);
    for (int c = 2; c < N_CTX; c++) begin
      lost = $urandom % N_SLOT;
      one.delete();
      merged.delete();
      append_rebuild(one, c, lost, data_siblings(lost, other_slot(lost)), ORDER_RANDOM_PAIRS);
      merge_pairs(merged, rebuilds, one);
      rebuilds = merged;
    end
    rd_queue = rebuilds;
    wait_quiet("cfg_wr_ctx 2");

    $display("DR-5: cfg_wr_ctx 5, page in context 4, a page started in context 3, rebuild in context 5");
    set_wr_ctx(5);
    append_page(wr_queue, 4, 42, 15);
    append_sector(wr_queue, 3, 43, 0, 1);
    append_sector(wr_queue, 3, 43, 0, 0);
    lost = $urandom % N_SLOT;
    append_rebuild(rd_queue, 5, lost, data_siblings(lost, other_slot(lost)), ORDER_PAIR_INTERLEAVED);
    wait_quiet("cfg_wr_ctx 5");

    $display("DR-5: cfg_wr_ctx 3, the open page in context 3 gets no further sector, abort, rebuild in context 3");
    set_wr_ctx(3);
    append_sector(wr_queue, 3, 43, 0, 0);
    append_sector(wr_queue, 2, 44, 4, 1);
    wait_quiet("context 3 now a rebuild context");
    abort_ctx(3);
    lost = $urandom % N_SLOT;
    append_rebuild(rd_queue, 3, lost, data_siblings(lost, other_slot(lost)), ORDER_RANDOM_PAIRS);
    for (int s = 1; s < N_DATA_SLOT; s++) begin
      append_sector(wr_queue, 2, 44, 4, 0);
    end
    wait_quiet("rebuild in context 3", 300);

    // The page's last word leaves the dealer before the engine takes it. ch_wr_ready is held
    // low from the cycle when the page's word 511-k is presented, k from 0 to 5, so that the
    // last word waits ahead of the dealer, on the write bus or nowhere, while the context turns
    // into a rebuild context and a rebuild opens in it.
    for (int k = 0; k < 6; k++) begin
      $display("DR-5: cfg_wr_ctx 4, page in context 3, ch_wr_ready held from its word %0d, cfg_wr_ctx 3, rebuild in context 3",
               SECTOR_WORDS - 1 - k);
      set_wr_ctx(4);
      append_page(wr_queue, 3, 60 + k, 1);
      while (wr_queue.size() > k + 1) begin
        @(posedge clk);
      end
      ch_wr_hold = 1;
      set_wr_ctx(3);
      lost = $urandom % N_SLOT;
      append_rebuild(rd_queue, 3, lost, data_siblings(lost, other_slot(lost)), ORDER_PAIR_INTERLEAVED);
      repeat (40) @(posedge clk);
      ch_wr_hold = 0;
      wait_quiet($sformatf("rebuild in context 3 behind a page held from its word %0d", SECTOR_WORDS - 1 - k), 300);
    end
    set_wr_ctx(N_CTX - 2);
  endtask

  // DR-10 and the other errors: dropped sectors, unchecked reads, CRC and framing
  task automatic test_errors();
    int lost;
    ch_rd_word_t rebuild[$];

    $display("DR-10: sectors naming contexts 6 and 7, a rebuild context and an unopened context are dropped");
    append_sector(wr_queue, 6, 1, 0, 1);
    append_sector(wr_queue, 7, 1, 0, 0);
    append_sector(wr_queue, N_CTX - 2, 1, 0, 1);
    append_sector(wr_queue, N_CTX - 1, 1, 0, 0);
    append_sector(wr_queue, 2, 1, 0, 0);
    wait_quiet("dropped sectors");

    $display("errors: busy-context sectors dropped around a good page with a CRC error and a missing last");
    append_sector(wr_queue, 0, 50, 6, 1);
    append_sector(wr_queue, 0, 50, 6, 0);
    append_sector(wr_queue, 0, 51, 6, 1);
    append_sector(wr_queue, 0, 51, 6, 0);
    append_sector(wr_queue, 0, 50, 6, 0, 1);
    append_sector(wr_queue, 0, 50, 6, 0, 0, 1);
    wait_quiet("busy context");
    for (int s = 4; s < N_DATA_SLOT; s++) begin
      append_sector(wr_queue, 0, 50, 6, 0, s == 9);
    end

    $display("DR-10: accumulated words outside the rebuild range, unopened, duplicate chunk; fwd obeyed");
    append_read_pair(rd_queue, 0, 3, 0, 1, 1, 1);
    append_read_pair(rd_queue, 6, 3, 2, 1, 1, 1);
    append_read_pair(rd_queue, 7, 3, 4, 0, 0, 1);
    append_read_pair(rd_queue, N_CTX - 1, 3, 6, 0, 1, 1);
    append_read_pair(rd_queue, N_CTX - 2, 3, 8, 0, 0, 1);
    append_read_pair(rd_queue, 2, 5, 10, 0, 1, 0);
    append_read_pair(rd_queue, 2, 5, 12, 0, 0, 0);
    lost = 11;
    append_rebuild(rebuild, N_CTX - 2, lost, data_siblings(lost, 12), ORDER_SEQUENTIAL);
    for (int i = 0; i < rebuild.size(); i++) begin
      rd_queue.push_back(rebuild[i]);
      // repeat a chunk that is in, forwarded and not
      if (i == 64 * 10 + 63 || i == 64 * 100 + 63) begin
        append_read_pair(rd_queue, N_CTX - 2, int'(rebuild[i].slot), 62, 0, i < 1000, 1);
        append_read_pair(rd_queue, N_CTX - 2, int'(rebuild[i].slot), 0, 0, 0, 1);
      end
    end
    append_read_pair(rd_queue, N_CTX - 2, 0, 0, 0, 1, 1);
    wait_quiet("read errors");
  endtask

  // abandon a rebuild by a new open, abort a write page and a rebuild, reuse both
  task automatic test_abandon_abort();
    ch_rd_word_t rebuild[$];
    int lost;

    $display("abandon: rebuild in context 4 abandoned after 60 chunks by a new open");
    lost = $urandom % N_SLOT;
    append_rebuild(rebuild, 4, lost, data_siblings(lost, other_slot(lost)), ORDER_SEQUENTIAL);
    for (int i = 0; i < 64 * 60; i++) begin
      rd_queue.push_back(rebuild[i]);
    end
    rebuild.delete();
    for (int s = 0; s < 5; s++) begin
      append_sector(wr_queue, 1, 60, 13, s == 0);
    end
    wait_quiet("rebuild half way, page 5 sectors in");
    lost = $urandom % N_SLOT;
    append_rebuild(rd_queue, 4, lost, data_siblings(lost, other_slot(lost)), ORDER_RANDOM_PAIRS);

    $display("abort: page in context 1 aborted in mid-sector, the sector still ends");
    append_sector(wr_queue, 1, 60, 13, 0);
    append_sector(wr_queue, 1, 60, 13, 0);
    wait_write_words(200);
    abort_ctx(1);
    wait_quiet("aborted page and abandoned rebuild", 300);

    $display("abort: context 1 reused by a new page");
    append_page(wr_queue, 1, 61, 4);

    $display("abort: rebuild in context 5 aborted while accumulating and a write sector is in progress, then an unopened word, then a fresh rebuild");
    lost = $urandom % N_SLOT;
    append_rebuild(rebuild, 5, lost, data_siblings(lost, other_slot(lost)), ORDER_RANDOM_PAIRS);
    for (int i = 0; i < 3000; i++) begin
      rd_queue.push_back(rebuild[i]);
    end
    rebuild.delete();
    while (rd_queue.size() != 0 || ch_rd_valid) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // the read-side abort must not wait for the write sector in progress
    while (model.sector_word < 50 || model.sector_word > 400) begin
      @(posedge clk);
    end
    abort_ctx(5);
    repeat (20) @(posedge clk);
    append_read_pair(rd_queue, 5, 0, 0, 0, 1, 1);
    lost = $urandom % N_SLOT;
    append_rebuild(rd_queue, 5, lost, data_siblings(lost, other_slot(lost)), ORDER_PAIR_INTERLEAVED);
    wait_quiet("reused contexts");
    abort_every_context();
    abandon_every_context();
    abandon_during_readout();
  endtask

  // a write page in every context aborted in mid-sector, then a page in each
  task automatic abort_every_context();
    hs_wr_word_t pages[$];
    hs_wr_word_t page[$];
    hs_wr_word_t merged[$];
    $display("abort: cfg_wr_ctx %0d, a page in each context aborted in its second sector, then a fresh page in each",
             N_CTX);
    set_wr_ctx(N_CTX);
    for (int c = 0; c < N_CTX; c++) begin
      append_sector(wr_queue, c, 140 + c, c, 1);
      append_sector(wr_queue, c, 140 + c, c, 0);
      wait_write_words(SECTOR_WORDS + 50 + ($urandom % 400));
      abort_ctx(c);
      wait_quiet($sformatf("context %0d aborted", c), 300);
    end
    for (int c = 0; c < N_CTX; c++) begin
      page.delete();
      merged.delete();
      append_page(page, c, 150 + c, (c + 7) % N_SLOT);
      merge_sectors(merged, pages, page);
      pages = merged;
    end
    while (pages.size() > 0) begin
      wr_queue.push_back(pages.pop_front());
    end
    wait_quiet("a page in every aborted context");
  endtask

  // a rebuild in every context abandoned by an open that follows its words at once, and an
  // abort while a codeword leaves
  task automatic abandon_every_context();
    ch_rd_word_t rebuild[$];
    int lost;
    int chunks;
    $display("abandon: cfg_wr_ctx 0, a rebuild in each context abandoned by a new open right behind its words");
    set_wr_ctx(0);
    for (int c = 0; c < N_CTX; c++) begin
      rebuild.delete();
      lost = $urandom % N_SLOT;
      append_rebuild(rebuild, c, lost, data_siblings(lost, other_slot(lost)), ORDER_SEQUENTIAL);
      chunks = 10 + ($urandom % 100);
      for (int i = 0; i < 64 * chunks + 2 * ($urandom % 32); i++) begin
        rd_queue.push_back(rebuild[i]);
      end
      lost = $urandom % N_SLOT;
      append_rebuild(rd_queue, c, lost, data_siblings(lost, other_slot(lost)),
                     c % 2 == 0 ? ORDER_RANDOM_PAIRS : ORDER_PAIR_INTERLEAVED);
      if (c % 2 == 1) begin
        // abort the context while its codeword leaves; the abort waits for the last word
        while (model.rebuilt_expected[c].size() == 0) begin
          @(posedge clk);
        end
        repeat ($urandom % 600) @(posedge clk);
        abort_ctx(c);
      end
      wait_quiet($sformatf("abandoned rebuild in context %0d", c), 300);
    end
    set_wr_ctx(N_CTX - 2);
  endtask

  // An open that abandons a rebuild arrives while another context's codeword leaves: it
  // waits in the east port until the readout has released the west port.
  task automatic abandon_during_readout();
    ch_rd_word_t rebuild[$];
    int lost;
    $display("abandon: cfg_wr_ctx 0, an open on accumulating context 3 while context 2's codeword leaves");
    set_wr_ctx(0);
    lost = $urandom % N_SLOT;
    append_rebuild(rebuild, 3, lost, data_siblings(lost, other_slot(lost)), ORDER_SEQUENTIAL);
    for (int i = 0; i < 64 * 30; i++) begin
      rd_queue.push_back(rebuild[i]);
    end
    lost = $urandom % N_SLOT;
    append_rebuild(rd_queue, 2, lost, data_siblings(lost, other_slot(lost)), ORDER_SEQUENTIAL);

    // send the open once the rebuilt words have begun to leave
    while (!(hs_rd_valid === 1'b1 && hs_rd_rebuilt === 1'b1 && hs_rd_ctx === CTX_W'(2))) begin
      @(posedge clk);
    end
    lost = $urandom % N_SLOT;
    append_rebuild(rd_queue, 3, lost, data_siblings(lost, other_slot(lost)), ORDER_SEQUENTIAL);
    wait_quiet("rebuild abandoned behind a readout", 300);
    set_wr_ctx(N_CTX - 2);
  endtask

  // DR-9, DR-12: readouts under random back-pressure, input gaps of 1 and 2 cycles
  task automatic test_stress();
    hs_wr_word_t page_a[$];
    hs_wr_word_t page_b[$];
    int lost;
    int pslot;
    $display("DR-9, DR-12: pages and rebuilds with random back-pressure and input gaps, a quarter of the sectors with a CRC error");
    wr_gap_percent = 20;
    rd_gap_percent = 20;
    ch_wr_ready_percent = 85;
    hs_rd_ready_percent = 85;
    for (int p = 0; p < 3; p++) begin
      pslot = $urandom % N_SLOT;
      for (int s = 0; s < N_DATA_SLOT; s++) begin
        if (p == 1) begin
          append_sector(page_b, 1, 71, pslot, s == 0, $urandom % 4 == 0);
        end else begin
          append_sector(page_a, 0, 70 + p, pslot, s == 0, $urandom % 4 == 0);
        end
      end
      if (p == 1) begin
        merge_sectors(wr_queue, page_a, page_b);
      end
    end
    while (page_a.size() > 0) begin
      wr_queue.push_back(page_a.pop_front());
    end
    scramble_crc(wr_queue);
    for (int r = 0; r < 2; r++) begin
      lost = $urandom % N_SLOT;
      append_rebuild(rd_queue, 4 + r, lost, data_siblings(lost, other_slot(lost)),
                     r == 0 ? ORDER_PAIR_INTERLEAVED : ORDER_RANDOM_PAIRS);
    end
    wait_quiet("stress");
    stress_every_context();
  endtask

  // every engine under gaps and back-pressure: a page in each context, then two rebuilds in a
  // row in each context, the contexts interleaved
  task automatic stress_every_context();
    hs_wr_word_t pages[$];
    hs_wr_word_t page[$];
    hs_wr_word_t merged[$];
    ch_rd_word_t rebuilds[$];
    ch_rd_word_t one[$];
    ch_rd_word_t joined[$];
    int lost;
    $display("DR-9, DR-12: cfg_wr_ctx %0d, a page in every context, sectors interleaved, with gaps and back-pressure",
             N_CTX);
    set_wr_ctx(N_CTX);
    for (int c = 0; c < N_CTX; c++) begin
      page.delete();
      merged.delete();
      append_page(page, c, 130 + c, $urandom % N_SLOT);
      merge_sectors(merged, pages, page);
      pages = merged;
    end
    while (pages.size() > 0) begin
      wr_queue.push_back(pages.pop_front());
    end
    wait_quiet("a page in every context");

    $display("DR-9, DR-12: cfg_wr_ctx 0, two rebuilds in a row in every context, contexts interleaved by pair, with gaps and back-pressure");
    set_wr_ctx(0);
    for (int c = 0; c < N_CTX; c++) begin
      one.delete();
      joined.delete();
      for (int r = 0; r < 2; r++) begin
        lost = $urandom % N_SLOT;
        append_rebuild(one, c, lost, data_siblings(lost, other_slot(lost)),
                       (c + r) % 2 == 0 ? ORDER_PAIR_INTERLEAVED : ORDER_RANDOM_PAIRS);
      end
      merge_pairs(joined, rebuilds, one);
      rebuilds = joined;
    end
    while (rebuilds.size() > 0) begin
      rd_queue.push_back(rebuilds.pop_front());
    end
    wait_quiet("two rebuilds in every context");
    set_wr_ctx(N_CTX - 2);
  endtask

  // DR-6: rst_n at random phases in mid-traffic, at its minimum length, then traffic again
  task automatic test_reset_phase();
    int lost;
    $display("DR-6: rst_n at a random phase in mid-traffic, four times, the first three at 30 ns");
    wr_gap_percent = 10;
    rd_gap_percent = 10;
    ch_wr_ready_percent = 90;
    hs_rd_ready_percent = 90;
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 5; s++) begin
        append_sector(wr_queue, round % 2, 80 + round, round, s == 0);
      end
      lost = $urandom % N_SLOT;
      append_rebuild(rd_queue, 4 + round % 2, lost, data_siblings(lost, other_slot(lost)),
                     ORDER_RANDOM_PAIRS);
      repeat (300 + ($urandom % 2000)) @(posedge clk);
      if (round == 3) begin
        while (model.ch_wr_expected.size() == 0 || model.forward_expected.size() == 0) begin
          @(posedge clk);
        end
      end
      apply_reset(round < 3 ? RESET_MIN_NS : 200.0);

      // words wait at the inputs for the first cycle after the bank clear
      append_page(wr_queue, 2, 90 + round, 15 - round);
      append_read_pair(rd_queue, 1, 2, 0, 0, 1, 1);
      lost = $urandom % N_SLOT;
      append_rebuild(rd_queue, 5, lost, data_siblings(lost, other_slot(lost)), ORDER_PAIR_INTERLEAVED);
      wait_clear_end();
      @(posedge clk);
      @(posedge clk);
      $display("reset: first write word taken at cycle %0d, first read word at %0d",
               first_write_after_reset, first_read_after_reset);
      if (first_write_after_reset != wr_ready_first || first_read_after_reset != rd_ready_first) begin
        fail("first words after reset not taken in the first ready cycle");
      end
      if (round < 3) begin
        repeat (500 + ($urandom % 1500)) @(posedge clk);
      end
    end
    wait_quiet("after the last reset");
  endtask

  // DR-7: rst_n in mid-rebuild, then a rebuild in the same context needs all 120 chunks
  task automatic test_reset_rebuild();
    ch_rd_word_t rebuild[$];
    int lost;
    $display("DR-7: rebuild in context 4 with 119 chunks in, page in context 0 with 14 sectors in, then rst_n for 30 ns");
    lost = $urandom % N_SLOT;
    append_rebuild(rebuild, 4, lost, data_siblings(lost, other_slot(lost)), ORDER_SEQUENTIAL);
    for (int i = 0; i < 64 * (N_CHUNK - 1); i++) begin
      rd_queue.push_back(rebuild[i]);
    end
    for (int s = 0; s < N_DATA_SLOT - 1; s++) begin
      append_sector(wr_queue, 0, 110, 8, s == 0);
    end
    wait_quiet("119 chunks in");
    apply_reset(RESET_MIN_NS);
    wait_clear_end();

    $display("DR-7: unopened words to contexts 4 and 0 after reset, then the same rebuild and page afresh");
    append_read_pair(rd_queue, 4, lost == 0 ? 1 : 0, 0, 0, 0, 1);
    append_sector(wr_queue, 0, 110, 8, 0);
    wait_quiet("contexts free after reset");
    rebuild.delete();
    append_rebuild(rebuild, 4, lost, data_siblings(lost, other_slot(lost)), ORDER_SEQUENTIAL);
    for (int i = 0; i < 64 * (N_CHUNK - 1); i++) begin
      rd_queue.push_back(rebuild[i]);
    end
    wait_quiet("119 chunks in again, no codeword");
    for (int i = 64 * (N_CHUNK - 1); i < rebuild.size(); i++) begin
      rd_queue.push_back(rebuild[i]);
    end
    append_page(wr_queue, 0, 111, 8);
    wait_quiet("120th chunk");

    $display("test_mode 1: rst_n pulsed for 30 ns in mid-traffic must not reset the slice");
    test_mode = 1'b1;
    append_page(wr_queue, 1, 112, 1);
    lost = $urandom % N_SLOT;
    append_rebuild(rd_queue, 5, lost, data_siblings(lost, other_slot(lost)), ORDER_RANDOM_PAIRS);
    repeat (3000) @(posedge clk);
    #(period_ns * real'($urandom % 1000) / 1000.0);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    wait_quiet("test_mode held the reset");
    test_mode = 1'b0;
  endtask

  // pages in every write context, misused sectors between them
  task automatic soak_writes(int cfg, int pages);
    hs_wr_word_t stream[$];
    hs_wr_word_t page[$];
    hs_wr_word_t merged[$];
    int ctx;
    int pslot;
    int bad_ctx;
    for (int p = 0; p < pages; p++) begin
      ctx = p % cfg;
      pslot = $urandom % N_SLOT;
      page.delete();
      for (int s = 0; s < N_DATA_SLOT; s++) begin
        // a non-first sector carries any parity slot, the page keeps its first one
        append_sector(page, ctx, 200 + p, (s == 0) ? pslot : $urandom % N_SLOT, s == 0,
                      $urandom % 5 == 0);
        if ($urandom % 8 == 0) begin
          bad_ctx = cfg + ($urandom % (8 - cfg));
          append_sector(page, bad_ctx, 300 + p, 0, 1'($urandom % 2));
        end
      end
      merged.delete();
      merge_sectors(merged, stream, page);
      stream = merged;
    end
    scramble_crc(stream);
    while (stream.size() > 0) begin
      wr_queue.push_back(stream.pop_front());
    end
  endtask

  // rebuilds in every rebuild context, chunks shuffled, stray words between them
  task automatic soak_reads(int cfg, int rebuilds);
    ch_rd_word_t stream[$];
    ch_rd_word_t one[$];
    ch_rd_word_t merged[$];
    int ctx;
    int lost;
    int stray_ctx;
    for (int r = 0; r < rebuilds; r++) begin
      ctx = cfg + r;
      lost = $urandom % N_SLOT;
      one.delete();
      append_rebuild(one, ctx, lost, data_siblings(lost, other_slot(lost)), ORDER_RANDOM_CHUNKS);
      for (int k = 0; k < 6; k++) begin
        stray_ctx = ($urandom % 2 == 0) ? ($urandom % cfg) : N_CTX + ($urandom % (8 - N_CTX));
        append_read_pair(one, stray_ctx, $urandom % N_SLOT, 2 * ($urandom % 256), 0,
                         1'($urandom % 2), 1'($urandom % 2));
      end
      merged.delete();
      merge_pairs(merged, stream, one);
      stream = merged;
    end
    while (stream.size() > 0) begin
      rd_queue.push_back(stream.pop_front());
    end
  endtask

  // pages, rebuilds and misuse at random, with gaps and back-pressure, for two settings of cfg_wr_ctx
  task automatic test_soak();
    int cfg;
    for (int episode = 0; episode < 2; episode++) begin
      cfg = 2 + ($urandom % 3);
      wr_gap_percent = $urandom % 30;
      rd_gap_percent = $urandom % 30;
      ch_wr_ready_percent = 70 + ($urandom % 31);
      hs_rd_ready_percent = 70 + ($urandom % 31);
      $display("soak %0d: cfg_wr_ctx %0d, gaps %0d%% and %0d%%, readies %0d%% and %0d%%", episode,
               cfg, wr_gap_percent, rd_gap_percent, ch_wr_ready_percent, hs_rd_ready_percent);
      set_wr_ctx(cfg);
      soak_writes(cfg, cfg);
      soak_reads(cfg, N_CTX - cfg);
      wait_quiet($sformatf("soak %0d", episode));
    end
  endtask

  // run the test named by +test
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    hs_wr_valid = 1'b0;
    hs_wr_data = '0;
    hs_wr_ctx = '0;
    hs_wr_page = '0;
    hs_wr_pslot = '0;
    hs_wr_first = 1'b0;
    hs_wr_last = 1'b0;
    hs_wr_crc = '0;
    ch_rd_valid = 1'b0;
    ch_rd_data = '0;
    ch_rd_ctx = '0;
    ch_rd_slot = '0;
    ch_rd_off = '0;
    ch_rd_open = 1'b0;
    ch_rd_fwd = 1'b0;
    ch_rd_acc = 1'b0;
    ch_wr_ready = 1'b1;
    hs_rd_ready = 1'b1;
    cfg_wr_ctx = CTX_W'(N_CTX - 2);
    cfg_abort_valid = 1'b0;
    cfg_abort_ctx = '0;
    error_count = 0;
    ch_wr_count = 0;
    hs_rd_count = 0;
    cycle = 0;
    reset_seen = 0;
    armed = 0;
    finished = 0;
    last_progress = 0;
    wr_pause = 0;
    rd_pause = 0;
    wr_gap_percent = 0;
    rd_gap_percent = 0;
    wr_gap_left = 0;
    rd_gap_left = 0;
    ch_wr_ready_percent = 100;
    hs_rd_ready_percent = 100;
    ch_wr_stall_left = 0;
    hs_rd_stall_left = 0;
    ch_wr_hold = 0;
    for (int i = 0; i < N_EVENT; i++) begin
      event_seen[i] = 0;
    end
    ch_wr_after_page_end = 1;
    ch_wr_held = 0;
    hs_rd_held = 0;
    rebuilt_run_left = 0;
    rebuilt_run_ctx = 0;
    forward_pair_open = 0;
    clear_measure = 0;
    wr_ready_first = -1;
    rd_ready_first = -1;
    clearing_seen = 0;
    release_cycle = 0;
    first_write_after_reset = -1;
    first_read_after_reset = -1;
    clear_requests = 0;
    clearing_cycles = 0;
    abandons_checked = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "page_cycles";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("vpf_slice_tb: test %s, seed %0d, clk period %0.3f ns, N_CTX %0d", test_name, seed,
             period_ns, N_CTX);

    // the model checks its CRC against the typed-in check value
    if (!crc32_self_check()) begin
      finish_bench("model CRC-32 self-check failed");
    end
    model = new(N_CTX - 2);

    // rst_n from time 0, so that no output is judged before the reset has acted
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    reset_seen = 1;
    release_reset();
    armed = 1;
    wait_clear_end();
    check_status("after reset");
    case (test_name)
      "page_cycles": test_page_cycles();
      "rebuild_cycles": test_rebuild_cycles();
      "contexts": test_contexts();
      "cfg_change": test_cfg_change();
      "errors": test_errors();
      "abandon_abort": test_abandon_abort();
      "stress": test_stress();
      "reset_phase": test_reset_phase();
      "reset_rebuild": test_reset_rebuild();
      "soak": test_soak();
      default: finish_bench($sformatf("unknown test %s", test_name));
    endcase
    if (!model.outputs_empty()) begin
      fail("expected words never seen");
    end
    finish_bench("");
  end

  // watchdog on simulated time
  initial begin
    #(400000.0);
    finish_bench("watchdog: run too long");
  end

endmodule
