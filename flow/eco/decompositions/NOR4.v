// NOR4 from allowed cells
module eco_NOR4 (A, B, C, D, Y);
  input A, B, C, D;
  output Y;
  wire sum;
  OR4x1_ASAP7_75t_R u_sum (.A(A), .B(B), .C(C), .D(D), .Y(sum));
  INVx1_ASAP7_75t_R u_out (.A(sum), .Y(Y));
endmodule
