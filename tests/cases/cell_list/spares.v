module vertex_selector (clk_core, trk_valid, dec_valid);
  input clk_core;
  input trk_valid;
  output dec_valid;
  wire _001_;
  wire spare_7_low;

  DFFHQNx1_ASAP7_75t_R \u_lane_0/valid_q_reg  (.CLK(clk_core), .D(trk_valid), .QN(_001_));
  INVx2_ASAP7_75t_L _101_ (.A(_001_), .Y(dec_valid));
  AO22x1_ASAP7_75t_R spare_7_and_or (.A1(spare_7_low),
    .A2(spare_7_low),
    .B1(spare_7_low),
    .B2(spare_7_low));
  BUFx2_ASAP7_75t_R spare_7_buffer (.A(spare_7_low));
  DFFHQNx1_ASAP7_75t_R spare_7_flop (.CLK(spare_7_low),
    .D(spare_7_low));
  INVx1_ASAP7_75t_R spare_7_inverter (.A(spare_7_low));
  NAND2x1_ASAP7_75t_R spare_7_nand (.A(spare_7_low),
    .B(spare_7_low));
  NOR2x1_ASAP7_75t_R spare_7_nor (.A(spare_7_low),
    .B(spare_7_low));
  TIELOx1_ASAP7_75t_R spare_7_tie (.L(spare_7_low));
  XOR2x1_ASAP7_75t_R spare_7_xor (.A(spare_7_low),
    .B(spare_7_low));
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
