// A2O1A1O1I from allowed cells
module eco_A2O1A1O1I (A1, A2, B, C, D, Y);
  input A1, A2, B, C, D;
  output Y;
  wire sum;
  AO21x1_ASAP7_75t_R u_sum (.A1(A1), .A2(A2), .B(B), .Y(sum));
  AOI21x1_ASAP7_75t_R u_out (.A1(sum), .A2(C), .B(D), .Y(Y));
endmodule
