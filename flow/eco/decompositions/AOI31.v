// AOI31 from allowed cells
module eco_AOI31 (A1, A2, A3, B, Y);
  input A1, A2, A3, B;
  output Y;
  wire product;
  AND3x1_ASAP7_75t_R u_product (.A(A1), .B(A2), .C(A3), .Y(product));
  NOR2x1_ASAP7_75t_R u_out (.A(product), .B(B), .Y(Y));
endmodule
