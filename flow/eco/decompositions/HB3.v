// HB3 hold delay from allowed buffers
module eco_HB3 (A, Y);
  input A;
  output Y;
  wire stage1, stage2;
  BUFx2_ASAP7_75t_R u_stage1 (.A(A), .Y(stage1));
  BUFx2_ASAP7_75t_R u_stage2 (.A(stage1), .Y(stage2));
  BUFx2_ASAP7_75t_R u_stage3 (.A(stage2), .Y(Y));
endmodule
