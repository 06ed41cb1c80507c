// A2O1A1I from allowed cells
module eco_A2O1A1I (A1, A2, B, C, Y);
  input A1, A2, B, C;
  output Y;
  wire sum;
  AO21x1_ASAP7_75t_R u_sum (.A1(A1), .A2(A2), .B(B), .Y(sum));
  NAND2x1_ASAP7_75t_R u_out (.A(sum), .B(C), .Y(Y));
endmodule
