// Unit testbench of link receiver, mapper and dispatch, one test per +test=NAME
`timescale 1ns / 1ps

module tb_link;
  import rcmc_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design under test
  logic                    beam_valid;
  logic                    beam_ready;
  logic                    beam_sop;
  logic [127:0]            beam_data;
  logic                    beam_error;
  logic                    command_valid;
  event_kind_t             command_kind;
  logic [LANES-1:0][15:0]  command_burst;
  logic [LANES-1:0][5:0]   command_beam;
  logic                    command_ready;
  logic                    mapper_idle;
  logic                    group_space;
  logic                    event_space;
  logic                    sample_valid;
  logic                    sample_last;
  logic [127:0]            sample_data;
  logic [15:0]             config_origin;
  logic [3:0]              config_step;
  logic                    config_reverse;
  logic [15:0]             config_c0;
  logic signed [15:0]      config_c1;
  logic signed [15:0]      config_c2;
  logic [7:0]              config_look_limit;
  logic                    mapped_valid;
  event_kind_t             mapped_kind;
  logic [1:0]              mapped_lane;
  logic                    mapped_new_burst;
  logic [15:0]             mapped_location;
  logic [15:0]             mapped_footprint;
  logic [15:0]             mapped_delay;
  logic [7:0]              mapped_look_limit;
  logic                    event_valid;
  logic                    event_ready;
  event_kind_t             event_kind;
  logic [1:0]              event_lane;
  logic [15:0]             event_location;
  logic [15:0]             event_footprint;
  logic [7:0]              event_look_limit;
  logic                    grant_valid;
  logic                    drop_valid;
  logic [1:0]              grant_lane;
  logic [LANES-1:0]        lane_sample_valid;
  logic [LANES-1:0][31:0]  lane_sample_data;
  logic [LANES-1:0]        lane_start_valid;
  logic [LANES-1:0][15:0]  lane_start_delay;
  logic [LANES-1:0]        lane_drop_valid;
  logic [LANES-1:0]        lane_buffer_release;

  rcmc_link_rx u_link_rx (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .rst_n             (rst_n),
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
    .rst_n               (rst_n),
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

  // Test settings
  int valid_percent = 100;
  int ready_percent = 100;
  int drop_percent = 0;
  int release_min = 130;
  int release_max = 130;
  bit offer_in_reset = 1'b0;
  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL %0d: %s", cycle, message);
  endtask

  // Reference model of the interface
  typedef struct {
    event_kind_t kind;
    logic [1:0]  lane;
    logic [15:0] location;
    logic [15:0] footprint;
    logic [7:0]  look_limit;
  } expected_event_t;

  expected_event_t expected_events[$];
  logic [31:0] expected_samples[LANES][$];
  logic [15:0] expected_delays[LANES][$];

  longint      coefficients_taken = -1;
  bit          model_error;
  bit          model_in_group;
  int          model_sample_count;
  bit          model_first_beam;
  logic [15:0] model_previous_burst;
  logic [15:0] model_origin;
  logic [3:0]  model_step;
  bit          model_reverse;
  logic [15:0] model_c0;
  logic signed [15:0] model_c1;
  logic signed [15:0] model_c2;

  function automatic void model_reset();
    expected_events.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      expected_samples[lane].delete();
      expected_delays[lane].delete();
    end
    model_error = 1'b0;
    model_in_group = 1'b0;
    model_sample_count = 0;
    model_first_beam = 1'b1;
    model_previous_burst = '0;
    model_origin = '0;
    model_step = 4'd1;
    model_reverse = 1'b0;
    model_c0 = '0;
    model_c1 = '0;
    model_c2 = '0;
  endfunction

  function automatic logic [15:0] model_delay(int beam);
    longint distance;
    longint migration;
    distance = beam - 32;
    migration = longint'(model_c1) * distance + longint'(model_c2) * distance * distance;
    return 16'(longint'(model_c0) + (migration >>> 4));
  endfunction

  function automatic void push_event(event_kind_t kind, int lane, logic [15:0] location,
                                     logic [15:0] footprint, logic [7:0] look_limit);
    expected_event_t entry;
    entry.kind = kind;
    entry.lane = 2'(lane);
    entry.location = location;
    entry.footprint = footprint;
    entry.look_limit = look_limit;
    expected_events.push_back(entry);
  endfunction

  function automatic void model_accept(bit sop, logic [127:0] data);
    if (model_in_group) begin
      if (sop) begin
        model_error = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        expected_samples[lane].push_back(data[32*lane +: 32]);
      end
      model_sample_count++;
      if (model_sample_count == SAMPLES_PER_BEAM) begin
        model_in_group = 1'b0;
      end
    end else if (!sop) begin
      model_error = 1'b1;
    end else begin
      case (data[127:124])
        4'd1: begin
          for (int lane = 0; lane < LANES; lane++) begin
            logic [31:0] header;
            logic [15:0] burst;
            int          beam;
            logic [15:0] footprint;
            logic [15:0] location;
            header = data[32*lane +: 32];
            burst = header[27:12];
            beam = int'(header[5:0]);
            if (header[31:28] != 4'd1) begin
              model_error = 1'b1;
            end
            footprint = 16'(model_origin + burst * model_step);
            location = 16'(footprint + (model_reverse ? 63 - beam : beam));
            if (model_first_beam || burst != model_previous_burst) begin
              push_event(EVENT_NEW_BURST, lane, '0, footprint, '0);
            end
            model_first_beam = 1'b0;
            model_previous_burst = burst;
            push_event(EVENT_BEAM, lane, location, '0, '0);
            expected_delays[lane].push_back(model_delay(beam));
          end
          model_in_group = 1'b1;
          model_sample_count = 0;
        end
        4'd2: begin
          model_origin = data[15:0];
          model_step = data[19:16];
          model_reverse = data[20];
          push_event(EVENT_CONFIG, 0, '0, '0, '0);
        end
        4'd3: begin
          model_c0 = data[15:0];
          model_c1 = data[31:16];
          model_c2 = data[47:32];
          coefficients_taken = cycle;
          push_event(EVENT_CONFIG, 0, '0, '0, '0);
        end
        4'd4: begin
          if (data[7:0] == 8'd0) begin
            model_error = 1'b1;
          end else begin
            push_event(EVENT_LOOK_LIMIT, 0, '0, '0, data[7:0]);
          end
        end
        4'd5: begin
          push_event(EVENT_FLUSH, 0, '0, '0, '0);
        end
        default: begin
          model_error = 1'b1;
        end
      endcase
    end
  endfunction

  // Packets
  typedef struct {
    bit           sop;
    logic [127:0] data;
  } link_word_t;

  link_word_t send_queue[$];

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void send_word(bit sop, logic [127:0] data);
    link_word_t word;
    word.sop = sop;
    word.data = data;
    send_queue.push_back(word);
  endfunction

  function automatic void send_group(logic [15:0] burst[LANES], int beam[LANES]);
    logic [127:0] header;
    header = random_word();
    for (int lane = 0; lane < LANES; lane++) begin
      header[32*lane +: 32] = {4'd1, burst[lane], 6'd0, 6'(beam[lane])};
    end
    send_word(1'b1, header);
    for (int sample = 0; sample < SAMPLES_PER_BEAM; sample++) begin
      send_word(1'b0, random_word());
    end
  endfunction

  function automatic void send_burst_group(logic [15:0] burst, int first_beam);
    logic [15:0] bursts[LANES];
    int beams[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      bursts[lane] = burst;
      beams[lane] = first_beam + lane;
    end
    send_group(bursts, beams);
  endfunction

  function automatic void send_config(logic [3:0] kind, logic [123:0] payload);
    send_word(1'b1, {kind, payload});
  endfunction

  // Beam link sender. A reset restarts the link, so an offer made during reset may change.
  always @(posedge clk) begin
    bit taken;
    taken = rst_n && beam_valid && beam_ready;
    if (taken) begin
      model_accept(send_queue[0].sop, send_queue[0].data);
      void'(send_queue.pop_front());
    end
    if (!rst_n && !offer_in_reset) begin
      beam_valid <= 1'b0;
      beam_sop <= 1'b0;
      beam_data <= '0;
    end else if (rst_n && beam_valid && !taken) begin
      // hold the offered word
    end else if (send_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
      beam_valid <= 1'b1;
      beam_sop <= send_queue[0].sop;
      beam_data <= send_queue[0].data;
    end else begin
      beam_valid <= 1'b0;
      beam_sop <= 1'($urandom);
      beam_data <= random_word();
    end
  end

  longint link_stalls = 0;

  always @(posedge clk) begin
    if (!rst_n && beam_ready) begin
      fail("beam_ready high during reset");
    end
    if (rst_n && beam_valid && !beam_ready) begin
      link_stalls++;
    end
  end

  // Scheduler model: grants on even cycles, drops in any cycle
  logic phase;
  logic ready_enable;
  logic drop_choice;
  longint events_taken = 0;

  assign event_ready = ready_enable && (event_kind != EVENT_BEAM || drop_choice || !phase);
  assign grant_valid = event_valid && event_ready && event_kind == EVENT_BEAM && !drop_choice;
  assign drop_valid = event_valid && event_ready && event_kind == EVENT_BEAM && drop_choice;
  assign grant_lane = event_lane;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      ready_enable <= 1'b0;
      drop_choice <= 1'b0;
    end else begin
      phase <= !phase;
      ready_enable <= ($urandom_range(99) < ready_percent);
      drop_choice <= ($urandom_range(99) < drop_percent);
    end
  end

  always @(posedge clk) begin
    if (rst_n && event_valid && event_ready) begin
      events_taken++;
      if (expected_events.size() == 0) begin
        fail($sformatf("unexpected event %s", event_kind.name()));
      end else begin
        expected_event_t expected;
        expected = expected_events.pop_front();
        if (event_kind != expected.kind) begin
          fail($sformatf("event %s, expected %s", event_kind.name(), expected.kind.name()));
        end else if (event_kind == EVENT_BEAM
                     && (event_lane != expected.lane || event_location != expected.location)) begin
          fail($sformatf("beam lane %0d location %h, expected lane %0d location %h",
                         event_lane, event_location, expected.lane, expected.location));
        end else if (event_kind == EVENT_NEW_BURST && event_footprint != expected.footprint) begin
          fail($sformatf("new burst footprint %h, expected %h", event_footprint, expected.footprint));
        end else if (event_kind == EVENT_LOOK_LIMIT && event_look_limit != expected.look_limit) begin
          fail($sformatf("look limit %0d, expected %0d", event_look_limit, expected.look_limit));
        end
      end
    end
  end

  // Lane models
  int     lane_samples[LANES];
  int     lane_complete[LANES];
  int     lane_halves[LANES];
  longint lane_last_start[LANES];
  longint release_due[LANES][$];
  longint start_cycles[LANES][$];
  longint beams_started = 0;
  longint beams_dropped = 0;

  task automatic lanes_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_samples[lane] = 0;
      lane_complete[lane] = 0;
      lane_halves[lane] = 0;
      lane_last_start[lane] = -1000;
      release_due[lane].delete();
      start_cycles[lane].delete();
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_model
    always @(posedge clk) begin
      if (!rst_n) begin
        lane_buffer_release[lane] <= 1'b0;
      end else begin
        if (lane_start_valid[lane] || lane_drop_valid[lane]) begin
          if (lane_complete[lane] == 0) begin
            fail($sformatf("lane %0d: start or drop before its beam is written", lane));
          end
          lane_complete[lane]--;
          if (expected_delays[lane].size() == 0) begin
            fail($sformatf("lane %0d: start or drop without a beam", lane));
          end else if (lane_start_valid[lane]) begin
            logic [15:0] delay;
            delay = expected_delays[lane].pop_front();
            if (lane_start_delay[lane] != delay) begin
              fail($sformatf("lane %0d: delay %h, expected %h", lane, lane_start_delay[lane], delay));
            end
          end else begin
            void'(expected_delays[lane].pop_front());
          end
        end
        if (lane_start_valid[lane]) begin
          if (cycle - lane_last_start[lane] < 256) begin
            fail($sformatf("lane %0d: starts %0d cycles apart", lane, cycle - lane_last_start[lane]));
          end
          lane_last_start[lane] = cycle;
          start_cycles[lane].push_back(cycle);
          beams_started++;
          release_due[lane].push_back(cycle + $urandom_range(release_max, release_min));
        end
        if (lane_drop_valid[lane]) begin
          beams_dropped++;
          release_due[lane].push_back(cycle + 1);
        end
        if (lane_sample_valid[lane]) begin
          if (lane_samples[lane] == 0) begin
            if (lane_halves[lane] == 2) begin
              fail($sformatf("lane %0d: beam written into a full buffer", lane));
            end
            lane_halves[lane]++;
          end
          if (expected_samples[lane].size() == 0) begin
            fail($sformatf("lane %0d: unexpected sample", lane));
          end else begin
            logic [31:0] sample;
            sample = expected_samples[lane].pop_front();
            if (lane_sample_data[lane] != sample) begin
              fail($sformatf("lane %0d: sample %h, expected %h", lane, lane_sample_data[lane], sample));
            end
          end
          lane_samples[lane]++;
          if (lane_samples[lane] == SAMPLES_PER_BEAM) begin
            lane_samples[lane] = 0;
            lane_complete[lane]++;
          end
        end
        release_due[lane].sort();
        if (release_due[lane].size() > 0 && release_due[lane][0] <= cycle) begin
          void'(release_due[lane].pop_front());
          lane_halves[lane]--;
          lane_buffer_release[lane] <= 1'b1;
        end else begin
          lane_buffer_release[lane] <= 1'b0;
        end
      end
    end
  end

  // Sequencing
  task automatic reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    send_queue.delete();
    model_reset();
    lanes_reset();
  endtask

  task automatic reset_end(int cycles);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apply_reset(int cycles);
    reset_begin();
    reset_end(cycles);
  endtask

  task automatic wait_done(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (send_queue.size() > 0 || expected_events.size() > 0
                              || release_due[0].size() > 0 || release_due[1].size() > 0
                              || release_due[2].size() > 0 || release_due[3].size() > 0)) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (waited >= limit) begin
      fail($sformatf("not done after %0d cycles: %0d words to send, %0d events expected",
                     limit, send_queue.size(), expected_events.size()));
    end
    if (beam_error !== model_error) begin
      fail($sformatf("beam_error %b, the model has %b", beam_error, model_error));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_samples[lane].size() != 0 || expected_delays[lane].size() != 0) begin
        fail($sformatf("lane %0d: %0d samples and %0d beams never arrived", lane,
                       expected_samples[lane].size(), expected_delays[lane].size()));
      end
    end
  endtask

  task automatic check_error(bit expected, string where);
    if (beam_error !== expected) begin
      fail($sformatf("%s: beam_error %b, expected %b", where, beam_error, expected));
    end
  endtask

  // Tests
  task automatic test_events();
    logic [15:0] bursts[LANES];
    int beams[LANES];

    send_burst_group(16'd0, 0);
    send_burst_group(16'd0, 4);
    send_config(PACKET_GRID, 124'h1_3_03E8);
    send_burst_group(16'd5, 60);
    send_config(PACKET_COEFFICIENTS, {76'd0, 16'sd77, -16'sd300, 16'h1234});
    bursts = '{16'd5, 16'd5, 16'd6, 16'd6};
    beams = '{62, 63, 0, 1};
    send_group(bursts, beams);
    send_config(PACKET_LOOK_LIMIT, 124'd17);
    send_config(PACKET_FLUSH, '0);
    send_burst_group(16'd7, 32);
    send_config(PACKET_COEFFICIENTS, {76'd0, -16'sd32768, 16'sd32767, 16'hFFF0});
    send_config(PACKET_GRID, 124'h0_F_FFF0);
    bursts = '{16'hFFFF, 16'h8000, 16'h8000, 16'd1};
    beams = '{0, 31, 33, 63};
    send_group(bursts, beams);
    send_config(PACKET_LOOK_LIMIT, 124'd255);
    send_burst_group(16'd1, 12);
    wait_done(5000);
    check_error(1'b0, "events");
    if (beams_started != 28) begin
      fail($sformatf("%0d beams started, expected 28", beams_started));
    end
  endtask

  task automatic test_errors();
    logic [15:0] bursts[LANES];
    int beams[LANES];

    // Word without sop where a packet starts
    send_word(1'b0, random_word());
    send_burst_group(16'd3, 8);
    wait_done(2000);
    check_error(1'b1, "missing sop");
    send_config(PACKET_FLUSH, '0);
    wait_done(200);
    check_error(1'b1, "sticky after missing sop");

    // Sop inside a group
    apply_reset(4);
    check_error(1'b0, "after reset");
    send_burst_group(16'd3, 8);
    send_queue[40].sop = 1'b1;
    send_config(PACKET_FLUSH, '0);
    wait_done(2000);
    check_error(1'b1, "sop inside a group");

    // Unknown packet types
    apply_reset(4);
    send_config(4'd0, '1);
    send_config(4'd6, '0);
    send_config(4'd15, '0);
    send_burst_group(16'd9, 0);
    wait_done(2000);
    check_error(1'b1, "unknown type");

    // Beam header with a wrong type field
    apply_reset(4);
    bursts = '{16'd2, 16'd2, 16'd2, 16'd2};
    beams = '{4, 5, 6, 7};
    send_group(bursts, beams);
    send_queue[0].data[63:60] = 4'd7;
    wait_done(2000);
    check_error(1'b1, "header type field");

    // Look limit 0 is rejected
    apply_reset(4);
    send_config(PACKET_LOOK_LIMIT, 124'h3_00);
    send_config(PACKET_LOOK_LIMIT, 124'd5);
    send_config(PACKET_FLUSH, '0);
    wait_done(200);
    check_error(1'b1, "look limit 0");
    if (config_look_limit != 8'd5) begin
      fail($sformatf("look limit register %0d, expected 5", config_look_limit));
    end

    // Clean traffic sets nothing
    apply_reset(4);
    if (config_look_limit != RESET_LOOK_LIMIT || config_step != RESET_STEP || config_origin != 0) begin
      fail("configuration not at its reset values");
    end
    send_config(PACKET_GRID, 124'h0_2_0010);
    send_burst_group(16'd4, 0);
    wait_done(2000);
    check_error(1'b0, "clean traffic");
  endtask

  task automatic send_mixed(int groups);
    for (int group = 0; group < groups; group++) begin
      case ($urandom_range(9))
        0: send_config(PACKET_GRID, {103'd0, 21'($urandom)});
        1: send_config(PACKET_COEFFICIENTS, {76'd0, 48'({$urandom, $urandom})});
        2: send_config(PACKET_LOOK_LIMIT, 124'($urandom_range(255)));
        3: send_config(PACKET_FLUSH, '0);
        default: ;
      endcase
      send_burst_group(16'(group / 3), 4 * (group % 16));
    end
  endtask

  task automatic test_flow();
    valid_percent = 70;
    ready_percent = 50;
    drop_percent = 25;
    release_min = 130;
    release_max = 400;
    send_mixed(24);
    wait_done(40000);

    // Reset in mid-traffic, with a word offered from the first cycle after it
    send_mixed(12);
    repeat (900) @(posedge clk);
    offer_in_reset = 1'b1;
    reset_begin();
    send_mixed(12);
    reset_end(4);
    wait_done(40000);
    offer_in_reset = 1'b0;
    check_error(1'b0, "flow");
    if (link_stalls == 0) begin
      fail("the link was never held back");
    end
  endtask

  task automatic test_throughput();
    localparam int GROUPS = 48;
    longint first;
    longint last;
    real cycles_per_beam;

    for (int group = 0; group < GROUPS; group++) begin
      send_burst_group(16'(group / 16), 4 * (group % 16));
    end
    wait_done(20000);
    if (beams_started != 4 * GROUPS) begin
      fail($sformatf("%0d beams started, expected %0d", beams_started, 4 * GROUPS));
    end

    // Beam n is beam n/4 of lane n%4
    first = start_cycles[0][2];
    last = start_cycles[3][GROUPS - 1];
    cycles_per_beam = real'(last - first) / real'(4 * GROUPS - 1 - 8);
    $display("FIGURE unit_cycles_per_beam %0.2f", cycles_per_beam);
    if (cycles_per_beam > 64.0) begin
      fail($sformatf("%0.2f cycles a beam", cycles_per_beam));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int beam = 3; beam < GROUPS; beam++) begin
        if (start_cycles[lane][beam] - start_cycles[lane][beam - 1] != 256) begin
          fail($sformatf("lane %0d: beam %0d started %0d cycles after the previous one", lane, beam,
                         start_cycles[lane][beam] - start_cycles[lane][beam - 1]));
        end
      end
    end
  endtask

  // A core reset in each cycle around a coefficients packet. The mapper's copy of the coefficients has
  // no reset of its own, so the first group after the reset must still get the reset values.
  task automatic test_config_reset();
    logic [15:0] bursts[LANES];
    int beams[LANES];

    bursts = '{16'd3, 16'd3, 16'd3, 16'd3};
    beams = '{0, 31, 33, 63};
    for (int offset = 0; offset < 8; offset++) begin
      coefficients_taken = -1;
      send_config(PACKET_COEFFICIENTS, {76'd0, -16'sd32768, 16'sd32767, 16'hFFF0});
      send_group(bursts, beams);
      while (coefficients_taken < 0) @(posedge clk);
      repeat (offset) @(posedge clk);
      apply_reset(4);

      send_group(bursts, beams);
      send_config(PACKET_COEFFICIENTS, {76'd0, 16'sd77, -16'sd300, 16'h1234});
      send_group(bursts, beams);
      wait_done(4000);
    end
    check_error(1'b0, "config_reset");
  endtask

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "events";
    end
    model_reset();
    lanes_reset();
    beam_valid = 1'b0;
    beam_sop = 1'b0;
    beam_data = '0;
    lane_buffer_release = '0;
    apply_reset(4);

    case (test_name)
      "events": test_events();
      "errors": test_errors();
      "flow": test_flow();
      "throughput": test_throughput();
      "config_reset": test_config_reset();
      default: fail($sformatf("no test %s", test_name));
    endcase

    $display("%s: %0d events, %0d beams started, %0d dropped, %0d cycles of link stall", test_name,
             events_taken, beams_started, beams_dropped, link_stalls);
    if (failures == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d failures", test_name, failures);
    end
  end

  initial begin
    #10ms;
    $fatal(1, "timeout");
  end

endmodule
