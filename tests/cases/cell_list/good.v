module vertex_selector (clk_core, trk_valid, dec_valid);
  input clk_core;
  input trk_valid;
  output dec_valid;
  wire _001_;
  wire _002_;

  DFFHQNx1_ASAP7_75t_R \u_lane_0/valid_q_reg  (.CLK(clk_core), .D(trk_valid), .QN(_001_));
  INVx2_ASAP7_75t_L _101_ (.A(_001_), .Y(_002_));
  BUFx4f_ASAP7_75t_R _102_ (.A(_002_), .Y(dec_valid));
  TIELOx1_ASAP7_75t_R _103_ ();
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
