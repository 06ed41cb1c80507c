// OAI211 from allowed cells
module eco_OAI211 (A1, A2, B, C, Y);
  input A1, A2, B, C;
  output Y;
  wire product;
  OA211x2_ASAP7_75t_R u_product (.A1(A1), .A2(A2), .B(B), .C(C), .Y(product));
  INVx1_ASAP7_75t_R u_out (.A(product), .Y(Y));
endmodule
