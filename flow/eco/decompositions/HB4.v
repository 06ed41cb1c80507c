// HB4 hold delay from allowed buffers
module eco_HB4 (A, Y);
  input A;
  output Y;
  wire stage1, stage2, stage3;
  BUFx2_ASAP7_75t_R u_stage1 (.A(A), .Y(stage1));
  BUFx2_ASAP7_75t_R u_stage2 (.A(stage1), .Y(stage2));
  BUFx2_ASAP7_75t_R u_stage3 (.A(stage2), .Y(stage3));
  BUFx2_ASAP7_75t_R u_stage4 (.A(stage3), .Y(Y));
endmodule
