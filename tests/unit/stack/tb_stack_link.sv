// Drain, stack FIFO and packetizer behind the stacker, with pkt_clk asynchronous
// to clk. Run with +case=NAME: traffic, core_cut, packet_reset, ack_race,
// idle_reset, cut_new_request, idle_core_reset, both_resets, empty_reset,
// held_words or pointer_spread.
`timescale 1ns/1ps
module tb_stack_link;
  import rcmc_pkg::*;

  localparam int LATENCY = 8;
  localparam logic [63:0] EMPTY_HEADER = {HEADER_MARKER, 56'd0};
  localparam logic [63:0] EMPTY_TRAILER = {TRAILER_MARKER, 7'd0, 1'b1, 48'd0};

  // Clocks drift against each other by a few ps a cycle
  logic clk = 1'b0;
  logic pkt_clk = 1'b0;

  always #4.8 clk = ~clk;

  initial begin
    #3.1;
    forever #7.993 pkt_clk = ~pkt_clk;
  end

  logic rst_n_port = 1'b0;
  logic pkt_rst_n_port = 1'b0;
  logic rst_n;
  logic pkt_rst_n;

  rcmc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n_port),
    .test_mode  (1'b0),
    .sync_rst_n (rst_n)
  );

  rcmc_reset_sync u_packet_reset (
    .clk        (pkt_clk),
    .rst_n      (pkt_rst_n_port),
    .test_mode  (1'b0),
    .sync_rst_n (pkt_rst_n)
  );

  // Design under test
  logic                   grant_valid = 1'b0;
  logic [1:0]             grant_lane = '0;
  logic [5:0]             grant_slot = '0;
  logic [LANES-1:0]       lane_out_valid = '0;
  logic [LANES-1:0][63:0] lane_out_data = '0;
  logic [LANES-1:0]       window_done;

  logic        drain_valid = 1'b0;
  logic        drain_ready;
  logic [5:0]  drain_slot = '0;
  logic [15:0] drain_location = '0;
  logic [7:0]  drain_looks = '0;
  logic [1:0]  drain_generation = '0;
  logic [2:0]  drain_reason = '0;
  logic        drain_done_valid;
  logic [5:0]  drain_done_slot;

  logic [2:0]  read_bank;
  logic        read_valid;
  logic [9:0]  read_address;
  logic        read_ready;
  logic [63:0] read_data;
  logic        fifo_write;
  logic [64:0] fifo_write_data;
  logic [4:0]  fifo_freed;
  logic        fifo_write_clear;
  logic        fifo_read;
  logic [64:0] fifo_read_data;
  logic        fifo_empty;
  logic        fifo_read_clear;
  logic        request;
  logic        acknowledge;

  logic        stack_valid;
  logic        stack_ready = 1'b0;
  logic        stack_sop;
  logic [63:0] stack_data;

  rcmc_stacker u_stacker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .grant_valid        (grant_valid),
    .grant_lane         (grant_lane),
    .grant_slot         (grant_slot),
    .grant_first        (1'b1),
    .lane_out_valid     (lane_out_valid),
    .lane_out_data      (lane_out_data),
    .window_done        (window_done),
    .drain_bank         (read_bank),
    .drain_read_valid   (read_valid),
    .drain_read_address (read_address),
    .drain_read_ready   (read_ready),
    .drain_read_data    (read_data)
  );

  rcmc_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_slot       (drain_slot),
    .drain_location   (drain_location),
    .drain_looks      (drain_looks),
    .drain_generation (drain_generation),
    .drain_reason     (drain_reason),
    .drain_done_valid (drain_done_valid),
    .drain_done_slot  (drain_done_slot),
    .read_bank        (read_bank),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .read_ready       (read_ready),
    .read_data        (read_data),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_write_data),
    .fifo_freed       (fifo_freed),
    .fifo_clear       (fifo_write_clear),
    .packet_rst_n     (pkt_rst_n),
    .request          (request),
    .acknowledge      (acknowledge)
  );

  rcmc_async_fifo u_fifo (
    .write_clk    (clk),
    .write_rst_n  (rst_n),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .write_freed  (fifo_freed),
    .write_clear  (fifo_write_clear),
    .read_clk     (pkt_clk),
    .read_rst_n   (pkt_rst_n),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .read_empty   (fifo_empty),
    .read_clear   (fifo_read_clear)
  );

  rcmc_packetizer u_packetizer (
    .pkt_clk     (pkt_clk),
    .pkt_rst_n   (pkt_rst_n),
    .scan_en     (1'b0),
    .fifo_read   (fifo_read),
    .fifo_data   (fifo_read_data),
    .fifo_empty  (fifo_empty),
    .core_clear  (fifo_read_clear),
    .request     (request),
    .acknowledge (acknowledge),
    .stack_valid (stack_valid),
    .stack_ready (stack_ready),
    .stack_sop   (stack_sop),
    .stack_data  (stack_data)
  );

  // Read pointer spread
  // u_fifo.read_gray has no reader but the write side's first stage, so forcing
  // it to a copy with bit 0 late delays exactly that crossing bit. The pointer is
  // rebuilt from read_binary, because a forced variable no longer shows its own
  // value, and forced again at every change, because the simulator does not
  // follow a changing right-hand side of a force.
  bit         spread = 1'b0;
  realtime    spread_late = 8.0;
  logic [4:0] read_pointer;
  logic       read_bit0_late = 1'b0;
  int         double_returns = 0;

  assign read_pointer = u_fifo.read_binary ^ (u_fifo.read_binary >> 1);

  always @(read_pointer[0]) begin
    read_bit0_late <= #(spread_late) read_pointer[0];
  end

  initial begin
    wait (spread);
    forever begin
      force u_fifo.read_gray = {read_pointer[4:1], read_bit0_late};
      @(read_pointer or read_bit0_late);
    end
  end

  always @(posedge clk) begin
    if (fifo_freed > 5'd1) begin
      double_returns++;
    end
  end

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      bitrev7[i] = value[6-i];
    end
  endfunction

  // Gate values of a location, powers of a single look that are never zero, so
  // that cut words stand out
  function automatic logic [31:0] gate_value(input int location, input int gate);
    logic [31:0] value;
    value = 32'(location) * 32'h9E37_79B9 + 32'(gate) * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    return 32'(POWER_WIDTH'(value)) | 32'd1;
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Lanes: one window at a time, LATENCY cycles after its grant
  int window_lane = -1;
  int window_slot = 0;
  int window_location = 0;
  int window_word = 0;
  int window_wait = 0;
  bit grant_pending = 1'b0;

  always @(posedge clk) begin
    lane_out_valid <= '0;
    grant_valid <= 1'b0;
    if (grant_pending) begin
      grant_pending = 1'b0;
      grant_valid <= 1'b1;
      grant_lane <= 2'(window_lane);
      grant_slot <= 6'(window_slot);
      window_word = 0;
      window_wait = LATENCY;
    end else if (window_lane >= 0) begin
      if (window_wait > 0) begin
        window_wait--;
      end else if (window_word < 256) begin
        if (window_word % 2 == 0) begin
          int b;
          b = int'(bitrev7(7'(window_word / 2)));
          lane_out_valid[window_lane] <= 1'b1;
          lane_out_data[window_lane] <= {gate_value(window_location, b + 128),
                                         gate_value(window_location, b)};
        end
        window_word++;
      end
    end
  end

  // Fill a slot with one first look and wait for its window to end
  task automatic fill(input int slot, input int location);
    @(negedge clk);
    window_lane = slot % LANES;
    window_slot = slot;
    window_location = location;
    grant_pending = 1'b1;
    wait (window_done != '0);
    @(negedge clk);
    window_lane = -1;
  endtask

  // Stacks that the core has started, by location
  typedef struct {
    int  sequence_number;
    int  slot;
    int  looks;
    int  generation;
    int  reason;
    bit  lost;
    bit  done;
    bit  received;
  } stack_t;

  stack_t started [int];
  int     next_sequence = 0;
  int     active_location = -1;

  // Power-up counts as a core reset. Every core reset owes an empty cut stack,
  // and no real stack may start on the link or in the drain until it is taken.
  bit     announcement_owed = 1'b1;

  task automatic drain(input int slot, input int location, input logic [2:0] reason);
    stack_t entry;
    entry.slot = slot;
    entry.looks = 1 + location % 200;
    entry.generation = location % 4;
    entry.reason = int'(reason);
    entry.lost = 1'b0;
    entry.done = 1'b0;
    entry.received = 1'b0;
    @(negedge clk);
    drain_valid = 1'b1;
    drain_slot = 6'(slot);
    drain_location = 16'(location);
    drain_looks = 8'(entry.looks);
    drain_generation = 2'(entry.generation);
    drain_reason = reason;
    @(posedge clk);
    for (int waited = 1; !drain_ready; waited++) begin
      if (waited == 4000) begin
        fail($sformatf("the drain has not taken location %0d after %0d cycles", location, waited));
      end
      @(posedge clk);
    end
    if (announcement_owed) begin
      fail($sformatf("the drain took location %0d before the empty cut stack was taken", location));
    end
    entry.sequence_number = next_sequence;
    started[location] = entry;
    active_location = location;
    next_sequence++;
    @(negedge clk);
    drain_valid = 1'b0;
  endtask

  // The scheduler's view: a slot is freed only after its trailer was taken
  int dones = 0;
  int drain_stalls = 0;

  always @(posedge clk) begin
    if (read_valid && !read_ready) begin
      drain_stalls++;
    end
  end

  always @(posedge clk) begin
    if (drain_done_valid) begin
      dones++;
      if (active_location < 0) begin
        fail("drain_done_valid without a stack in progress");
      end else begin
        if (drain_done_slot != 6'(started[active_location].slot)) begin
          fail($sformatf("drain_done_slot %0d, expected %0d", drain_done_slot,
                         started[active_location].slot));
        end
        if (!started[active_location].received) begin
          fail($sformatf("location %0d acknowledged before its trailer was taken", active_location));
        end
        started[active_location].done = 1'b1;
        active_location = -1;
      end
    end
  end

  // Receiver
  int          ready_percent = 70;
  int          hold_at = -1;
  logic [63:0] words [$];
  int          stacks_complete = 0;
  int          stacks_cut = 0;
  int          stacks_truncated = 0;
  int          stacks_empty = 0;
  int          empty_truncated = 0;
  int          cut_after = -1;
  int          words_in_stack = 0;
  bit          packet_reset_seen = 1'b0;
  bit          header_owed = 1'b0;
  bit          last_empty = 1'b0;

  // Ready is held low at word hold_at of a stack, so that word stays offered.
  // With stretches on, ready is low for 40 to 80 pkt_clk cycles and then high
  // for 20 to 60, so that the FIFO fills and then empties at one word an edge.
  bit stretches = 1'b0;
  int stretch_left = 0;
  bit stretch_ready = 1'b0;

  always @(negedge pkt_clk) begin
    bit ready;
    ready = ($urandom() % 100) < ready_percent;
    if (stretches) begin
      if (stretch_left == 0) begin
        stretch_ready = !stretch_ready;
        stretch_left = stretch_ready ? $urandom_range(60, 20) : $urandom_range(80, 40);
      end
      stretch_left--;
      ready = stretch_ready;
    end
    stack_ready <= ready && words.size() != hold_at;
  end

  event trailer_taken;

  task automatic check_stack();
    logic [63:0] header;
    logic [63:0] trailer;
    int          location;
    bit          cut;
    bit          zeros;
    header = words[0];
    trailer = words[129];
    location = int'(header[15:0]);
    cut = trailer[48];
    if (header[63:56] != HEADER_MARKER || header[55:42] != '0) begin
      fail($sformatf("bad header %h", header));
    end
    if (trailer[63:56] != TRAILER_MARKER || trailer[55:49] != '0 || trailer[47:45] != '0) begin
      fail($sformatf("bad trailer %h", trailer));
    end
    if (trailer[41:0] != header[41:0]) begin
      fail($sformatf("trailer %h does not match header %h", trailer, header));
    end
    last_empty = 1'b0;

    // Empty cut stack, told by its look count of 0
    if (header[39:32] == 8'd0) begin
      if (header != EMPTY_HEADER || trailer != EMPTY_TRAILER) begin
        fail($sformatf("empty cut stack with header %h and trailer %h", header, trailer));
      end
      foreach (words[m]) begin
        if (m > 0 && m < 129 && words[m] != '0) begin
          fail($sformatf("empty cut stack with gate word %0d = %h", m - 1, words[m]));
        end
      end
      stacks_empty++;
      last_empty = 1'b1;
      announcement_owed = 1'b0;
      return;
    end
    if (!started.exists(location)) begin
      fail($sformatf("location %0d was never drained", location));
      return;
    end
    if (int'(header[31:16]) != started[location].sequence_number
        || int'(header[39:32]) != started[location].looks
        || int'(header[41:40]) != started[location].generation) begin
      fail($sformatf("header %h has the wrong sequence number, looks or generation", header));
    end
    zeros = 1'b0;
    for (int m = 0; m < 128; m++) begin
      logic [63:0] expected;
      expected = {gate_value(location, 2 * m + 1), gate_value(location, 2 * m)};
      if (words[m + 1] == '0 && cut) begin
        if (!zeros) begin
          cut_after = m;
        end
        zeros = 1'b1;
      end else if (zeros || words[m + 1] != expected) begin
        fail($sformatf("location %0d gate word %0d is %h, expected %h", location, m,
                       words[m + 1], zeros ? 64'd0 : expected));
        break;
      end
    end
    if (cut) begin
      stacks_cut++;
      if (trailer[44:42] != 3'd0) begin
        fail("cut trailer with a reason other than 0");
      end
    end else begin
      if (header_owed) begin
        fail($sformatf("location %0d started on the link before the empty cut stack", location));
      end
      stacks_complete++;
      started[location].received = 1'b1;
      if (int'(trailer[44:42]) != started[location].reason) begin
        fail($sformatf("trailer reason %0d, expected %0d", trailer[44:42], started[location].reason));
      end
    end
  endtask

  always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      if (words.size() != 0) begin
        packet_reset_seen = 1'b1;
      end
    end else if (stack_valid && stack_ready) begin
      if (stack_sop) begin
        if (words.size() != 0) begin
          if (packet_reset_seen) begin
            stacks_truncated++;
            if (words[0][39:32] == 8'd0) begin
              empty_truncated++;
            end
          end else begin
            fail($sformatf("new header after %0d words", words.size()));
          end
        end
        words.delete();
        packet_reset_seen = 1'b0;
        header_owed = announcement_owed;
      end else if (words.size() == 0) begin
        fail("stack word without a header");
      end
      words.push_back(stack_data);
      if (words.size() == STACK_WORDS) begin
        check_stack();
        words.delete();
        -> trailer_taken;
      end
    end
  end

  // Resets
  task automatic core_reset(input realtime length);
    rst_n_port = 1'b0;
    announcement_owed = 1'b1;
    next_sequence = 0;
    if (active_location >= 0) begin
      started[active_location].lost = 1'b1;
    end
    active_location = -1;
    #(length);
    rst_n_port = 1'b1;
  endtask

  task automatic packet_reset(input realtime length);
    pkt_rst_n_port = 1'b0;
    #(length);
    pkt_rst_n_port = 1'b1;
  endtask

  task automatic wait_words(input int count);
    while (words.size() < count) begin
      @(posedge pkt_clk);
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk);
      quiet = (active_location < 0 && words.size() == 0 && !stack_valid) ? quiet + 1 : 0;
    end
  endtask

  // A stack cut short stays in words until the next header, so a stack that is
  // not sent again would keep wait_idle waiting
  task automatic wait_idle_within(input realtime limit, input string message);
    fork
      wait_idle();
      begin
        #(limit);
        fail(message);
      end
    join_any
    disable fork;
  endtask

  // Scenarios
  string name;
  int    expected_complete;
  int    expected_cut;
  int    expected_empty;
  int    expected_dones;
  int    empty_before;
  logic [63:0] held_word;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      name = "traffic";
    end
    // Joint-reset order: pkt_rst_n rises 5 pkt_clk periods before rst_n
    #100;
    pkt_rst_n_port = 1'b1;
    #80.0;
    rst_n_port = 1'b1;
    repeat (10) @(posedge clk);

    case (name)
      "traffic": begin
        // Six stacks under back-pressure, the drain sharing banks with windows
        for (int i = 0; i < 6; i++) begin
          fill(i * 9, 100 + i);
        end
        fork
          for (int i = 0; i < 6; i++) begin
            drain(i * 9, 100 + i, 3'(i % 5));
            wait (active_location < 0);
          end
          for (int i = 0; i < 6; i++) begin
            fill(i * 9 + 16, 200 + i);
          end
        join
        wait_idle();
        if (drain_stalls < 100) begin
          fail($sformatf("the drain met a busy bank in only %0d cycles", drain_stalls));
        end
        expected_complete = 6;
        expected_cut = 0;
        expected_empty = 1;
        expected_dones = 6;
      end

      "core_cut": begin
        // Core reset 0.3 ns before a pkt_clk edge, 40 words into a stack
        fill(3, 300);
        drain(3, 300, CLOSE_FLUSH);
        wait_words(40);
        @(posedge pkt_clk);
        #(2 * 7.993 - 0.3);
        fork
          core_reset(70.0);
          begin
            realtime asserted;
            asserted = $realtime;
            @(posedge pkt_clk);
            if ($realtime - asserted > 0.31) begin
              fail($sformatf("core reset came %0.3f ns before the pkt_clk edge", $realtime - asserted));
            end
          end
        join
        repeat (10) @(posedge clk);
        fill(12, 301);
        drain(12, 301, CLOSE_SLOT);
        wait_idle();
        expected_complete = 1;
        expected_cut = 1;
        expected_empty = 2;
        expected_dones = 1;
      end

      "packet_reset": begin
        // Packetizer reset 50 words into a stack: the stack comes again whole
        fill(5, 500);
        drain(5, 500, CLOSE_LIMIT);
        wait_words(50);
        #1.0;
        packet_reset(70.0);
        wait_idle();
        expected_complete = 1;
        expected_cut = 0;
        expected_empty = 1;
        expected_dones = 1;
      end

      "ack_race": begin
        // Packetizer reset right after the trailer was taken, before the
        // acknowledge reaches clk: the stack is sent again with its number
        fill(6, 600);
        drain(6, 600, CLOSE_FOOTPRINT);
        @(trailer_taken);
        #0.1;
        packet_reset(70.0);
        wait_idle();
        expected_complete = 2;
        expected_cut = 0;
        expected_empty = 1;
        expected_dones = 1;
      end

      "idle_reset": begin
        // Packetizer reset just after an acknowledge, with the next drain
        // request waiting: the request is taken only once the reset is over
        fill(4, 400);
        fill(13, 401);
        drain(4, 400, CLOSE_FLUSH);
        fork
          drain(13, 401, CLOSE_SLOT);
          begin
            wait (dones == 1);
            packet_reset(70.0);
          end
        join
        wait_idle();
        expected_complete = 2;
        expected_cut = 0;
        expected_empty = 1;
        expected_dones = 2;
      end

      "cut_new_request": begin
        // Core reset with stack_ready low: the drain requests the empty cut
        // stack before the cut trailer leaves, and the next stack waits for it
        fill(7, 700);
        drain(7, 700, CLOSE_FLUSH);
        wait_words(30);
        ready_percent = 0;
        repeat (3) @(posedge pkt_clk);
        core_reset(70.0);
        repeat (10) @(posedge clk);
        fill(14, 701);
        fork
          drain(14, 701, CLOSE_CONFIG);
          begin
            repeat (200) @(posedge clk);
            if (u_packetizer.request_sync !== 1'b1 || !u_packetizer.cutting) begin
              fail("the empty cut stack's request did not arrive while the cut stack was held");
            end
            ready_percent = 70;
          end
        join
        wait_idle();
        expected_complete = 1;
        expected_cut = 1;
        expected_empty = 2;
        expected_dones = 1;
      end

      "idle_core_reset": begin
        // Core reset between stacks: one empty cut stack, then the next stack
        // whole, numbered from 0 again
        fill(8, 800);
        drain(8, 800, CLOSE_FLUSH);
        wait_idle();
        empty_before = stacks_empty;
        core_reset(70.0);
        repeat (10) @(posedge clk);
        fill(11, 801);
        drain(11, 801, CLOSE_FLUSH);
        wait_idle();
        if (stacks_empty - empty_before != 1) begin
          fail($sformatf("%0d empty cut stacks after an idle core reset, expected 1",
                         stacks_empty - empty_before));
        end
        expected_complete = 2;
        expected_cut = 0;
        expected_empty = 2;
        expected_dones = 2;
      end

      "both_resets": begin
        // Both resets in mid-stack, pkt_rst_n released 80 ns before rst_n: the
        // stack is lost, the empty cut stack and then the next stack are whole
        fill(9, 900);
        drain(9, 900, CLOSE_FLUSH);
        wait_words(60);
        fork
          core_reset(180.0);
          begin
            #20.0;
            packet_reset(80.0);
          end
        join
        repeat (10) @(posedge clk);
        fill(10, 901);
        drain(10, 901, CLOSE_FLUSH);
        wait_idle();
        if (stacks_truncated != 1) begin
          fail($sformatf("%0d stacks truncated by the packetizer reset, expected 1", stacks_truncated));
        end
        expected_complete = 1;
        expected_cut = 0;
        expected_empty = 2;
        expected_dones = 1;
      end

      "empty_reset": begin
        // Packetizer reset 40 words into the empty cut stack of a core reset
        // between stacks: the drain sends it again whole
        fill(2, 250);
        drain(2, 250, CLOSE_FLUSH);
        wait_idle();
        core_reset(70.0);
        wait_words(40);
        if (words[0] != EMPTY_HEADER) begin
          fail($sformatf("the packetizer reset came in a stack with header %h", words[0]));
        end
        #1.0;
        packet_reset(70.0);
        wait_idle_within(20us, "the empty cut stack was not sent again after the packetizer reset");
        if (empty_truncated != 1 || stacks_truncated != 1) begin
          fail($sformatf("%0d stacks truncated, %0d of them empty cut stacks; expected 1, 1",
                         stacks_truncated, empty_truncated));
        end

        // Packetizer reset right after the empty cut stack's trailer was
        // taken, before the acknowledge reaches clk: it is sent again
        core_reset(70.0);
        @(trailer_taken);
        if (!last_empty) begin
          fail("the first trailer after the core reset was not an empty cut stack's");
        end
        #0.1;
        packet_reset(70.0);
        wait_idle();

        // The empty cut stacks leave the next stack number 0
        fill(15, 251);
        drain(15, 251, CLOSE_SLOT);
        wait_idle();
        expected_complete = 2;
        expected_cut = 0;
        expected_empty = 4;
        expected_dones = 2;
      end

      "held_words": begin
        // Trailer held on a stalled link across a core reset: it leaves as it
        // is, and the empty cut stack follows it
        fill(1, 150);
        drain(1, 150, CLOSE_LIMIT);
        hold_at = STACK_WORDS - 1;
        wait_words(STACK_WORDS - 1);
        repeat (4) @(posedge pkt_clk);
        held_word = stack_data;
        if (!stack_valid || held_word[63:56] != TRAILER_MARKER) begin
          fail("no trailer offered at word 129");
        end
        core_reset(70.0);
        repeat (20) @(posedge pkt_clk);
        if (!stack_valid || stack_data != held_word) begin
          fail($sformatf("the held trailer %h became %h across the core reset", held_word, stack_data));
        end
        hold_at = -1;
        repeat (10) @(posedge clk);
        fill(17, 151);
        drain(17, 151, CLOSE_FLUSH);
        wait_idle();

        // Header held across a core reset: the stack is completed as a cut
        // stack of zero gate words, and the empty cut stack follows it
        fill(18, 152);
        hold_at = 0;
        drain(18, 152, CLOSE_FLUSH);
        while (!(stack_valid && stack_sop)) begin
          @(posedge pkt_clk);
        end
        repeat (4) @(posedge pkt_clk);
        held_word = stack_data;
        core_reset(70.0);
        repeat (20) @(posedge pkt_clk);
        if (!stack_valid || !stack_sop || stack_data != held_word) begin
          fail($sformatf("the held header %h became %h across the core reset", held_word, stack_data));
        end
        hold_at = -1;
        wait_idle();
        if (cut_after != 0) begin
          fail($sformatf("the stack cut at its header has its first zero gate word at %0d", cut_after));
        end
        fill(19, 153);
        drain(19, 153, CLOSE_FLUSH);
        wait_idle();
        expected_complete = 3;
        expected_cut = 1;
        expected_empty = 3;
        expected_dones = 2;
      end

      "pointer_spread": begin
        // Traffic with bit 0 of the read pointer 8.0 ns late at the write side
        // and the link stalled in stretches: two credits often come back at one
        // clk edge, and the drain must get both
        spread = 1'b1;
        stretches = 1'b1;
        for (int i = 0; i < 6; i++) begin
          fill(i * 9, 100 + i);
        end
        fork
          for (int i = 0; i < 6; i++) begin
            drain(i * 9, 100 + i, 3'(i % 5));
            wait (active_location < 0);
          end
          for (int i = 0; i < 6; i++) begin
            fill(i * 9 + 16, 200 + i);
          end
        join
        wait_idle();
        if (double_returns == 0) begin
          fail("no clk edge returned two credits, so the spread was not exercised");
        end
        expected_complete = 6;
        expected_cut = 0;
        expected_empty = 1;
        expected_dones = 6;
      end

      default: begin
        fail($sformatf("unknown case %s", name));
      end
    endcase

    // Credits and FIFO once idle
    wait_idle();
    if (u_drain.credits != 5'd16) begin
      fail($sformatf("the drain holds %0d of 16 FIFO credits once idle", u_drain.credits));
    end
    if (!fifo_empty || u_fifo.read_binary != u_fifo.write_binary) begin
      fail($sformatf("the FIFO is not empty once idle (write pointer %0d, read pointer %0d)",
                     u_fifo.write_binary, u_fifo.read_binary));
    end

    if (stacks_complete != expected_complete || stacks_cut != expected_cut
        || stacks_empty != expected_empty || dones != expected_dones) begin
      fail($sformatf("%0d complete stacks, %0d cut, %0d empty cut, %0d acknowledged; expected %0d, %0d, %0d, %0d",
                     stacks_complete, stacks_cut, stacks_empty, dones,
                     expected_complete, expected_cut, expected_empty, expected_dones));
    end
    if (announcement_owed) begin
      fail("the last core reset was never announced by an empty cut stack");
    end
    foreach (started[location]) begin
      if (!started[location].done && !started[location].lost) begin
        fail($sformatf("location %0d was never acknowledged", location));
      end
    end
    $display("tb_stack_link %s: %0d complete, %0d cut (after gate word %0d), %0d empty cut, %0d truncated, %0d acknowledged, %0d drain stalls, %0d credits, %0d double returns, %0d errors",
             name, stacks_complete, stacks_cut, cut_after, stacks_empty, stacks_truncated, dones, drain_stalls,
             u_drain.credits, double_returns, errors);
    if (errors != 0) begin
      $fatal(1, "tb_stack_link %s FAILED", name);
    end
    $display("tb_stack_link %s PASSED", name);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_stack_link timed out");
  end

endmodule
