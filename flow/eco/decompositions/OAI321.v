// OAI321 from allowed cells
module eco_OAI321 (A1, A2, A3, B1, B2, C, Y);
  input A1, A2, A3, B1, B2, C;
  output Y;
  wire product;
  OA31x2_ASAP7_75t_R u_product (.A1(A1), .A2(A2), .A3(A3), .B1(C), .Y(product));
  OAI21x1_ASAP7_75t_R u_out (.A1(B1), .A2(B2), .B(product), .Y(Y));
endmodule
