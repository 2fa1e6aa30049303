// Cell audit case that must pass: drive-16 and drive-8 cells on clock nets only
module audit_case (clk, select, data, gated_enable, out);
  input clk;
  input [1:0] select;
  input [3:0] data;
  input gated_enable;
  output out;
  wire clock_root;
  wire clock_gated;
  wire chosen;
  wire strong;
  wire state;

  sg13g2_buf_16 clock_buffer (.A(clk), .X(clock_root));
  sg13g2_slgcp_1 clock_gate (.CLK(clock_root), .GATE(gated_enable), .SCE(1'b0), .GCLK(clock_gated));
  sg13g2_mux2_1 choice (.A0(data[0]), .A1(data[1]), .S(select[0]), .X(chosen));
  sg13g2_buf_4 data_buffer (.A(chosen), .X(strong));
  sg13g2_dfrbpq_1 register (.CLK(clock_gated), .D(strong), .RESET_B(1'b1), .Q(state));
  sg13g2_inv_8 clock_inverter (.A(clock_gated), .Y());
  assign out = state;
endmodule
