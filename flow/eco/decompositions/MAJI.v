// MAJI from allowed cells
module eco_MAJI (A, B, C, Y);
  input A, B, C;
  output Y;
  wire majority;
  MAJx2_ASAP7_75t_R u_majority (.A(A), .B(B), .C(C), .Y(majority));
  INVx1_ASAP7_75t_R u_out (.A(majority), .Y(Y));
endmodule
