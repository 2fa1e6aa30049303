// Lane of the scan enable case: one scan flip-flop on the lane's scan_en
module rcmc_lane (clk, scan_en);
  input clk;
  input scan_en;

  wire one;
  wire zero;
  wire lane_q;

  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_sdfrbpq_1 u_reg (.CLK(clk), .D(zero), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(lane_q));
endmodule
