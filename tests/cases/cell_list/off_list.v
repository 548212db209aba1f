// the submodule is instantiated twice, so its off-list cell counts twice
module hold_pair (a, y);
  input a;
  output y;
  wire _001_;

  AOI31xp33_ASAP7_75t_R _201_ (.A1(a), .A2(a), .A3(a), .B(a), .Y(_001_));
  INVx1_ASAP7_75t_R _202_ (.A(_001_), .Y(y));
endmodule

module vertex_selector (clk_core, trk_valid, dec_valid);
  input clk_core;
  input trk_valid;
  output dec_valid;
  wire _001_;
  wire _002_;
  wire _003_;

  DFFHQNx1_ASAP7_75t_R \u_lane_0/valid_q_reg  (.CLK(clk_core), .D(trk_valid), .QN(_001_));
  hold_pair u_hold_0 (.a(_001_), .y(_002_));
  hold_pair u_hold_1 (.a(_002_), .y(_003_));
  BUFx4f_ASAP7_75t_R _102_ (.A(_003_), .Y(dec_valid));
endmodule
