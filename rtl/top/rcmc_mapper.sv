// Beam mapper. A group command is held for four cycles while its beams go down a
// four-stage pipeline in lane order, which forms the location and the migration delay.
// A beam whose burst differs from the one before it is flagged as the start of a new
// burst. Configuration commands take the same pipeline, so entries leave in link order.
module rcmc_mapper
  import rcmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Commands from the link receiver
  input  logic                    command_valid,
  input  event_kind_t             command_kind,
  input  logic [LANES-1:0][15:0]  command_burst,
  input  logic [LANES-1:0][5:0]   command_beam,
  output logic                    command_ready,
  output logic                    mapper_idle,

  // Configuration
  input  logic [15:0]             config_origin,
  input  logic [3:0]              config_step,
  input  logic                    config_reverse,
  input  logic [15:0]             config_c0,
  input  logic signed [15:0]      config_c1,
  input  logic signed [15:0]      config_c2,
  input  logic [7:0]              config_look_limit,

  // Queue entries to dispatch
  output logic                    mapped_valid,
  output event_kind_t             mapped_kind,
  output logic [1:0]              mapped_lane,
  output logic                    mapped_new_burst,
  output logic [15:0]             mapped_location,
  output logic [15:0]             mapped_footprint,
  output logic [15:0]             mapped_delay,
  output logic [7:0]              mapped_look_limit
);

  // Command hold
  logic                   hold_valid;
  event_kind_t            hold_kind;
  logic [1:0]             hold_lane;
  logic [LANES-1:0][15:0] hold_burst;
  logic [LANES-1:0][5:0]  hold_beam;
  logic                   hold_last;

  assign hold_last = (hold_kind != EVENT_BEAM) || (hold_lane == 2'd3);
  assign command_ready = !hold_valid || hold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_kind <= EVENT_BEAM;
      hold_lane <= '0;
    end else begin
      if (command_valid) begin
        hold_valid <= 1'b1;
        hold_kind <= command_kind;
        hold_lane <= '0;
      end else if (hold_valid && hold_last) begin
        hold_valid <= 1'b0;
      end else if (hold_valid) begin
        hold_lane <= hold_lane + 2'd1;
      end
    end
  end

  // Loaded whenever the hold is free, to keep the parser's decode off the enables
  always_ff @(posedge clk) begin
    if (command_ready) begin
      hold_burst <= command_burst;
      hold_beam <= command_beam;
    end
  end

  // Configuration, copied beside the arithmetic so that the link receiver's registers reach it in a cycle of
  // their own. A configuration changes only while the mapper is empty, and its copy follows one cycle later,
  // before any beam can reach stage 2.
  logic [15:0]        origin;
  logic [3:0]         step;
  logic               reverse;
  logic [15:0]        c0;
  logic signed [15:0] c1;
  logic signed [15:0] c2;
  logic [7:0]         look_limit;

  always_ff @(posedge clk) begin
    origin <= config_origin;
    step <= config_step;
    reverse <= config_reverse;
    c0 <= config_c0;
    c1 <= config_c1;
    c2 <= config_c2;
    look_limit <= config_look_limit;
  end

  // Beam select and burst change
  logic [15:0] select_burst;
  logic [5:0]  select_beam;
  logic        select_is_beam;
  logic        first_beam;
  logic [15:0] previous_burst;

  assign select_burst = hold_burst[hold_lane];
  assign select_beam = hold_beam[hold_lane];
  assign select_is_beam = hold_valid && (hold_kind == EVENT_BEAM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_beam <= 1'b1;
      previous_burst <= '0;
    end else if (select_is_beam) begin
      first_beam <= 1'b0;
      previous_burst <= select_burst;
    end
  end

  // Stage 1
  logic        stage1_valid;
  event_kind_t stage1_kind;
  logic [1:0]  stage1_lane;
  logic        stage1_new_burst;
  logic [15:0] stage1_burst;
  logic [5:0]  stage1_beam;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind <= EVENT_BEAM;
      stage1_lane <= '0;
      stage1_new_burst <= 1'b0;
    end else begin
      stage1_valid <= hold_valid;
      stage1_kind <= hold_kind;
      stage1_lane <= hold_lane;
      stage1_new_burst <= select_is_beam && (first_beam || select_burst != previous_burst);
    end
  end

  always_ff @(posedge clk) begin
    stage1_burst <= select_burst;
    stage1_beam <= select_beam;
  end

  // Stage 2: k*step, d and c2*d
  logic signed [5:0] distance;

  // d = j - 32 lies in -32 to 31, which is j with its top bit inverted
  assign distance = {~stage1_beam[5], stage1_beam[4:0]};

  logic        stage2_valid;
  event_kind_t stage2_kind;
  logic [1:0]  stage2_lane;
  logic        stage2_new_burst;
  logic [15:0] stage2_burst_step;
  logic signed [5:0] stage2_distance;
  logic [19:0] stage2_c2_distance;
  logic [5:0]  stage2_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_kind <= EVENT_BEAM;
      stage2_lane <= '0;
      stage2_new_burst <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_kind <= stage1_kind;
      stage2_lane <= stage1_lane;
      stage2_new_burst <= stage1_new_burst;
    end
  end

  always_ff @(posedge clk) begin
    stage2_burst_step <= stage1_burst * step;
    stage2_distance <= distance;
    stage2_c2_distance <= 20'(c2 * distance);
    stage2_offset <= reverse ? ~stage1_beam : stage1_beam;
  end

  // Stage 3: footprint and the two migration products
  logic        stage3_valid;
  event_kind_t stage3_kind;
  logic [1:0]  stage3_lane;
  logic        stage3_new_burst;
  logic [15:0] stage3_footprint;
  logic [5:0]  stage3_offset;
  logic signed [19:0] stage3_linear;
  logic signed [19:0] stage3_quadratic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_kind <= EVENT_BEAM;
      stage3_lane <= '0;
      stage3_new_burst <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_kind <= stage2_kind;
      stage3_lane <= stage2_lane;
      stage3_new_burst <= stage2_new_burst;
    end
  end

  // Only bits 19:4 of the migration sum reach the 16-bit delay, so the products are
  // kept to their low 20 bits. The quadratic term is c2*d, formed in stage 2, times d,
  // since a 16 by 11 bit product does not fit one cycle at 8.0 ns. Its low 20 bits equal
  // those of c2*d*d, and c2 cannot change while a beam is in the mapper.
  always_ff @(posedge clk) begin
    stage3_footprint <= origin + stage2_burst_step;
    stage3_offset <= stage2_offset;
    stage3_linear <= c1 * stage2_distance;
    stage3_quadratic <= $signed(stage2_c2_distance) * stage2_distance;
  end

  // Stage 4: location and delay
  logic signed [19:0] migration;

  assign migration = stage3_linear + stage3_quadratic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped_valid <= 1'b0;
      mapped_kind <= EVENT_BEAM;
      mapped_lane <= '0;
      mapped_new_burst <= 1'b0;
    end else begin
      mapped_valid <= stage3_valid;
      mapped_kind <= stage3_kind;
      mapped_lane <= stage3_lane;
      mapped_new_burst <= stage3_new_burst;
    end
  end

  // The look limit is read here rather than carried along. That is safe because a
  // look limit packet is taken only while the mapper is empty.
  always_ff @(posedge clk) begin
    mapped_location <= stage3_footprint + 16'(stage3_offset);
    mapped_footprint <= stage3_footprint;
    mapped_delay <= c0 + migration[19:4];
    mapped_look_limit <= look_limit;
  end

  assign mapper_idle = !(hold_valid || stage1_valid || stage2_valid || stage3_valid || mapped_valid);

  config_copy_current : assert property (@(posedge clk) disable iff (!rst_n)
    (stage1_valid && stage1_kind == EVENT_BEAM) || (stage2_valid && stage2_kind == EVENT_BEAM)
    || (stage3_valid && stage3_kind == EVENT_BEAM)
    |-> {origin, step, reverse, c0, c1, c2}
        == {config_origin, config_step, config_reverse, config_c0, config_c1, config_c2});

  // A look limit entry takes the new limit, so that copy must be current for every entry
  look_limit_copy_current : assert property (@(posedge clk) disable iff (!rst_n)
    stage3_valid |-> look_limit == config_look_limit);

endmodule
