// NAND5 from allowed cells
module eco_NAND5 (A, B, C, D, E, Y);
  input A, B, C, D, E;
  output Y;
  wire product;
  AND5x1_ASAP7_75t_R u_product (.A(A), .B(B), .C(C), .D(D), .E(E), .Y(product));
  INVx1_ASAP7_75t_R u_out (.A(product), .Y(Y));
endmodule
