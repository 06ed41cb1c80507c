// Reset synchronizer
module vpf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // scan holds the reset inactive
  assign rst_sync_n = stage2_n | test_mode;
  assign rst = ~rst_sync_n;

endmodule
