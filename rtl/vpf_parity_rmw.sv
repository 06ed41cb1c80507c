// Parity engine of one context
module vpf_parity_rmw
  import vpf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic              in_accept,
  input  logic [OFF_W-1:0]  in_off,
  input  logic [WORD_W-1:0] in_data,
  input  logic              in_last,
  input  logic              in_parity,
  output logic [1:0]        in_ready,
  output logic              in_hold_ready,

  // parity readout bus towards the east port
  output logic              parity_valid,
  output logic [WORD_W-1:0] parity_data,
  input  logic              parity_ready,

  // rebuilt readout bus towards the west port
  input  logic              rebuilt_grant,
  output logic              rebuilt_early,
  output logic              rebuilt_valid,
  output logic [WORD_W-1:0] rebuilt_data,
  input  logic              rebuilt_ready,

  input  logic              clear_start,
  output logic              clearing
);

  localparam int ADDR_W = OFF_W - 1;
  localparam int COUNT_W = $clog2(READOUT_WORDS + 1);
  localparam int PTR_W = $clog2(READOUT_WORDS);
  localparam int HOLD_WORDS = 2;

  // offset counter of the readout; bits 8:1 also count the clear
  logic [OFF_W-1:0] sequence_off;
  logic             readout_active;
  logic             readout_issued;
  logic             readout_parity;

  // hold buffer, entry 0 first; a late entry came in while the readout was issued
  logic [HOLD_WORDS-1:0] hold_valid;
  logic [OFF_W-1:0]      hold_off [HOLD_WORDS];
  logic [WORD_W-1:0]     hold_data [HOLD_WORDS];
  logic [HOLD_WORDS-1:0] hold_late;

  // operation read at the last edge
  logic              a_valid;
  logic              a_readout;
  logic [OFF_W-1:0]  a_off;
  logic [WORD_W-1:0] a_data;

  // operation with its bank word
  logic              b_valid;
  logic              b_readout;
  logic [OFF_W-1:0]  b_off;
  logic [WORD_W-1:0] b_operand;
  logic [WORD_W-1:0] bank_data;

  // write-back
  logic              wb_valid;
  logic [OFF_W-1:0]  wb_off;
  logic [WORD_W-1:0] wb_data;

  // readout buffer
  logic [WORD_W-1:0]  entry [READOUT_WORDS];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] buffer_count;

  // bank pins
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [ADDR_W-1:0] bank_addr [2];
  logic [WORD_W-1:0] bank_rdata [2];

  logic               reading_out;
  logic [1:0]         wb_bank;
  logic               hold_old;
  logic               hold_readable;
  logic               hold_blocked;
  logic               in_blocked;
  logic               read_hold;
  logic               read_bus;
  logic               push;
  logic [COUNT_W-1:0] readout_words;
  logic               readout_credit;
  logic               bus_read_allowed;
  logic               read_readout;
  logic [OFF_W-1:0]   read_off;
  logic               start_readout;
  logic               readout_done;
  logic               forward_new;
  logic               forward_old;
  logic [WORD_W-1:0]  value;
  logic [WORD_W-1:0]  wb_next;
  logic               live_valid;
  logic               buffer_empty;
  logic               buffer_push;
  logic               buffer_pop;
  logic               rebuilt_select;
  logic               out_valid;
  logic               out_ready;
  logic               out_fire;
  logic [WORD_W-1:0]  out_data;

  // bank of the write-back at the next edge
  assign wb_bank[0] = wb_valid & ~wb_off[0];
  assign wb_bank[1] = wb_valid & wb_off[0];
  assign hold_blocked = wb_bank[hold_off[0][0]];
  assign in_blocked = wb_bank[in_off[0]];

  // A held word taken before the readout started is read before it, a late one after it.
  assign reading_out = readout_active & ~readout_issued;
  assign hold_old = hold_valid[0] & ~hold_late[0];
  assign hold_readable = hold_valid[0] & ~(reading_out & hold_late[0]);

  // Take bus words unless reading out, clearing, or both the held word and the new one
  // meet the write-back. The ready is given per bank, so that it does not wait for the bus.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      in_ready[b] = ~clearing & ~clear_start & ~reading_out & ~(hold_valid[0] & hold_blocked & wb_bank[b]);
    end
  end

  // While the readout is issued, a read bus word may wait in the hold buffer behind it.
  // The west port is free for two cycles before the first readout word reaches it; the
  // two words of a new rebuild that pass then keep it from losing a read port cycle.
  assign in_hold_ready = ~clearing & ~clear_start & reading_out & (~hold_valid[1] | read_hold);

  // choose the read: held word, bus word, then readout
  assign read_hold = hold_readable & ~hold_blocked & ~clearing;
  assign bus_read_allowed = ~read_hold & ~reading_out & ~clearing;
  assign read_bus = in_valid & ~in_blocked & bus_read_allowed;
  assign readout_credit = 32'(readout_words) < READOUT_WORDS;
  assign read_readout = reading_out & ~hold_old & readout_credit & ~wb_bank[sequence_off[0]] & ~clearing;

  always_comb begin
    if (read_hold) begin
      read_off = hold_off[0];
    end else if (reading_out) begin
      read_off = sequence_off;
    end else begin
      read_off = in_off;
    end
  end

  // Drive the banks: clear, write-back, then the read. Each address select comes from
  // registers; a held word whose bank is written is not read, and the write wins.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = clearing | wb_bank[b];
      bank_read[b] = (read_hold & (hold_off[0][0] == b[0]))
                   | (in_valid & (in_off[0] == b[0]) & ~wb_bank[b] & bus_read_allowed)
                   | (read_readout & (sequence_off[0] == b[0]));
      if (wb_bank[b]) begin
        bank_addr[b] = wb_off[OFF_W-1:1];
      end else if (hold_readable && hold_off[0][0] == b[0]) begin
        bank_addr[b] = hold_off[0][OFF_W-1:1];
      end else if (reading_out || clearing) begin
        bank_addr[b] = sequence_off[OFF_W-1:1];
      end else begin
        bank_addr[b] = in_off[OFF_W-1:1];
      end
    end
  end

  vpf_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_write[0] | bank_read[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (wb_data),
    .rdata (bank_rdata[0])
  );

  vpf_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_write[1] | bank_read[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (wb_data),
    .rdata (bank_rdata[1])
  );

  // clear and readout sequence
  assign start_readout = in_accept & in_last;

  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      clearing <= 1'b1;
      sequence_off <= '0;
      readout_active <= 1'b0;
      readout_issued <= 1'b0;
    end else if (clearing) begin
      sequence_off[OFF_W-1:1] <= sequence_off[OFF_W-1:1] + 1'b1;
      if (&sequence_off[OFF_W-1:1]) begin
        clearing <= 1'b0;
      end
    end else if (start_readout) begin
      sequence_off <= '0;
      readout_active <= 1'b1;
      readout_issued <= 1'b0;
    end else begin
      if (read_readout) begin
        sequence_off <= sequence_off + 1'b1;
        if (&sequence_off) begin
          readout_issued <= 1'b1;
        end
      end
      if (readout_done) begin
        readout_active <= 1'b0;
      end
    end
  end

  // the readout of a write page goes to the east port
  always_ff @(posedge clk) begin
    if (start_readout) begin
      readout_parity <= in_parity;
    end
  end

  // hold a bus word that is not read at once
  assign push = in_accept & ~read_bus;

  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      hold_valid <= '0;
    end else begin
      hold_valid[0] <= hold_valid[1] | (hold_valid[0] & ~read_hold) | push;
      hold_valid[1] <= (hold_valid[1] & (~read_hold | push)) | (hold_valid[0] & ~read_hold & push);
    end
  end

  // Load the entry that the bus word would take whenever it could be free, so in_accept
  // gates only the valid flags.
  always_ff @(posedge clk) begin
    if (!hold_valid[0] || (!hold_valid[1] && read_hold)) begin
      hold_off[0] <= in_off;
      hold_data[0] <= in_data;
    end else if (read_hold) begin
      hold_off[0] <= hold_off[1];
      hold_data[0] <= hold_data[1];
    end
    if (hold_valid[0] && (hold_valid[1] == read_hold)) begin
      hold_off[1] <= in_off;
      hold_data[1] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_start || !reading_out) begin
      hold_late <= '0;
    end else begin
      if (!hold_valid[0] || (!hold_valid[1] && read_hold)) begin
        hold_late[0] <= 1'b1;
      end else if (read_hold) begin
        hold_late[0] <= hold_late[1];
      end
      if (hold_valid[0] && (hold_valid[1] == read_hold)) begin
        hold_late[1] <= 1'b1;
      end
    end
  end

  // record the read
  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= read_hold | (read_bus & in_accept) | read_readout;
    end
    a_readout <= read_readout;
    a_off <= read_off;
    a_data <= read_hold ? hold_data[0] : in_data;
  end

  // compare with the two writes that the read missed
  assign forward_new = b_valid & (b_off == a_off);
  assign forward_old = wb_valid & (wb_off == a_off);

  // Register the bank word, or in its place the newer missed write: the result now leaving
  // B, else the write-back about to be committed. The XOR then needs no select.
  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
    b_readout <= a_readout;
    b_off <= a_off;
    b_operand <= a_readout ? '0 : a_data;
    if (forward_new) begin
      bank_data <= wb_next;
    end else if (forward_old) begin
      bank_data <= wb_data;
    end else begin
      bank_data <= a_off[0] ? bank_rdata[1] : bank_rdata[0];
    end
  end

  // A readout writes zero back. The register also holds zero while no accumulation is
  // in flight, which gives the clear its data.
  assign value = bank_data ^ b_operand;
  assign wb_next = (b_valid & ~b_readout) ? value : '0;

  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      wb_valid <= 1'b0;
      wb_data <= '0;
    end else begin
      wb_valid <= b_valid;
      wb_data <= wb_next;
    end
    wb_off <= b_off;
  end

  // count the readout words read and not yet sent
  assign out_fire = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      readout_words <= '0;
    end else begin
      readout_words <= readout_words + COUNT_W'(read_readout) - COUNT_W'(out_fire);
    end
  end

  // readout buffer with bypass
  assign live_valid = b_valid & b_readout;
  assign buffer_empty = buffer_count == '0;
  assign out_valid = buffer_empty ? live_valid : 1'b1;
  assign out_data = buffer_empty ? value : entry[read_ptr];
  assign buffer_pop = ~buffer_empty & out_ready;
  assign buffer_push = live_valid & ~(buffer_empty & out_ready);

  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      write_ptr <= '0;
      read_ptr <= '0;
      buffer_count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(buffer_push);
      read_ptr <= read_ptr + PTR_W'(buffer_pop);
      buffer_count <= buffer_count + COUNT_W'(buffer_push) - COUNT_W'(buffer_pop);
    end
  end

  // gate each entry's clock
  for (genvar k = 0; k < READOUT_WORDS; k++) begin : g_entry
    logic              gated_clk;
    logic [WORD_W-1:0] data;

    vpf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((buffer_push & (write_ptr == PTR_W'(k))) | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= value;
    end
    assign entry[k] = data;
  end

  // the last word leaves
  assign readout_done = readout_active & readout_issued & out_fire & (readout_words == COUNT_W'(1));

  // The rebuilt readout bus is granted a cycle ahead; the early flag tells the west port
  // that a readout word reaches the bank output register at the next edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      rebuilt_select <= 1'b0;
    end else begin
      rebuilt_select <= rebuilt_grant;
    end
  end

  // drive the bus of the readout's port, zero elsewhere
  assign parity_valid = out_valid & readout_parity;
  assign parity_data = out_data & {WORD_W{readout_active & readout_parity}};
  assign rebuilt_valid = out_valid & rebuilt_select;
  assign rebuilt_data = out_data & {WORD_W{rebuilt_select}};
  assign rebuilt_early = a_valid & a_readout & rebuilt_select;
  assign out_ready = (readout_parity & parity_ready) | (rebuilt_select & rebuilt_ready);

  // no read meets a write in one bank
  bank0_access : assert property (@(posedge clk) disable iff (rst) !(bank_read[0] && bank_write[0]));
  bank1_access : assert property (@(posedge clk) disable iff (rst) !(bank_read[1] && bank_write[1]));

  // the hold buffer never takes a third word
  hold_overflow : assert property (@(posedge clk) disable iff (rst)
    !(hold_valid[1] && !read_hold && push));

  // the readout buffer never takes a fifth word
  buffer_overflow : assert property (@(posedge clk) disable iff (rst)
    !(buffer_push && !buffer_pop && 32'(buffer_count) == READOUT_WORDS));

endmodule
