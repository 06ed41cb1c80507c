// HB2 hold delay from allowed buffers
module eco_HB2 (A, Y);
  input A;
  output Y;
  wire stage1;
  BUFx2_ASAP7_75t_R u_stage1 (.A(A), .Y(stage1));
  BUFx2_ASAP7_75t_R u_stage2 (.A(stage1), .Y(Y));
endmodule
