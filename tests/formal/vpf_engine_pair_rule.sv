// Engine bank ready under the pair rule
module vpf_engine_pair_rule
  import vpf_pkg::*;
#(
  parameter int BANK = 1,
  parameter bit PAIR_RULE = 1'b1,
  parameter bit CLEAR_RULE = 1'b1,
  parameter bit START_CLEARED = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              clear_start,
  input  logic              word_valid,
  input  logic [OFF_W-1:0]  word_off,
  input  logic [WORD_W-1:0] word_data,
  input  logic              word_last,
  input  logic              word_write,
  input  logic              other_ready,
  input  logic              parity_ready,
  input  logic              rebuilt_grant,
  input  logic              rebuilt_ready
);

  logic [1:0]        in_ready;
  logic              in_hold_ready;
  logic              bus_ready;
  logic              in_accept;
  logic              survivor_ready;
  logic              parity_valid;
  logic [WORD_W-1:0] parity_data;
  logic              rebuilt_early;
  logic              rebuilt_valid;
  logic [WORD_W-1:0] rebuilt_data;
  logic              clearing;

  // One bus feeds the engine, a write page or a rebuild at a time. A write word is taken
  // with its bank's ready, a read word also into the hold buffer, each only when the bus's
  // other destination takes it too, as in vpf_slice. vpf_slice offers both buses to one
  // engine at once when a rebuild opens on a context whose last write word still waits on
  // the write bus, after a change of cfg_wr_ctx; this proof does not cover that case.
  assign bus_ready = word_write ? in_ready[word_off[0]] : (in_ready[word_off[0]] | in_hold_ready);
  assign in_accept = word_valid & other_ready & bus_ready;

  vpf_parity_rmw u_rmw (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .in_valid      (word_valid),
    .in_accept     (in_accept),
    .in_off        (word_off),
    .in_data       (word_data),
    .in_last       (word_last),
    .in_parity     (word_write),
    .in_ready      (in_ready),
    .in_hold_ready (in_hold_ready),
    .parity_valid  (parity_valid),
    .parity_data   (parity_data),
    .parity_ready  (parity_ready),
    .rebuilt_grant (rebuilt_grant),
    .rebuilt_early (rebuilt_early),
    .rebuilt_valid (rebuilt_valid),
    .rebuilt_data  (rebuilt_data),
    .rebuilt_ready (rebuilt_ready),
    .clear_start   (clear_start),
    .clearing      (clearing)
  );

  // mark the first cycle; rules and checks apply from the first cycle out of reset
  logic started;
  logic ruled;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign ruled = started | START_CLEARED;

  // track the pair; odd_next is 1 once its even word is taken
  logic             odd_next;
  logic [OFF_W-2:0] pair_off;
  logic             pair_write;

  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      odd_next <= 1'b0;
    end else if (in_accept) begin
      odd_next <= ~odd_next;
    end
    if (in_accept && !word_off[0]) begin
      pair_off <= word_off[OFF_W-1:1];
      pair_write <= word_write;
    end
  end

  // Track the page or codeword: its first word fixes its bus and its last word ends it.
  // codeword_paired is 1 once its first pair is in.
  logic codeword_open;
  logic codeword_write;
  logic codeword_paired;

  always_ff @(posedge clk) begin
    if (rst || clear_start || (in_accept && word_last)) begin
      codeword_open <= 1'b0;
      codeword_paired <= 1'b0;
    end else if (in_accept) begin
      codeword_open <= 1'b1;
      if (word_off[0]) begin
        codeword_paired <= 1'b1;
      end
    end
    if (in_accept && !codeword_open) begin
      codeword_write <= word_write;
    end
  end

  // Conventions: a word waits unchanged until it is taken
  logic              held;
  logic [OFF_W-1:0]  held_off;
  logic [WORD_W-1:0] held_data;
  logic              held_last;
  logic              held_write;

  always_ff @(posedge clk) begin
    held <= ruled & word_valid & ~in_accept & ~rst & ~clear_start;
    held_off <= word_off;
    held_data <= word_data;
    held_last <= word_last;
    held_write <= word_write;
  end

  always_comb begin
    if (held && !rst && !clear_start) begin
      assume (word_valid);
      assume (word_off == held_off);
      assume (word_data == held_data);
      assume (word_last == held_last);
      assume (word_write == held_write);
    end
  end

  // Start in reset, or for the selftest and the covers where the clear after reset ends,
  // with every control register at zero and no further reset; this spares the solver the
  // clear's 256 cycles.
  if (START_CLEARED) begin : g_start_cleared
    always_comb begin
      assume (!rst);
      if (!started) begin
        assume (!clear_start && !clearing && !held && !odd_next && !codeword_open
                && !codeword_paired && u_rmw.sequence_off == '0 && !u_rmw.readout_active
                && !u_rmw.readout_issued && u_rmw.hold_valid == '0 && u_rmw.hold_late == '0
                && !u_rmw.a_valid && !u_rmw.b_valid && !u_rmw.wb_valid
                && u_rmw.readout_words == '0 && u_rmw.buffer_count == '0
                && u_rmw.write_ptr == '0 && u_rmw.read_ptr == '0);
      end
    end
  end else begin : g_start_reset
    always_comb begin
      if (!started) begin
        assume (rst);
      end
    end
  end

  // Conventions: whole pairs, the even word first, and a switch of codeword, sector or
  // context only between pairs, so the odd word has its even word's offset and bus
  if (PAIR_RULE) begin : g_pair_rule
    always_comb begin
      if (ruled && word_valid) begin
        assume (word_off[0] == odd_next);
        if (odd_next) begin
          assume (word_off[OFF_W-1:1] == pair_off);
          assume (word_write == pair_write);
        end
      end
    end
  end

  // Contexts: a clear waits for the end of a write sector and holds the context's words at
  // the slice's input, so it starts with no word offered and never splits a write pair
  if (CLEAR_RULE) begin : g_clear_rule
    always_comb begin
      if (ruled && clear_start) begin
        assume (!word_valid && !(odd_next && pair_write));
      end
    end
  end

  // Contexts, Write path, Read path: one write page or one rebuild at a time, each ended by
  // an odd word after its first pair (a page has 7,680 words, a rebuild a pair or more in
  // each of 120 chunks)
  always_comb begin
    if (ruled && word_valid) begin
      if (codeword_open) begin
        assume (word_write == codeword_write);
      end
      if (word_last) begin
        assume (word_off[0] && codeword_paired);
      end
    end
  end

  // The claim: a slice that took a write word of bank BANK with a constant 1 in place of
  // in_ready[BANK], as the surviving mutant does for bank 1, gives it the same ready.
  assign survivor_ready = (word_off[0] == BANK[0]) ? 1'b1 : in_ready[word_off[0]];

  always_comb begin
    if (ruled && !rst && word_valid && word_write) begin
      survivor_ready_equal : assert (survivor_ready == in_ready[word_off[0]]);
    end
  end

  // Invariants for the induction, proved with the claim. A clear or a readout lasts
  // hundreds of cycles, so induction must be told what each leaves behind.
  logic reading_out;
  logic hold_old;
  logic write_page;
  int   late_words;

  assign reading_out = u_rmw.readout_active & ~u_rmw.readout_issued;
  assign hold_old = u_rmw.hold_valid[0] & ~u_rmw.hold_late[0];
  assign write_page = codeword_open & codeword_write;
  assign late_words = 32'(u_rmw.hold_valid[0] & u_rmw.hold_late[0])
                    + 32'(u_rmw.hold_valid[1] & u_rmw.hold_late[1]);

  always_comb begin
    if (ruled && !rst) begin
      // a clear starts with every stage empty and nothing taken
      if (clearing) begin
        clear_empty : assert (u_rmw.hold_valid == '0 && !u_rmw.a_valid && !u_rmw.b_valid
                              && !u_rmw.wb_valid && !u_rmw.readout_active && !odd_next
                              && !codeword_open);
      end

      // every readout word read and not yet sent is in stage A, stage B or the buffer
      readout_count : assert (32'(u_rmw.readout_words) == 32'(u_rmw.buffer_count)
                              + 32'(u_rmw.a_valid & u_rmw.a_readout)
                              + 32'(u_rmw.b_valid & u_rmw.b_readout)
                              && 32'(u_rmw.readout_words) <= READOUT_WORDS);

      // a half pair, or a whole one, belongs to the open page or codeword
      if (odd_next) begin
        half_pair : assert (codeword_open && pair_write == codeword_write);
      end
      if (codeword_paired) begin
        whole_pair : assert (codeword_open);
      end
      if (codeword_open && !odd_next) begin
        open_pair : assert (codeword_paired);
      end

      // the hold buffer fills from entry 0, and a late word never stands before an old one
      hold_order : assert (u_rmw.hold_valid != 2'b10
                           && !(u_rmw.hold_valid[1] && u_rmw.hold_late[0] && !u_rmw.hold_late[1]));

      // A readout starts after the last word, so the words that wait behind it are the first
      // read words of the next codeword, two at most. The words of the finished page or
      // codeword are read before the first readout word.
      if (reading_out) begin
        readout_next : assert (!write_page && !(codeword_paired && odd_next)
                               && late_words == (codeword_open ? (codeword_paired ? 2 : 1) : 0));
        readout_old : assert (!hold_old || u_rmw.sequence_off == '0);
      end

      // outside a readout every held word belongs to the open page or codeword
      if (!reading_out) begin
        hold_current : assert (!u_rmw.hold_valid[0] || codeword_open);
      end

      // A write page never holds two words, and bank 1 is ready whenever the odd word of a
      // write pair is due, offered or not.
      if (write_page) begin
        write_hold : assert (!u_rmw.hold_valid[1]);
      end
      if (write_page && odd_next && !clear_start) begin
        write_odd_ready : assert (in_ready[1]);
      end
    end
  end

  // Cases the rules must leave reachable: a page ends, the odd word of a write pair is due
  // while a word waits in the hold buffer during a write-back, and a read word waits behind
  // a readout.
  always_comb begin
    if (ruled && !rst) begin
      cover_page_end : cover (in_accept && word_write && word_last);
      cover_odd_due : cover (write_page && odd_next && word_valid && u_rmw.hold_valid[0]
                             && u_rmw.wb_valid);
      cover_read_behind : cover (in_accept && !word_write && u_rmw.readout_active
                                 && !u_rmw.readout_issued);
    end
  end

endmodule
