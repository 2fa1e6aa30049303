// One radix-2 butterfly of the FFT with its feedback delay.
// While the input position is in the first half of a block the input goes into the delay line
// and the delay line's oldest word goes out. In the second half the delayed word and the input
// are added and subtracted: the sum goes out and the difference goes back into the delay line.
// Idle cycles only come between frames, where the position rests at 0, so they shift the delay
// line as a first half does and need no valid bit here.
module lane_fft_butterfly
  import rcmc_pkg::*;
#(
  parameter int DELAY = 64,
  parameter bit ROTATE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic [7:0] in_position,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic out_valid,
  output logic [7:0] out_position,
  output logic [7:0] next_position,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int PHASE_BIT = $clog2(DELAY);
  localparam int QUARTER_BIT = ROTATE ? PHASE_BIT + 1 : PHASE_BIT;

  function automatic logic signed [FFT_WIDTH-1:0] half_sum(
    input logic signed [FFT_WIDTH-1:0] a,
    input logic signed [FFT_WIDTH-1:0] b
  );
    logic signed [FFT_WIDTH+1:0] total;
    total = (FFT_WIDTH + 2)'(a) + (FFT_WIDTH + 2)'(b) + (FFT_WIDTH + 2)'(1);
    return total[FFT_WIDTH:1];
  endfunction

  function automatic logic signed [FFT_WIDTH-1:0] half_difference(
    input logic signed [FFT_WIDTH-1:0] a,
    input logic signed [FFT_WIDTH-1:0] b
  );
    logic signed [FFT_WIDTH+1:0] total;
    total = (FFT_WIDTH + 2)'(a) - (FFT_WIDTH + 2)'(b) + (FFT_WIDTH + 2)'(1);
    return total[FFT_WIDTH:1];
  endfunction

  // Output sequencing
  // The first sum leaves when input position DELAY arrives, and from then on the frame's
  // 256 outputs follow in consecutive cycles, valid input or not.
  logic start;
  logic next_valid;

  assign start = in_position == 8'(DELAY);
  assign next_valid = start || (out_valid && (out_position != 8'd255));

  always_comb begin
    next_position = out_position;
    if (start) begin
      next_position = 8'd0;
    end else if (out_valid) begin
      next_position = out_position + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_position <= 8'd0;
    end else begin
      out_valid <= next_valid;
      out_position <= next_position;
    end
  end

  // Phase of the input
  logic combine;
  logic rotate;

  assign combine = in_position[PHASE_BIT];
  assign rotate = ROTATE && combine && in_position[QUARTER_BIT];

  // Data clock
  logic data_clk;

  rcmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Feedback delay
  logic signed [FFT_WIDTH-1:0] delay_re;
  logic signed [FFT_WIDTH-1:0] delay_im;
  logic signed [FFT_WIDTH-1:0] feedback_re;
  logic signed [FFT_WIDTH-1:0] feedback_im;

  if (DELAY > 64) begin : g_sram_delay
    // The 128-word delay lives in the two-port SRAM
    lane_fft_sram_delay u_delay (
      .clk         (clk),
      .data_clk    (data_clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .delay_in_re (feedback_re),
      .delay_in_im (feedback_im),
      .delay_re    (delay_re),
      .delay_im    (delay_im)
    );
  end else begin : g_flop_delay
    logic [2*FFT_WIDTH-1:0] line [DELAY];

    always_ff @(posedge data_clk) begin
      line[0] <= {feedback_re, feedback_im};
      for (int i = 1; i < DELAY; i++) begin
        line[i] <= line[i-1];
      end
    end

    assign delay_re = line[DELAY-1][2*FFT_WIDTH-1:FFT_WIDTH];
    assign delay_im = line[DELAY-1][FFT_WIDTH-1:0];
  end

  // Butterfly
  logic signed [FFT_WIDTH-1:0] operand_re;
  logic signed [FFT_WIDTH-1:0] operand_im;
  logic signed [FFT_WIDTH-1:0] plus_re;
  logic signed [FFT_WIDTH-1:0] minus_re;
  logic signed [FFT_WIDTH-1:0] plus_im;
  logic signed [FFT_WIDTH-1:0] minus_im;

  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;

  assign plus_re = half_sum(delay_re, operand_re);
  assign minus_re = half_difference(delay_re, operand_re);
  assign plus_im = half_sum(delay_im, operand_im);
  assign minus_im = half_difference(delay_im, operand_im);

  // With ROTATE set, the last quarter of each block of 4*DELAY points is taken times -j. The
  // operand is then (im, -re), so the imaginary sum and difference trade places.
  logic signed [FFT_WIDTH-1:0] sum_im;
  logic signed [FFT_WIDTH-1:0] difference_im;

  assign sum_im = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  assign feedback_re = combine ? minus_re : in_re;
  assign feedback_im = combine ? difference_im : in_im;

  // Output register
  always_ff @(posedge data_clk) begin
    out_re <= combine ? plus_re : delay_re;
    out_im <= combine ? sum_im : delay_im;
  end

endmodule
