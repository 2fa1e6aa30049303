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

`ifdef STACKER_BANK_ORDER
    assert (!order_broken);
    assert (!order_overflow);
`endif

`ifdef STACKER_LANE_QUEUES
    assert (!(lane_out_valid & queue_empty));
    assert (!queue_overflow);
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

// Invariants that make the stacker's queue rules inductive with the lane timing model. The
// harness counts the age of every entry of the lanes' queues and the banks' order queues in
// cycles since its grant, and notes for each entry its partner, the entry that the same grant
// wrote into the other queue. Each invariant then ties one entry to one stage of its lane, to its
// partner or to its neighbour in its own queue, so nothing has to be counted or ranked. A grant's
// frame is the start register of dispatch at age 1, then the model's delay (2 to 257), hold (258
// to 282) and word window (283 to 537), then the stacker's lane_ended at 538.
module queue_invariants (
  input         clk,
  input         core_rst_n,
  input  [3:0]  lane_rst_n,
  input         phase,
  input         grant_valid,
  input  [1:0]  grant_lane,
  input  [5:0]  grant_slot,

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
  input  [31:0] head_bank,

  // Banks
  input  [63:0] bank_wait,
  input  [23:0] bank_heads,
  input  [23:0] bank_tails,
  input  [63:0] order_lane,
  input  [15:0] bank_lane,
  input  [7:0]  window_ended
);

  // A field picked by a compare for each index, since a shift over the whole vector made the
  // solvers stall
  function [2:0] field3(input [23:0] vector, input [2:0] index);
    integer i;
    begin
      field3 = 3'd0;
      for (i = 0; i < 8; i = i + 1) if (index == i) field3 = vector[3*i +: 3];
    end
  endfunction

  integer l;
  integer k;
  integer b;
  integer j;

  // Lane entries at 4*lane + entry, order entries at 4*bank + entry
  reg [159:0] lane_age;
  reg [31:0]  lane_partner;
  reg [63:0]  order_partner;
  reg [319:0] order_age;

  reg [1:0]   grant_order_tail;
  reg [1:0]   grant_lane_tail;

  always @* begin
    grant_order_tail = field3(bank_tails, grant_slot[2:0]);
    grant_lane_tail = field3({12'd0, lane_tails}, {1'b0, grant_lane});
  end

  genvar entry;

  for (entry = 0; entry < 16; entry = entry + 1) begin : g_lane_entry
    always @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_age[10*entry +: 10] <= 10'd0;
        lane_partner[2*entry +: 2] <= 2'd0;
      end else if (grant_valid && grant_lane == entry / 4 && lane_tails[3*(entry / 4) +: 2] == entry % 4) begin
        lane_age[10*entry +: 10] <= 10'd1;
        lane_partner[2*entry +: 2] <= grant_order_tail;
      end else begin
        lane_age[10*entry +: 10] <= lane_age[10*entry +: 10] + 10'd1;
      end
    end
  end

  for (entry = 0; entry < 32; entry = entry + 1) begin : g_order_entry
    always @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        order_partner[2*entry +: 2] <= 2'd0;
        order_age[10*entry +: 10] <= 10'd0;
      end else if (grant_valid && grant_slot[2:0] == entry / 4 && bank_tails[3*(entry / 4) +: 2] == entry % 4) begin
        order_partner[2*entry +: 2] <= grant_lane_tail;
        order_age[10*entry +: 10] <= 10'd1;
      end else begin
        order_age[10*entry +: 10] <= order_age[10*entry +: 10] + 10'd1;
      end
    end
  end

  reg [15:0] lane_held;
  reg [31:0] order_held;
  reg [2:0]  count;
  reg [1:0]  offset;
  reg [1:0]  head;
  reg [2:0]  stages;
  reg [9:0]  age;
  reg [9:0]  next_age;
  reg [7:0]  words;
  reg [7:0]  spacing_expected;
  reg        young;
  reg [5:0]  slot;
  reg [1:0]  partner;
  reg [7:0]  ending;

  always @* begin
    count = 3'd0;
    offset = 2'd0;
    head = 2'd0;
    stages = 3'd0;
    age = 10'd0;
    next_age = 10'd0;
    words = 8'd0;
    spacing_expected = 8'd0;
    young = 1'b0;
    slot = 6'd0;
    partner = 2'd0;
    ending = 8'd0;

    // Entries that a queue holds
    for (l = 0; l < 4; l = l + 1) begin
      count = lane_tails[3*l +: 3] - lane_heads[3*l +: 3];
      for (k = 0; k < 4; k = k + 1) begin
        offset = k - lane_heads[3*l +: 2];
        lane_held[4*l + k] = {1'b0, offset} < count;
      end
    end
    for (b = 0; b < 8; b = b + 1) begin
      count = bank_tails[3*b +: 3] - bank_heads[3*b +: 3];
      for (j = 0; j < 4; j = j + 1) begin
        offset = j - bank_heads[3*b +: 2];
        order_held[4*b + j] = {1'b0, offset} < count;
      end
    end

    if (core_rst_n) begin
      // Lanes: one stage for each entry, oldest at the head, 256 cycles or more apart
      for (l = 0; l < 4; l = l + 1) begin
        count = lane_tails[3*l +: 3] - lane_heads[3*l +: 3];
        head = lane_heads[3*l +: 2];
        stages = start[l] + delay_active[l] + hold_active[l] + window_active[l] + lane_ended[l];
        assert (count <= 3'd3);
        assert (count == stages);

        // A lane leaves reset one cycle after the core. Its stages read zero in that cycle, so the
        // queue must be empty and dispatch must not start it yet.
        if (!lane_rst_n[l]) assert (count == 3'd0 && !start[l]);

        assert (!hold_active[l] || hold_count[5*l +: 5] <= 5'd24);
        assert (!window_active[l] || window_count[8*l +: 8] <= 8'd254);

        for (k = 0; k < 4; k = k + 1) begin
          age = lane_age[10*(4*l + k) +: 10];
          next_age = lane_age[10*(4*l + (k + 1) % 4) +: 10];
          if (lane_held[4*l + k]) begin
            assert (age >= 10'd1 && age <= 10'd538);
            assert (age[0] == phase);
            if (age == 10'd1) assert (start[l]);
            if (age >= 10'd2 && age <= 10'd257)
              assert (delay_active[l] && {2'd0, delay_count[8*l +: 8]} == age - 10'd2);
            if (age >= 10'd258 && age <= 10'd282)
              assert (hold_active[l] && {5'd0, hold_count[5*l +: 5]} == age - 10'd258);
            if (age >= 10'd283 && age <= 10'd537)
              assert (window_active[l] && {2'd0, window_count[8*l +: 8]} == age - 10'd283);
            if (age == 10'd538) assert (lane_ended[l]);
            if (lane_held[4*l + (k + 1) % 4] && head != (k + 1) % 4)
              assert ({1'b0, age} >= {1'b0, next_age} + 11'd256);
          end
        end

        // Dispatch's spacing from the youngest frame, and the stacker's word count
        if (start[l]) spacing_expected = 8'd255;
        else if (delay_active[l] && delay_count[8*l +: 8] <= 8'd253) spacing_expected = 8'd254 - delay_count[8*l +: 8];
        else spacing_expected = 8'd0;
        assert (spacing[8*l +: 8] == spacing_expected);
        assert (!startable[l] || spacing[8*l +: 8] == 8'd0);

        words = window_active[l] ? (window_count[8*l +: 8] + 8'd1) >> 1 : 8'd0;
        assert ({1'b0, word_index[7*l +: 7]} == words);

        // The head entry's bank in the crossbar's register, the bank that its end pops, and its
        // window's words, which come while its partner is the oldest of its bank
        for (k = 0; k < 4; k = k + 1) begin
          slot = lane_slots[24*l + 6*k +: 6];
          age = lane_age[10*(4*l + k) +: 10];
          partner = lane_partner[2*(4*l + k) +: 2];
          if (count != 3'd0 && head == k) begin
            assert (head_bank[8*l +: 8] == 8'd1 << slot[2:0]);
            if (window_active[l]) assert ({2'd0, window_count[8*l +: 8]} == age - 10'd283);
            if (lane_ended[l]) assert (age == 10'd538);
`ifdef ORDER_INVARIANTS
            for (b = 0; b < 8; b = b + 1) begin
              if (age >= 10'd283 && slot[2:0] == b) assert (partner == bank_heads[3*b +: 2]);
            end
`endif
          end
        end
        if (window_active[l] || lane_ended[l]) assert (count != 3'd0);
        if (lane_ended[l]) ending = ending | head_bank[8*l +: 8];
      end
      assert (window_ended == ending);

`ifdef ORDER_INVARIANTS
      // Every held lane entry has its partner in its bank's order queue, of the same age. Each
      // pair is checked on its own, since picking the partner through a selector stalled the solvers.
      for (l = 0; l < 4; l = l + 1) begin
        for (k = 0; k < 4; k = k + 1) begin
          for (b = 0; b < 8; b = b + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
              if (lane_held[4*l + k] && lane_slots[24*l + 6*k +: 3] == b && lane_partner[2*(4*l + k) +: 2] == j) begin
                assert (order_held[4*b + j]);
                assert (order_lane[8*b + 2*j +: 2] == l);
                assert (order_partner[8*b + 2*j +: 2] == k);
              end
              if (order_held[4*b + j] && order_lane[8*b + 2*j +: 2] == l && order_partner[8*b + 2*j +: 2] == k) begin
                assert (lane_held[4*l + k]);
                assert (lane_slots[24*l + 6*k +: 3] == b);
                assert (lane_partner[2*(4*l + k) +: 2] == j);
                assert (lane_age[10*(4*l + k) +: 10] == order_age[10*(4*b + j) +: 10]);
              end
            end
          end
        end
      end

      // Banks: lanes in order of age, 256 cycles or more apart, the oldest in the lane register
      for (b = 0; b < 8; b = b + 1) begin
        count = bank_tails[3*b +: 3] - bank_heads[3*b +: 3];
        head = bank_heads[3*b +: 2];
        assert (count <= 3'd3);

        young = 1'b0;
        for (j = 0; j < 4; j = j + 1) begin
          age = order_age[10*(4*b + j) +: 10];
          next_age = order_age[10*(4*b + (j + 1) % 4) +: 10];
          offset = j - head;
          if (count != 3'd0 && head == j) assert (bank_lane[2*b +: 2] == order_lane[8*b + 2*j +: 2]);
          if (order_held[4*b + j]) begin
            if (offset != 2'd0) assert (age <= 10'd282);
            if (offset == 2'd2) assert (age <= 10'd26);
            if (age < 10'd256) begin
              young = 1'b1;
              assert ({2'd0, bank_wait[8*b +: 8]} == 10'd256 - age);
            end
            if (order_held[4*b + (j + 1) % 4] && head != (j + 1) % 4)
              assert ({1'b0, age} >= {1'b0, next_age} + 11'd256);
          end
        end
        if (!young) assert (bank_wait[8*b +: 8] == 8'd0);
      end
`endif
    end
  end

endmodule
