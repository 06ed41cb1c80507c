// OAI31 from allowed cells
module eco_OAI31 (A1, A2, A3, B, Y);
  input A1, A2, A3, B;
  output Y;
  wire sum;
  OR3x1_ASAP7_75t_R u_sum (.A(A1), .B(A2), .C(A3), .Y(sum));
  NAND2x1_ASAP7_75t_R u_out (.A(sum), .B(B), .Y(Y));
endmodule
