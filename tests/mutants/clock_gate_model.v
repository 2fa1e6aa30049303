// The kit's latch clock gate as the proofs read it: the latch is open while CLK is low
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  reg open;

  always @* begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
