// Vt mix check input with one SLVT cell

module vt_mix_bad (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire y
);
  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L u_and (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
