// HA from allowed cells
module eco_HA (A, B, CON, SN);
  input A, B;
  output CON, SN;
  NAND2x1_ASAP7_75t_R u_carry (.A(A), .B(B), .Y(CON));
  XNOR2x2_ASAP7_75t_R u_sum (.A(A), .B(B), .Y(SN));
endmodule
