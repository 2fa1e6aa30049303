// FFT and power detector of a lane, run from reset through two frames GAP cycles apart. Data
// inputs are known from the first frame on, and unknown while reset is applied, so that every
// data register and SRAM word starts the window unknown.
module fft_window
  import rcmc_pkg::*;
#(
  parameter int GAP = 0
) (
  input  logic                        clk,
  input  logic signed [FFT_WIDTH-1:0] unknown_re,
  input  logic signed [FFT_WIDTH-1:0] unknown_im,
  output logic                        out_valid,
  output logic [63:0]                 out_data
);

  // Stimulus
  logic [11:0] cycle = 12'd0;
  logic [23:0] lfsr = 24'h5a5a5a;
  logic        rst_n;
  logic        in_valid;
  logic signed [FFT_WIDTH-1:0] in_re;
  logic signed [FFT_WIDTH-1:0] in_im;

  always_ff @(posedge clk) begin
    if (cycle != 12'hfff) begin
      cycle <= cycle + 12'd1;
    end
    lfsr <= {lfsr[22:0], lfsr[23] ^ lfsr[22] ^ lfsr[21] ^ lfsr[16]};
  end

  assign rst_n = cycle >= 12'd2;
  assign in_valid = (cycle >= 12'd2 && cycle < 12'd258) || (cycle >= 12'(258 + GAP) && cycle < 12'(514 + GAP));
  assign in_re = rst_n ? lfsr[23:12] : unknown_re;
  assign in_im = rst_n ? lfsr[11:0] : unknown_im;

  // Lane data path
  logic fft_valid;
  logic signed [FFT_WIDTH-1:0] fft_re;
  logic signed [FFT_WIDTH-1:0] fft_im;

  lane_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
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

endmodule
