// The core's event path from the beam link to the scheduler, connected as in rcmc, with every other
// input free
module seed2_drain_quiet
  import rcmc_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,

  input  logic             beam_valid,
  output logic             beam_ready,
  input  logic             beam_sop,
  input  logic [127:0]     beam_data,
  output logic             beam_error,

  input  logic [LANES-1:0] lane_buffer_release,
  input  logic [LANES-1:0] window_done,
  input  logic             drain_ready,
  input  logic             drain_done_valid,
  input  logic [5:0]       drain_done_slot,
  output logic             drain_valid
);

  seed2_drain_quiet_rule u_rule (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .drain_valid (drain_valid)
  );

  // Link receiver to mapper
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

  // Mapper to dispatch
  logic        mapped_valid;
  event_kind_t mapped_kind;
  logic [1:0]  mapped_lane;
  logic        mapped_new_burst;
  logic [15:0] mapped_location;
  logic [15:0] mapped_footprint;
  logic [15:0] mapped_delay;
  logic [7:0]  mapped_look_limit;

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

  // Dispatch to scheduler
  logic                   event_valid;
  logic                   event_ready;
  event_kind_t            event_kind;
  logic [1:0]             event_lane;
  logic [15:0]            event_location;
  logic [15:0]            event_footprint;
  logic [7:0]             event_look_limit;
  logic                   grant_valid;
  logic                   drop_valid;
  logic [1:0]             grant_lane;
  logic [5:0]             grant_slot;
  logic                   grant_first;
  logic [LANES-1:0]       lane_sample_valid;
  logic [LANES-1:0][31:0] lane_sample_data;
  logic [LANES-1:0]       lane_start_valid;
  logic [LANES-1:0][15:0] lane_start_delay;
  logic [LANES-1:0]       lane_drop_valid;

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

  // Scheduler
  logic [5:0]  drain_slot;
  logic [15:0] drain_location;
  logic [7:0]  drain_looks;
  logic [1:0]  drain_generation;
  logic [2:0]  drain_reason;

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

endmodule
