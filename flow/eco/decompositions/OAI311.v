// OAI311 from allowed cells
module eco_OAI311 (A1, A2, A3, B1, C1, Y);
  input A1, A2, A3, B1, C1;
  output Y;
  wire sum;
  OR3x1_ASAP7_75t_R u_sum (.A(A1), .B(A2), .C(A3), .Y(sum));
  NAND3x1_ASAP7_75t_R u_out (.A(sum), .B(B1), .C(C1), .Y(Y));
endmodule
