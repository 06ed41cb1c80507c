// AOI321 from allowed cells
module eco_AOI321 (A1, A2, A3, B1, B2, C, Y);
  input A1, A2, A3, B1, B2, C;
  output Y;
  wire sum;
  AO32x1_ASAP7_75t_R u_sum (.A1(A1), .A2(A2), .A3(A3), .B1(B1), .B2(B2), .Y(sum));
  NOR2x1_ASAP7_75t_R u_out (.A(sum), .B(C), .Y(Y));
endmodule
