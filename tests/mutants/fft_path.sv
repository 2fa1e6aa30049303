// FFT and power detector of a lane, connected as in rcmc_lane. Under CONTRACT the FFT's frames
// are unbroken, as the beam buffer sends them.
module fft_path
  import rcmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_valid,
  output logic [63:0]                 out_data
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

`ifdef CONTRACT
  fft_rules u_rules (
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .input_valid    (u_fft.input_valid),
    .input_position (u_fft.input_position)
  );
`endif

endmodule
