// NOR5 from allowed cells
module eco_NOR5 (A, B, C, D, E, Y);
  input A, B, C, D, E;
  output Y;
  wire sum;
  OR5x1_ASAP7_75t_R u_sum (.A(A), .B(B), .C(C), .D(D), .E(E), .Y(sum));
  INVx1_ASAP7_75t_R u_out (.A(sum), .Y(Y));
endmodule
