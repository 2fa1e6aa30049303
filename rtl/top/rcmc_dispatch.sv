// Dispatch. Mapper entries wait in one ordered queue whose head is shown to the
// scheduler, and a beam is shown only when its lane holds all 128 samples and may take
// a start. An entry flagged as a new burst is shown first as EVENT_NEW_BURST, then as
// its beam. Buffer credits and a count of promised entries let the link receiver take
// a group header only when all four beams have a place.
module rcmc_dispatch
  import rcmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Link receiver
  input  logic                    command_valid,
  input  event_kind_t             command_kind,
  output logic                    group_space,
  output logic                    event_space,
  input  logic                    sample_valid,
  input  logic                    sample_last,
  input  logic [127:0]            sample_data,

  // Mapper
  input  logic                    mapped_valid,
  input  event_kind_t             mapped_kind,
  input  logic [1:0]              mapped_lane,
  input  logic                    mapped_new_burst,
  input  logic [15:0]             mapped_location,
  input  logic [15:0]             mapped_footprint,
  input  logic [15:0]             mapped_delay,
  input  logic [7:0]              mapped_look_limit,

  // Scheduler
  output logic                    event_valid,
  input  logic                    event_ready,
  output event_kind_t             event_kind,
  output logic [1:0]              event_lane,
  output logic [15:0]             event_location,
  output logic [15:0]             event_footprint,
  output logic [7:0]              event_look_limit,
  input  logic                    grant_valid,
  input  logic                    drop_valid,
  input  logic [1:0]              grant_lane,

  // Lanes
  output logic [LANES-1:0]        lane_sample_valid,
  output logic [LANES-1:0][31:0]  lane_sample_data,
  output logic [LANES-1:0]        lane_start_valid,
  output logic [LANES-1:0][15:0]  lane_start_delay,
  output logic [LANES-1:0]        lane_drop_valid,
  input  logic [LANES-1:0]        lane_buffer_release
);

  localparam int QUEUE_DEPTH = 8;
  localparam int GROUP_ENTRIES = LANES;
  localparam logic [7:0] START_SPACING = 8'd255;

  // Entry value: the location of a beam or the look limit
  logic [15:0] mapped_value;

  assign mapped_value = (mapped_kind == EVENT_LOOK_LIMIT) ? 16'(mapped_look_limit) : mapped_location;

  // Queue head
  logic        head_valid;
  event_kind_t head_kind;
  logic [1:0]  head_lane;
  logic        head_new_burst;
  logic [15:0] head_value;
  logic [15:0] head_footprint;
  logic [15:0] head_delay;
  logic        head_is_beam;

  logic [LANES-1:0] lane_startable;
  logic        event_taken;
  logic        head_leaves;
  logic        beam_leaves;

  assign head_is_beam = (head_kind == EVENT_BEAM) && !head_new_burst;
  assign event_valid = head_valid && (!head_is_beam || lane_startable[head_lane]);
  assign event_kind = head_new_burst ? EVENT_NEW_BURST : head_kind;
  assign event_lane = head_lane;
  assign event_location = head_value;
  assign event_footprint = head_footprint;
  assign event_look_limit = head_value[7:0];

  // A new-burst entry stays at the head for a second event, its beam
  assign event_taken = event_valid && event_ready;
  assign head_leaves = event_taken && !head_new_burst;
  assign beam_leaves = head_leaves && (head_kind == EVENT_BEAM);

  // Queue behind the head. Every mapper entry is written here, even into an empty
  // queue, so the late event_ready reaches only the head and the read pointer.
  logic [QUEUE_DEPTH-1:0][2:0]  queue_kind;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_lane;
  logic [QUEUE_DEPTH-1:0]       queue_new_burst;
  logic [QUEUE_DEPTH-1:0][15:0] queue_value;
  logic [QUEUE_DEPTH-1:0][15:0] queue_footprint;
  logic [QUEUE_DEPTH-1:0][15:0] queue_delay;
  logic [2:0] queue_write_pointer;
  logic [2:0] queue_read_pointer;
  logic [3:0] queue_count;
  logic       queue_empty;
  logic       head_load;

  assign queue_empty = (queue_count == 4'd0);
  assign head_load = (!head_valid || head_leaves) && !queue_empty;

  always_ff @(posedge clk) begin
    if (mapped_valid) begin
      queue_kind[queue_write_pointer] <= mapped_kind;
      queue_lane[queue_write_pointer] <= mapped_lane;
      queue_new_burst[queue_write_pointer] <= mapped_new_burst;
      queue_value[queue_write_pointer] <= mapped_value;
      queue_footprint[queue_write_pointer] <= mapped_footprint;
      queue_delay[queue_write_pointer] <= mapped_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (mapped_valid) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (head_load) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(mapped_valid) - 4'(head_load);
    end
  end

  // Head register
  logic [15:0] read_value;
  logic [15:0] read_footprint;

  assign read_value = queue_value[queue_read_pointer];
  assign read_footprint = queue_footprint[queue_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_kind <= EVENT_BEAM;
      head_lane <= '0;
      head_new_burst <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
        head_kind <= event_kind_t'(queue_kind[queue_read_pointer]);
        head_lane <= queue_lane[queue_read_pointer];
        head_new_burst <= queue_new_burst[queue_read_pointer];
      end else if (head_leaves) begin
        head_valid <= 1'b0;
      end else if (event_taken) begin
        head_new_burst <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_value <= read_value;
      head_footprint <= read_footprint;
      head_delay <= queue_delay[queue_read_pointer];
    end
  end

  // Promised entries: a group header takes four at once, any other command one, and
  // each goes when its entry leaves the head.
  logic [3:0] promised;
  logic [3:0] promised_add;
  logic [3:0] promised_next;

  always_comb begin
    promised_add = '0;
    if (command_valid) begin
      promised_add = (command_kind == EVENT_BEAM) ? 4'(GROUP_ENTRIES) : 4'd1;
    end
  end

  assign promised_next = promised + promised_add - 4'(head_leaves);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      promised <= '0;
    end else begin
      promised <= promised_next;
    end
  end

  // Lane credits, complete beams and start spacing
  logic [LANES-1:0][1:0] credit;
  logic [LANES-1:0][1:0] credit_next;
  logic [LANES-1:0][1:0] complete;
  logic [LANES-1:0][7:0] spacing;
  logic [LANES-1:0]      release_seen;
  logic [LANES-1:0]      credit_free;
  logic                  group_taken;
  logic                  group_written;

  assign group_taken = command_valid && (command_kind == EVENT_BEAM);
  assign group_written = sample_valid && sample_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] complete_next;
    logic [7:0] spacing_next;
    logic       lane_beam_leaves;
    logic       lane_granted;

    assign lane_beam_leaves = beam_leaves && (head_lane == 2'(lane));
    assign lane_granted = grant_valid && (grant_lane == 2'(lane));
    assign complete_next = complete[lane] + 2'(group_written) - 2'(lane_beam_leaves);

    always_comb begin
      if (lane_granted) begin
        spacing_next = START_SPACING;
      end else if (spacing[lane] != 8'd0) begin
        spacing_next = spacing[lane] - 8'd1;
      end else begin
        spacing_next = 8'd0;
      end
    end

    assign credit_free[lane] = (credit[lane] != 2'd0);
    assign credit_next[lane] = credit[lane] - 2'(group_taken) + 2'(release_seen[lane]);

    // A start granted in cycle g allows the next one in cycle g+256, when spacing is zero
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[lane] <= 2'd2;
        complete[lane] <= '0;
        spacing[lane] <= '0;
        lane_startable[lane] <= 1'b0;
        release_seen[lane] <= 1'b0;
      end else begin
        credit[lane] <= credit_next[lane];
        complete[lane] <= complete_next;
        spacing[lane] <= spacing_next;
        lane_startable[lane] <= (complete_next != 2'd0) && (spacing_next == 8'd0);
        release_seen[lane] <= lane_buffer_release[lane];
      end
    end
  end

  // The head register holds one entry more than the queue. Both flags are registered from the next
  // promised count and credits, so they equal the same compares on the present ones in every cycle, and the
  // link receiver's accept decision does not run through this unit's adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_space <= 1'b1;
      event_space <= 1'b1;
    end else begin
      group_space <= (promised_next <= 4'(QUEUE_DEPTH + 1 - GROUP_ENTRIES))
                     && (credit_next[0] != 2'd0) && (credit_next[1] != 2'd0)
                     && (credit_next[2] != 2'd0) && (credit_next[3] != 2'd0);
      event_space <= (promised_next <= 4'(QUEUE_DEPTH));
    end
  end

  space_flags_exact : assert property (@(posedge clk) disable iff (!rst_n)
    group_space == ((promised <= 4'(QUEUE_DEPTH + 1 - GROUP_ENTRIES)) && (&credit_free))
    && event_space == (promised <= 4'(QUEUE_DEPTH)));

  // Lane ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sample_valid <= '0;
      lane_start_valid <= '0;
      lane_drop_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_sample_valid[lane] <= sample_valid;
        lane_start_valid[lane] <= grant_valid && (grant_lane == 2'(lane));
        lane_drop_valid[lane] <= drop_valid && (grant_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sample_data[lane] <= sample_data[32*lane +: 32];
      if (grant_valid && grant_lane == 2'(lane)) begin
        lane_start_delay[lane] <= head_delay;
      end
    end
  end

  // Checks on the scheduler's side
  assert property (@(posedge clk) disable iff (!rst_n) !(grant_valid && drop_valid))
    else $error("grant and drop together");
  assert property (@(posedge clk) disable iff (!rst_n)
                   (grant_valid || drop_valid) |-> event_taken && head_is_beam && grant_lane == head_lane)
    else $error("outcome without its beam event");
  assert property (@(posedge clk) disable iff (!rst_n) event_taken && head_is_beam |-> grant_valid || drop_valid)
    else $error("beam event taken without an outcome");
  assert property (@(posedge clk) disable iff (!rst_n) mapped_valid |-> queue_count < 4'(QUEUE_DEPTH) || head_load)
    else $error("event queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) promised + promised_add <= 4'(QUEUE_DEPTH + 1))
    else $error("more entries promised than the queue holds");
  assert property (@(posedge clk) disable iff (!rst_n) group_taken |-> &credit_free)
    else $error("group taken without a buffer credit");

  // Checks at the lane ports. These counters are read only by the assertions.
  logic                  sample_last_sent;
  logic [LANES-1:0][1:0] beams_sent;
  logic [LANES-1:0][8:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_last_sent <= 1'b0;
    end else begin
      sample_last_sent <= sample_valid && sample_last;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port_check
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beams_sent[lane] <= '0;
        since_start[lane] <= '1;
      end else begin
        beams_sent[lane] <= beams_sent[lane]
                          + 2'(lane_sample_valid[lane] && sample_last_sent)
                          - 2'(lane_start_valid[lane] || lane_drop_valid[lane]);
        if (lane_start_valid[lane]) begin
          since_start[lane] <= 9'd1;
        end else if (since_start[lane] != '1) begin
          since_start[lane] <= since_start[lane] + 9'd1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     lane_start_valid[lane] || lane_drop_valid[lane] |-> beams_sent[lane] != 2'd0)
      else $error("lane %0d: start or drop before the beam is written", lane);
    assert property (@(posedge clk) disable iff (!rst_n)
                     lane_start_valid[lane] |-> since_start[lane] >= 9'd256)
      else $error("lane %0d: starts closer than 256 cycles", lane);
    assert property (@(posedge clk) disable iff (!rst_n) release_seen[lane] |-> credit[lane] != 2'd2)
      else $error("lane %0d: buffer release without a held half", lane);
  end

endmodule
