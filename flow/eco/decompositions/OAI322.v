// OAI322 from allowed cells
module eco_OAI322 (A1, A2, A3, B1, B2, C1, C2, Y);
  input A1, A2, A3, B1, B2, C1, C2;
  output Y;
  wire sum, product;
  OR3x1_ASAP7_75t_R u_sum (.A(A1), .B(A2), .C(A3), .Y(sum));
  OA22x2_ASAP7_75t_R u_product (.A1(B1), .A2(B2), .B1(C1), .B2(C2), .Y(product));
  NAND2x1_ASAP7_75t_R u_out (.A(sum), .B(product), .Y(Y));
endmodule
