// The kit's clock gate held open, as it is in every cycle of a window in which the FFT's enable is
// asserted. Only the window simulation reads this model.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  assign GCLK = CLK;

endmodule
