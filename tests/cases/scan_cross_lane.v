// Stitched test netlist for the lane column crossings: a core chain through a lane, and a chain on pkt_clk
module scan_column (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;

  wire q_0;

  sg13g2_sdfrbpq_1 flop_0 (.CLK(clk), .RESET_B(rst_n), .D(scan_out), .SCD(scan_in), .SCE(scan_en), .Q(q_0));
  sg13g2_sdfrbpq_1 flop_1 (.CLK(clk), .RESET_B(rst_n), .D(q_0), .SCD(q_0), .SCE(scan_en), .Q(scan_out));
endmodule

module scan_lane_case (clk, rst_n, pkt_clk, pkt_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input pkt_clk;
  input pkt_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire q_west, q_lane, q_return, q_east, q_pkt_0, q_pkt_1;

  // Chain 0 on clk, through the lane
  sg13g2_sdfrbpq_1 flop_west (.CLK(clk), .RESET_B(rst_n), .D(q_east), .SCD(scan_in[0]), .SCE(scan_en), .Q(q_west));
  scan_column u_lane0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(q_west), .scan_out(q_lane));
  sg13g2_sdfrbpq_1 flop_return (.CLK(clk), .RESET_B(rst_n), .D(q_lane), .SCD(q_lane), .SCE(scan_en), .Q(q_return));
  sg13g2_sdfrbpq_1 flop_east (.CLK(clk), .RESET_B(rst_n), .D(q_return), .SCD(q_return), .SCE(scan_en), .Q(q_east));
  sg13g2_buf_1 out_buffer_0 (.A(q_east), .X(scan_out[0]));

  // Chain 1 on pkt_clk
  sg13g2_sdfrbpq_1 flop_pkt_0 (.CLK(pkt_clk), .RESET_B(pkt_rst_n), .D(q_pkt_1), .SCD(scan_in[1]), .SCE(scan_en), .Q(q_pkt_0));
  sg13g2_sdfrbpq_1 flop_pkt_1 (.CLK(pkt_clk), .RESET_B(pkt_rst_n), .D(q_pkt_0), .SCD(q_pkt_0), .SCE(scan_en), .Q(q_pkt_1));
  sg13g2_buf_1 out_buffer_1 (.A(q_pkt_1), .X(scan_out[1]));
endmodule
