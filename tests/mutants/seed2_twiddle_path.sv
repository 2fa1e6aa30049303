// The twiddle multiplier of FFT stage 1 (blocks of 64 points), alone
module seed2_twiddle_path
  import rcmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic [7:0]                  lookup_position,
  input  logic [7:0]                  in_position,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic [7:0]                  out_position,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  lane_fft_twiddle #(
    .SIZE (64)
  ) u_twiddle (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .lookup_position (lookup_position),
    .in_position     (in_position),
    .in_re           (in_re),
    .in_im           (in_im),
    .out_position    (out_position),
    .out_re          (out_re),
    .out_im          (out_im)
  );

  clock_toggles u_core_clock (
    .clock (clk)
  );

endmodule
