// Unit testbench of the location scheduler
`timescale 1ns / 1ps

module tb_scheduler;
  import rcmc_pkg::*;

  localparam int WINDOW_CYCLES = 542;
  localparam int START_SPACING = 256;
  localparam int TIMEOUT = 1600000;

  localparam int FREE = 0;
  localparam int OPEN = 1;
  localparam int CLOSED = 2;
  localparam int LIMIT = 3;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_FIRST = 1;
  localparam int EXPECT_ADD = 2;
  localparam int EXPECT_DROP = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic              event_valid;
  logic              event_ready;
  event_kind_t       event_kind;
  logic [1:0]        event_lane;
  logic [15:0]       event_location;
  logic [15:0]       event_footprint;
  logic [7:0]        event_look_limit;
  logic              grant_valid;
  logic              drop_valid;
  logic [1:0]        grant_lane;
  logic [5:0]        grant_slot;
  logic              grant_first;
  logic [LANES-1:0]  window_done;
  logic              drain_valid;
  logic              drain_ready;
  logic [5:0]        drain_slot;
  logic [15:0]       drain_location;
  logic [7:0]        drain_looks;
  logic [1:0]        drain_generation;
  logic [2:0]        drain_reason;
  logic              drain_done_valid;
  logic [5:0]        drain_done_slot;

  rcmc_scheduler u_scheduler (.*);

  always #5 clk = !clk;

  // Stimulus and expectations
  typedef struct {
    event_kind_t kind;
    int          lane;
    int          location;
    int          footprint;
    int          look_limit;
    int          expect_outcome;
  } stimulus_t;

  typedef struct {
    int location;
    int looks;
    int generation;
    int reason;
    int cycle;
  } drain_record_t;

  typedef struct {
    int state;
    int location;
    int looks;
    int generation;
    int reason;
    bit record;
    bit requested;
  } entry_t;

  stimulus_t     stream[$];
  drain_record_t drains[$];
  entry_t        reference[SLOTS];
  int            reference_generation;
  int            reference_limit;

  string test_name;
  int    errors = 0;
  int    cycle = 0;
  int    drain_cycles = 300;
  bit    random_drain = 1'b0;
  bit    break_expectation = 1'b0;

  int    last_lane_grant[LANES];
  int    last_bank_grant[BANKS];
  int    window_end[LANES][$];
  int    window_slot[LANES][$];
  int    slot_windows[SLOTS];
  int    grant_cycles[$];
  int    grants = 0;
  int    drops = 0;
  bit    presented = 1'b0;

  int    drain_busy_until = -1;
  int    drain_active_slot = -1;
  int    drain_hold = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s: cycle %0d: %s", test_name, cycle, message);
  endtask

  function automatic stimulus_t beam(input int lane, input int location, input int expect_outcome = EXPECT_ANY);
    stimulus_t s;
    s.kind = EVENT_BEAM;
    s.lane = lane;
    s.location = location;
    s.footprint = 0;
    s.look_limit = 0;
    s.expect_outcome = expect_outcome;
    return s;
  endfunction

  function automatic stimulus_t command(input event_kind_t kind, input int value = 0);
    stimulus_t s;
    s.kind = kind;
    s.lane = 0;
    s.location = 0;
    s.footprint = (kind == EVENT_NEW_BURST) ? value : 0;
    s.look_limit = (kind == EVENT_LOOK_LIMIT) ? value : 0;
    s.expect_outcome = EXPECT_ANY;
    return s;
  endfunction

  // Stacking rules in link order
  function automatic bit behind(input int location, input int footprint);
    logic [15:0] offset;
    offset = 16'(location - footprint);
    return offset[15];
  endfunction

  // A close at the limit leaves a limit record from that look on
  function automatic void close_entry(input int slot, input int reason);
    reference[slot].state = CLOSED;
    reference[slot].reason = reason;
    reference[slot].record = (reason == CLOSE_LIMIT);
  endfunction

  function automatic void reference_close_all(input int reason);
    for (int s = 0; s < SLOTS; s++) begin
      if (reference[s].state == OPEN) begin
        close_entry(s, reason);
      end else if (reference[s].state == CLOSED) begin
        reference[s].record = 1'b0;
      end else if (reference[s].state == LIMIT) begin
        reference[s].state = FREE;
      end
    end
  endfunction

  function automatic bit same_location(input int slot, input int location);
    return reference[slot].location == location && reference[slot].generation == reference_generation;
  endfunction

  // A beam whose slot holds another open location closes it as soon as the beam is shown
  function automatic void reference_present(input stimulus_t s);
    int slot;
    slot = s.location % SLOTS;
    if (reference[slot].state == OPEN && !same_location(slot, s.location)) begin
      close_entry(slot, CLOSE_SLOT);
    end
  endfunction

  task automatic reference_take(input stimulus_t s, input bit granted, input bit dropped, input bit first);
    int slot;
    int expected;
    slot = s.location % SLOTS;
    case (s.kind)
      EVENT_BEAM: begin
        case (reference[slot].state)
          OPEN: expected = same_location(slot, s.location) ? EXPECT_ADD : -1;
          LIMIT: expected = same_location(slot, s.location) ? EXPECT_DROP : EXPECT_FIRST;
          FREE: expected = EXPECT_FIRST;
          default: expected = -1;
        endcase
        if (expected < 0) begin
          fail($sformatf("beam of location %0d taken while slot %0d is not ready", s.location, slot));
        end else if (dropped != (expected == EXPECT_DROP) || granted != (expected != EXPECT_DROP)
                     || (granted && first != (expected == EXPECT_FIRST))) begin
          fail($sformatf("beam of location %0d: grant %0d drop %0d first %0d, rules give %0d",
                         s.location, granted, dropped, first, expected));
        end
        if (s.expect_outcome != EXPECT_ANY && s.expect_outcome != expected) begin
          fail($sformatf("beam of location %0d: rules give %0d, the test expects %0d",
                         s.location, expected, s.expect_outcome));
        end
        if (expected == EXPECT_FIRST) begin
          reference[slot].state = OPEN;
          reference[slot].location = s.location;
          reference[slot].generation = reference_generation;
          reference[slot].looks = 0;
          reference[slot].requested = 1'b0;
        end
        if (expected == EXPECT_FIRST || expected == EXPECT_ADD) begin
          reference[slot].looks++;
          if (reference[slot].looks >= reference_limit) begin
            close_entry(slot, CLOSE_LIMIT);
          end
        end
      end
      EVENT_NEW_BURST: begin
        for (int t = 0; t < SLOTS; t++) begin
          if (reference[t].state == OPEN && behind(reference[t].location, s.footprint)) begin
            close_entry(t, CLOSE_FOOTPRINT);
          end
        end
      end
      EVENT_FLUSH: reference_close_all(CLOSE_FLUSH);
      EVENT_CONFIG: begin
        reference_close_all(CLOSE_CONFIG);
        reference_generation = (reference_generation + 1) % 4;
      end
      EVENT_LOOK_LIMIT: reference_limit = s.look_limit;
      default: fail("unknown event kind in the stream");
    endcase
  endtask

  function automatic bit idle();
    bit quiet;
    quiet = stream.size() == 0 && !drain_valid && drain_active_slot < 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (reference[s].state == OPEN || reference[s].state == CLOSED || slot_windows[s] != 0) begin
        quiet = 1'b0;
      end
    end
    return quiet;
  endfunction

  // One cycle: inputs change after the clock edge, handshakes are read just before the next
  task automatic run_cycle();
    stimulus_t head;
    bit        startable;

    @(posedge clk);
    #1;
    cycle++;

    // Windows
    window_done = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (window_end[lane].size() != 0 && window_end[lane][0] == cycle) begin
        window_done[lane] = 1'b1;
      end
    end

    // Drain: busy from acceptance until drain_done
    drain_done_valid = 1'b0;
    if (drain_active_slot >= 0 && cycle == drain_busy_until) begin
      drain_done_valid = 1'b1;
      drain_done_slot = 6'(drain_active_slot);
    end
    if (drain_hold > 0) begin
      drain_hold--;
    end
    drain_ready = drain_active_slot < 0 && drain_hold == 0;

    // Dispatch: the head is shown at once, a beam is valid only when its lane may start
    event_valid = 1'b0;
    if (stream.size() != 0) begin
      head = stream[0];
      event_kind = head.kind;
      event_lane = 2'(head.lane);
      event_location = 16'(head.location);
      event_footprint = 16'(head.footprint);
      event_look_limit = 8'(head.look_limit);
      startable = (head.kind != EVENT_BEAM) || (cycle >= last_lane_grant[head.lane] + START_SPACING);
      event_valid = startable;
      if (event_valid && head.kind == EVENT_BEAM && !presented) begin
        reference_present(head);
        presented = 1'b1;
      end
    end

    #1;

    // Outcome
    if (grant_valid || drop_valid) begin
      if (!(event_valid && event_ready && head.kind == EVENT_BEAM)) begin
        fail("grant or drop without its beam");
      end else if (grant_lane != 2'(head.lane)) begin
        fail("outcome for the wrong lane");
      end
    end
    if (grant_valid) begin
      int bank;
      bank = head.location % BANKS;
      if (grant_slot != 6'(head.location % SLOTS)) begin
        fail("grant to the wrong slot");
      end
      if (cycle % 2 != 0) begin
        fail("grant on an odd cycle");
      end
      if (cycle < last_bank_grant[bank] + START_SPACING) begin
        fail($sformatf("bank %0d granted %0d cycles after its last grant", bank, cycle - last_bank_grant[bank]));
      end
      last_bank_grant[bank] = cycle;
      last_lane_grant[head.lane] = cycle;
      window_end[head.lane].push_back(cycle + WINDOW_CYCLES);
      window_slot[head.lane].push_back(head.location % SLOTS);
      slot_windows[head.location % SLOTS]++;
      grant_cycles.push_back(cycle);
      grants++;
    end
    if (drop_valid) begin
      drops++;
    end
    if (event_valid && event_ready) begin
      reference_take(head, grant_valid, drop_valid, grant_first);
      void'(stream.pop_front());
      presented = 1'b0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (window_done[lane]) begin
        slot_windows[window_slot[lane][0]]--;
        void'(window_end[lane].pop_front());
        void'(window_slot[lane].pop_front());
      end
    end

    // Drain request
    if (drain_valid && drain_ready) begin
      int slot;
      drain_record_t record;
      slot = drain_slot;
      if (reference[slot].state != CLOSED || reference[slot].requested) begin
        fail($sformatf("drain of slot %0d, which the rules do not close", slot));
      end else if (drain_location != 16'(reference[slot].location) || drain_looks != 8'(reference[slot].looks)
                   || drain_generation != 2'(reference[slot].generation) || drain_reason != 3'(reference[slot].reason)) begin
        fail($sformatf("drain of slot %0d: location %0d looks %0d generation %0d reason %0d, rules give %0d %0d %0d %0d",
                       slot, drain_location, drain_looks, drain_generation, drain_reason, reference[slot].location,
                       reference[slot].looks, reference[slot].generation, reference[slot].reason));
      end
      if (slot_windows[slot] != 0) begin
        fail($sformatf("drain of slot %0d while a window runs", slot));
      end
      reference[slot].requested = 1'b1;
      record.location = drain_location;
      record.looks = drain_looks;
      record.generation = drain_generation;
      record.reason = drain_reason;
      record.cycle = cycle;
      drains.push_back(record);
      drain_active_slot = slot;
      drain_busy_until = cycle + (random_drain ? 1 + $urandom_range(600) : drain_cycles);
    end
    if (drain_done_valid) begin
      int slot;
      slot = drain_active_slot;
      reference[slot].state = reference[slot].record ? LIMIT : FREE;
      reference[slot].requested = 1'b0;
      drain_active_slot = -1;
    end
  endtask

  task automatic run_stream();
    int start;
    start = cycle;
    while (!idle()) begin
      run_cycle();
      if (cycle - start > TIMEOUT) begin
        fail($sformatf("no progress: %0d events left", stream.size()));
        return;
      end
    end
  endtask

  function automatic bit drained(input int location, input int reason, input int looks = -1);
    foreach (drains[i]) begin
      if (drains[i].location == location && drains[i].reason == reason && (looks < 0 || drains[i].looks == looks)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_drain(input int location, input int reason, input int looks = -1);
    if (break_expectation) begin
      reason = (reason + 1) % 5;
    end
    if (!drained(location, reason, looks)) begin
      fail($sformatf("no stack of location %0d with reason %0d", location, reason));
    end
  endtask

  // Mean cycles between grants over whole rounds of four beams after the first eight
  function automatic real cycles_per_beam();
    int rounds;
    rounds = (grant_cycles.size() - 9) / 4;
    return real'(grant_cycles[8 + 4 * rounds] - grant_cycles[8]) / real'(4 * rounds);
  endfunction

  // Bursts of 64 beams, four lanes in turn, footprint k advancing or receding
  task automatic add_bursts(input int bursts, input bit reverse);
    for (int k = 0; k < bursts; k++) begin
      stream.push_back(command(EVENT_NEW_BURST, k));
      for (int j = 0; j < 64; j++) begin
        stream.push_back(beam(j % LANES, reverse ? k + 63 - j : k + j));
      end
    end
  endtask

  initial begin
    real rate;
    int  seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    break_expectation = $test$plusargs("break_expectation");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int s = 0; s < SLOTS; s++) begin
      reference[s].state = FREE;
      reference[s].requested = 1'b0;
      slot_windows[s] = 0;
    end
    reference_generation = 0;
    reference_limit = RESET_LOOK_LIMIT;
    for (int lane = 0; lane < LANES; lane++) begin
      last_lane_grant[lane] = -START_SPACING;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      last_bank_grant[bank] = -START_SPACING;
    end

    event_valid = 1'b0;
    event_kind = EVENT_BEAM;
    event_lane = '0;
    event_location = '0;
    event_footprint = '0;
    event_look_limit = '0;
    window_done = '0;
    drain_ready = 1'b0;
    drain_done_valid = 1'b0;
    drain_done_slot = '0;

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Stimulus
    case (test_name)
      // Look limit, limit record, flush
      "basic": begin
        stream.push_back(command(EVENT_LOOK_LIMIT, 2));
        stream.push_back(beam(0, 5, EXPECT_FIRST));
        stream.push_back(beam(1, 5, EXPECT_ADD));
        stream.push_back(beam(2, 5, EXPECT_DROP));
        stream.push_back(command(EVENT_FLUSH));
        stream.push_back(beam(3, 5, EXPECT_FIRST));
      end

      // A beam needs the slot of another location and waits for its drain
      "slot_needed": begin
        stream.push_back(beam(0, 0, EXPECT_FIRST));
        stream.push_back(beam(1, 64, EXPECT_FIRST));
        stream.push_back(beam(2, 64, EXPECT_ADD));
      end

      // A location that opens after a new burst carries no mark, though it lies behind.
      // Slot 50 is opened before the sweep reaches it.
      "sweep_marks": begin
        stream.push_back(command(EVENT_NEW_BURST, 60));
        stream.push_back(beam(0, 50, EXPECT_FIRST));
        stream.push_back(beam(1, 50, EXPECT_ADD));
      end

      // A flush right behind a new burst waits for the sweep
      "flush_after_burst": begin
        stream.push_back(beam(0, 0, EXPECT_FIRST));
        stream.push_back(beam(1, 1, EXPECT_FIRST));
        stream.push_back(command(EVENT_NEW_BURST, 1));
      end

      // A limit record drops later beams until a configuration packet removes it
      "limit_record": begin
        stream.push_back(command(EVENT_LOOK_LIMIT, 1));
        stream.push_back(beam(0, 7, EXPECT_FIRST));
        stream.push_back(beam(1, 7, EXPECT_DROP));
        stream.push_back(beam(2, 71, EXPECT_FIRST));
        stream.push_back(beam(3, 7, EXPECT_FIRST));
        stream.push_back(beam(0, 7, EXPECT_DROP));
        stream.push_back(command(EVENT_CONFIG));
        stream.push_back(beam(1, 7, EXPECT_FIRST));
      end

      // A beam needs a slot whose location fell behind: one drain, then the beam opens it
      "stale_lookup": begin
        stream.push_back(beam(0, 0, EXPECT_FIRST));
        stream.push_back(command(EVENT_NEW_BURST, 2));
        stream.push_back(beam(1, 64, EXPECT_FIRST));
      end

      // A flush while a stack closed at its limit still drains removes its limit record
      "flush_in_drain": begin
        stream.push_back(command(EVENT_LOOK_LIMIT, 1));
        stream.push_back(beam(0, 12, EXPECT_FIRST));
        stream.push_back(command(EVENT_FLUSH));
        stream.push_back(beam(1, 12, EXPECT_FIRST));
        stream.push_back(beam(2, 12, EXPECT_DROP));
      end

      // Look limit 1: the stack closes at its grant and drains only after its window
      "drain_after_window": begin
        stream.push_back(command(EVENT_LOOK_LIMIT, 1));
        stream.push_back(beam(2, 9, EXPECT_FIRST));
      end

      // Two beams on one bank are granted 256 cycles apart, on another bank at once
      "bank_spacing": begin
        stream.push_back(beam(0, 0, EXPECT_FIRST));
        stream.push_back(beam(1, 8, EXPECT_FIRST));
        stream.push_back(beam(2, 9, EXPECT_FIRST));
      end

      // A configuration packet closes, and the location reopens under the next generation.
      // A limit record left by a drain that ends after the packet is of the old generation.
      "generation": begin
        stream.push_back(beam(0, 3, EXPECT_FIRST));
        stream.push_back(command(EVENT_CONFIG));
        stream.push_back(beam(1, 3, EXPECT_FIRST));
        stream.push_back(command(EVENT_LOOK_LIMIT, 1));
        stream.push_back(beam(2, 5, EXPECT_FIRST));
        stream.push_back(command(EVENT_CONFIG));
        stream.push_back(beam(3, 5, EXPECT_FIRST));
      end

      // Sustained bursts with the footprint advancing, and the first bursts of a take
      "throughput": add_bursts(8, 1'b0);

      // Footprint receding: each burst's first beam waits for one drain
      "receding": add_bursts(8, 1'b1);

      // Random events, drain times and back-pressure on few locations
      "random": begin
        random_drain = 1'b1;
        for (int i = 0; i < 1500; i++) begin
          int pick;
          pick = $urandom_range(99);
          if (pick < 80) begin
            stream.push_back(beam($urandom_range(LANES - 1), $urandom_range(3) * 64 + $urandom_range(11)));
          end else if (pick < 88) begin
            stream.push_back(command(EVENT_NEW_BURST, 64 * $urandom_range(3) + $urandom_range(11)));
          end else if (pick < 92) begin
            stream.push_back(command(EVENT_FLUSH));
          end else if (pick < 94) begin
            stream.push_back(command(EVENT_CONFIG));
          end else begin
            stream.push_back(command(EVENT_LOOK_LIMIT, 1 + $urandom_range(4)));
          end
        end
      end

      default: fail("unknown test");
    endcase
    stream.push_back(command(EVENT_FLUSH));

    // Run until every stack has left, with random drain back-pressure in the random test
    fork
      run_stream();
      begin
        while (random_drain && stream.size() != 0) begin
          @(posedge clk);
          if ($urandom_range(99) < 2) begin
            drain_hold = $urandom_range(300);
          end
        end
      end
    join

    // Checks
    case (test_name)
      "basic": begin
        expect_drain(5, CLOSE_LIMIT, 2);
        expect_drain(5, CLOSE_FLUSH, 1);
      end
      "slot_needed": begin
        expect_drain(0, CLOSE_SLOT, 1);
        expect_drain(64, CLOSE_FLUSH, 2);
      end
      "sweep_marks": expect_drain(50, CLOSE_FLUSH, 2);
      "flush_after_burst": begin
        expect_drain(0, CLOSE_FOOTPRINT, 1);
        expect_drain(1, CLOSE_FLUSH, 1);
      end
      "limit_record": begin
        expect_drain(7, CLOSE_LIMIT, 1);
        expect_drain(71, CLOSE_LIMIT, 1);
        if (drains.size() != 4 || drains[3].generation != 1) begin
          fail("the last stack of location 7 must be the fourth, of generation 1");
        end
      end
      "stale_lookup": begin
        expect_drain(0, CLOSE_FOOTPRINT, 1);
        if (drains.size() != 2) begin
          fail($sformatf("%0d stacks, expected 2", drains.size()));
        end else if (grant_cycles[1] > drains[0].cycle + drain_cycles + 4) begin
          fail("the waiting beam was granted late after drain_done");
        end
      end
      "flush_in_drain": begin
        if (drains.size() != 2 || drains[0].reason != CLOSE_LIMIT || drains[1].reason != CLOSE_LIMIT) begin
          fail("location 12 must leave two stacks closed at their limit");
        end
      end
      "drain_after_window": begin
        if (drains.size() != 1 || drains[0].cycle < grant_cycles[0] + WINDOW_CYCLES) begin
          fail("drain before window_done");
        end
      end
      "bank_spacing": begin
        if (grant_cycles.size() != 3 || grant_cycles[1] - grant_cycles[0] != 256
            || grant_cycles[2] - grant_cycles[1] > 2) begin
          fail("grants on one bank must be exactly 256 cycles apart, and the next bank's follow at once");
        end
      end
      "generation": begin
        expect_drain(3, CLOSE_CONFIG, 1);
        if (drains.size() != 4 || drains[1].generation != 1 || drains[3].generation != 2) begin
          fail("the reopened locations must drain under generations 1 and 2");
        end
      end
      "throughput": begin
        rate = cycles_per_beam();
        $display("cycles_per_beam %0.2f over %0d grants", rate, grants);
        if (rate > 64.0) begin
          fail("more than 64 cycles a beam");
        end
        expect_drain(0, CLOSE_FOOTPRINT, 1);
      end
      "receding": begin
        rate = cycles_per_beam();
        $display("reversed_cycles_per_beam %0.2f over %0d grants", rate, grants);
        if (rate > 89.2) begin
          fail("more than 89.2 cycles a beam");
        end
      end
      "random": $display("%0d grants, %0d drops, %0d stacks", grants, drops, drains.size());
      default: ;
    endcase

    if (errors == 0) begin
      $display("PASS %s", test_name);
    end
    $finish;
  end

endmodule
