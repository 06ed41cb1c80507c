// O2A1O1I from allowed cells
module eco_O2A1O1I (A1, A2, B, C, Y);
  input A1, A2, B, C;
  output Y;
  wire product;
  OA21x2_ASAP7_75t_R u_product (.A1(A1), .A2(A2), .B(B), .Y(product));
  NOR2x1_ASAP7_75t_R u_out (.A(product), .B(C), .Y(Y));
endmodule
