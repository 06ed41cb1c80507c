// Cell models for the engine proofs

// Bank with a free read word. No control signal of vpf_parity_rmw reads a bank word, so
// the proofs hold for any word; the proof script turns the undriven word into a free input.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] any_word;

  assign rd_out = any_word;

endmodule

// Clock gate that passes every edge. The gated registers hold readout words, which reach
// only the data outputs.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
