// Stacker with the rules that the scheduler and the lanes keep at its ports. Under CONTRACT the
// rules are assumed, which the proofs do for the unchanged design only. The aid output carries
// an invariant of one mutant's proof, which the miter compares like any register.
module stacker_path
  import rcmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   grant_valid,
  input  logic [1:0]             grant_lane,
  input  logic [5:0]             grant_slot,
  input  logic                   grant_first,

  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0][63:0] lane_out_data,
  output logic [LANES-1:0]       window_done,

  input  logic [2:0]             drain_bank,
  input  logic                   drain_read_valid,
  input  logic [9:0]             drain_read_address,
  output logic                   drain_read_ready,
  output logic [63:0]            drain_read_data,

  output logic [495:0]           aid
);

  rcmc_stacker u_stacker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .grant_valid        (grant_valid),
    .grant_lane         (grant_lane),
    .grant_slot         (grant_slot),
    .grant_first        (grant_first),
    .lane_out_valid     (lane_out_valid),
    .lane_out_data      (lane_out_data),
    .window_done        (window_done),
    .drain_bank         (drain_bank),
    .drain_read_valid   (drain_read_valid),
    .drain_read_address (drain_read_address),
    .drain_read_ready   (drain_read_ready),
    .drain_read_data    (drain_read_data)
  );

  clock_toggles u_core_clock (
    .clock (clk)
  );

  // Cycle phase, kept as the scheduler keeps it
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Which side of the miter this is
`ifdef MUTANT
  localparam bit MUTATED = 1'b1;
`else
  localparam bit MUTATED = 1'b0;
`endif

  // The bank pipes are boxes in these proofs. A pipe uses a lane word only when it is valid
  // (proof bank_pipe_words), so the word at its ports is compared only then.
  logic [BANKS-1:0][58:0] pipe_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_pipe_word
    assign pipe_word[b] = u_stacker.g_bank[b].word_valid
                        ? {u_stacker.head_first[u_stacker.g_bank[b].lane],
                           u_stacker.lane_address[u_stacker.g_bank[b].lane],
                           u_stacker.g_bank[b].word_powers}
                        : 59'd0;
  end

`ifdef PORTS_ONLY
  assign aid = {24'd0, pipe_word};
`elsif AID_M7
  // Mutant 7: once lane 0 holds a grant, its base bit 0 is the design's on odd cycles and the
  // inverse on even ones, since every load is on an even cycle and the bit toggles in between
  logic [LANES-1:0][2:0] base;

  always_comb begin
    base = u_stacker.head_base;
    if (u_stacker.g_lane[0].queue_empty) begin
      base[0][0] = 1'b0;
    end else begin
      base[0][0] = base[0][0] ^ (MUTATED && !phase);
    end
  end

  assign aid = {12'd0, base, pipe_word};
`elsif AID_M27
  // Mutant 27: entry 2 of bank 6's lane order reads inverted and toggles while held, so once
  // written on an even cycle it reads right on even cycles. Entries outside the queue, and the
  // selected lane while the queue is empty, are stale in both designs and are not compared.
  logic [2:0]       order_head;
  logic [2:0]       order_tail;
  logic [2:0]       order_count;
  logic [3:0][1:0]  order_seen;
  logic [3:0][1:0]  order_kept;
  logic [1:0]       lane_kept;

  assign order_head = u_stacker.g_bank[6].order_head;
  assign order_tail = u_stacker.g_bank[6].order_tail;
  assign order_count = order_tail - order_head;

  always_comb begin
    order_seen = u_stacker.g_bank[6].order_lane;
    if (MUTATED) begin
      order_seen[2][1] = !order_seen[2][1] ^ phase;
    end
    for (int k = 0; k < 4; k++) begin
      order_kept[k] = (3'(2'(k - order_head[1:0])) < order_count) ? order_seen[k] : 2'd0;
    end
    lane_kept = (order_count != 3'd0) ? u_stacker.g_bank[6].lane : 2'd0;
  end

  assign aid = {14'd0, lane_kept, order_kept, pipe_word};
`else
  assign aid = {24'd0, pipe_word};
`endif

`ifdef CONTRACT
  logic [LANES-1:0] queue_empty;
  logic [LANES-1:0] queue_overflow;
  logic [BANKS-1:0] order_broken;
  logic [BANKS-1:0] order_overflow;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_state
    assign order_broken[b] = u_stacker.g_bank[b].select != '0
                          && u_stacker.g_bank[b].select != LANES'(1) << u_stacker.g_bank[b].lane;
    assign order_overflow[b] = u_stacker.g_bank[b].push && u_stacker.g_bank[b].order_full;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_state
    assign queue_empty[l] = u_stacker.g_lane[l].queue_empty;
    assign queue_overflow[l] = u_stacker.g_lane[l].push && u_stacker.g_lane[l].queue_full;
  end

`ifdef INVARIANTS
  logic [LANES-1:0][2:0] lane_heads;
  logic [LANES-1:0][2:0] lane_tails;
  logic [LANES-1:0][23:0] lane_slots;
  logic [BANKS-1:0][2:0] bank_heads;
  logic [BANKS-1:0][2:0] bank_tails;
  logic [BANKS-1:0]      window_ended;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_queue
    assign lane_heads[l] = u_stacker.g_lane[l].queue_head;
    assign lane_tails[l] = u_stacker.g_lane[l].queue_tail;
    assign lane_slots[l] = u_stacker.g_lane[l].queue_slot;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_queue
    assign bank_heads[b] = u_stacker.g_bank[b].order_head;
    assign bank_tails[b] = u_stacker.g_bank[b].order_tail;
    assign window_ended[b] = u_stacker.g_bank[b].window_ended;
  end

  stacker_invariants u_invariants (
    .phase        (phase),
    .lane_heads   (lane_heads),
    .lane_tails   (lane_tails),
    .lane_slots   (lane_slots),
    .head_bank    (u_stacker.head_bank),
    .head_base    (u_stacker.head_base),
    .bank_heads   (bank_heads),
    .bank_tails   (bank_tails),
    .lane_ended   (u_stacker.lane_ended),
    .window_ended (window_ended)
  );
`endif

  stacker_rules u_rules (
    .rst_n          (rst_n),
    .phase          (phase),
    .grant_valid    (grant_valid),
    .lane_out_valid (lane_out_valid),
    .queue_empty    (queue_empty),
    .queue_overflow (queue_overflow),
    .order_broken   (order_broken),
    .order_overflow (order_overflow)
  );
`endif

endmodule
