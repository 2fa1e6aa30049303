// Salzwedel-RCMC top level
module rcmc
  import rcmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic         beam_sop,
  input  logic [127:0] beam_data,
  output logic         beam_error,

  input  logic         pkt_clk,
  input  logic         pkt_rst_n,
  output logic         stack_valid,
  input  logic         stack_ready,
  output logic         stack_sop,
  output logic [63:0]  stack_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic packet_rst_n;

  rcmc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  rcmc_reset_sync u_packet_reset (
    .clk        (pkt_clk),
    .rst_n      (pkt_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (packet_rst_n)
  );

  // Lane resets
  // Each lane leaves reset one cycle after the core, from a register placed beside the lane's reset pin. The long
  // wire down the lane column then ends on that register's recovery check instead of running on into the lane's own
  // reset tree in the same cycle. In test mode the lanes' resets follow the reset port, as the core's do.
  logic [LANES-1:0] lane_reset_q;
  logic [LANES-1:0] lane_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_reset_q <= '0;
    end else begin
      lane_reset_q <= '1;
    end
  end

  assign lane_rst_n = lane_reset_q | {LANES{test_mode & rst_n}};

  // Beam link receiver, mapper, dispatch and lanes
  logic                   command_valid;
  event_kind_t            command_kind;
  logic [LANES-1:0][15:0] command_burst;
  logic [LANES-1:0][5:0]  command_beam;
  logic                   command_ready;
  logic                   mapper_idle;
  logic                   group_space;
  logic                   event_space;
  logic                   sample_valid;
  logic                   sample_last;
  logic [127:0]           sample_data;
  logic [15:0]            config_origin;
  logic [3:0]             config_step;
  logic                   config_reverse;
  logic [15:0]            config_c0;
  logic signed [15:0]     config_c1;
  logic signed [15:0]     config_c2;
  logic [7:0]             config_look_limit;

  logic                   mapped_valid;
  event_kind_t            mapped_kind;
  logic [1:0]             mapped_lane;
  logic                   mapped_new_burst;
  logic [15:0]            mapped_location;
  logic [15:0]            mapped_footprint;
  logic [15:0]            mapped_delay;
  logic [7:0]             mapped_look_limit;

  logic                   event_valid;
  logic                   event_ready;
  event_kind_t            event_kind;
  logic [1:0]             event_lane;
  logic [15:0]            event_location;
  logic [15:0]            event_footprint;
  logic [7:0]             event_look_limit;

  logic [LANES-1:0]       lane_sample_valid;
  logic [LANES-1:0][31:0] lane_sample_data;
  logic [LANES-1:0]       lane_start_valid;
  logic [LANES-1:0][15:0] lane_start_delay;
  logic [LANES-1:0]       lane_drop_valid;
  logic [LANES-1:0]       lane_buffer_release;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][63:0] lane_out_data;

  logic                   grant_valid;
  logic                   drop_valid;
  logic [1:0]             grant_lane;
  logic [5:0]             grant_slot;
  logic                   grant_first;
  logic [LANES-1:0]       window_done;
  logic                   drain_valid;
  logic                   drain_ready;
  logic [5:0]             drain_slot;
  logic [15:0]            drain_location;
  logic [7:0]             drain_looks;
  logic [1:0]             drain_generation;
  logic [2:0]             drain_reason;
  logic                   drain_done_valid;
  logic [5:0]             drain_done_slot;

  rcmc_link_rx u_link_rx (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .beam_valid        (beam_valid),
    .beam_ready        (beam_ready),
    .beam_sop          (beam_sop),
    .beam_data         (beam_data),
    .beam_error        (beam_error),
    .command_valid     (command_valid),
    .command_kind      (command_kind),
    .command_burst     (command_burst),
    .command_beam      (command_beam),
    .command_ready     (command_ready),
    .mapper_idle       (mapper_idle),
    .group_space       (group_space),
    .event_space       (event_space),
    .sample_valid      (sample_valid),
    .sample_last       (sample_last),
    .sample_data       (sample_data),
    .config_origin     (config_origin),
    .config_step       (config_step),
    .config_reverse    (config_reverse),
    .config_c0         (config_c0),
    .config_c1         (config_c1),
    .config_c2         (config_c2),
    .config_look_limit (config_look_limit)
  );

  rcmc_mapper u_mapper (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .command_valid     (command_valid),
    .command_kind      (command_kind),
    .command_burst     (command_burst),
    .command_beam      (command_beam),
    .command_ready     (command_ready),
    .mapper_idle       (mapper_idle),
    .config_origin     (config_origin),
    .config_step       (config_step),
    .config_reverse    (config_reverse),
    .config_c0         (config_c0),
    .config_c1         (config_c1),
    .config_c2         (config_c2),
    .config_look_limit (config_look_limit),
    .mapped_valid      (mapped_valid),
    .mapped_kind       (mapped_kind),
    .mapped_lane       (mapped_lane),
    .mapped_new_burst  (mapped_new_burst),
    .mapped_location   (mapped_location),
    .mapped_footprint  (mapped_footprint),
    .mapped_delay      (mapped_delay),
    .mapped_look_limit (mapped_look_limit)
  );

  rcmc_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .command_valid       (command_valid),
    .command_kind        (command_kind),
    .group_space         (group_space),
    .event_space         (event_space),
    .sample_valid        (sample_valid),
    .sample_last         (sample_last),
    .sample_data         (sample_data),
    .mapped_valid        (mapped_valid),
    .mapped_kind         (mapped_kind),
    .mapped_lane         (mapped_lane),
    .mapped_new_burst    (mapped_new_burst),
    .mapped_location     (mapped_location),
    .mapped_footprint    (mapped_footprint),
    .mapped_delay        (mapped_delay),
    .mapped_look_limit   (mapped_look_limit),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .event_kind          (event_kind),
    .event_lane          (event_lane),
    .event_location      (event_location),
    .event_footprint     (event_footprint),
    .event_look_limit    (event_look_limit),
    .grant_valid         (grant_valid),
    .drop_valid          (drop_valid),
    .grant_lane          (grant_lane),
    .lane_sample_valid   (lane_sample_valid),
    .lane_sample_data    (lane_sample_data),
    .lane_start_valid    (lane_start_valid),
    .lane_start_delay    (lane_start_delay),
    .lane_drop_valid     (lane_drop_valid),
    .lane_buffer_release (lane_buffer_release)
  );

  // Lanes, each with four of the core scan chains
  rcmc_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .sample_valid   (lane_sample_valid[0]),
    .sample_data    (lane_sample_data[0]),
    .start_valid    (lane_start_valid[0]),
    .start_delay    (lane_start_delay[0]),
    .drop_valid     (lane_drop_valid[0]),
    .buffer_release (lane_buffer_release[0]),
    .out_valid      (lane_out_valid[0]),
    .out_data       (lane_out_data[0])
  );

  rcmc_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .sample_valid   (lane_sample_valid[1]),
    .sample_data    (lane_sample_data[1]),
    .start_valid    (lane_start_valid[1]),
    .start_delay    (lane_start_delay[1]),
    .drop_valid     (lane_drop_valid[1]),
    .buffer_release (lane_buffer_release[1]),
    .out_valid      (lane_out_valid[1]),
    .out_data       (lane_out_data[1])
  );

  rcmc_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .sample_valid   (lane_sample_valid[2]),
    .sample_data    (lane_sample_data[2]),
    .start_valid    (lane_start_valid[2]),
    .start_delay    (lane_start_delay[2]),
    .drop_valid     (lane_drop_valid[2]),
    .buffer_release (lane_buffer_release[2]),
    .out_valid      (lane_out_valid[2]),
    .out_data       (lane_out_data[2])
  );

  rcmc_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .sample_valid   (lane_sample_valid[3]),
    .sample_data    (lane_sample_data[3]),
    .start_valid    (lane_start_valid[3]),
    .start_delay    (lane_start_delay[3]),
    .drop_valid     (lane_drop_valid[3]),
    .buffer_release (lane_buffer_release[3]),
    .out_valid      (lane_out_valid[3]),
    .out_data       (lane_out_data[3])
  );

  // The packetizer chain is stitched after placement
  assign scan_out[16] = 1'b0;

  // Scheduler
  rcmc_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_kind       (event_kind),
    .event_lane       (event_lane),
    .event_location   (event_location),
    .event_footprint  (event_footprint),
    .event_look_limit (event_look_limit),
    .grant_valid      (grant_valid),
    .drop_valid       (drop_valid),
    .grant_lane       (grant_lane),
    .grant_slot       (grant_slot),
    .grant_first      (grant_first),
    .window_done      (window_done),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_slot       (drain_slot),
    .drain_location   (drain_location),
    .drain_looks      (drain_looks),
    .drain_generation (drain_generation),
    .drain_reason     (drain_reason),
    .drain_done_valid (drain_done_valid),
    .drain_done_slot  (drain_done_slot)
  );

  // Stacker and bank pipes
  logic [2:0]  drain_bank;
  logic        drain_read_valid;
  logic [9:0]  drain_read_address;
  logic        drain_read_ready;
  logic [63:0] drain_read_data;

  rcmc_stacker u_stacker (
    .clk                (clk),
    .rst_n              (core_rst_n),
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

  // Drain, stack FIFO and packetizer
  logic        fifo_write;
  logic [64:0] fifo_write_data;
  logic [4:0]  fifo_freed;
  logic        fifo_write_clear;
  logic        fifo_read;
  logic [64:0] fifo_read_data;
  logic        fifo_empty;
  logic        fifo_read_clear;
  logic        stack_request;
  logic        stack_acknowledge;

  rcmc_drain u_drain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_slot       (drain_slot),
    .drain_location   (drain_location),
    .drain_looks      (drain_looks),
    .drain_generation (drain_generation),
    .drain_reason     (drain_reason),
    .drain_done_valid (drain_done_valid),
    .drain_done_slot  (drain_done_slot),
    .read_bank        (drain_bank),
    .read_valid       (drain_read_valid),
    .read_address     (drain_read_address),
    .read_ready       (drain_read_ready),
    .read_data        (drain_read_data),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_write_data),
    .fifo_freed       (fifo_freed),
    .fifo_clear       (fifo_write_clear),
    .packet_rst_n     (packet_rst_n),
    .request          (stack_request),
    .acknowledge      (stack_acknowledge)
  );

  rcmc_async_fifo u_fifo (
    .write_clk    (clk),
    .write_rst_n  (core_rst_n),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .write_freed  (fifo_freed),
    .write_clear  (fifo_write_clear),
    .read_clk     (pkt_clk),
    .read_rst_n   (packet_rst_n),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .read_empty   (fifo_empty),
    .read_clear   (fifo_read_clear)
  );

  rcmc_packetizer u_packetizer (
    .pkt_clk     (pkt_clk),
    .pkt_rst_n   (packet_rst_n),
    .scan_en     (scan_en),
    .fifo_read   (fifo_read),
    .fifo_data   (fifo_read_data),
    .fifo_empty  (fifo_empty),
    .core_clear  (fifo_read_clear),
    .request     (stack_request),
    .acknowledge (stack_acknowledge),
    .stack_valid (stack_valid),
    .stack_ready (stack_ready),
    .stack_sop   (stack_sop),
    .stack_data  (stack_data)
  );

  // The lanes' later release is safe because dispatch gives them nothing in the cycle after the core's release
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset_check
    lane_idle_in_reset : assert property (@(posedge clk) disable iff (!core_rst_n)
      !lane_rst_n[lane] |-> !(lane_sample_valid[lane] || lane_start_valid[lane] || lane_drop_valid[lane]));
  end

endmodule
