// Twiddle multiplier after the second butterfly of a stage with blocks of SIZE points.
// The twiddle of each position is a constant, so the table is built at elaboration as one
// word per position and looked up from the butterfly's next position, which puts the twiddle
// in its register in the same cycle as the data it belongs to.
module lane_fft_twiddle
  import rcmc_pkg::*;
  import rcmc_sine_pkg::*;
#(
  parameter int SIZE = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic [7:0] lookup_position,
  input  logic [7:0] in_position,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic [7:0] out_position,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int INDEX_BITS = $clog2(SIZE);

  // Twiddle table
  // Quarters 0 to 3 of a block take the exponents 0, 2n, n and 3n, because they carry the bins
  // of residue 0, 2, 1 and 3.
  function automatic logic [24*SIZE-1:0] twiddle_table();
    logic [24*SIZE-1:0] table_bits;
    for (int position = 0; position < SIZE; position++) begin
      int quarter;
      int n;
      int exponent;
      int angle;
      quarter = position / (SIZE / 4);
      n = position % (SIZE / 4);
      exponent = n * ((quarter >> 1) + 2 * (quarter & 1));
      angle = exponent * 1024 / SIZE;
      table_bits[24*position +: 24] = {COS_TABLE[angle], SIN_TABLE[angle]};
    end
    return table_bits;
  endfunction

  localparam logic [24*SIZE-1:0] TWIDDLES = twiddle_table();

  // Data clock
  logic data_clk;

  rcmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Twiddle register
  logic [INDEX_BITS-1:0] index;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign index = lookup_position[INDEX_BITS-1:0];

  always_ff @(posedge data_clk) begin
    cosine <= TWIDDLES[24*index+12 +: 12];
    sine <= TWIDDLES[24*index +: 12];
  end

  // Complex multiply by COS - j*SIN
  logic signed [FFT_WIDTH+11:0] real_cosine;
  logic signed [FFT_WIDTH+11:0] imag_sine;
  logic signed [FFT_WIDTH+11:0] imag_cosine;
  logic signed [FFT_WIDTH+11:0] real_sine;
  logic signed [FFT_WIDTH+12:0] real_sum;
  logic signed [FFT_WIDTH+12:0] imag_sum;

  assign real_cosine = in_re * cosine;
  assign imag_sine = in_im * sine;
  assign imag_cosine = in_im * cosine;
  assign real_sine = in_re * sine;

  assign real_sum = (FFT_WIDTH + 13)'(real_cosine) + (FFT_WIDTH + 13)'(imag_sine) + (FFT_WIDTH + 13)'(1024);
  assign imag_sum = (FFT_WIDTH + 13)'(imag_cosine) - (FFT_WIDTH + 13)'(real_sine) + (FFT_WIDTH + 13)'(1024);

  always_ff @(posedge data_clk) begin
    out_re <= real_sum[FFT_WIDTH+10:11];
    out_im <= imag_sum[FFT_WIDTH+10:11];
  end

  // Position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= 8'd0;
    end else begin
      out_position <= in_position;
    end
  end

endmodule
