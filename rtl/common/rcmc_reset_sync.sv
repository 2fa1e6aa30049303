// Reset synchronizer: asserts at once, releases on the second clock edge
module rcmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the output follows the reset port, so that shifting a chain
  // through these flops cannot reset anything. An AND-OR rather than a mux keeps
  // the reset net free of glitches: stage2 is low whenever rst_n is low.
  assign sync_rst_n = stage2 | (test_mode & rst_n);

endmodule
