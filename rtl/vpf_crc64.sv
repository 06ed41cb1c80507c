// Sector CRC-32, one word a cycle
module vpf_crc64
  import vpf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              word_take,
  input  logic              word_first,
  input  logic              word_last,
  input  logic [CRC_W-1:0]  word_crc,
  input  logic              bus_valid,
  input  logic [WORD_W-1:0] bus_data,

  output logic              crc_error,
  output logic              crc_event
);

  localparam logic [CRC_W-1:0] POLY = 32'hEDB8_8320;

  logic             taken;
  logic             taken_first;
  logic             taken_last;
  logic [CRC_W-1:0] state;
  logic [CRC_W-1:0] expected;
  logic [CRC_W-1:0] state_next;
  logic             mismatch;

  // reflected CRC-32 over 64 bits, bit 0 of byte 0 first
  function automatic logic [CRC_W-1:0] crc_step(input logic [CRC_W-1:0] crc, input logic [WORD_W-1:0] data);
    logic [CRC_W-1:0] next;
    next = crc;
    for (int i = 0; i < WORD_W; i++) begin
      next = (next >> 1) ^ (POLY & {CRC_W{next[0] ^ data[i]}});
    end
    return next;
  endfunction

  // The word is folded in from the bus register in the cycle after it was taken, which
  // keeps the skid select of the input port out of the XOR tree.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= word_take;
    end
    if (word_take) begin
      taken_first <= word_first;
      taken_last <= word_last;
    end
  end

  // a sector starts from all ones
  assign state_next = crc_step(state | {CRC_W{taken_first}}, bus_data);

  // The final XOR is folded into the expected value, which is stored inverted.
  assign mismatch = state_next != expected;

  always_ff @(posedge clk) begin
    if (taken) begin
      state <= state_next;
    end
    if (word_take && word_last) begin
      expected <= ~word_crc;
    end
  end

  // compare after word 511, in time for it to reach W4; a dropped sector has no event
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_error <= 1'b0;
      crc_event <= 1'b0;
    end else begin
      crc_event <= taken & taken_last & bus_valid & mismatch;
      if (taken && taken_last) begin
        crc_error <= mismatch;
      end
    end
  end

endmodule
