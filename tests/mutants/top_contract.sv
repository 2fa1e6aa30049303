// The top in functional mode, with the stacker's contract and the lanes' port rules as properties
module top_contract
  import rcmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beam_valid,
  input  logic         beam_sop,
  input  logic [127:0] beam_data,
  input  logic         pkt_clk,
  input  logic         pkt_rst_n,
  input  logic         stack_ready
);

  // Scan is tied off rather than assumed, so that the clock gates' test enables are constant
  rcmc u_rcmc (
    .clk         (clk),
    .rst_n       (rst_n),
    .beam_valid  (beam_valid),
    .beam_ready  (),
    .beam_sop    (beam_sop),
    .beam_data   (beam_data),
    .beam_error  (),
    .pkt_clk     (pkt_clk),
    .pkt_rst_n   (pkt_rst_n),
    .stack_valid (),
    .stack_ready (stack_ready),
    .stack_sop   (),
    .stack_data  (),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    ()
  );

  // Stacker state, as stacker_path reads it
  logic [LANES-1:0] queue_empty;
  logic [LANES-1:0] queue_overflow;
  logic [BANKS-1:0] order_broken;
  logic [BANKS-1:0] order_overflow;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_state
    assign order_broken[b] = u_rcmc.u_stacker.g_bank[b].select != '0
                          && u_rcmc.u_stacker.g_bank[b].select != LANES'(1) << u_rcmc.u_stacker.g_bank[b].lane;
    assign order_overflow[b] = u_rcmc.u_stacker.g_bank[b].push && u_rcmc.u_stacker.g_bank[b].order_full;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_state
    assign queue_empty[l] = u_rcmc.u_stacker.g_lane[l].queue_empty;
    assign queue_overflow[l] = u_rcmc.u_stacker.g_lane[l].push && u_rcmc.u_stacker.g_lane[l].queue_full;
  end

  // Beam buffer state of each lane
  logic [LANES-1:0]      buffer_sample;
  logic [LANES-1:0]      buffer_start;
  logic [LANES-1:0]      buffer_drop;
  logic [LANES-1:0]      first_sample;
  logic [LANES-1:0][1:0] beams_waiting;
  logic [LANES-1:0]      read_active;
  logic [LANES-1:0][7:0] read_count;
  logic [LANES-1:0][1:0] half_busy;
  logic [LANES-1:0]      release_pending;
  logic [LANES-1:0]      read_done;

`define LANE_STATE(l, lane) \
  assign buffer_sample[l] = lane.u_buffer.sample_valid; \
  assign buffer_start[l] = lane.u_buffer.start_valid; \
  assign buffer_drop[l] = lane.u_buffer.drop_valid; \
  assign first_sample[l] = lane.u_buffer.beam_first_sample; \
  assign beams_waiting[l] = lane.u_buffer.beams_waiting; \
  assign read_active[l] = lane.u_buffer.read_active; \
  assign read_count[l] = lane.u_buffer.read_count; \
  assign half_busy[l] = lane.u_buffer.half_busy; \
  assign release_pending[l] = lane.u_buffer.release_pending; \
  assign read_done[l] = lane.u_buffer.read_done; \
  `LANE_INVARIANTS(l, lane)

`ifdef PORT_INVARIANTS
`define LANE_INVARIANTS(l, lane) \
  lane_port_invariants u_port_invariants``l ( \
    .core_rst_n      (u_rcmc.core_rst_n), \
    .in_group        (u_rcmc.u_link_rx.in_group), \
    .sample_count    (u_rcmc.u_link_rx.sample_count), \
    .pending_kind    (u_rcmc.u_link_rx.pending_kind), \
    .dispatch_sample (u_rcmc.lane_sample_valid[l]), \
    .complete        (u_rcmc.u_dispatch.complete[l]), \
    .credit          (u_rcmc.u_dispatch.credit[l]), \
    .spacing         (u_rcmc.u_dispatch.spacing[l]), \
    .startable       (u_rcmc.u_dispatch.lane_startable[l]), \
    .release_seen    (u_rcmc.u_dispatch.release_seen[l]), \
    .dispatch_start  (u_rcmc.lane_start_valid[l]), \
    .dispatch_drop   (u_rcmc.lane_drop_valid[l]), \
    .lane_sample     (lane.sample_valid_q), \
    .pad_start       (lane.start_pipe[0]), \
    .pad_drop        (lane.drop_pipe[0]), \
    .buffer_start    (lane.u_buffer.start_valid), \
    .buffer_drop     (lane.u_buffer.drop_valid), \
    .write_index     (lane.u_buffer.write_index), \
    .write_half      (lane.u_buffer.write_address[7]), \
    .beams_waiting   (lane.u_buffer.beams_waiting), \
    .oldest_half     (lane.u_buffer.oldest_half), \
    .read_active     (lane.u_buffer.read_active), \
    .read_count      (lane.u_buffer.read_count), \
    .read_half       (lane.u_buffer.read_half), \
    .half_busy       (lane.u_buffer.half_busy), \
    .release_pending (lane.u_buffer.release_pending), \
    .buffer_release  (lane.u_buffer.buffer_release) \
  );
`else
`define LANE_INVARIANTS(l, lane)
`endif

  `LANE_STATE(0, u_rcmc.u_lane0)
  `LANE_STATE(1, u_rcmc.u_lane1)
  `LANE_STATE(2, u_rcmc.u_lane2)
  `LANE_STATE(3, u_rcmc.u_lane3)

`ifdef QUEUE_INVARIANTS
  // Frames of the lane timing model and the queues that hold them
  logic [LANES-1:0]       delay_active;
  logic [LANES-1:0][7:0]  delay_count;
  logic [LANES-1:0]       hold_active;
  logic [LANES-1:0][4:0]  hold_count;
  logic [LANES-1:0]       window_active;
  logic [LANES-1:0][7:0]  window_count;
  logic [LANES-1:0][6:0]  word_index;
  logic [LANES-1:0][2:0]  lane_heads;
  logic [LANES-1:0][2:0]  lane_tails;
  logic [LANES-1:0][23:0] lane_slots;
  logic [BANKS-1:0][2:0]  bank_heads;
  logic [BANKS-1:0][2:0]  bank_tails;
  logic [BANKS-1:0][7:0]  order_lane;
  logic [BANKS-1:0][1:0]  bank_lane;
  logic [BANKS-1:0]       window_ended;

`define LANE_FRAMES(l, lane) \
  assign delay_active[l] = lane.delay_active; \
  assign delay_count[l] = lane.delay_count; \
  assign hold_active[l] = lane.hold_active; \
  assign hold_count[l] = lane.hold_count; \
  assign window_active[l] = lane.window_active; \
  assign window_count[l] = lane.window_count;

  `LANE_FRAMES(0, u_rcmc.u_lane0)
  `LANE_FRAMES(1, u_rcmc.u_lane1)
  `LANE_FRAMES(2, u_rcmc.u_lane2)
  `LANE_FRAMES(3, u_rcmc.u_lane3)

  for (genvar l = 0; l < LANES; l++) begin : g_lane_queue
    assign word_index[l] = u_rcmc.u_stacker.g_lane[l].word_index;
    assign lane_heads[l] = u_rcmc.u_stacker.g_lane[l].queue_head;
    assign lane_tails[l] = u_rcmc.u_stacker.g_lane[l].queue_tail;
    assign lane_slots[l] = u_rcmc.u_stacker.g_lane[l].queue_slot;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_queue
    assign bank_heads[b] = u_rcmc.u_stacker.g_bank[b].order_head;
    assign bank_tails[b] = u_rcmc.u_stacker.g_bank[b].order_tail;
    assign order_lane[b] = u_rcmc.u_stacker.g_bank[b].order_lane;
    assign bank_lane[b] = u_rcmc.u_stacker.g_bank[b].lane;
    assign window_ended[b] = u_rcmc.u_stacker.g_bank[b].window_ended;
  end

  queue_invariants u_queue_invariants (
    .clk           (clk),
    .core_rst_n    (u_rcmc.core_rst_n),
    .lane_rst_n    (u_rcmc.lane_rst_n),
    .phase         (u_rcmc.u_scheduler.phase),
    .grant_valid   (u_rcmc.grant_valid),
    .grant_lane    (u_rcmc.grant_lane),
    .grant_slot    (u_rcmc.grant_slot),
    .start         (u_rcmc.lane_start_valid),
    .delay_active  (delay_active),
    .delay_count   (delay_count),
    .hold_active   (hold_active),
    .hold_count    (hold_count),
    .window_active (window_active),
    .window_count  (window_count),
    .lane_ended    (u_rcmc.u_stacker.lane_ended),
    .word_index    (word_index),
    .spacing       (u_rcmc.u_dispatch.spacing),
    .startable     (u_rcmc.u_dispatch.lane_startable),
    .lane_heads    (lane_heads),
    .lane_tails    (lane_tails),
    .lane_slots    (lane_slots),
    .head_bank     (u_rcmc.u_stacker.head_bank),
    .bank_wait     (u_rcmc.u_scheduler.bank_wait),
    .bank_heads    (bank_heads),
    .bank_tails    (bank_tails),
    .order_lane    (order_lane),
    .bank_lane     (bank_lane),
    .window_ended  (window_ended)
  );
`endif

  top_contract_rules u_rules (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (u_rcmc.core_rst_n),
    .phase           (u_rcmc.u_scheduler.phase),
    .grant_valid     (u_rcmc.grant_valid),
    .lane_out_valid  (u_rcmc.lane_out_valid),
    .queue_empty     (queue_empty),
    .queue_overflow  (queue_overflow),
    .order_broken    (order_broken),
    .order_overflow  (order_overflow),
    .lane_start      (u_rcmc.lane_start_valid),
    .lane_drop       (u_rcmc.lane_drop_valid),
    .buffer_sample   (buffer_sample),
    .buffer_start    (buffer_start),
    .buffer_drop     (buffer_drop),
    .first_sample    (first_sample),
    .beams_waiting   (beams_waiting),
    .read_active     (read_active),
    .read_count      (read_count),
    .half_busy       (half_busy),
    .release_pending (release_pending),
    .read_done       (read_done)
  );

endmodule
