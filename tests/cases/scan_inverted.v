// Scan check test netlist: chain 0 passes a single inverter
module scan_case (clk, rst_n, pkt_clk, pkt_rst_n, scan_en, test_mode, data, scan_in, scan_out, result);
  input clk;
  input rst_n;
  input pkt_clk;
  input pkt_rst_n;
  input scan_en;
  input test_mode;
  input data;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output result;

  wire enable;
  wire gated_clk;
  wire gate_off;
  wire link_0a, link_0b;
  wire q_00, q_01, q_02, q_10, q_11, q_20, q_21, q_22, q_23;
  wire d_00;

  // Scan enable tree
  sg13g2_buf_2 enable_buffer (.A(scan_en), .X(enable));

  // Chain 0 on clk, through a buffer and one inverter, with functional logic on its nets
  sg13g2_buf_1 in_buffer_0 (.A(scan_in[0]), .X(link_0a));
  sg13g2_nand2_1 logic_00 (.A(data), .B(q_01), .Y(d_00));
  sg13g2_sdfrbpq_1 flop_00 (.CLK(clk), .RESET_B(rst_n), .D(d_00), .SCD(link_0a), .SCE(enable), .Q(q_00));
  sg13g2_inv_1 invert_0a (.A(q_00), .Y(link_0b));
  sg13g2_sdfrbpq_1 flop_01 (.CLK(clk), .RESET_B(rst_n), .D(q_00), .SCD(link_0b), .SCE(enable), .Q(q_01));
  sg13g2_sdfrbpq_1 flop_02 (.CLK(clk), .RESET_B(rst_n), .D(q_01), .SCD(q_01), .SCE(enable), .Q(q_02));
  sg13g2_buf_1 out_buffer_0 (.A(q_02), .X(scan_out[0]));
  sg13g2_buf_1 result_buffer (.A(q_02), .X(result));

  // Chain 1 on a gated clock that only the gate's scan enable opens in shift
  sg13g2_tielo gate_tie (.L_LO(gate_off));
  sg13g2_slgcp_1 clock_gate (.CLK(clk), .GATE(gate_off), .SCE(enable), .GCLK(gated_clk));
  sg13g2_sdfrbpq_1 flop_10 (.CLK(gated_clk), .RESET_B(rst_n), .D(data), .SCD(scan_in[1]), .SCE(enable), .Q(q_10));
  sg13g2_sdfrbpq_1 flop_11 (.CLK(gated_clk), .RESET_B(rst_n), .D(q_10), .SCD(q_10), .SCE(enable), .Q(q_11));
  sg13g2_buf_1 out_buffer_1 (.A(q_11), .X(scan_out[1]));

  // Chain 2 on pkt_clk
  sg13g2_sdfrbpq_1 flop_20 (.CLK(pkt_clk), .RESET_B(pkt_rst_n), .D(data), .SCD(scan_in[2]), .SCE(enable), .Q(q_20));
  sg13g2_sdfrbpq_1 flop_21 (.CLK(pkt_clk), .RESET_B(pkt_rst_n), .D(q_20), .SCD(q_20), .SCE(enable), .Q(q_21));
  sg13g2_sdfrbpq_1 flop_22 (.CLK(pkt_clk), .RESET_B(pkt_rst_n), .D(q_21), .SCD(q_21), .SCE(enable), .Q(q_22));
  sg13g2_sdfrbpq_1 flop_23 (.CLK(pkt_clk), .RESET_B(pkt_rst_n), .D(q_22), .SCD(q_22), .SCE(enable), .Q(q_23));
  sg13g2_buf_1 out_buffer_2 (.A(q_23), .X(scan_out[2]));
endmodule
