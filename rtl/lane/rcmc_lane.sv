// Range lane: beam buffer, phase ramp, 256-point FFT and power detector in one pipeline.
// Every input is registered here and every output leaves from a flip-flop of lane_buffer or
// lane_power. The first output word follows start_valid by exactly LANE_LATENCY cycles, and a
// short delay on start and drop pads the pipeline to that value.
module rcmc_lane
  import rcmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        start_valid,
  input  logic [15:0] start_delay,
  input  logic        drop_valid,
  output logic        buffer_release,
  output logic        out_valid,
  output logic [63:0] out_data
);

  // Cycles from start_valid to the first out_valid without the FFT and the pad: input register
  // 1, buffer read 4, ramp 5, power 4.
  localparam int PIPELINE_CYCLES = 14;
  localparam int START_PAD = LANE_LATENCY - FFT_LATENCY - PIPELINE_CYCLES;

  if (START_PAD < 0 || LANE_LATENCY % 2 != 0) begin : g_latency_check
    $fatal(1, "rcmc_lane: LANE_LATENCY must be even and at least FFT_LATENCY + %0d",
           PIPELINE_CYCLES);
  end

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // Input registers
  logic              sample_valid_q;
  logic [31:0]       sample_data_q;
  logic [START_PAD:0] start_pipe;
  logic [START_PAD:0] drop_pipe;
  logic [15:0]       delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      start_pipe <= '0;
      drop_pipe <= '0;
    end else begin
      sample_valid_q <= sample_valid;
      start_pipe[0] <= start_valid;
      drop_pipe[0] <= drop_valid;
      for (int k = 1; k <= START_PAD; k++) begin
        start_pipe[k] <= start_pipe[k-1];
        drop_pipe[k] <= drop_pipe[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_data_q <= sample_data;
    if (start_valid) begin
      delta <= start_delay;
    end
  end

  // Beam buffer
  logic        buffer_valid;
  logic        buffer_first;
  logic [31:0] buffer_data;

  lane_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid_q),
    .sample_data    (sample_data_q),
    .start_valid    (start_pipe[START_PAD]),
    .drop_valid     (drop_pipe[START_PAD]),
    .buffer_release (buffer_release),
    .out_valid      (buffer_valid),
    .out_first      (buffer_first),
    .out_data       (buffer_data)
  );

  // Phase ramp
  logic                        ramp_valid;
  logic signed [FFT_WIDTH-1:0] ramp_re;
  logic signed [FFT_WIDTH-1:0] ramp_im;

  lane_ramp u_ramp (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (buffer_valid),
    .in_first  (buffer_first),
    .in_data   (buffer_data),
    .delta     (delta),
    .out_valid (ramp_valid),
    .out_re    (ramp_re),
    .out_im    (ramp_im)
  );

  // FFT
  logic                        fft_valid;
  logic signed [FFT_WIDTH-1:0] fft_re;
  logic signed [FFT_WIDTH-1:0] fft_im;

  lane_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ramp_valid),
    .in_re     (ramp_re),
    .in_im     (ramp_im),
    .out_valid (fft_valid),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  // Power
  lane_power u_power (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fft_valid),
    .in_re     (fft_re),
    .in_im     (fft_im),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // Port promises
  assert property (@(posedge clk) disable iff (!rst_n) !(start_valid && drop_valid))
    else $error("rcmc_lane: start_valid and drop_valid together");

endmodule
