// Timing model of rcmc_lane for the top contract proofs: the real input registers and beam
// buffer, and out_valid LANE_LATENCY cycles after start_valid, then on every second cycle for 128
// words. It stands in for the lane's ramp, FFT and power detector only while starts keep the
// lane's port rule of 256 cycles or more apart, so that each stage below holds one frame.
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

  localparam int PIPELINE_CYCLES = 14;
  localparam int START_PAD = LANE_LATENCY - FFT_LATENCY - PIPELINE_CYCLES;

  // Cycles of the start delay and the word window
  localparam int DELAY_CYCLES = 256;
  localparam int HOLD_CYCLES = LANE_LATENCY - DELAY_CYCLES - 1;
  localparam int WINDOW_CYCLES = 255;

  assign scan_out = 4'b0000;
  assign out_data = 64'd0;

  // Input registers, as in the lane
  logic              sample_valid_q;
  logic [31:0]       sample_data_q;
  logic [START_PAD:0] start_pipe;
  logic [START_PAD:0] drop_pipe;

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
  end

  // Beam buffer
  lane_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid_q),
    .sample_data    (sample_data_q),
    .start_valid    (start_pipe[START_PAD]),
    .drop_valid     (drop_pipe[START_PAD]),
    .buffer_release (buffer_release),
    .out_valid      (),
    .out_first      (),
    .out_data       ()
  );

  // Start delay, hold and word window, one frame each
  logic       delay_active;
  logic [7:0] delay_count;
  logic       hold_active;
  logic [4:0] hold_count;
  logic       window_active;
  logic [7:0] window_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_active <= 1'b0;
      delay_count <= '0;
      hold_active <= 1'b0;
      hold_count <= '0;
      window_active <= 1'b0;
      window_count <= '0;
    end else begin
      if (start_valid) begin
        delay_active <= 1'b1;
        delay_count <= '0;
      end else if (delay_active) begin
        delay_active <= delay_count != 8'(DELAY_CYCLES - 1);
        delay_count <= delay_count + 8'd1;
      end

      if (delay_active && delay_count == 8'(DELAY_CYCLES - 1)) begin
        hold_active <= 1'b1;
        hold_count <= '0;
      end else if (hold_active) begin
        hold_active <= hold_count != 5'(HOLD_CYCLES - 1);
        hold_count <= hold_count + 5'd1;
      end

      if (hold_active && hold_count == 5'(HOLD_CYCLES - 1)) begin
        window_active <= 1'b1;
        window_count <= '0;
      end else if (window_active) begin
        window_active <= window_count != 8'(WINDOW_CYCLES - 1);
        window_count <= window_count + 8'd1;
      end
    end
  end

  assign out_valid = window_active && !window_count[0];

endmodule
