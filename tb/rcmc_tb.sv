// Self-checking top-level testbench of rcmc
`timescale 1ns/1ps

module rcmc_tb;

  // Stack framing
  localparam int STACK_WORDS = 130;
  localparam logic [7:0] HEADER_MARKER = 8'h5A;
  localparam logic [7:0] TRAILER_MARKER = 8'hA5;

  // Case storage
  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int EXPECTED_DEPTH = 1 << 17;

  // Packetizer clock: at 9.6 ns its rising edges stay 1.3 ns or more from the core clock's
  localparam real PKT_PERIOD = 16.0;
  localparam real PKT_FIRST_EDGE = 6.1;
  localparam real EDGE_MARGIN = 0.4;

  // A core reset may still let a few real words through: the output stage holds one and the
  // FIFO read side runs until its reset synchronizer acts. Later words of the stack must be zero.
  localparam int CUT_SLACK = 6;

  // Stack link ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // Case that sets look limit 1 ahead of its first beam, used as new traffic behind a cut stack
  localparam string LOOK_LIMIT_ONE_CASE = "bank_collisions";

  // Clocks
  real clk_period = 9.6;
  real reset_length = 64.0;
  logic clk = 1'b0;
  logic pkt_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 9.6;
    reset_length = 4.0 * ((clk_period > PKT_PERIOD) ? clk_period : PKT_PERIOD);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PKT_FIRST_EDGE);
    forever begin
      pkt_clk = 1'b1;
      #(PKT_PERIOD / 2.0);
      pkt_clk = 1'b0;
      #(PKT_PERIOD / 2.0);
    end
  end

  // Design
  logic rst_n = 1'b1;
  logic pkt_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;
  logic beam_valid = 1'b0;
  logic beam_sop = 1'b0;
  logic [127:0] beam_data = '0;
  wire beam_ready;
  wire beam_error;
  logic stack_ready = 1'b0;
  wire stack_valid;
  wire stack_sop;
  wire [63:0] stack_data;

  rcmc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pkt_clk(pkt_clk),
    .pkt_rst_n(pkt_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_sop(beam_sop),
    .beam_data(beam_data),
    .beam_error(beam_error),
    .stack_valid(stack_valid),
    .stack_ready(stack_ready),
    .stack_sop(stack_sop),
    .stack_data(stack_data)
  );

  // Results
  string test_name = "workload";
  int errors = 0;
  bit checks_on = 1'b0;
  bit verbose = 1'b0;
  int stacks_exact = 0;
  int stacks_framing = 0;
  int stacks_cut = 0;
  int stacks_aborted = 0;
  int stacks_repeated = 0;
  int stacks_empty_cut = 0;
  int stacks_started = 0;

  // $finish ends the run only at the end of the time step, so the verdict is latched
  bit finished = 1'b0;

  function automatic void finish_test();
    if (finished) return;
    finished = 1'b1;
    $display("rcmc_tb: %0d stacks exact, %0d framing only, %0d cut (%0d of them empty), %0d cut off by a packetizer reset, %0d repeated",
             stacks_exact, stacks_framing, stacks_cut, stacks_empty_cut, stacks_aborted, stacks_repeated);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("rcmc_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("rcmc_tb: stopped after %0d errors", errors);
      finish_test();
    end
  endfunction

  function automatic void note(string message);
    if (finished) return;
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Random streams (xorshift), one for each process so that runs repeat exactly
  int unsigned beam_random = 32'h1;
  int unsigned ready_random = 32'h1;
  int unsigned data_random = 32'h1;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // Case files
  logic [131:0] stimulus [STIMULUS_DEPTH];
  logic [67:0] expected [EXPECTED_DEPTH];
  logic [31:0] counts [3];
  string case_name = "";
  int stimulus_words = 0;
  int expected_stacks = 0;
  logic expected_error = 1'b0;

  function automatic void case_error(string message);
    fail($sformatf("case %s: %s", case_name, message));
    finish_test();
  endfunction

  task automatic load_case(string name);
    string folder;
    logic [67:0] line;
    string problem;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    // Sentinels: a line that the files do not fill stays recognisable
    foreach (stimulus[i]) stimulus[i] = {4'hF, 128'h0};
    foreach (expected[i]) expected[i] = {4'hF, 64'h0};
    foreach (counts[i]) counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);

    problem = "";
    if ($isunknown({counts[0], counts[1], counts[2]}) || counts[2] > 1) begin
      problem = "counts.hex is missing or malformed";
    end else if (counts[0] == 0 || counts[0] >= STIMULUS_DEPTH) begin
      problem = $sformatf("%0d stimulus words do not fit", counts[0]);
    end else if (counts[1] >= EXPECTED_DEPTH / STACK_WORDS) begin
      problem = $sformatf("%0d expected stacks do not fit", counts[1]);
    end
    if (problem != "") begin
      case_error(problem);
      return;
    end
    stimulus_words = counts[0];
    expected_stacks = counts[1];
    expected_error = counts[2][0];

    // Stimulus lines
    for (int i = 0; i < stimulus_words && problem == ""; i++) begin
      if ($isunknown(stimulus[i]) || stimulus[i][131:129] != 3'd0) problem = $sformatf("stimulus.hex line %0d is missing or malformed", i + 1);
    end
    if (problem == "" && stimulus[stimulus_words][131:128] != 4'hF) problem = "stimulus.hex has more lines than counts.hex says";

    // Expected stacks: framing of every line
    for (int i = 0; i < expected_stacks * STACK_WORDS && problem == ""; i++) begin
      line = expected[i];
      if ($isunknown(line) || line[67:65] != 3'd0) begin
        problem = $sformatf("expected.hex line %0d is missing or malformed", i + 1);
      end else if (line[64] != (i % STACK_WORDS == 0)) begin
        problem = $sformatf("expected.hex line %0d: stack_sop out of place", i + 1);
      end else if (i % STACK_WORDS == 0 && line[63:56] != HEADER_MARKER) begin
        problem = $sformatf("expected.hex line %0d: no header marker", i + 1);
      end else if (i % STACK_WORDS == STACK_WORDS - 1 && line[63:56] != TRAILER_MARKER) begin
        problem = $sformatf("expected.hex line %0d: no trailer marker", i + 1);
      end
    end
    if (problem == "" && expected[expected_stacks * STACK_WORDS][67:64] != 4'hF) problem = "expected.hex has more lines than counts.hex says";
    if (problem != "") begin
      case_error(problem);
      return;
    end

    note($sformatf("case %s: %0d beam link words, %0d stacks, final beam_error %0d", name, stimulus_words, expected_stacks, expected_error));
  endtask

  // Beam link driver
  logic [128:0] beam_queue [$];
  logic [128:0] beam_next [$];
  bit staging = 1'b0;
  bit beam_abort = 1'b0;
  int beam_gap_percent = 0;
  bit record_groups = 1'b0;
  longint unsigned clk_cycles = 0;
  longint unsigned beam_words_taken = 0;
  longint unsigned group_cycles [$];
  real last_beam_time = 0.0;

  // Staged words replace the queue at the next core reset
  function automatic void push_beam_word(logic [128:0] word);
    if (staging) begin
      beam_next.push_back(word);
    end else begin
      beam_queue.push_back(word);
    end
  endfunction

  function automatic bit beam_busy();
    return beam_valid || beam_abort || beam_queue.size() != 0;
  endfunction

  always @(posedge clk) begin : beam_driver
    clk_cycles++;
    if (beam_valid && beam_ready === 1'b1) begin
      beam_words_taken++;
      last_beam_time = $realtime;
      if (record_groups && beam_sop && beam_data[127:124] == 4'd1) group_cycles.push_back(clk_cycles);
    end

    // While rst_n is low the words on offer are dropped and the staged traffic takes their place
    if (beam_abort) begin
      beam_queue = beam_next;
      beam_next.delete();
      beam_abort = 1'b0;
      beam_valid <= 1'b0;
    end else if (!beam_valid || beam_ready === 1'b1) begin
      if (beam_queue.size() != 0 && !chance(beam_random, beam_gap_percent)) begin
        {beam_sop, beam_data} <= beam_queue.pop_front();
        beam_valid <= 1'b1;
      end else begin
        beam_valid <= 1'b0;
      end
    end
  end

  function automatic void queue_case();
    for (int i = 0; i < stimulus_words; i++) push_beam_word(stimulus[i][128:0]);
  endfunction

  // Own traffic for the reset runs: look limit 1, then groups of noise, so every beam is a stack
  int bench_beam = 0;

  function automatic void queue_bench_traffic(int groups);
    logic [127:0] word;
    push_beam_word({1'b1, 4'd4, 116'd0, 8'd1});
    for (int g = 0; g < groups; g++) begin
      for (int lane = 0; lane < 4; lane++) begin
        word[32 * lane +: 32] = {4'd1, 16'(bench_beam / 64), 6'd0, 6'(bench_beam % 64)};
        bench_beam++;
      end
      push_beam_word({1'b1, word});
      for (int n = 0; n < 128; n++) begin
        for (int lane = 0; lane < 4; lane++) word[32 * lane +: 32] = next_random(data_random);
        push_beam_word({1'b0, word});
      end
    end
  endfunction

  // Stack link ready
  int ready_mode = READY_HIGH;
  bit ready_hold_low = 1'b0;
  int ready_low_left = 0;
  int stalls_short = 0;
  int stalls_medium = 0;
  int stalls_long = 0;

  // Stalls of 400 ns, about 1 us, 4 us and 24 us
  function automatic int stall_length();
    int pick;
    pick = next_random(ready_random) % 20;
    if (pick < 10) return 25;
    if (pick < 15) return 60 + next_random(ready_random) % 60;
    if (pick < 18) return 250;
    return 1500;
  endfunction

  always @(posedge pkt_clk) begin : ready_driver
    if (ready_hold_low) begin
      stack_ready <= 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      stack_ready <= chance(ready_random, 70);
    end else if (ready_mode == READY_STALLS) begin
      if (ready_low_left > 0) begin
        ready_low_left--;
        stack_ready <= 1'b0;
      end else if (next_random(ready_random) % 1000 < 5) begin
        ready_low_left = stall_length();
        stack_ready <= 1'b0;
        if (ready_low_left < 250) begin
          stalls_short++;
        end else if (ready_low_left < 1500) begin
          stalls_medium++;
        end else begin
          stalls_long++;
        end
      end else begin
        stack_ready <= chance(ready_random, 80);
      end
    end else begin
      stack_ready <= 1'b1;
    end
  end

  // Stack monitor
  typedef logic [64:0] stack_word_t;
  typedef stack_word_t stack_t [STACK_WORDS];

  stack_t stack_words;
  int stack_count = 0;
  bit stack_old = 1'b0;
  bit stack_duplicate = 1'b0;
  int stack_epoch = 0;
  int stack_reset_word = -1;
  bit held_header = 1'b0;
  bit stack_empty_cut = 1'b0;
  bit cut_owed = 1'b0;
  real cut_owed_since = 0.0;
  int core_epoch = 0;
  int exact_epoch = -1;
  int seq_next = 0;
  bit repeat_allowed = 1'b0;
  stack_word_t completed [int];
  bit expected_matched [];
  int matched_count = 0;
  real last_stack_time = 0.0;
  bit outside_reported = 1'b0;

  event stack_word_event;
  int trigger_index = -1;
  bit trigger_armed = 1'b0;
  bit trigger_fired = 1'b0;

  function automatic void begin_exact();
    exact_epoch = core_epoch;
    expected_matched = new[expected_stacks];
    matched_count = 0;
  endfunction

  function automatic void match_expected();
    int found;
    int differing;
    logic [15:0] location;
    stack_word_t want;
    stack_word_t got;
    location = stack_words[0][15:0];
    found = -1;
    for (int s = 0; s < expected_stacks; s++) begin
      if (found < 0 && !expected_matched[s] && expected[s * STACK_WORDS][15:0] == location) found = s;
    end
    if (found < 0) begin
      fail($sformatf("stack of location %0d (sequence %0d) is not among the expected stacks of case %s",
                     location, stack_words[0][31:16], case_name));
      return;
    end
    expected_matched[found] = 1'b1;
    matched_count++;

    // Sequence numbers are checked on their own
    differing = 0;
    for (int w = 0; w < STACK_WORDS; w++) begin
      want = expected[found * STACK_WORDS + w][64:0];
      got = stack_words[w];
      if (w == 0 || w == STACK_WORDS - 1) begin
        want[31:16] = 16'd0;
        got[31:16] = 16'd0;
      end
      if (got !== want) begin
        differing++;
        if (differing <= 4) $display("  location %0d word %0d: expected %h, got %h", location, w, want, got);
      end
    end
    if (differing != 0) begin
      want = expected[found * STACK_WORDS + STACK_WORDS - 1][64:0];
      got = stack_words[STACK_WORDS - 1];
      fail($sformatf("stack of location %0d (expected stack %0d of case %s): %0d of %0d words differ; looks %0d generation %0d reason %0d, expected looks %0d generation %0d reason %0d",
                     location, found, case_name, differing, STACK_WORDS,
                     got[39:32], got[41:40], got[44:42], want[39:32], want[41:40], want[44:42]));
    end else begin
      stacks_exact++;
    end
  endfunction

  function automatic void open_stack(stack_word_t header);
    logic [15:0] sequence_number;
    stacks_started++;
    stack_empty_cut = (header[39:32] == 8'd0);
    stack_old = !rst_n || held_header || stack_empty_cut;
    held_header = 1'b0;
    stack_epoch = core_epoch;
    stack_reset_word = stack_old ? 0 : -1;
    stack_duplicate = 1'b0;

    header_marker: assert (header[63:56] == HEADER_MARKER)
      else fail($sformatf("header marker %h, expected %h", header[63:56], HEADER_MARKER));
    header_zero: assert (header[55:42] == 14'd0)
      else fail($sformatf("header bits 55:42 are %h, expected zero", header[55:42]));

    // Look count 0 marks the empty cut stack that announces a core reset between stacks
    if (stack_empty_cut) begin
      empty_cut_fields: assert (header[41:0] == 42'd0)
        else fail($sformatf("header %h has look count 0 but is not an empty cut stack", header[63:0]));
      empty_cut_cause: assert (cut_owed)
        else fail("empty cut stack without a core reset to announce");
    end

    // Numbers count from 0 after rst_n; one repeats only after a packetizer reset
    sequence_number = header[31:16];
    if (!stack_old) begin
      if (sequence_number == 16'(seq_next)) begin
        stack_duplicate = 1'b0;
      end else if (repeat_allowed && completed.exists(int'(sequence_number) * STACK_WORDS)) begin
        stack_duplicate = 1'b1;
      end else begin
        sequence_rule: assert (0)
          else fail($sformatf("stack of location %0d has sequence number %0d, expected %0d",
                              header[15:0], sequence_number, seq_next));
      end
    end
  endfunction

  function automatic void close_stack();
    stack_word_t header;
    stack_word_t trailer;
    logic [15:0] sequence_number;
    bit cut;
    bit same;
    header = stack_words[0];
    trailer = stack_words[STACK_WORDS - 1];
    sequence_number = header[31:16];
    cut = trailer[48];

    trailer_marker: assert (trailer[63:56] == TRAILER_MARKER)
      else fail($sformatf("location %0d: trailer marker %h, expected %h", header[15:0], trailer[63:56], TRAILER_MARKER));
    trailer_zero: assert (trailer[47:45] == 3'd0 && trailer[55:49] == 7'd0)
      else fail($sformatf("location %0d: trailer reserved bits are not zero (%h)", header[15:0], trailer[63:0]));
    trailer_fields: assert (trailer[41:0] == {header[41:32], trailer[31:16], header[15:0]} && trailer[31:16] == header[31:16])
      else fail($sformatf("location %0d: trailer %h does not repeat the header %h", header[15:0], trailer[63:0], header[63:0]));
    trailer_reason: assert (trailer[44:42] <= 3'd4)
      else fail($sformatf("location %0d: close reason %0d", header[15:0], trailer[44:42]));
    if (cut) begin
      stacks_cut++;
      if (stack_empty_cut) stacks_empty_cut++;
      cut_owed = 1'b0;
      cut_reason: assert (trailer[44:42] == 3'd0)
        else fail($sformatf("location %0d: cut trailer with close reason %0d", header[15:0], trailer[44:42]));
      cut_cause: assert (stack_reset_word >= 0)
        else fail($sformatf("location %0d: cut trailer on a stack that no core reset met", header[15:0]));
    end else if (stack_empty_cut || (stack_reset_word >= 0 && STACK_WORDS - stack_reset_word > CUT_SLACK)) begin
      cut_missing: assert (0)
        else fail($sformatf("location %0d: a core reset met the stack at word %0d but its trailer is not cut",
                            header[15:0], stack_reset_word));
    end

    if (verbose) begin
      note($sformatf("stack location %0d sequence %0d looks %0d generation %0d reason %0d%s%s",
                     header[15:0], sequence_number, header[39:32], header[41:40], trailer[44:42],
                     cut ? " cut" : "", stack_duplicate ? " repeated" : ""));
    end

    if (stack_old) begin
      stacks_framing++;
    end else if (stack_duplicate) begin
      stacks_repeated++;
      same = 1'b1;
      for (int w = 0; w < STACK_WORDS; w++) begin
        if (completed[int'(sequence_number) * STACK_WORDS + w] !== stack_words[w]) same = 1'b0;
      end
      repeat_content: assert (same)
        else fail($sformatf("repeated stack of sequence number %0d differs from its first copy", sequence_number));
    end else begin
      for (int w = 0; w < STACK_WORDS; w++) completed[int'(sequence_number) * STACK_WORDS + w] = stack_words[w];
      seq_next = (int'(sequence_number) + 1) % 65536;
      repeat_allowed = 1'b0;
      if (stack_epoch == exact_epoch) begin
        match_expected();
      end else begin
        stacks_framing++;
      end
    end
  endfunction

  function automatic void take_stack_word(stack_word_t word);
    int index;
    last_stack_time = $realtime;
    if (stack_count == 0) begin
      if (!word[64]) begin
        if (!outside_reported) begin
          first_word_sop: assert (0)
            else fail($sformatf("stack word %h without stack_sop outside a stack", word[63:0]));
        end
        outside_reported = 1'b1;
        return;
      end
      outside_reported = 1'b0;
      open_stack(word);
    end else if (word[64]) begin
      sop_inside: assert (0)
        else fail($sformatf("stack_sop on word %0d of the stack of location %0d", stack_count, stack_words[0][15:0]));
      stack_count = 0;
      open_stack(word);
    end

    index = stack_count;
    stack_words[index] = word;
    stack_count++;
    if (stack_reset_word >= 0 && (index >= stack_reset_word + CUT_SLACK || stack_empty_cut) && index >= 1 && index <= STACK_WORDS - 2) begin
      cut_zero: assert (word[63:0] == 64'd0)
        else fail($sformatf("location %0d word %0d is %h, expected zero after the core reset at word %0d",
                            stack_words[0][15:0], index, word[63:0], stack_reset_word));
    end
    if (trigger_armed && index == trigger_index && !stack_old) begin
      trigger_fired = 1'b1;
      trigger_armed = 1'b0;
    end
    if (stack_count == STACK_WORDS) begin
      close_stack();
      stack_count = 0;
    end
  endfunction

  always @(posedge pkt_clk) begin : stack_monitor
    if (checks_on && pkt_rst_n && stack_valid === 1'b1 && stack_ready === 1'b1) begin
      take_stack_word({stack_sop, stack_data});
      -> stack_word_event;
    end
  end

  // Reset bookkeeping
  always @(negedge rst_n) begin
    // An announcement still on the link ends with the cut trailer that answers this reset as well
    if (checks_on) begin
      announced: assert (!cut_owed || stack_count > 0 || stack_valid === 1'b1)
        else fail($sformatf("the core reset at %0.1f ns never reached the stack link as a cut trailer", cut_owed_since));
    end
    cut_owed = checks_on;
    cut_owed_since = $realtime;
    core_epoch++;
    seq_next = 0;
    repeat_allowed = 1'b0;
    completed.delete();
    if (stack_count > 0) begin
      stack_old = 1'b1;
      if (stack_reset_word < 0) stack_reset_word = stack_count;
    end
    held_header = (stack_count == 0 && stack_valid === 1'b1);
  end

  // A packetizer reset after the core reset has ended drops the announcement, which is never sent again
  always @(negedge pkt_rst_n) begin
    if (rst_n) cut_owed = 1'b0;
    if (checks_on && stack_count > 0) stacks_aborted++;
    stack_count = 0;
    held_header = 1'b0;
    repeat_allowed = 1'b1;
  end

  // Port rules
  int edges_after_release = 3;
  bit beam_error_allowed = 1'b0;
  bit beam_error_reported = 1'b0;
  bit stall_seen = 1'b0;
  stack_word_t stall_word;

  always @(posedge clk) begin : beam_port_check
    if (checks_on) begin
      if (!rst_n) begin
        ready_low_in_reset: assert (beam_ready === 1'b0)
          else fail("beam_ready is not low while rst_n is low");
        edges_after_release = 0;
      end else begin
        beam_known: assert (!$isunknown({beam_ready, beam_error}))
          else fail("beam_ready or beam_error unknown");
        if (edges_after_release < 3) begin
          ready_after_release: assert (beam_ready === 1'b0)
            else fail($sformatf("beam_ready high at clk edge %0d after rst_n rose", edges_after_release + 1));
          edges_after_release++;
        end
        if (!beam_error_allowed && beam_error === 1'b1 && !beam_error_reported) begin
          beam_error_reported = 1'b1;
          no_beam_error: assert (0)
            else fail("beam_error set by traffic without errors");
        end
      end
      if (!pkt_rst_n) begin
        valid_low_in_reset_core_edge: assert (stack_valid === 1'b0)
          else fail("stack_valid is not low while pkt_rst_n is low");
      end
    end
  end

  always @(posedge pkt_clk) begin : stack_port_check
    if (checks_on) begin
      if (!pkt_rst_n) begin
        valid_low_in_reset: assert (stack_valid === 1'b0)
          else fail("stack_valid is not low while pkt_rst_n is low");
      end else begin
        stack_known: assert (!$isunknown(stack_valid) && (stack_valid !== 1'b1 || !$isunknown({stack_sop, stack_data})))
          else fail("stack link output unknown");
        if (stall_seen) begin
          held_while_stalled: assert (stack_valid === 1'b1 && {stack_sop, stack_data} === stall_word)
            else fail($sformatf("stack word %h withdrawn or changed while stack_ready was low (now valid %b, %h)",
                                stall_word, stack_valid, {stack_sop, stack_data}));
        end
      end
    end
    stall_seen = checks_on && pkt_rst_n && stack_valid === 1'b1 && stack_ready === 1'b0;
    stall_word = {stack_sop, stack_data};
  end

  always @(negedge pkt_rst_n) stall_seen = 1'b0;

  // Watchdog: a total limit, and no run may sit without a transfer on either link
  real watchdog_ns = 5.0e6;

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_test();
      end
      if (checks_on && $realtime - last_beam_time > 150000.0 && $realtime - last_stack_time > 150000.0) begin
        fail($sformatf("watchdog: no transfer on either link for 150 us, %0d beam link words waiting", beam_queue.size() + beam_valid));
        if (exact_epoch == core_epoch) report_missing();
        finish_test();
      end
    end
  end

  // Reset pulses, kept clear of both clocks' rising edges
  function automatic real edge_distance(real t);
    real clk_phase;
    real pkt_phase;
    real distance;
    clk_phase = t - clk_period / 2.0;
    clk_phase = clk_phase - clk_period * $floor(clk_phase / clk_period);
    pkt_phase = t - PKT_FIRST_EDGE;
    pkt_phase = pkt_phase - PKT_PERIOD * $floor(pkt_phase / PKT_PERIOD);
    distance = clk_phase;
    if (clk_period - clk_phase < distance) distance = clk_period - clk_phase;
    if (pkt_phase < distance) distance = pkt_phase;
    if (PKT_PERIOD - pkt_phase < distance) distance = PKT_PERIOD - pkt_phase;
    return distance;
  endfunction

  function automatic real clear_delay(bit core, bit pkt, real core_delay, real pkt_delay, real core_length);
    real shift;
    real start;
    bit clear;
    shift = 0.0;
    for (int tries = 0; tries < 400; tries++) begin
      start = $realtime + shift;
      clear = 1'b1;
      if (core && (edge_distance(start + core_delay) < EDGE_MARGIN ||
                   edge_distance(start + core_delay + core_length) < EDGE_MARGIN)) clear = 1'b0;
      if (pkt && (edge_distance(start + pkt_delay) < EDGE_MARGIN ||
                  edge_distance(start + pkt_delay + reset_length) < EDGE_MARGIN)) clear = 1'b0;
      if (clear) return shift;
      shift = shift + 0.25;
    end
    return shift;
  endfunction

  // Overlapping resets: pkt_rst_n keeps the minimum length and rst_n is held until 4 pkt_clk
  // periods after pkt_rst_n rises, as the interface requires for the announcement of the core reset
  task automatic pulse_resets(bit core, bit pkt, real core_delay, real pkt_delay);
    real core_length;
    core_length = reset_length;
    if (core && pkt && pkt_delay < core_delay + reset_length && core_delay < pkt_delay + reset_length) begin
      core_length = pkt_delay + reset_length + 4.0 * PKT_PERIOD + 1.0 - core_delay;
      if (core_length < reset_length) core_length = reset_length;
    end
    #(clear_delay(core, pkt, core_delay, pkt_delay, core_length));
    fork
      begin
        if (core) begin
          #(core_delay);
          rst_n = 1'b0;
          beam_abort = 1'b1;
          #(core_length);
          rst_n = 1'b1;
        end
      end
      begin
        if (pkt) begin
          #(pkt_delay);
          pkt_rst_n = 1'b0;
          #(reset_length);
          pkt_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    beam_abort = 1'b1;
    #(40.0);
    checks_on = 1'b1;
    cut_owed = 1'b1;
    cut_owed_since = $realtime;
    #(8.0 * PKT_PERIOD);
    #(clear_delay(1'b0, 1'b1, 0.0, 0.0, 0.0));
    pkt_rst_n = 1'b1;
    #(4.0 * PKT_PERIOD + 1.0);
    #(clear_delay(1'b1, 1'b0, 0.0, 0.0, 0.0));
    rst_n = 1'b1;
  endtask

  // Waiting
  task automatic wait_stack_word(int index, real limit_ns, string scenario, output bit reached);
    real deadline;
    deadline = $realtime + limit_ns;
    trigger_index = index;
    trigger_fired = 1'b0;
    trigger_armed = 1'b1;
    while (!trigger_fired && $realtime < deadline && !(matched_count == expected_stacks && exact_epoch == core_epoch && !beam_busy())) begin
      @(stack_word_event or posedge pkt_clk);
    end
    trigger_armed = 1'b0;
    reached = trigger_fired;
    if (!reached) note($sformatf("%s: word %0d of a stack did not come", scenario, index));
  endtask

  task automatic expect_stack_word(int index, string scenario);
    bit reached;
    wait_stack_word(index, 100000.0, scenario, reached);
    if (!reached) begin
      fail($sformatf("%s: the scenario was not reached", scenario));
      finish_test();
    end
  endtask

  task automatic wait_beam_words(int words);
    longint unsigned target;
    real deadline;
    target = beam_words_taken + words;
    deadline = $realtime + 100000.0;
    while (beam_words_taken < target && $realtime < deadline) @(posedge clk);
    if (beam_words_taken < target) begin
      fail($sformatf("%0d beam link words not taken within 100 us", words));
      finish_test();
    end
  endtask

  task automatic wait_link_quiet(real quiet_ns, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (($realtime - last_stack_time < quiet_ns || stack_count != 0 || stack_valid === 1'b1) && $realtime < deadline) begin
      @(posedge pkt_clk);
    end
  endtask

  // Time for a case: the lanes' rate, the drain at the stack link's rate, and the pipeline
  function automatic real case_budget(real stretch);
    return stretch * (4.0 * stimulus_words * clk_period + 2.0 * expected_stacks * STACK_WORDS * PKT_PERIOD) + 200000.0;
  endfunction

  function automatic void report_missing();
    int missing;
    logic [67:0] header;
    logic [67:0] trailer;
    missing = 0;
    for (int s = 0; s < expected_stacks; s++) begin
      if (!expected_matched[s]) begin
        missing++;
        header = expected[s * STACK_WORDS];
        trailer = expected[s * STACK_WORDS + STACK_WORDS - 1];
        if (missing <= 8 && !finished) begin
          $display("  missing: expected stack %0d, location %0d looks %0d generation %0d reason %0d",
                   s, header[15:0], header[39:32], header[41:40], trailer[44:42]);
        end
      end
    end
    all_stacks: assert (missing == 0)
      else fail($sformatf("case %s: %0d of %0d expected stacks not received", case_name, missing, expected_stacks));
  endfunction

  // The wait ends early once both links have been quiet for 60 us
  task automatic finish_exact_case(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while ((beam_busy() || matched_count < expected_stacks) && $realtime < deadline &&
           !($realtime - last_beam_time > 60000.0 && $realtime - last_stack_time > 60000.0)) begin
      @(posedge pkt_clk);
    end
    if (beam_busy()) begin
      fail($sformatf("case %s: %0d beam link words still waiting after %0.0f ns", case_name,
                     beam_queue.size() + beam_valid, limit_ns));
    end

    // A quiet link for a while, to catch stacks beyond the expected ones
    wait_link_quiet(4000.0, 40000.0);
    report_missing();
    final_error: assert (beam_error === expected_error)
      else fail($sformatf("case %s: beam_error is %b at the end, expected %b", case_name, beam_error, expected_error));
    note($sformatf("case %s: %0d of %0d stacks received", case_name, matched_count, expected_stacks));
  endtask

  // The interface's rates: 64 cycles a beam advancing, 89.2 receding (18.2 kHz bursts)
  function automatic void report_figure(string figure, real limit);
    int groups;
    real value;
    groups = group_cycles.size();
    if (groups < 67) begin
      fail($sformatf("%s: only %0d beam groups taken, 67 needed", figure, groups));
      return;
    end

    // Beams 8 onwards: from the third group header to the last
    value = real'(group_cycles[groups - 1] - group_cycles[2]) / (4.0 * (groups - 3));
    $display("FIGURE %s %0.2f", figure, value);
    rate: assert (value <= limit)
      else fail($sformatf("%s is %0.2f, above the interface's %0.1f", figure, value, limit));
  endfunction

  // Tests
  task automatic run_case(string name, int gap_percent, int mode, string figure, real limit, real stretch);
    load_case(name);
    beam_gap_percent = gap_percent;
    ready_mode = mode;
    record_groups = (figure != "");
    staging = 1'b1;
    queue_case();
    staging = 1'b0;
    initial_reset();
    begin_exact();
    finish_exact_case(case_budget(stretch));
    if (figure != "") report_figure(figure, limit);
  endtask

  task automatic test_errors();
    beam_error_allowed = 1'b1;
    run_case("errors", 10, READY_HIGH, "", 0.0, 1.0);

    // Sticky over a packetizer reset, cleared by a core reset
    pulse_resets(1'b0, 1'b1, 0.0, 0.0);
    repeat (4) @(posedge clk);
    error_kept: assert (beam_error === expected_error)
      else fail("beam_error changed over a packetizer reset");
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    @(posedge clk);
    error_cleared: assert (beam_error === 1'b0)
      else fail("beam_error still set after rst_n");
  endtask

  task automatic test_core_reset();
    ready_mode = READY_HIGH;
    staging = 1'b1;
    queue_bench_traffic(12);
    staging = 1'b0;
    initial_reset();

    // Mid-traffic, while the power-on reset's empty cut stack is on the link
    wait_beam_words(150);
    note($sformatf("core reset in mid-traffic, %0d stacks started on the link so far", stacks_started));
    staging = 1'b1;
    queue_bench_traffic(12);
    staging = 1'b0;
    #(2.9);
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);

    // Mid-stack and mid-traffic, link streaming
    expect_stack_word(50, "core reset in mid-stack");
    if (!beam_busy()) fail("core reset in mid-stack: the beam traffic had already ended");
    note("core reset in mid-stack, stack link streaming");
    staging = 1'b1;
    queue_bench_traffic(8);
    staging = 1'b0;
    #(3.3);
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);

    // Mid-stack, link stalled across the reset
    expect_stack_word(30, "core reset with the stack link stalled");
    ready_hold_low = 1'b1;
    #(300.0);
    note("core reset in mid-stack, stack link stalled");
    staging = 1'b1;
    queue_bench_traffic(4);
    staging = 1'b0;
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    #(2000.0);
    ready_hold_low = 1'b0;
    wait_link_quiet(2000.0, 40000.0);

    // Clean start, a word on offer from the first cycle
    load_case("short");
    staging = 1'b1;
    queue_case();
    staging = 1'b0;
    note("core reset, then the short case");
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    begin_exact();
    finish_exact_case(case_budget(1.0));
  endtask

  task automatic test_pkt_reset();
    bit reached;
    load_case("short");
    ready_mode = READY_HIGH;
    staging = 1'b1;
    queue_case();
    staging = 1'b0;
    initial_reset();
    begin_exact();

    // Mid-stack, link streaming
    expect_stack_word(40, "packetizer reset in mid-stack");
    note("packetizer reset in mid-stack");
    #(2.7);
    pulse_resets(1'b0, 1'b1, 0.0, 0.0);

    // Right after a trailer was taken
    expect_stack_word(STACK_WORDS - 1, "packetizer reset after a trailer");
    note("packetizer reset right after a trailer");
    #(1.3);
    pulse_resets(1'b0, 1'b1, 0.0, 0.0);

    // Mid-stack, link stalled; ready is high again before the release
    expect_stack_word(70, "packetizer reset with the stack link stalled");
    ready_hold_low = 1'b1;
    #(300.0);
    note("packetizer reset in mid-stack, stack link stalled");
    fork
      pulse_resets(1'b0, 1'b1, 0.0, 0.0);
      begin
        #(reset_length / 2.0);
        ready_hold_low = 1'b0;
      end
    join

    // Trailer and its acknowledge crossing back, at rising delays
    for (int i = 0; i < 6; i++) begin
      wait_stack_word(STACK_WORDS - 1, 100000.0, "packetizer reset after a trailer", reached);
      if (!reached) break;
      note($sformatf("packetizer reset %0.1f ns after a trailer", 4.1 + 7.3 * i));
      #(4.1 + 7.3 * i);
      pulse_resets(1'b0, 1'b1, 0.0, 0.0);
    end
    finish_exact_case(case_budget(1.0));
  endtask

  task automatic test_both_resets();
    real core_delays [7] = '{0.0, 0.0, 24.3, 0.0, 61.3, 0.0, 70.3};
    real pkt_delays [7] = '{0.0, 24.3, 0.0, 61.3, 0.0, 74.3, 0.0};
    ready_mode = READY_HIGH;
    staging = 1'b1;
    queue_bench_traffic(12);
    staging = 1'b0;
    initial_reset();

    // Together, overlapping in both orders, and back to back
    for (int k = 0; k < 7; k++) begin
      expect_stack_word(20 + 17 * k, "both resets");
      note($sformatf("core reset after %0.1f ns, packetizer reset after %0.1f ns", core_delays[k], pkt_delays[k]));
      staging = 1'b1;
      queue_bench_traffic(4);
      staging = 1'b0;
      pulse_resets(1'b1, 1'b1, core_delays[k], pkt_delays[k]);
    end

    // Core reset at every phase of a stack word's crossing, over three packetizer cycles
    for (int i = 0; i < 13; i++) begin
      expect_stack_word(20, "core reset sweep");
      staging = 1'b1;
      queue_bench_traffic(2);
      staging = 1'b0;
      #(3.7 * i);
      pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    end
    note("core reset sweep done");

    // Cut stack held back while new traffic closes a stack behind it
    expect_stack_word(30, "cut stack ahead of a new stack");
    ready_hold_low = 1'b1;
    #(200.0);
    load_case(LOOK_LIMIT_ONE_CASE);
    staging = 1'b1;
    queue_case();
    staging = 1'b0;
    note("core reset with the stack link stalled, new traffic behind it");
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    begin_exact();
    #(20000.0);
    ready_hold_low = 1'b0;
    finish_exact_case(case_budget(1.0));

    // Clean start, then packetizer resets at every phase of a word's crossing
    load_case("short");
    staging = 1'b1;
    queue_case();
    staging = 1'b0;
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    begin_exact();
    for (int i = 0; i < 17; i++) begin
      expect_stack_word(12, "packetizer reset sweep");
      #(2.9 * i);
      pulse_resets(1'b0, 1'b1, 0.0, 0.0);
    end
    note("packetizer reset sweep done");
    finish_exact_case(case_budget(1.0));
  endtask

  initial begin : main
    int seed;
    #1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    beam_random = 32'h9E37_79B9 ^ seed;
    ready_random = 32'h85EB_CA6B ^ (seed << 8);
    data_random = 32'hC2B2_AE35 ^ (seed << 16);
    $display("rcmc_tb: test %s, seed %0d, clk %0.2f ns, pkt_clk %0.2f ns, resets %0.1f ns",
             test_name, seed, clk_period, PKT_PERIOD, reset_length);

    if (test_name == "workload") begin
      run_case("workload", 0, READY_HIGH, "cycles_per_beam", 64.0, 1.0);
    end else if (test_name == "reversed") begin
      run_case("reversed", 0, READY_HIGH, "reversed_cycles_per_beam", 89.2, 1.0);
    end else if (test_name == "take_start") begin
      run_case("take_start", 5, READY_RANDOM, "", 0.0, 1.5);
    end else if (test_name == "bank_collisions") begin
      run_case("bank_collisions", 5, READY_RANDOM, "", 0.0, 1.5);
    end else if (test_name == "limits") begin
      run_case("limits", 5, READY_RANDOM, "", 0.0, 1.5);
    end else if (test_name == "errors") begin
      test_errors();
    end else if (test_name == "backpressure") begin
      run_case("bank_collisions", 0, READY_STALLS, "", 0.0, 4.0);
      note($sformatf("stack_ready stalls: %0d of 400 ns to 2 us, %0d of 4 us, %0d of 24 us",
                     stalls_short, stalls_medium, stalls_long));
    end else if (test_name == "core_reset") begin
      test_core_reset();
    end else if (test_name == "pkt_reset") begin
      test_pkt_reset();
    end else if (test_name == "both_resets") begin
      test_both_resets();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    wait_link_quiet(4000.0, 40000.0);
    last_announced: assert (!cut_owed)
      else fail($sformatf("the core reset at %0.1f ns never reached the stack link as a cut trailer", cut_owed_since));
    finish_test();
  end

endmodule
