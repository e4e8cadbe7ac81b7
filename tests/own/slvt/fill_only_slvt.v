// 3 SLVT cells of 12 (25%), with SLVT fill and taps that would take the share to 59%
module lzd_lane (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 NAND2xp33_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L g4 (.A(n3), .Y(y));
 TIELOx1_ASAP7_75t_R g5 ();
 TIELOx1_ASAP7_75t_R g6 ();
 TIELOx1_ASAP7_75t_R g7 ();
 TIELOx1_ASAP7_75t_R g8 ();
 TIELOx1_ASAP7_75t_R g9 ();
 TIELOx1_ASAP7_75t_R g10 ();
 TIELOx1_ASAP7_75t_R g11 ();
 TIELOx1_ASAP7_75t_R g12 ();
 FILLER_ASAP7_75t_SL fill1 ();
 FILLER_ASAP7_75t_SL fill2 ();
 FILLER_ASAP7_75t_SL fill3 ();
 FILLER_ASAP7_75t_SL fill4 ();
 FILLERxp5_ASAP7_75t_SL fill5 ();
 FILLERxp5_ASAP7_75t_SL fill6 ();
 FILLERxp5_ASAP7_75t_SL fill7 ();
 FILLERxp5_ASAP7_75t_SL fill8 ();
 TAPCELL_ASAP7_75t_SL tap1 ();
 TAPCELL_ASAP7_75t_SL tap2 ();
endmodule
