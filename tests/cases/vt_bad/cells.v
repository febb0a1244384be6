// ---------------------------------------------------------------------------
// cells.v  Small netlist with 35% SLVT among its logic cells
// ---------------------------------------------------------------------------

module vt_bad (
  input  clk,
  input  a,
  input  b,
  input  c,
  output y,
  output z
);

  wire n1, n2, n3, n4, n5, n6, n7, n8, n9, n10, n11, n12, n13, n14, n15, n16;
  wire one, zero;

  // SLVT, 7 cells
  NAND2xp5_ASAP7_75t_SL u_nand_fast  (.A(a),   .B(b),   .Y(n1));
  NOR2xp33_ASAP7_75t_SL u_nor_fast   (.A(n1),  .B(c),   .Y(n2));
  XOR2xp5_ASAP7_75t_SL  u_xor_fast   (.A(n2),  .B(a),   .Y(n3));
  INVx1_ASAP7_75t_SL    u_inv_fast   (.A(n3),             .Y(n4));
  BUFx2_ASAP7_75t_SL    u_buf_fast   (.A(n4),             .Y(n5));
  AND2x2_ASAP7_75t_SL   u_and_fast   (.A(n5),  .B(b),   .Y(n6));
  OR2x2_ASAP7_75t_SL    u_or_fast    (.A(n6),  .B(c),   .Y(n7));

  // LVT, 8 cells
  DFFHQNx1_ASAP7_75t_L  u_flop0      (.CLK(clk), .D(n7),  .QN(n8));
  DFFHQNx1_ASAP7_75t_L  u_flop1      (.CLK(clk), .D(n8),  .QN(n9));
  INVx1_ASAP7_75t_L     u_inv0       (.A(n9),             .Y(n10));
  INVx1_ASAP7_75t_L     u_inv1       (.A(n10),            .Y(n11));
  BUFx2_ASAP7_75t_L     u_buf        (.A(n11),            .Y(n12));
  NAND2xp5_ASAP7_75t_L  u_nand       (.A(n12), .B(one), .Y(n13));
  NOR2xp33_ASAP7_75t_L  u_nor        (.A(n13), .B(zero), .Y(n14));
  XOR2xp5_ASAP7_75t_L   u_xor        (.A(n14), .B(a),   .Y(y));

  // RVT, 5 cells
  INVx1_ASAP7_75t_R     u_inv_slow   (.A(n14),            .Y(n15));
  BUFx2_ASAP7_75t_R     u_buf_slow   (.A(n15),            .Y(n16));
  NAND2xp5_ASAP7_75t_R  u_nand_slow  (.A(n16), .B(b),   .Y());
  AND2x2_ASAP7_75t_R    u_and_slow   (.A(n16), .B(c),   .Y());
  SDFHx1_ASAP7_75t_R    u_scan_flop  (.CLK(clk), .D(n16), .SE(zero), .SI(n9), .QN(z));

  // Ignored: ties, taps, fill, decap and a macro
  TIEHIx1_ASAP7_75t_L   u_tie_high   (.H(one));
  TIELOx1_ASAP7_75t_L   u_tie_low    (.L(zero));
  TAPCELL_ASAP7_75t_L   u_tap0       ();
  TAPCELL_ASAP7_75t_L   u_tap1       ();
  TAPCELL_ASAP7_75t_L   u_tap2       ();
  TAPCELL_ASAP7_75t_L   u_tap3       ();
  FILLER_ASAP7_75t_L    u_fill0      ();
  FILLER_ASAP7_75t_L    u_fill1      ();
  FILLER_ASAP7_75t_L    u_fill2      ();
  DECAPx1_ASAP7_75t_L   u_decap0     ();
  DECAPx1_ASAP7_75t_L   u_decap1     ();
  fakeregfile_128x64    u_ram        ();

endmodule
