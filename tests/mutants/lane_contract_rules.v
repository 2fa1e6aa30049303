// Port rules of the range lane and the properties proved under them, read as formal Verilog
// because the RTL reader drops assertions

// Checking starts with the first reset, so that the state before it is free
module lane_reset_seen (
  input      rst_n,
  output reg seen
);

  initial seen = 1'b0;

  always @($global_clock) begin
    if (!rst_n) seen <= 1'b1;
  end

endmodule

// What the top keeps at the lane's ports: the interface assertions of rcmc_lane and
// lane_buffer on their inputs. The buffer sees sample_valid one cycle and start_valid and
// drop_valid two cycles after the lane's ports.
module lane_port_rules (
  input       active,
  input       scan_en,
  input       start_valid,
  input       drop_valid,
  input [9:0] start_age,
  input       buffer_sample,
  input       buffer_start,
  input       buffer_drop,
  input       beam_first_sample,
  input [1:0] beams_waiting,
  input [1:0] half_busy
);

  always @* begin
`ifndef SPACING_ONLY
    // Functional mode
    assume (!scan_en);
`endif

    if (active) begin
      // A start at least 256 cycles after the one before, counted at the ports since reset
`ifndef NO_START_SPACING
      assume (!start_valid || start_age >= 10'd256);
`endif

`ifndef SPACING_ONLY
      // Start and drop never together
      assume (!(start_valid && drop_valid));

      // A start or drop only with a written beam waiting, and a beam's first sample only into
      // a free half
      assume (!(buffer_start || buffer_drop) || beams_waiting != 2'd0);
      assume (!(buffer_sample && beam_first_sample) || half_busy != 2'b11);
`endif
    end
  end

endmodule

// The buffer's other interface assertions, which follow from the port rules and are proved here
module lane_buffer_promises (
  input       active,
  input       start_valid,
  input       drop_valid,
  input       read_active,
  input [7:0] read_count,
  input       release_pending,
  input       release_event_read,
  input       release_event_drop
);

  always @* begin
    if (active) begin
      assert (!(start_valid && drop_valid));
      assert (!start_valid || !read_active || read_count == 8'd255);
      assert (!(release_pending && release_event_read && release_event_drop));
    end
  end

endmodule

// The FFT's frame_unbroken assertion: a frame is 256 valid samples in a row
module lane_frame_property (
  input       active,
  input       in_valid,
  input       input_valid,
  input [7:0] input_position
);

  always @* begin
    if (active) begin
      assert (!(input_valid && input_position != 8'd255) || in_valid);
    end
  end

endmodule

// The lane's output words: LANE_LATENCY cycles after a start and then on every second cycle,
// 128 in all, and at no other time
module lane_latency_property (
  input active,
  input out_valid,
  input word_due
);

  always @* begin
    if (active) begin
      assert (out_valid == word_due);
    end
  end

endmodule

// How far a start has come down the lane: stage offsets are the cycles from start_valid at the
// ports to the stage's first cycle of the frame, and a frame lasts 256 cycles. Starts are at
// least 256 cycles apart, so at most the last two starts are in flight at any stage up to the
// FFT's input.
module lane_frame_invariants (
  input        seen,
  input  [9:0] age_last,
  input  [9:0] age_before,
  input  [1:0] start_pipe,
  input        read_active,
  input  [7:0] read_count,
  input  [1:0] buffer_pipe,
  input        buffer_valid,
  input  [4:0] ramp_pipe,
  input        input_valid,
  input  [7:0] input_position
);

  function automatic framed(input [9:0] age, input [9:0] offset);
    framed = age >= offset && age <= offset + 10'd255;
  endfunction

  function automatic in_flight(input [9:0] last, input [9:0] before, input [9:0] offset);
    in_flight = framed(last, offset) || framed(before, offset);
  endfunction

  function automatic [7:0] position(input [9:0] last, input [9:0] before, input [9:0] offset);
    position = framed(last, offset) ? last - offset :
               framed(before, offset) ? before - offset : 10'd0;
  endfunction

  integer k;

  always @* begin
    if (seen) begin
      assert (age_last != 10'd0 && age_last <= 10'd600);
      assert (age_before <= 10'd600);
      assert (age_before >= age_last + 10'd256 || age_before == 10'd600);
      assert (start_pipe[0] == (age_last == 10'd1));
      assert (start_pipe[1] == (age_last == 10'd2));
      assert (read_active == in_flight(age_last, age_before, 10'd3));
      assert (read_count == position(age_last, age_before, 10'd3));
      assert (buffer_pipe[0] == in_flight(age_last, age_before, 10'd4));
      assert (buffer_pipe[1] == in_flight(age_last, age_before, 10'd5));
      assert (buffer_valid == in_flight(age_last, age_before, 10'd6));
      for (k = 0; k < 5; k = k + 1) begin
        assert (ramp_pipe[k] == in_flight(age_last, age_before, 10'd7 + k));
      end
      assert (input_valid == in_flight(age_last, age_before, 10'd12));
      assert (input_position == position(age_last, age_before, 10'd12));
    end
  end

endmodule

// The same for the FFT's position counters and the power detector. A butterfly's run starts
// the cycle after its input position reaches its delay, and a twiddle stage passes the
// position on one cycle later. Three starts can be in flight from the FFT's input to the
// lane's output.
module lane_latency_invariants (
  input        seen,
  input  [9:0] age_last,
  input  [9:0] age_before,
  input  [9:0] age_oldest,
  input  [7:0] butterfly_valid,
  input [63:0] butterfly_position,
  input [23:0] twiddle_position,
  input        square_valid,
  input        power_valid,
  input        odd_position
);

  function automatic framed(input [9:0] age, input [9:0] offset);
    framed = age >= offset && age <= offset + 10'd255;
  endfunction

  function automatic in_flight(input [9:0] last, input [9:0] before, input [9:0] oldest,
                               input [9:0] offset);
    in_flight = framed(last, offset) || framed(before, offset) || framed(oldest, offset);
  endfunction

  function automatic [7:0] position(input [9:0] last, input [9:0] before, input [9:0] oldest,
                                    input [9:0] offset);
    position = framed(last, offset) ? last - offset :
               framed(before, offset) ? before - offset :
               framed(oldest, offset) ? oldest - offset : 10'd0;
  endfunction

  // First cycle of each butterfly's run, half and quarter of stages 0 to 3
  localparam [79:0] BUTTERFLY_OFFSET = {10'd278, 10'd276, 10'd272, 10'd267,
                                        10'd257, 10'd240, 10'd206, 10'd141};

  integer k;

  always @* begin
    if (seen) begin
      assert (age_oldest <= 10'd600);
      assert (age_oldest >= age_before + 10'd256 || age_oldest == 10'd600);
      for (k = 0; k < 8; k = k + 1) begin
        assert (butterfly_valid[k] == in_flight(age_last, age_before, age_oldest,
                                                BUTTERFLY_OFFSET[10*k +: 10]));
        assert (butterfly_position[8*k +: 8] == position(age_last, age_before, age_oldest,
                                                         BUTTERFLY_OFFSET[10*k +: 10]));
      end
      for (k = 0; k < 3; k = k + 1) begin
        assert (twiddle_position[8*k +: 8] == position(age_last, age_before, age_oldest,
                                                       BUTTERFLY_OFFSET[20*k + 10 +: 10] + 10'd1));
      end
      assert (square_valid == in_flight(age_last, age_before, age_oldest, 10'd279));
      assert (power_valid == in_flight(age_last, age_before, age_oldest, 10'd280));
      assert (odd_position == position(age_last, age_before, age_oldest, 10'd280) % 2);
    end
  end

endmodule

// Inputs of the controls, which only have to find one counterexample under the rules, in steps
// of half a period: a reset in the first cycle, the samples of two beams in the next 256 cycles,
// and starts and drops only in the eight cycles after each beam's last sample. Rising clock
// edges come at even steps, and an edge takes the inputs of the step before it.
module lane_control_stimulus (
  input rst_n,
  input sample_valid,
  input start_valid,
  input drop_valid
);

  reg [10:0] step = 11'd0;

  always @($global_clock) begin
    if (step != 11'd2047) step <= step + 11'd1;
  end

  always @* begin
    assume (rst_n == (step >= 11'd2));
    assume (sample_valid == (step >= 11'd2 && step < 11'd514));
    assume (!(start_valid || drop_valid) || (step >= 11'd257 && step < 11'd273)
            || (step >= 11'd513 && step < 11'd529) || (step >= 11'd769 && step < 11'd785));
  end

endmodule

// A start exactly 256 cycles after the one before never comes, which a control must refute to
// show that the rules admit back-to-back frames
module lane_back_to_back (
  input       active,
  input       start_valid,
  input [9:0] start_age
);

  always @* begin
    if (active) begin
      assert (!(start_valid && start_age == 10'd256));
    end
  end

endmodule

// The top's timing model of the lane: each stage holds the start whose age lies in its range
module lane_model_invariants (
  input        seen,
  input  [9:0] age_last,
  input  [9:0] age_before,
  input  [9:0] age_oldest,
  input        delay_active,
  input  [7:0] delay_count,
  input        hold_active,
  input  [4:0] hold_count,
  input        window_active,
  input  [7:0] window_count
);

  function automatic within(input [9:0] age, input [9:0] first, input [9:0] last);
    within = age >= first && age <= last;
  endfunction

  function automatic any_within(input [9:0] a, input [9:0] b, input [9:0] c, input [9:0] first, input [9:0] last);
    any_within = within(a, first, last) || within(b, first, last) || within(c, first, last);
  endfunction

  function automatic [9:0] offset(input [9:0] a, input [9:0] b, input [9:0] c, input [9:0] first, input [9:0] last);
    offset = within(a, first, last) ? a - first :
             within(b, first, last) ? b - first :
             within(c, first, last) ? c - first : 10'd0;
  endfunction

  always @* begin
    if (seen) begin
      assert (age_last != 10'd0 && age_last <= 10'd600);
      assert (age_before <= 10'd600 && age_oldest <= 10'd600);
      assert (age_before >= age_last + 10'd256 || age_before == 10'd600);
      assert (age_oldest >= age_before + 10'd256 || age_oldest == 10'd600);
      assert (delay_active == any_within(age_last, age_before, age_oldest, 10'd1, 10'd256));
      assert (!delay_active || delay_count == offset(age_last, age_before, age_oldest, 10'd1, 10'd256));
      assert (hold_active == any_within(age_last, age_before, age_oldest, 10'd257, 10'd281));
      assert (!hold_active || hold_count == offset(age_last, age_before, age_oldest, 10'd257, 10'd281));
      assert (window_active == any_within(age_last, age_before, age_oldest, 10'd282, 10'd536));
      assert (!window_active || window_count == offset(age_last, age_before, age_oldest, 10'd282, 10'd536));
    end
  end

endmodule
