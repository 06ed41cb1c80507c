// OAI33 from allowed cells
module eco_OAI33 (A1, A2, A3, B1, B2, B3, Y);
  input A1, A2, A3, B1, B2, B3;
  output Y;
  wire product;
  OA33x2_ASAP7_75t_R u_product (.A1(A1), .A2(A2), .A3(A3), .B1(B1), .B2(B2), .B3(B3), .Y(product));
  INVx1_ASAP7_75t_R u_out (.A(product), .Y(Y));
endmodule
