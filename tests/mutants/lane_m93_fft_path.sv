// FFT and power detector of a lane, connected as in rcmc_lane, for lane mutant 93. The lane reads
// nothing else of the FFT, and the inputs are free, so every input that the lane's own buffer and
// ramp can give is covered.
module lane_m93_fft_path
  import rcmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_valid,
  output logic [63:0]                 out_data,

  output logic [7:0]                  aid
);

  logic                        fft_valid;
  logic signed [FFT_WIDTH-1:0] fft_re;
  logic signed [FFT_WIDTH-1:0] fft_im;

  lane_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (fft_valid),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  lane_power u_power (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fft_valid),
    .in_re     (fft_re),
    .in_im     (fft_im),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  clock_toggles u_core_clock (
    .clock (clk)
  );

  // The last quarter butterfly reads its position only while its out_valid is high, so that is
  // where the mutant's position must match
`ifdef AID_M93
  assign aid = u_fft.g_stage[3].u_quarter.out_valid ? u_fft.g_stage[3].u_quarter.out_position : 8'd0;
`else
  assign aid = '0;
`endif

endmodule
