// NAND4 from allowed cells
module eco_NAND4 (A, B, C, D, Y);
  input A, B, C, D;
  output Y;
  wire product;
  AND4x1_ASAP7_75t_R u_product (.A(A), .B(B), .C(C), .D(D), .Y(product));
  INVx1_ASAP7_75t_R u_out (.A(product), .Y(Y));
endmodule
