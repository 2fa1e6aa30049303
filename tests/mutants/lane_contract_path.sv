// A range lane with the rules that the top keeps at its ports, and the start history that the
// output timing is checked against. The lane's outputs stay inside, so that only the logic that
// the properties read is left after flattening.
module lane_contract_path
  import rcmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        start_valid,
  input  logic [15:0] start_delay,
  input  logic        drop_valid
);

  logic [3:0]  scan_out;
  logic        buffer_release;
  logic        out_valid;
  logic [63:0] out_data;

  rcmc_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .start_valid    (start_valid),
    .start_delay    (start_delay),
    .drop_valid     (drop_valid),
    .buffer_release (buffer_release),
    .out_valid      (out_valid),
    .out_data       (out_data)
  );

  clock_toggles u_core_clock (
    .clock (clk)
  );

  // Checked from the first reset on
  logic reset_seen;
  logic active;

  lane_reset_seen u_reset_seen (
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  assign active = rst_n && reset_seen;

  // Start history
  // Cycles since each of the last three starts, counted from 1 in the cycle after the start and
  // held at START_AGE_NONE once past every window. Starts are at least 256 cycles apart, so no
  // older start can still have words to come.
  localparam logic [9:0] START_AGE_NONE = 10'd600;

  logic [2:0][9:0] start_age;

  function automatic logic [9:0] older(input logic [9:0] age);
    return (age == START_AGE_NONE) ? age : age + 10'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_age <= {3{START_AGE_NONE}};
    end else if (start_valid) begin
      start_age <= {older(start_age[1]), older(start_age[0]), 10'd1};
    end else begin
      start_age <= {older(start_age[2]), older(start_age[1]), older(start_age[0])};
    end
  end

  // Words due now
  logic [2:0] word_due;

  for (genvar i = 0; i < 3; i++) begin : g_due
    assign word_due[i] = start_age[i] >= 10'(LANE_LATENCY)
                      && start_age[i] <= 10'(LANE_LATENCY + 254)
                      && !start_age[i][0];
  end

  lane_port_rules u_rules (
    .active            (active),
    .scan_en           (scan_en),
    .start_valid       (start_valid),
    .drop_valid        (drop_valid),
    .start_age         (start_age[0]),
    .buffer_sample     (u_lane.u_buffer.sample_valid),
    .buffer_start      (u_lane.u_buffer.start_valid),
    .buffer_drop       (u_lane.u_buffer.drop_valid),
    .beam_first_sample (u_lane.u_buffer.beam_first_sample),
    .beams_waiting     (u_lane.u_buffer.beams_waiting),
    .half_busy         (u_lane.u_buffer.half_busy)
  );

`ifdef CONTROL
  lane_control_stimulus u_stimulus (
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .start_valid  (start_valid),
    .drop_valid   (drop_valid)
  );
`endif

`ifdef PROMISES
  lane_buffer_promises u_promises (
    .active             (active),
    .start_valid        (u_lane.u_buffer.start_valid),
    .drop_valid         (u_lane.u_buffer.drop_valid),
    .read_active        (u_lane.u_buffer.read_active),
    .read_count         (u_lane.u_buffer.read_count),
    .release_pending    (u_lane.u_buffer.release_pending),
    .release_event_read (u_lane.u_buffer.release_event_read),
    .release_event_drop (u_lane.u_buffer.release_event_drop)
  );
`endif

`ifdef FRAME
  lane_frame_property u_frame (
    .active         (active),
    .in_valid       (u_lane.u_fft.in_valid),
    .input_valid    (u_lane.u_fft.input_valid),
    .input_position (u_lane.u_fft.input_position)
  );
`endif

`ifdef FRAME_INVARIANTS
  lane_frame_invariants u_frame_invariants (
    .seen           (reset_seen),
    .age_last       (start_age[0]),
    .age_before     (start_age[1]),
    .start_pipe     (u_lane.start_pipe),
    .read_active    (u_lane.u_buffer.read_active),
    .read_count     (u_lane.u_buffer.read_count),
    .buffer_pipe    (u_lane.u_buffer.valid_pipe),
    .buffer_valid   (u_lane.u_buffer.out_valid),
    .ramp_pipe      (u_lane.u_ramp.valid_pipe),
    .input_valid    (u_lane.u_fft.input_valid),
    .input_position (u_lane.u_fft.input_position)
  );
`endif

`ifdef LATENCY_INVARIANTS
  logic [7:0]      butterfly_valid;
  logic [7:0][7:0] butterfly_position;
  logic [2:0][7:0] twiddle_position;

  for (genvar p = 0; p < 4; p++) begin : g_butterfly
    assign butterfly_valid[2*p] = u_lane.u_fft.g_stage[p].u_half.out_valid;
    assign butterfly_valid[2*p+1] = u_lane.u_fft.g_stage[p].u_quarter.out_valid;
    assign butterfly_position[2*p] = u_lane.u_fft.g_stage[p].u_half.out_position;
    assign butterfly_position[2*p+1] = u_lane.u_fft.g_stage[p].u_quarter.out_position;
  end

  assign twiddle_position[0] = u_lane.u_fft.g_stage[0].g_twiddle.u_twiddle.out_position;
  assign twiddle_position[1] = u_lane.u_fft.g_stage[1].g_twiddle.u_twiddle.out_position;
  assign twiddle_position[2] = u_lane.u_fft.g_stage[2].g_twiddle.u_twiddle.out_position;

  lane_latency_invariants u_latency_invariants (
    .seen               (reset_seen),
    .age_last           (start_age[0]),
    .age_before         (start_age[1]),
    .age_oldest         (start_age[2]),
    .butterfly_valid    (butterfly_valid),
    .butterfly_position (butterfly_position),
    .twiddle_position   (twiddle_position),
    .square_valid       (u_lane.u_power.square_valid),
    .power_valid        (u_lane.u_power.power_valid),
    .odd_position       (u_lane.u_power.odd_position)
  );
`endif

`ifdef MODEL_INVARIANTS
  lane_model_invariants u_model_invariants (
    .seen          (reset_seen),
    .age_last      (start_age[0]),
    .age_before    (start_age[1]),
    .age_oldest    (start_age[2]),
    .delay_active  (u_lane.delay_active),
    .delay_count   (u_lane.delay_count),
    .hold_active   (u_lane.hold_active),
    .hold_count    (u_lane.hold_count),
    .window_active (u_lane.window_active),
    .window_count  (u_lane.window_count)
  );
`endif

`ifdef BACK_TO_BACK
  lane_back_to_back u_back_to_back (
    .active      (active),
    .start_valid (start_valid),
    .start_age   (start_age[0])
  );
`endif

`ifdef LATENCY
  lane_latency_property u_latency (
    .active    (active),
    .out_valid (out_valid),
    .word_due  (|word_due)
  );
`endif

endmodule
