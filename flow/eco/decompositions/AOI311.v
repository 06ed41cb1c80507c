// AOI311 from allowed cells
module eco_AOI311 (A1, A2, A3, B, C, Y);
  input A1, A2, A3, B, C;
  output Y;
  wire product;
  AND3x1_ASAP7_75t_R u_product (.A(A1), .B(A2), .C(A3), .Y(product));
  NOR3x1_ASAP7_75t_R u_out (.A(product), .B(B), .C(C), .Y(Y));
endmodule
