// Rotation tables
module vpf_rot_table
  import vpf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // register port, word 2k+w is ROT k, w
  input  logic [2*N_CHAN-1:0] write_word,
  input  logic [3:0]          write_strb,
  input  logic [31:0]         write_data,
  input  logic [3:0]          read_index,
  output logic [31:0]         read_data,

  // parity slot lookup
  input  logic [CHAN_W-1:0]   lookup_chan,
  input  logic [3:0]          lookup_page,
  output logic [SLOT_W-1:0]   lookup_slot
);

  localparam int N_WORD = 2 * N_CHAN;

  logic [31:0] table_word [N_WORD];

  // one clock gate per byte, two entries
  for (genvar w = 0; w < N_WORD; w++) begin : g_word
    for (genvar b = 0; b < 4; b++) begin : g_byte
      localparam logic [7:0] RESET_PAIR = {4'(8 * (w % 2) + 2 * b + 1), 4'(8 * (w % 2) + 2 * b)};

      logic       pair_clk;
      logic [7:0] entry_pair;

      vpf_clock_gate u_gate (
        .clk         (clk),
        .enable      ((write_word[w] & write_strb[b]) | rst),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      // reset: the entry of page i is i
      always_ff @(posedge pair_clk) begin
        if (rst) begin
          entry_pair <= RESET_PAIR;
        end else begin
          entry_pair <= write_data[8*b +: 8];
        end
      end

      assign table_word[w][8*b +: 8] = entry_pair;
    end
  end

  // register read
  assign read_data = table_word[read_index];

  // parity slot of channel, page[3:0]
  assign lookup_slot = table_word[{lookup_chan, lookup_page[3]}][SLOT_W*lookup_page[2:0] +: SLOT_W];

endmodule
