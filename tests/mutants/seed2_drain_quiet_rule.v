// The rule that seed2_reset_rules assumes of drain_valid, here asserted: no drain request before the
// sixth clk edge after a core reset, counted as there
module seed2_drain_quiet_rule (
  input clk,
  input core_rst_n,
  input drain_valid
);

  reg       last_clk = 1'b0;
  reg [2:0] clk_edges = 3'd7;

  always @($global_clock) begin
    last_clk <= clk;
    if (!core_rst_n) begin
      clk_edges <= 3'd0;
    end else if (clk && !last_clk && clk_edges != 3'd7) begin
      clk_edges <= clk_edges + 3'd1;
    end
  end

  always @* begin
    if (clk_edges < 3'd6) assert (!drain_valid);
  end

endmodule
