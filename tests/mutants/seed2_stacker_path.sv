// The stacker harness of mutants 7 and 27, with lane 2's first flags compared where they are read
module seed2_stacker_path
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

  output logic [495:0]           aid,
  output logic [8:0]             flags
);

  stacker_path u_path (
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
    .drain_read_data    (drain_read_data),
    .aid                (aid)
  );

  // Lane 2's flags as the stacker reads them: an entry behind the head, while it is held, and the
  // head registers while the queue is not empty. The tail entry is read only once a push has
  // written it, and the head entry only before it moves into the head registers.
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [2:0]       count;
  logic [3:0]       entries;
  logic [LANES-1:0] head_first;

  assign head = u_path.u_stacker.g_lane[2].queue_head;
  assign tail = u_path.u_stacker.g_lane[2].queue_tail;
  assign count = tail - head;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entries[k] = (2'(k) != head[1:0] && 3'(2'(k - head[1:0])) < count)
                 ? u_path.u_stacker.g_lane[2].queue_first[k] : 1'b0;
    end
    head_first = u_path.u_stacker.head_first;
    if (count == 3'd0) begin
      head_first[2] = 1'b0;
    end
  end

`ifdef PORTS_ONLY
  assign flags = '0;
`else
  assign flags = {u_path.phase, head_first, entries};
`endif

`ifdef CONTRACT
  queue_depth u_depth (
    .head (head),
    .tail (tail)
  );
`endif

endmodule
