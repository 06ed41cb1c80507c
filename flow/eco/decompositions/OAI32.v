// OAI32 from allowed cells
module eco_OAI32 (A1, A2, A3, B1, B2, Y);
  input A1, A2, A3, B1, B2;
  output Y;
  wire sum;
  OR3x1_ASAP7_75t_R u_sum (.A(A1), .B(A2), .C(A3), .Y(sum));
  OAI21x1_ASAP7_75t_R u_out (.A1(B1), .A2(B2), .B(sum), .Y(Y));
endmodule
