// A level with 4 SLVT cells of 12 (33.3%), over the 32% limit
module lzd_lane (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp33_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_SL g4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L g5 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_L g6 (.A(n5), .Y(y));
 TIELOx1_ASAP7_75t_R g7 ();
 TIELOx1_ASAP7_75t_R g8 ();
 TIELOx1_ASAP7_75t_R g9 ();
 TIELOx1_ASAP7_75t_R g10 ();
 TIELOx1_ASAP7_75t_R g11 ();
 TIELOx1_ASAP7_75t_R g12 ();
 fakeram_256x64 bank ();
endmodule
