// AOI331 from allowed cells
module eco_AOI331 (A1, A2, A3, B1, B2, B3, C1, Y);
  input A1, A2, A3, B1, B2, B3, C1;
  output Y;
  wire sum;
  AO331x1_ASAP7_75t_R u_sum (.A1(A1), .A2(A2), .A3(A3), .B1(B1), .B2(B2), .B3(B3), .C(C1), .Y(sum));
  INVx1_ASAP7_75t_R u_out (.A(sum), .Y(Y));
endmodule
