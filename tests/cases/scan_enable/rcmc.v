// Scan enable case that must fail: u_far takes scan_en behind a 100 kohm line, and u_tied has its enable tied low
module rcmc (clk, pkt_clk, scan_en, test_mode);
  input clk;
  input pkt_clk;
  input scan_en;
  input test_mode;

  wire one;
  wire zero;
  wire far_enable;
  wire near_q;
  wire far_q;
  wire tied_q;

  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_sdfrbpq_1 u_near (.CLK(clk), .D(zero), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(near_q));
  sg13g2_buf_1 u_far_buffer (.A(scan_en), .X(far_enable));
  sg13g2_sdfrbpq_1 u_far (.CLK(pkt_clk), .D(zero), .SCD(zero), .SCE(far_enable), .RESET_B(one), .Q(far_q));
  sg13g2_sdfrbpq_1 u_tied (.CLK(clk), .D(zero), .SCD(zero), .SCE(zero), .RESET_B(one), .Q(tied_q));
  rcmc_lane u_lane0 (.clk(clk), .scan_en(scan_en));
  rcmc_lane u_lane1 (.clk(clk), .scan_en(scan_en));
  rcmc_lane u_lane2 (.clk(clk), .scan_en(scan_en));
  rcmc_lane u_lane3 (.clk(clk), .scan_en(scan_en));
endmodule
