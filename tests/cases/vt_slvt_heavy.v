// Bad input for the threshold-voltage check: three SLVT cells of five, beside fill and tap cells
module vt_slvt_heavy (a, b, y);
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;

  NAND2xp33_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L g4 (.A(n3), .Y(y));
  TIELOx1_ASAP7_75t_R g5 ();
  FILLER_ASAP7_75t_R fill1 ();
  DECAPx2_ASAP7_75t_L fill2 ();
  TAPCELL_ASAP7_75t_L tap ();
endmodule
