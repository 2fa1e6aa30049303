// The kit's latch clock gate as a box, which the top contract proofs turn into flip-flop enables
(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);
endmodule
