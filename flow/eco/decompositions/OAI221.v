// OAI221 from allowed cells
module eco_OAI221 (A1, A2, B1, B2, C, Y);
  input A1, A2, B1, B2, C;
  output Y;
  wire product;
  OA22x2_ASAP7_75t_R u_product (.A1(A1), .A2(A2), .B1(B1), .B2(B2), .Y(product));
  NAND2x1_ASAP7_75t_R u_out (.A(product), .B(C), .Y(Y));
endmodule
