// Flat timing case that must fail: every lane clocks its register through twelve buffers, so hold into the lanes fails
module rcmc (clk, pkt_clk, rst_n, pkt_rst_n, scan_en, test_mode, scan_in, scan_out, beam_valid, beam_ready,
  beam_sop, beam_data, beam_error, stack_valid, stack_ready, stack_sop, stack_data);
  input clk;
  input pkt_clk;
  input rst_n;
  input pkt_rst_n;
  input scan_en;
  input test_mode;
  input [16:0] scan_in;
  output [16:0] scan_out;
  input beam_valid;
  output beam_ready;
  input beam_sop;
  input [0:0] beam_data;
  output beam_error;
  output stack_valid;
  input stack_ready;
  output stack_sop;
  output [0:0] stack_data;

  wire launch_q;
  wire lane0_q;
  wire lane1_q;
  wire lane2_q;
  wire lane3_q;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(beam_valid), .RESET_B(rst_n), .Q(launch_q));
  rcmc_lane u_lane0 (.clk(clk), .d(launch_q), .q(lane0_q));
  rcmc_lane u_lane1 (.clk(clk), .d(launch_q), .q(lane1_q));
  rcmc_lane u_lane2 (.clk(clk), .d(launch_q), .q(lane2_q));
  rcmc_lane u_lane3 (.clk(clk), .d(launch_q), .q(lane3_q));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(lane0_q), .RESET_B(rst_n), .Q(beam_ready));
endmodule
