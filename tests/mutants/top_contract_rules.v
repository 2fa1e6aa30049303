// Properties of the top contract proofs, read as formal Verilog because the RTL reader drops them

module top_contract_rules (
  input         clk,
  input         rst_n,
  input         core_rst_n,
  input         phase,

  // Stacker ports and state
  input         grant_valid,
  input  [3:0]  lane_out_valid,
  input  [3:0]  queue_empty,
  input  [3:0]  queue_overflow,
  input  [7:0]  order_broken,
  input  [7:0]  order_overflow,

  // Lane ports and beam buffer state
  input  [3:0]  lane_start,
  input  [3:0]  lane_drop,
  input  [3:0]  buffer_sample,
  input  [3:0]  buffer_start,
  input  [3:0]  buffer_drop,
  input  [3:0]  first_sample,
  input  [7:0]  beams_waiting,
  input  [3:0]  read_active,
  input  [31:0] read_count,
  input  [7:0]  half_busy,
  input  [3:0]  release_pending,
  input  [3:0]  read_done
);

  // The proof starts in reset; rst_n is free from then on
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
  end

  integer l;

  always @* begin
`ifdef PORT_RULES
    // rcmc_lane and lane_buffer interface assertions, which hold only out of reset
    for (l = 0; l < 4; l = l + 1) begin
      if (core_rst_n) begin
        assert (!(lane_start[l] && lane_drop[l]));
        assert (!(buffer_start[l] && buffer_drop[l]));
        assert (!(buffer_start[l] || buffer_drop[l]) || beams_waiting[2*l +: 2] != 2'd0);
        assert (!buffer_start[l] || !read_active[l] || read_count[8*l +: 8] == 8'd255);
        assert (!(buffer_sample[l] && first_sample[l]) || half_busy[2*l +: 2] != 2'b11);
        assert (!(release_pending[l] && read_done[l] && buffer_drop[l]));
      end
    end
`endif

`ifdef STACKER_PHASE
    // The stacker's contract as stacker_rules in rules.v assumes it, in reset too
    assert (!(grant_valid && phase));
    assert (!(|lane_out_valid) || phase);
    assert (core_rst_n || !(grant_valid || |lane_out_valid));
`endif

`ifdef STACKER_QUEUES
    assert (!(lane_out_valid & queue_empty));
    assert (!order_broken);
    assert (!queue_overflow);
    assert (!order_overflow);
`endif
  end

endmodule

// Invariants that make the lanes' port rules inductive, for one lane. Beams and starts are
// counted along their way from the link receiver and the scheduler to the beam buffer.
module lane_port_invariants (
  input       core_rst_n,

  // Link receiver
  input       in_group,
  input [6:0] sample_count,
  input [2:0] pending_kind,

  // Dispatch, for this lane
  input       dispatch_sample,
  input [1:0] complete,
  input [1:0] credit,
  input [7:0] spacing,
  input       startable,
  input       release_seen,
  input       dispatch_start,
  input       dispatch_drop,

  // Lane input registers
  input       lane_sample,
  input       pad_start,
  input       pad_drop,

  // Beam buffer
  input       buffer_start,
  input       buffer_drop,
  input [6:0] write_index,
  input       write_half,
  input [1:0] beams_waiting,
  input       oldest_half,
  input       read_active,
  input [7:0] read_count,
  input       read_half,
  input [1:0] half_busy,
  input       release_pending,
  input       buffer_release
);

  reg [3:0] starts;
  reg [3:0] lasts;
  reg       group_open;
  reg       reading;
  reg       writing;
  reg [3:0] busy;
  reg [3:0] credits;

  always @* begin
    // Beams complete at dispatch, on their way to the buffer, and starts or drops on theirs
    starts = dispatch_start + dispatch_drop + pad_start + pad_drop + buffer_start + buffer_drop;
    lasts = (dispatch_sample && sample_count == 7'd0) + (lane_sample && write_index == 7'd127);

    // A group taken whose first sample has not yet reached the buffer holds a credit
    group_open = (in_group && sample_count == 7'd0) || (dispatch_sample && sample_count == 7'd1)
               || (lane_sample && write_index == 7'd0);
    reading = read_active && !read_count[7];
    writing = write_index != 7'd0;
    busy = half_busy[0] + half_busy[1];
    credits = credit + busy + buffer_release + release_pending + release_seen + group_open;

    if (core_rst_n) begin
      assert (pending_kind != 3'd0);
      assert (in_group || sample_count == 7'd0);

      // Samples in flight
      assert (sample_count == write_index + dispatch_sample + lane_sample);

      // Beams
      assert (complete + starts == beams_waiting + lasts);
      assert (!startable || (complete != 2'd0 && spacing == 8'd0));

      // Buffer halves and credits
      assert (credits == 4'd2);
      assert (busy == beams_waiting + reading + writing);
      assert (beams_waiting == 2'd0 || half_busy[oldest_half]);
      assert (!reading || half_busy[read_half]);
      assert (!reading || beams_waiting == 2'd0 || read_half != oldest_half);
      assert (!writing || half_busy[write_half]);
      assert (!writing || beams_waiting == 2'd0 || write_half != oldest_half);
      assert (!writing || !reading || write_half != read_half);
      assert (!release_pending || (read_active && read_count[7] && read_count <= 8'd131));

      // Start spacing, from the grant to the buffer's read
      assert (dispatch_start + pad_start + buffer_start <= 4'd1);
      assert (!dispatch_start || (spacing == 8'd255 && (!read_active || read_count >= 8'd253)));
      assert (!pad_start || (spacing == 8'd254 && (!read_active || read_count >= 8'd254)));
      assert (!buffer_start || (spacing == 8'd253 && (!read_active || read_count == 8'd255)));
      assert (!(read_active && read_count <= 8'd252) || spacing == 8'd252 - read_count);
      assert (spacing == 8'd0 || spacing >= 8'd253 || (read_active && read_count == 8'd252 - spacing));
      assert (!(spacing == 8'd255) || dispatch_start);
      assert (!(spacing == 8'd254) || pad_start);
      assert (!(spacing == 8'd253) || buffer_start);
    end
  end

endmodule

// Invariants that make the stacker's queue rules inductive with the lane timing model. Every
// granted window is a frame of some age (cycles since its grant) in one stage of its lane: the
// start register of dispatch, then the model's delay, hold and word window, then the stacker's
// lane_ended. Frames of one lane, and frames of one bank, are 256 cycles or more apart.
module queue_invariants (
  input         core_rst_n,
  input         phase,

  // Lanes
  input  [3:0]  start,
  input  [3:0]  delay_active,
  input  [31:0] delay_count,
  input  [3:0]  hold_active,
  input  [19:0] hold_count,
  input  [3:0]  window_active,
  input  [31:0] window_count,
  input  [3:0]  lane_ended,
  input  [27:0] word_index,
  input  [31:0] spacing,
  input  [3:0]  startable,
  input  [11:0] lane_heads,
  input  [11:0] lane_tails,
  input  [95:0] lane_slots,

  // Banks
  input  [63:0] bank_wait,
  input  [23:0] bank_heads,
  input  [23:0] bank_tails,
  input  [63:0] order_lane,
  input  [15:0] bank_lane
);

  localparam FRAMES = 20;

  integer l;
  integer s;
  integer f;
  integer g;
  integer b;

  reg [FRAMES-1:0] present;
  reg [9:0]        age [0:FRAMES-1];
  reg [2:0]        bank [0:FRAMES-1];
  reg [1:0]        lane [0:FRAMES-1];
  reg [2:0]        position;
  reg [1:0]        index;
  reg [2:0]        count;
  reg [2:0]        rank;
  reg [7:0]        wait_expected;
  reg [7:0]        spacing_expected;
  reg [6:0]        words;

  always @* begin
    f = 0;
    g = 0;
    rank = 3'd0;
    spacing_expected = 8'd0;
    words = 7'd0;

    // Frames of lane l, oldest stage first: ended, word window, hold, delay, start
    for (l = 0; l < 4; l = l + 1) begin
      present[5*l + 0] = lane_ended[l];
      present[5*l + 1] = window_active[l];
      present[5*l + 2] = hold_active[l];
      present[5*l + 3] = delay_active[l];
      present[5*l + 4] = start[l];
      age[5*l + 0] = 10'd538;
      age[5*l + 1] = 10'd283 + window_count[8*l +: 8];
      age[5*l + 2] = 10'd258 + hold_count[5*l +: 5];
      age[5*l + 3] = 10'd2 + delay_count[8*l +: 8];
      age[5*l + 4] = 10'd1;
      position = 3'd0;
      for (s = 0; s < 5; s = s + 1) begin
        index = lane_heads[3*l +: 2] + position[1:0];
        bank[5*l + s] = lane_slots[24*l + 6*index +: 3];
        lane[5*l + s] = l;
        position = position + present[5*l + s];
      end

      if (core_rst_n) begin
        assert (lane_tails[3*l +: 3] - lane_heads[3*l +: 3] == position);
        assert (!hold_active[l] || hold_count[5*l +: 5] <= 5'd24);
        assert (!window_active[l] || window_count[8*l +: 8] <= 8'd254);

        spacing_expected = 8'd0;
        for (s = 0; s < 5; s = s + 1) begin
          if (present[5*l + s] && age[5*l + s] < 10'd256) spacing_expected = 10'd256 - age[5*l + s];
        end
        assert (spacing[8*l +: 8] == spacing_expected);
        assert (!startable[l] || spacing[8*l +: 8] == 8'd0);

        words = window_active[l] ? (window_count[8*l +: 8] + 8'd1) >> 1 : 7'd0;
        assert (word_index[7*l +: 7] == words);
      end
    end

    // Grants come on even cycles, so a frame's age is odd on odd ones. Frames are 256 cycles
    // apart within a lane and within a bank.
    if (core_rst_n) begin
      for (f = 0; f < FRAMES; f = f + 1) begin
        assert (!present[f] || age[f][0] == phase);
        for (g = f + 1; g < FRAMES; g = g + 1) begin
          if (present[f] && present[g] && (lane[f] == lane[g] || bank[f] == bank[g])) begin
            assert (age[f] >= age[g] + 10'd256 || age[g] >= age[f] + 10'd256);
          end
        end
      end
    end

    // Each bank holds its frames' lanes in order of age, oldest at the head
    for (b = 0; b < 8; b = b + 1) begin
      count = 3'd0;
      wait_expected = 8'd0;
      for (f = 0; f < FRAMES; f = f + 1) begin
        if (present[f] && bank[f] == b) begin
          count = count + 3'd1;
          if (age[f] < 10'd256) wait_expected = 10'd256 - age[f];
        end
      end

      if (core_rst_n) begin
        assert (bank_tails[3*b +: 3] - bank_heads[3*b +: 3] == count);
        assert (bank_wait[8*b +: 8] == wait_expected);
        if (count != 3'd0) begin
          assert (bank_lane[2*b +: 2] == order_lane[8*b + 2*bank_heads[3*b +: 2] +: 2]);
        end
        for (f = 0; f < FRAMES; f = f + 1) begin
          if (present[f] && bank[f] == b) begin
            rank = 3'd0;
            for (g = 0; g < FRAMES; g = g + 1) begin
              if (present[g] && bank[g] == b && age[g] > age[f]) rank = rank + 3'd1;
            end
            index = bank_heads[3*b +: 2] + rank[1:0];
            assert (order_lane[8*b + 2*index +: 2] == lane[f]);
          end
        end
      end
    end
  end

endmodule
