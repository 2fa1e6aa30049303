// 256-point radix-2^2 single-path delay feedback FFT, decimation in frequency.
// Four stages of two butterflies each, with feedback delays of 128 (in the SRAM) down to 1, and
// a twiddle multiplier after the first three. The input position counts valid samples, and each
// butterfly restarts its own position counter when the first sum of a frame leaves it. The delay
// lines shift in every enabled cycle, so a frame drains through idle cycles and the output keeps
// a fixed latency whatever the gaps.
module lane_fft
  import rcmc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic out_valid,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  // Cycles to keep the data clocks running after the last valid input. The last output leaves
  // FFT_LATENCY cycles after it, and two more are kept as margin.
  localparam logic [8:0] DRAIN_CYCLES = 9'(FFT_LATENCY + 2);

  // Clock enable
  logic [8:0] drain_count;
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 9'd0;
    end else if (in_valid) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 9'd0) begin
      drain_count <= drain_count - 9'd1;
    end
  end

  assign enable = in_valid || (drain_count != 9'd0);

  // Input register
  logic data_clk;
  logic input_valid;
  logic [7:0] input_position;
  logic signed [FFT_WIDTH-1:0] input_re;
  logic signed [FFT_WIDTH-1:0] input_im;

  rcmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_position <= 8'd0;
    end else begin
      input_valid <= in_valid;
      if (input_valid) begin
        input_position <= input_position + 8'd1;
      end
    end
  end

  // Stage chain
  logic [7:0] stage_position [4];
  logic signed [FFT_WIDTH-1:0] stage_re [5];
  logic signed [FFT_WIDTH-1:0] stage_im [5];

  assign stage_position[0] = input_position;
  assign stage_re[0] = input_re;
  assign stage_im[0] = input_im;

  for (genvar p = 0; p < 4; p++) begin : g_stage
    localparam int SIZE = 256 >> (2 * p);

    logic [7:0] half_position;
    logic signed [FFT_WIDTH-1:0] half_re;
    logic signed [FFT_WIDTH-1:0] half_im;
    logic quarter_valid;
    logic [7:0] quarter_position;
    logic [7:0] quarter_next_position;
    logic signed [FFT_WIDTH-1:0] quarter_re;
    logic signed [FFT_WIDTH-1:0] quarter_im;

    lane_fft_butterfly #(
      .DELAY  (SIZE / 2),
      .ROTATE (1'b0)
    ) u_half (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .enable        (enable),
      .in_position   (stage_position[p]),
      .in_re         (stage_re[p]),
      .in_im         (stage_im[p]),
      .out_valid     (),
      .out_position  (half_position),
      .next_position (),
      .out_re        (half_re),
      .out_im        (half_im)
    );

    lane_fft_butterfly #(
      .DELAY  (SIZE / 4),
      .ROTATE (1'b1)
    ) u_quarter (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .enable        (enable),
      .in_position   (half_position),
      .in_re         (half_re),
      .in_im         (half_im),
      .out_valid     (quarter_valid),
      .out_position  (quarter_position),
      .next_position (quarter_next_position),
      .out_re        (quarter_re),
      .out_im        (quarter_im)
    );

    if (p < 3) begin : g_twiddle
      lane_fft_twiddle #(
        .SIZE (SIZE)
      ) u_twiddle (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .enable          (enable),
        .lookup_position (quarter_next_position),
        .in_position     (quarter_position),
        .in_re           (quarter_re),
        .in_im           (quarter_im),
        .out_position    (stage_position[p+1]),
        .out_re          (stage_re[p+1]),
        .out_im          (stage_im[p+1])
      );
    end else begin : g_last
      assign out_valid = quarter_valid;
      assign stage_re[p+1] = quarter_re;
      assign stage_im[p+1] = quarter_im;
    end
  end

  assign out_re = stage_re[4];
  assign out_im = stage_im[4];

  // Input framing
  // A frame is 256 valid cycles in a row, so a sample other than the last is always followed by
  // another.
  frame_unbroken : assert property (@(posedge clk) disable iff (!rst_n)
    (input_valid && (input_position != 8'd255)) |-> in_valid);

endmodule
