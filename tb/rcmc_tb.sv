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

  // Packetizer clock: 16 ns off by 2 to 10 ppm and a first edge anywhere in a period, both drawn
  // from the seed and the test, so that its edges drift against clk's and each run meets the
  // crossings at other phases
  localparam real PKT_NOMINAL = 16.0;
  localparam real PKT_PPM_LOW = 2.0;
  localparam real PKT_PPM_HIGH = 10.0;
  localparam real EDGE_MARGIN = 0.4;

  // A core reset may still let a few real words through: the output stage holds one and the
  // FIFO read side runs until its reset synchronizer acts. Later words of the stack must be zero.
  localparam int CUT_SLACK = 6;

  // Stack link ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // A beam that meets a limit record is dropped without a transform and takes no lane time, so
  // a stream of such beams is held only by the link's 129 cycles a group, not by the lanes' 256.
  // The bound lies halfway between the two.
  localparam int DROPPED_GROUPS = 40;
  localparam logic [15:0] DROPPED_BURST = 16'h0100;
  localparam real DROPPED_GROUP_LIMIT = (129.0 + 256.0) / 2.0;

  // Case that sets look limit 1 ahead of its first beam, used as new traffic behind a cut stack
  localparam string LOOK_LIMIT_ONE_CASE = "bank_collisions";

  // Idle cycles ahead of the last sample of the first burst's second group in the start sweep
  localparam int SWEEP_FIRST_GAP = 581;

  // Reserved bits 11:6 of the four beam headers, which set beam_error from release 1.3 on
  localparam logic [127:0] RESERVED_BITS = {4{32'h0000_0FC0}};

  // Case lines that are bench actions instead of link words
  localparam logic [3:0] MARK_RESET = 4'd2;
  localparam logic [3:0] MARK_WAIT = 4'd3;

  // Clocks
  real clk_period = 9.6;
  real reset_length = 64.0;
  logic clk = 1'b0;
  logic pkt_clk = 1'b0;

  real pkt_period = PKT_NOMINAL;
  real pkt_ppm = 0.0;
  real pkt_first_edge = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 9.6;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Edges are placed from the first one, since the time step would round every half period
  initial begin : packetizer_clock
    string name;
    int seed;
    int unsigned draw;
    longint unsigned edges;
    real rise;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    draw = 32'h811C_9DC5;
    for (int i = 0; i < 4; i++) draw = (draw ^ 32'(seed[8 * i +: 8])) * 32'h0100_0193;
    for (int i = 0; i < name.len(); i++) draw = (draw ^ 32'(name[i])) * 32'h0100_0193;
    if (draw == 0) draw = 32'h1;
    pkt_first_edge = 2.0 + PKT_NOMINAL * real'(next_random(draw) % 16000) / 16000.0;
    pkt_ppm = PKT_PPM_LOW + (PKT_PPM_HIGH - PKT_PPM_LOW) * real'(next_random(draw) % 1001) / 1000.0;
    if (next_random(draw) % 2 == 0) pkt_ppm = -pkt_ppm;
    void'($value$plusargs("pkt_first_edge_ns=%f", pkt_first_edge));
    void'($value$plusargs("pkt_ppm=%f", pkt_ppm));
    pkt_period = PKT_NOMINAL * (1.0 + pkt_ppm * 1.0e-6);
    edges = 0;
    forever begin
      rise = pkt_first_edge + real'(edges) * pkt_period;
      #(rise - $realtime);
      pkt_clk = 1'b1;
      #(rise + pkt_period / 2.0 - $realtime);
      pkt_clk = 1'b0;
      edges++;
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

  int errors_before_test = 0;

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors - errors_before_test >= 20) begin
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
  string cases_folder = "tests/cases";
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
    folder = {cases_folder, "/", name, "/"};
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
      if ($isunknown(stimulus[i]) || stimulus[i][131:130] != 2'd0) problem = $sformatf("stimulus.hex line %0d is missing or malformed", i + 1);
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

  // Fixed idle stretches ahead of chosen words of the queued traffic, by word number
  int word_gap [int];
  int words_offered = 0;
  int gap_left = 0;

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
      words_offered = 0;
      gap_left = 0;
    end else if (!beam_valid || beam_ready === 1'b1) begin
      if (word_gap.exists(words_offered)) begin
        gap_left = word_gap[words_offered];
        word_gap.delete(words_offered);
      end
      if (gap_left > 0) begin
        gap_left--;
        beam_valid <= 1'b0;
      end else if (beam_queue.size() != 0 && !chance(beam_random, beam_gap_percent)) begin
        {beam_sop, beam_data} <= beam_queue.pop_front();
        beam_valid <= 1'b1;
        words_offered++;
      end else begin
        beam_valid <= 1'b0;
      end
    end
  end

  function automatic void queue_case();
    for (int i = 0; i < stimulus_words; i++) begin
      if (stimulus[i][129]) begin
        case_error($sformatf("stimulus.hex line %0d is a bench action, which this test does not take", i + 1));
        return;
      end
      push_beam_word(stimulus[i][128:0]);
    end
  endfunction

  // Holds back the last sample of every burst's second group, one cycle less in each burst
  function automatic int hold_second_groups(int first_gap);
    logic [15:0] burst;
    logic [15:0] last_burst;
    int group_in_burst;
    int held;
    held = 0;
    group_in_burst = -1;
    last_burst = 16'd0;
    for (int i = 0; i < stimulus_words; i++) begin
      if (stimulus[i][128] && stimulus[i][127:124] == 4'd1) begin
        burst = stimulus[i][27:12];
        group_in_burst = (group_in_burst >= 0 && burst == last_burst) ? group_in_burst + 1 : 0;
        last_burst = burst;
        if (group_in_burst == 1) begin
          word_gap[i + 128] = first_gap - held;
          held++;
        end
      end
    end
    return held;
  endfunction

  // Own traffic for the reset runs: look limit 1, then groups of noise, so every beam is a stack.
  // Each group takes a new burst number far from the last, so the locations of cut stacks
  // set and clear every bit of the header's location field.
  int bench_beam = 0;

  function automatic void queue_bench_traffic(int groups);
    logic [127:0] word;
    logic [15:0] burst;
    push_beam_word({1'b1, 4'd4, 116'd0, 8'd1});
    for (int g = 0; g < groups; g++) begin
      burst = 16'(bench_beam / 4 * 16'h2F1B + 16'h00A5);
      for (int lane = 0; lane < 4; lane++) begin
        word[32 * lane +: 32] = {4'd1, burst, 6'd0, 6'(bench_beam % 64)};
        bench_beam++;
      end
      push_beam_word({1'b1, word});
      for (int n = 0; n < 128; n++) begin
        for (int lane = 0; lane < 4; lane++) word[32 * lane +: 32] = next_random(data_random);
        push_beam_word({1'b0, word});
      end
    end
  endfunction

  // One group of noise with the given beam indices, lane 0 in the low bits
  function automatic void queue_group(logic [15:0] burst, logic [23:0] beams);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) word[32 * lane +: 32] = {4'd1, burst, 6'd0, beams[6 * lane +: 6]};
    push_beam_word({1'b1, word});
    for (int n = 0; n < 128; n++) begin
      for (int lane = 0; lane < 4; lane++) word[32 * lane +: 32] = next_random(data_random);
      push_beam_word({1'b0, word});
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

  // A stall armed on the next stack with looks, from the edge that takes its word stall_after
  int stall_after = 0;
  int ready_words = 0;
  bit ready_real = 1'b0;

  always @(posedge pkt_clk) begin : ready_driver
    if (!pkt_rst_n) begin
      ready_words = 0;
    end else if (stack_valid === 1'b1 && stack_ready === 1'b1) begin
      if (stack_sop === 1'b1) begin
        ready_words = 0;
        ready_real = (stack_data[39:32] != 8'd0);
      end
      ready_words++;
      if (stall_after != 0 && ready_real && ready_words == stall_after) begin
        ready_hold_low = 1'b1;
        stall_after = 0;
      end
    end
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
  bit stack_discarded = 1'b0;
  int stack_epoch = 0;
  int stack_reset_word = -1;
  bit held_header = 1'b0;
  bit stack_empty_cut = 1'b0;
  bit cut_owed = 1'b0;
  real cut_owed_since = 0.0;
  int core_epoch = 0;
  int exact_epoch = -1;
  bit reset_since_traffic = 1'b0;

  // Receiver: it holds the number of the last stack taken complete until a cut trailer comes,
  // and discards a stack of that number
  int seq_next = 0;
  bit last_held = 1'b0;
  logic [15:0] last_number = 16'd0;
  stack_t last_stack;
  bit repeat_allowed = 1'b0;
  bit expected_matched [];
  int matched_count = 0;
  real last_stack_time = 0.0;
  bit outside_reported = 1'b0;

  // Triggers on a word of a stack of new traffic, of an empty cut stack, or of any stack
  localparam int ON_TRAFFIC = 0;
  localparam int ON_ANNOUNCEMENT = 1;
  localparam int ON_ANY_STACK = 2;

  event stack_word_event;
  int trigger_index = -1;
  int trigger_kind = ON_TRAFFIC;
  bit trigger_armed = 1'b0;
  bit trigger_fired = 1'b0;

  function automatic void begin_exact();
    exact_epoch = core_epoch;
    expected_matched = new[expected_stacks];
    matched_count = 0;
  endfunction

  function automatic int expected_stack(logic [15:0] location);
    int found;
    found = -1;
    for (int s = 0; s < expected_stacks; s++) begin
      if (found < 0 && !expected_matched[s] && expected[s * STACK_WORDS][15:0] == location) found = s;
    end
    return found;
  endfunction

  function automatic void match_expected();
    int found;
    int differing;
    logic [15:0] location;
    stack_word_t want;
    stack_word_t got;
    location = stack_words[0][15:0];
    found = expected_stack(location);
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

    header_marker: assert (header[63:56] == HEADER_MARKER)
      else fail($sformatf("header marker %h, expected %h", header[63:56], HEADER_MARKER));
    header_zero: assert (header[55:42] == 14'd0)
      else fail($sformatf("header bits 55:42 are %h, expected zero", header[55:42]));

    // Look count 0 marks the empty cut stack that announces a core reset between stacks
    if (stack_empty_cut) begin
      empty_cut_fields: assert (header[41:0] == 42'd0)
        else fail($sformatf("header %h has look count 0 but is not an empty cut stack", header[63:0]));
      empty_cut_cause: assert (reset_since_traffic)
        else fail("empty cut stack without a core reset to announce");
    end

    // The first stack of the traffic after a core reset must come behind a cut trailer
    if (!stack_old) begin
      announced: assert (!cut_owed)
        else fail($sformatf("stack of location %0d (sequence %0d) came before any cut trailer after the core reset at %0.1f ns",
                            header[15:0], header[31:16], cut_owed_since));
      cut_owed = 1'b0;
      reset_since_traffic = 1'b0;
    end

    // Numbers count from 0 after a cut trailer, and only the last stack repeats, after a packetizer reset
    sequence_number = header[31:16];
    stack_discarded = last_held && sequence_number == last_number && !stack_empty_cut;
    if (stack_discarded) begin
      repeat_rule: assert (repeat_allowed)
        else fail($sformatf("stack of location %0d has sequence number %0d, that of the last stack received, with no packetizer reset since",
                            header[15:0], sequence_number));
    end else if (!stack_empty_cut) begin
      sequence_rule: assert (sequence_number == 16'(seq_next))
        else fail($sformatf("stack of location %0d has sequence number %0d, expected %0d",
                            header[15:0], sequence_number, seq_next));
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
                     cut ? " cut" : "", stack_discarded ? " discarded" : ""));
    end

    // A discarded stack is never compared. One that the case expects is lost.
    if (stack_discarded) begin
      same = 1'b1;
      for (int w = 0; w < STACK_WORDS; w++) begin
        if (last_stack[w] !== stack_words[w]) same = 1'b0;
      end
      if (stack_old) begin
        stacks_framing++;
      end else begin
        if (same && repeat_allowed) stacks_repeated++;
        repeat_content: assert (same)
          else fail($sformatf("stack of location %0d repeats sequence number %0d but differs from the last stack received",
                              header[15:0], sequence_number));
        if (stack_epoch == exact_epoch && !(same && repeat_allowed)) begin
          not_lost: assert (expected_stack(header[15:0]) < 0)
            else fail($sformatf("stack of location %0d (expected stack %0d of case %s) is discarded as a repeat of sequence number %0d, so its looks are lost",
                                header[15:0], expected_stack(header[15:0]), case_name, sequence_number));
        end
      end
    end else begin
      if (!stack_empty_cut) begin
        last_stack = stack_words;
        last_number = sequence_number;
        last_held = 1'b1;
        seq_next = (int'(sequence_number) + 1) % 65536;
        repeat_allowed = 1'b0;
      end
      if (stack_old) begin
        stacks_framing++;
      end else if (stack_epoch == exact_epoch) begin
        match_expected();
      end else begin
        stacks_framing++;
      end
    end

    // A cut trailer restarts the numbering
    if (cut) begin
      seq_next = 0;
      last_held = 1'b0;
      repeat_allowed = 1'b0;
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
    if (trigger_armed && index == trigger_index &&
        (trigger_kind == ON_ANY_STACK || (trigger_kind == ON_ANNOUNCEMENT ? stack_empty_cut : !stack_old))) begin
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

  // Reset bookkeeping. One cut trailer may answer several core resets.
  always @(negedge rst_n) begin
    if (checks_on && !cut_owed) cut_owed_since = $realtime;
    cut_owed = cut_owed || checks_on;
    reset_since_traffic = checks_on;
    core_epoch++;
    if (stack_count > 0) begin
      stack_old = 1'b1;
      if (stack_reset_word < 0) stack_reset_word = stack_count;
    end
    held_header = (stack_count == 0 && stack_valid === 1'b1);
  end

  // A header offered while rst_n was low belongs to the traffic ahead of the reset
  always @(posedge rst_n) begin
    if (stack_count == 0 && stack_valid === 1'b1) held_header = 1'b1;
  end

  // The receiver keeps its record over a packetizer reset
  always @(negedge pkt_rst_n) begin
    if (checks_on && stack_count > 0) stacks_aborted++;
    stack_count = 0;
    held_header = 1'b0;
    repeat_allowed = 1'b1;
  end

  // Port rules. In test_mode the core reset bypasses its two-edge synchronizer, so beam_ready
  // may rise on the first edge.
  int edges_after_release = 3;
  int ready_edge = 0;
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
        ready_edge = 0;
      end else begin
        beam_known: assert (!$isunknown({beam_ready, beam_error}))
          else fail("beam_ready or beam_error unknown");
        if (edges_after_release < (test_mode ? 1 : 3)) begin
          ready_after_release: assert (beam_ready === 1'b0)
            else fail($sformatf("beam_ready high at clk edge %0d after rst_n rose", edges_after_release + 1));
        end
        if (edges_after_release < 64) edges_after_release++;
        if (ready_edge == 0 && beam_ready === 1'b1) ready_edge = edges_after_release;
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

  // Reserved header bits. The block takes a word at pin edge n. A beam group whose header has a
  // reserved bit set must leave beam_error low through edge n. If the block was known to be
  // empty, the parser takes the header at edge n+1 and beam_error rises there exactly; else it
  // must be high after the edge that takes the group's sample 2. It then stays high until rst_n.
  bit reserved_checks = 1'b0;
  bit block_empty = 1'b1;
  int packet_left = 0;
  bit reserved_taken = 1'b0;
  bit reserved_reported = 1'b0;
  logic [127:0] reserved_header = '0;
  longint unsigned header_edge = 0;
  longint unsigned error_low_until = 0;
  longint unsigned error_high_from = 0;
  int samples_to_bound = 0;
  int reserved_rises = 0;
  int reserved_exact = 0;
  bit reset_edge_seen = 1'b0;
  longint unsigned edge_number = 0;

  always @(posedge clk) begin : reserved_check
    logic [3:0] kind;
    edge_number++;
    if (reserved_checks && !rst_n) begin
      if (reset_edge_seen) begin
        error_cleared_in_reset: assert (beam_error === 1'b0)
          else fail("beam_error is not low while rst_n is low");
      end
      reset_edge_seen = 1'b1;
      block_empty = 1'b1;
      packet_left = 0;
      reserved_taken = 1'b0;
      reserved_reported = 1'b0;
      error_high_from = 0;
      samples_to_bound = 0;
    end else if (reserved_checks) begin
      reset_edge_seen = 1'b0;

      // beam_error as the previous edge left it
      if (error_high_from != 0 && edge_number >= error_high_from) begin
        if (edge_number == error_high_from) begin
          reserved_rises++;
          if (header_edge + 2 == error_high_from) reserved_exact++;
        end
        if (beam_error !== 1'b1 && !reserved_reported) begin
          reserved_reported = 1'b1;
          error_high: assert (0)
            else fail($sformatf("beam_error low after clk edge n+%0d, with n the edge that took header %h, high required after edge n+%0d",
                                edge_number - 1 - header_edge, reserved_header, error_high_from - 1 - header_edge));
        end
      end else if (!reserved_taken || edge_number <= error_low_until) begin
        if (beam_error !== 1'b0 && !reserved_reported) begin
          reserved_reported = 1'b1;
          error_low: assert (0)
            else fail(reserved_taken ? $sformatf("beam_error high after clk edge n+%0d, with n the edge that took header %h, low required through edge n+%0d",
                                                 edge_number - 1 - header_edge, reserved_header, error_low_until - header_edge)
                                     : "beam_error high with no reserved bit since rst_n");
        end
      end

      // The word taken at this edge, framed as the interface frames packets
      if (beam_valid && beam_ready === 1'b1) begin
        kind = beam_data[127:124];
        if (packet_left != 0) begin
          packet_left--;
          if (samples_to_bound != 0) begin
            samples_to_bound--;
            if (samples_to_bound == 0) error_high_from = edge_number + 1;
          end
        end else if (beam_sop) begin
          packet_left = (kind == 4'd1) ? 128 : 0;
          if (kind == 4'd1 && (beam_data & RESERVED_BITS) != '0 && !reserved_taken) begin
            reserved_taken = 1'b1;
            reserved_reported = 1'b0;
            reserved_header = beam_data;
            header_edge = edge_number;
            error_low_until = edge_number;
            if (block_empty) begin
              error_low_until = edge_number + 1;
              error_high_from = edge_number + 2;
            end else begin
              samples_to_bound = 3;
            end
          end
        end
        block_empty = 1'b0;
      end
    end
  end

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
    pkt_phase = t - pkt_first_edge;
    pkt_phase = pkt_phase - pkt_period * $floor(pkt_phase / pkt_period);
    distance = clk_phase;
    if (clk_period - clk_phase < distance) distance = clk_period - clk_phase;
    if (pkt_phase < distance) distance = pkt_phase;
    if (pkt_period - pkt_phase < distance) distance = pkt_period - pkt_phase;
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
      core_length = pkt_delay + reset_length + 4.0 * pkt_period + 1.0 - core_delay;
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

  // A later power-up in the same run starts clear of both clocks' edges
  task automatic initial_reset();
    if (checks_on) #(clear_delay(1'b1, 1'b1, 0.0, 0.0, reset_length));
    rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    beam_abort = 1'b1;
    #(40.0);
    checks_on = 1'b1;
    cut_owed = 1'b1;
    cut_owed_since = $realtime;
    reset_since_traffic = 1'b1;

    // The receiver starts with the block
    seq_next = 0;
    last_held = 1'b0;
    repeat_allowed = 1'b0;
    #(8.0 * pkt_period);
    #(clear_delay(1'b0, 1'b1, 0.0, 0.0, 0.0));
    pkt_rst_n = 1'b1;
    #(4.0 * pkt_period + 1.0);
    #(clear_delay(1'b1, 1'b0, 0.0, 0.0, 0.0));
    rst_n = 1'b1;
  endtask

  // Waiting. A trigger may be armed ahead of the reset whose link events it waits for.
  function automatic void arm_trigger(int index, int kind);
    trigger_index = index;
    trigger_kind = kind;
    trigger_fired = 1'b0;
    trigger_armed = 1'b1;
  endfunction

  task automatic wait_trigger(real limit_ns, string scenario, output bit reached);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!trigger_fired && $realtime < deadline && !(matched_count == expected_stacks && exact_epoch == core_epoch && !beam_busy())) begin
      @(stack_word_event or posedge pkt_clk);
    end
    trigger_armed = 1'b0;
    reached = trigger_fired;
    if (!reached) note($sformatf("%s: word %0d of a stack did not come", scenario, trigger_index));
  endtask

  task automatic wait_stack_word(int index, real limit_ns, string scenario, output bit reached);
    arm_trigger(index, ON_TRAFFIC);
    wait_trigger(limit_ns, scenario, reached);
  endtask

  task automatic expect_trigger(string scenario);
    bit reached;
    wait_trigger(100000.0, scenario, reached);
    if (!reached) begin
      fail($sformatf("%s: the scenario was not reached", scenario));
      finish_test();
    end
  endtask

  task automatic expect_stack_word(int index, string scenario);
    arm_trigger(index, ON_TRAFFIC);
    expect_trigger(scenario);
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

  // Quiet counts from the last stack word and from the last release of either reset, since the
  // announcement of a core reset may start only after rst_n rises
  real last_release_time = 0.0;

  always @(posedge rst_n or posedge pkt_rst_n) last_release_time = $realtime;

  task automatic wait_link_quiet(real quiet_ns, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (($realtime - last_stack_time < quiet_ns || $realtime - last_release_time < quiet_ns ||
            stack_count != 0 || stack_valid === 1'b1) && $realtime < deadline) begin
      @(posedge pkt_clk);
    end
  endtask

  // Time for a case: the lanes' rate, the drain at the stack link's rate, and the pipeline
  function automatic real case_budget(real stretch);
    return stretch * (4.0 * stimulus_words * clk_period + 2.0 * expected_stacks * STACK_WORDS * pkt_period) + 200000.0;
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

  // The first beam of each burst waits about 570 cycles for a drain while the lane's next beam
  // is written behind it. Holding that beam's last sample back by one cycle less in each burst
  // moves it from after the waiting start, through it, to before it.
  task automatic test_start_sweep();
    int bursts;
    load_case("receding_pairs");
    beam_gap_percent = 0;
    ready_mode = READY_HIGH;
    bursts = hold_second_groups(SWEEP_FIRST_GAP);
    sweep_ends: assert (bursts >= 24)
      else fail($sformatf("case receding_pairs: only %0d bursts to sweep", bursts));
    note($sformatf("last sample of %0d second groups held back by %0d down to %0d cycles",
                   bursts, SWEEP_FIRST_GAP, SWEEP_FIRST_GAP - bursts + 1));
    staging = 1'b1;
    queue_case();
    staging = 1'b0;
    initial_reset();
    begin_exact();
    finish_exact_case(case_budget(1.0));
  endtask

  // Look limit 1 and one group leave limit records for beams 0 to 3 of one burst, and every
  // later group repeats those beams
  task automatic test_dropped_stream();
    int groups;
    real value;
    beam_gap_percent = 0;
    ready_mode = READY_HIGH;
    staging = 1'b1;
    push_beam_word({1'b1, 4'd4, 116'd0, 8'd1});
    queue_group(DROPPED_BURST, {6'd3, 6'd2, 6'd1, 6'd0});
    staging = 1'b0;
    note($sformatf("core reset, then %0d groups whose beams meet limit records", DROPPED_GROUPS));
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    wait_beam_words(130);
    wait_link_quiet(2000.0, 40000.0);

    group_cycles.delete();
    record_groups = 1'b1;
    for (int g = 0; g < DROPPED_GROUPS; g++) queue_group(DROPPED_BURST, {6'd3, 6'd2, 6'd1, 6'd0});
    while (beam_busy() && group_cycles.size() < DROPPED_GROUPS) @(posedge clk);
    record_groups = 1'b0;

    // From the third group header to the last, as for the rate figures
    groups = group_cycles.size();
    if (groups < DROPPED_GROUPS) begin
      fail($sformatf("dropped stream: only %0d of %0d groups taken", groups, DROPPED_GROUPS));
      return;
    end
    value = real'(group_cycles[groups - 1] - group_cycles[2]) / real'(groups - 3);
    note($sformatf("dropped stream taken at %0.2f cycles a group", value));
    dropped_rate: assert (value <= DROPPED_GROUP_LIMIT)
      else fail($sformatf("dropped stream taken at %0.2f cycles a group, above %0.1f", value, DROPPED_GROUP_LIMIT));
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

  // All stacks of the case up to a bench action received, and nothing left on either link
  task automatic wait_case_stacks(int stacks, string action);
    real deadline;
    deadline = $realtime + 400000.0;
    while ((beam_busy() || matched_count < stacks || stack_count != 0) && $realtime < deadline && !finished) begin
      @(posedge pkt_clk);
    end
    if (matched_count < stacks || beam_busy()) begin
      fail($sformatf("case %s: %0d of %0d stacks received ahead of %s", case_name, matched_count, stacks, action));
      report_missing();
      finish_test();
    end
  endtask

  // The case's own core resets and waits; each reset stages the words up to the next action, so
  // that its first word is on offer from the first cycle after the reset
  task automatic test_reserved_bits(bit power_on);
    logic [3:0] action;
    int line;
    int resets;

    // The announcement of the previous test's core reset must have left the stack link
    if (!power_on) begin
      while (cut_owed && !finished) @(posedge pkt_clk);
      wait_link_quiet(2000.0, 40000.0);
    end
    load_case("reserved_bits");
    first_action: assert (stimulus[0][131:128] == MARK_RESET)
      else case_error("the case does not begin with a core reset");
    beam_error_allowed = 1'b1;
    beam_gap_percent = 5;
    ready_mode = READY_RANDOM;
    reserved_checks = 1'b1;
    begin_exact();
    resets = 0;
    line = 0;
    while (line < stimulus_words && !finished) begin
      action = stimulus[line][131:128];
      if (resets != 0) wait_case_stacks(int'(stimulus[line][31:0]), action == MARK_RESET ? "a core reset" : "a wait");
      line++;
      if (action == MARK_WAIT) block_empty = 1'b1;
      staging = (action == MARK_RESET);
      while (line < stimulus_words && !stimulus[line][129]) begin
        push_beam_word(stimulus[line][128:0]);
        line++;
      end
      staging = 1'b0;
      if (action == MARK_RESET) begin
        if (power_on && resets == 0) begin
          initial_reset();
        end else begin
          pulse_resets(1'b1, 1'b0, 0.0, 0.0);
        end
        exact_epoch = core_epoch;
        resets++;
      end
    end
    finish_exact_case(case_budget(1.5));
    note($sformatf("reserved bits: beam_error checked high from its edge after %0d of %0d core resets, %0d times at the exact edge",
                   reserved_rises, resets, reserved_exact));
    every_rise: assert (reserved_rises == resets)
      else fail($sformatf("case %s: beam_error was checked high after %0d of %0d core resets", case_name, reserved_rises, resets));
    reserved_checks = 1'b0;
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

    // Test mode, the internal core reset following rst_n: beam_ready comes two edges earlier
    test_core_reset_bypass();
  endtask

  task automatic test_core_reset_bypass();
    int functional_edge;
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    repeat (8) @(posedge clk);
    functional_edge = ready_edge;
    test_mode = 1'b1;
    @(posedge clk);
    note("core reset in test mode");
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    repeat (8) @(posedge clk);
    test_mode = 1'b0;
    note($sformatf("beam_ready seen high at clk edge %0d after rst_n rose, %0d in test mode", functional_edge, ready_edge));
    functional_ready: assert (functional_edge != 0)
      else fail("beam_ready did not rise within 8 clk edges after rst_n rose");
    bypass_ready: assert (ready_edge == functional_edge - 2)
      else fail($sformatf("in test mode beam_ready seen high at clk edge %0d after rst_n rose, expected %0d",
                          ready_edge, functional_edge - 2));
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

  // Lost announcements. Each test starts from power-up and ends with the short case as new
  // traffic, which must follow a cut trailer and arrive whole.
  localparam string FOLLOW_CASE = "short";
  localparam int ANNOUNCEMENT_WORD = 52;
  localparam int CUT_ZERO_WORD = 90;

  // Look limit 1, four beams of four locations and a flush: stacks 0 to 3
  task automatic four_stacks_at_power_up();
    real deadline;
    ready_mode = READY_HIGH;
    staging = 1'b1;
    queue_bench_traffic(1);
    push_beam_word({1'b1, 4'd5, 124'd0});
    staging = 1'b0;
    initial_reset();
    deadline = $realtime + 100000.0;
    while (!(last_held && last_number == 16'd3) && $realtime < deadline) @(posedge pkt_clk);
    wait_link_quiet(2000.0, 40000.0);
    four_stacks: assert (last_held && last_number == 16'd3)
      else begin
        fail("four stacks at power-up: the scenario was not reached");
        finish_test();
      end
  endtask

  task automatic follow_with_case(bit staged);
    load_case(FOLLOW_CASE);
    staging = staged;
    queue_case();
    staging = 1'b0;
  endtask

  task automatic finish_follow_case();
    begin_exact();
    finish_exact_case(case_budget(1.0));
  endtask

  // The packetizer reset cuts the announcement of a core reset at its 53rd word
  task automatic test_announce_pkt_reset();
    four_stacks_at_power_up();
    note($sformatf("core reset with the link idle, then a packetizer reset at word %0d of its announcement", ANNOUNCEMENT_WORD + 1));
    arm_trigger(ANNOUNCEMENT_WORD, ON_ANNOUNCEMENT);
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    expect_trigger("announcement of a core reset");
    pulse_resets(1'b0, 1'b1, 0.0, 0.0);
    follow_with_case(1'b0);
    finish_follow_case();
  endtask

  // The packetizer reset falls 0, 1 and 2 pkt_clk edges after rst_n rises
  task automatic test_announce_pkt_reset_after();
    four_stacks_at_power_up();
    for (int edges = 0; edges < 3; edges++) begin
      note($sformatf("core reset, then a packetizer reset %0d pkt_clk edges after rst_n rises", edges));
      pulse_resets(1'b1, 1'b0, 0.0, 0.0);
      repeat (edges) @(posedge pkt_clk);
      pulse_resets(1'b0, 1'b1, 0.0, 0.0);
      follow_with_case(1'b0);
      finish_follow_case();
    end
  endtask

  // A core reset at word 60 of stack 1, then a packetizer reset among that stack's zero words
  task automatic test_announce_pkt_reset_cut();
    ready_mode = READY_HIGH;
    staging = 1'b1;
    queue_bench_traffic(2);
    staging = 1'b0;
    initial_reset();
    expect_stack_word(STACK_WORDS - 1, "stack 0 received");
    expect_stack_word(60, "core reset in mid-stack");
    note($sformatf("core reset at word 60 of a stack, then a packetizer reset at its word %0d", CUT_ZERO_WORD + 1));
    follow_with_case(1'b1);
    arm_trigger(CUT_ZERO_WORD, ON_ANY_STACK);
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    expect_trigger("zero words of the cut stack");
    cut_stack_reached: assert (stack_old && stack_reset_word >= 0 && !stack_empty_cut)
      else fail("the packetizer reset did not meet the cut stack");
    pulse_resets(1'b0, 1'b1, 0.0, 0.0);
    finish_follow_case();
  endtask

  // The packetizer reset cuts the power-up announcement
  task automatic test_announce_pkt_reset_power_up();
    ready_mode = READY_HIGH;
    follow_with_case(1'b1);
    arm_trigger(ANNOUNCEMENT_WORD, ON_ANNOUNCEMENT);
    initial_reset();
    expect_trigger("power-up announcement");
    note($sformatf("packetizer reset at word %0d of the power-up announcement", ANNOUNCEMENT_WORD + 1));
    pulse_resets(1'b0, 1'b1, 0.0, 0.0);
    finish_follow_case();
  endtask

  task automatic wait_held_trailer(string scenario);
    real deadline;
    deadline = $realtime + 100000.0;
    while (!(ready_hold_low && stack_count == STACK_WORDS - 1 && stack_valid === 1'b1) && $realtime < deadline) begin
      @(posedge pkt_clk);
    end
    if (!(ready_hold_low && stack_count == STACK_WORDS - 1)) begin
      fail($sformatf("%s: the scenario was not reached", scenario));
      finish_test();
    end
  endtask

  // stack_ready falls after 129 words of the first stack, a core reset meets its trailer on
  // offer, and stack_ready rises again at pkt_clk edge 4 to 11 after rst_n rises. Each round's
  // new traffic gives the next round's stack.
  task automatic test_announce_held_trailer();
    bit reached;
    ready_mode = READY_HIGH;
    follow_with_case(1'b1);
    stall_after = STACK_WORDS - 1;
    initial_reset();
    for (int ready_edge = 4; ready_edge <= 11; ready_edge++) begin
      wait_held_trailer("trailer held");
      repeat (2) @(posedge pkt_clk);
      note($sformatf("core reset with the trailer of sequence %0d held, stack_ready high from pkt_clk edge %0d after rst_n rises",
                     stack_words[0][31:16], ready_edge));
      follow_with_case(1'b1);
      pulse_resets(1'b1, 1'b0, 0.0, 0.0);
      begin_exact();
      repeat (ready_edge - 2) @(posedge pkt_clk);
      arm_trigger(STACK_WORDS - 1, ON_ANY_STACK);
      @(negedge pkt_clk);
      ready_hold_low = 1'b0;
      wait_trigger(10000.0, "held trailer", reached);
      if (ready_edge < 11) stall_after = STACK_WORDS - 1;
    end
    finish_exact_case(case_budget(1.0));
  endtask

  // The core reset falls after 128 words of the first stack, and stack_ready after 129; the
  // trailer is held for 300 pkt_clk periods
  task automatic test_announce_held_last_word();
    ready_mode = READY_HIGH;
    follow_with_case(1'b1);
    stall_after = STACK_WORDS - 1;
    arm_trigger(STACK_WORDS - 3, ON_TRAFFIC);
    initial_reset();
    expect_trigger("word 128 of the first stack");
    note("core reset after 128 words of a stack, trailer held behind it");
    follow_with_case(1'b1);
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
    begin_exact();
    wait_held_trailer("trailer held");
    repeat (300) @(posedge pkt_clk);
    @(negedge pkt_clk);
    ready_hold_low = 1'b0;
    finish_exact_case(case_budget(1.0));
  endtask

  // Tests of a run, in order; a list runs its tests one after the other
  string announcement_tests [6] = '{"announce_pkt_reset", "announce_pkt_reset_after", "announce_pkt_reset_cut",
                                    "announce_pkt_reset_power_up", "announce_held_trailer", "announce_held_last_word"};

  task automatic run_test(string name);
    test_name = name;
    errors_before_test = errors;
    beam_error_allowed = 1'b0;
    beam_error_reported = 1'b0;
    beam_gap_percent = 0;
    ready_mode = READY_HIGH;
    ready_hold_low = 1'b0;
    stall_after = 0;
    record_groups = 1'b0;
    group_cycles.delete();

    if (name == "workload") begin
      run_case("workload", 0, READY_HIGH, "cycles_per_beam", 64.0, 1.0);
    end else if (name == "reversed") begin
      run_case("reversed", 0, READY_HIGH, "reversed_cycles_per_beam", 89.2, 1.0);
    end else if (name == "take_start") begin
      run_case("take_start", 5, READY_RANDOM, "", 0.0, 1.5);
    end else if (name == "bank_collisions") begin
      run_case("bank_collisions", 5, READY_RANDOM, "", 0.0, 1.5);
    end else if (name == "limits") begin
      run_case("limits", 5, READY_RANDOM, "", 0.0, 1.5);
      test_dropped_stream();
    end else if (name == "errors") begin
      test_errors();
      test_reserved_bits(1'b0);
    end else if (name == "reserved_bits") begin
      test_reserved_bits(1'b1);
    end else if (name == "backpressure") begin
      run_case("bank_collisions", 0, READY_STALLS, "", 0.0, 4.0);
      note($sformatf("stack_ready stalls: %0d of 400 ns to 2 us, %0d of 4 us, %0d of 24 us",
                     stalls_short, stalls_medium, stalls_long));
    end else if (name == "start_sweep") begin
      test_start_sweep();
    end else if (name == "core_reset") begin
      test_core_reset();
    end else if (name == "pkt_reset") begin
      test_pkt_reset();
    end else if (name == "both_resets") begin
      test_both_resets();
    end else if (name == "announce_pkt_reset") begin
      test_announce_pkt_reset();
    end else if (name == "announce_pkt_reset_after") begin
      test_announce_pkt_reset_after();
    end else if (name == "announce_pkt_reset_cut") begin
      test_announce_pkt_reset_cut();
    end else if (name == "announce_pkt_reset_power_up") begin
      test_announce_pkt_reset_power_up();
    end else if (name == "announce_held_trailer") begin
      test_announce_held_trailer();
    end else if (name == "announce_held_last_word") begin
      test_announce_held_last_word();
    end else begin
      fail($sformatf("unknown test %s", name));
    end
    wait_link_quiet(4000.0, 40000.0);
    last_announced: assert (!cut_owed)
      else fail($sformatf("the core reset at %0.1f ns never reached the stack link as a cut trailer", cut_owed_since));
    cut_owed = 1'b0;
  endtask

  initial begin : main
    int seed;
    string tests [$];
    string list;
    int start;
    #1;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
    verbose = $test$plusargs("verbose");
    beam_random = 32'h9E37_79B9 ^ seed;
    ready_random = 32'h85EB_CA6B ^ (seed << 8);
    data_random = 32'hC2B2_AE35 ^ (seed << 16);
    reset_length = 4.0 * ((clk_period > pkt_period) ? clk_period : pkt_period);
    reset_length = $ceil(reset_length * 1000.0) / 1000.0;
    $display("rcmc_tb: test %s, seed %0d, clk %0.2f ns, pkt_clk %0.6f ns (%0.2f ppm) from %0.3f ns, resets %0.3f ns",
             list, seed, clk_period, pkt_period, pkt_ppm, pkt_first_edge, reset_length);

    // Comma-separated names; announcements stands for its six tests
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == "announcements") begin
          foreach (announcement_tests[t]) tests.push_back(announcement_tests[t]);
        end else begin
          tests.push_back(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end

    foreach (tests[t]) begin
      if (tests.size() > 1) note($sformatf("test %s", tests[t]));
      run_test(tests[t]);
      if (tests.size() > 1) note($sformatf("test %s: %0d errors", tests[t], errors - errors_before_test));
    end
    finish_test();
  end

endmodule
