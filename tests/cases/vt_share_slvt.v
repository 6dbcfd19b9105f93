// deliberate test bug
// Four of the seven logic cells are SLVT (57%), with a tap and a decap that
// must not be counted. The part is instantiated twice.

module vt_part (input a, output y);
  wire n;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n));
  INVx1_ASAP7_75t_SL u_second (.A(n), .Y(y));
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y());
endmodule

module vt_top (input a, output y);
  wire n;
  vt_part u_part0 (.a(a), .y(n));
  vt_part u_part1 (.a(n), .y(y));
  TIELOx1_ASAP7_75t_L u_tie (.L());
  TAPCELL_ASAP7_75t_R u_tap ();
  DECAPx10_ASAP7_75t_R u_decap ();
endmodule
