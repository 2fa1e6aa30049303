// Drain, stack FIFO and packetizer behind the stacker, with pkt_clk asynchronous
// to clk. Run with +case=NAME: traffic, core_cut, packet_reset, ack_race,
// idle_reset, cut_new_request, idle_core_reset or both_resets.
`timescale 1ns/1ps
module tb_stack_link;
  import rcmc_pkg::*;

  localparam int LATENCY = 8;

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
  logic        fifo_freed;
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
    while (!drain_ready) begin
      @(posedge clk);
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
  logic [63:0] words [$];
  int          stacks_complete = 0;
  int          stacks_cut = 0;
  int          stacks_truncated = 0;
  int          stacks_empty = 0;
  int          cut_after = -1;
  int          words_in_stack = 0;
  bit          packet_reset_seen = 1'b0;

  always @(negedge pkt_clk) begin
    stack_ready <= ($urandom() % 100) < ready_percent;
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
    // A core reset between stacks is announced by an empty cut stack
    if (cut && header[55:0] == '0) begin
      foreach (words[m]) begin
        if (m > 0 && m < 129 && words[m] != '0) begin
          fail($sformatf("empty cut stack with gate word %0d = %h", m - 1, words[m]));
        end
      end
      stacks_cut++;
      stacks_empty++;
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
          end else begin
            fail($sformatf("new header after %0d words", words.size()));
          end
        end
        words.delete();
        packet_reset_seen = 1'b0;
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

  // Scenarios
  string name;
  int    expected_complete;
  int    expected_cut;
  int    expected_dones;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      name = "traffic";
    end
    #100;
    rst_n_port = 1'b1;
    pkt_rst_n_port = 1'b1;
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
        expected_dones = 2;
      end

      "cut_new_request": begin
        // Core reset with stack_ready low, then a new stack is requested
        // before the cut trailer leaves
        fill(7, 700);
        drain(7, 700, CLOSE_FLUSH);
        wait_words(30);
        ready_percent = 0;
        repeat (3) @(posedge pkt_clk);
        core_reset(70.0);
        repeat (10) @(posedge clk);
        fill(14, 701);
        drain(14, 701, CLOSE_CONFIG);
        repeat (200) @(posedge clk);
        if (u_packetizer.request_sync !== 1'b1 || !u_packetizer.cutting) begin
          fail("the new request did not arrive while the cut stack was held");
        end
        ready_percent = 70;
        wait_idle();
        expected_complete = 1;
        expected_cut = 1;
        expected_dones = 1;
      end

      "idle_core_reset": begin
        // Core reset between stacks: one empty cut stack, then the next stack
        // whole, numbered from 0 again
        fill(8, 800);
        drain(8, 800, CLOSE_FLUSH);
        wait_idle();
        core_reset(70.0);
        repeat (10) @(posedge clk);
        fill(11, 801);
        drain(11, 801, CLOSE_FLUSH);
        wait_idle();
        if (stacks_empty != 1) begin
          fail($sformatf("%0d empty cut stacks after an idle core reset, expected 1", stacks_empty));
        end
        expected_complete = 2;
        expected_cut = 1;
        expected_dones = 2;
      end

      "both_resets": begin
        // Both resets in mid-stack: the stack is lost, the next one is whole
        fill(9, 900);
        drain(9, 900, CLOSE_FLUSH);
        wait_words(60);
        fork
          core_reset(80.0);
          begin
            #20.0;
            packet_reset(80.0);
          end
        join
        repeat (10) @(posedge clk);
        fill(10, 901);
        drain(10, 901, CLOSE_FLUSH);
        wait_idle();
        expected_complete = 1;
        expected_cut = 0;
        expected_dones = 1;
      end

      default: begin
        fail($sformatf("unknown case %s", name));
      end
    endcase

    if (stacks_complete != expected_complete || stacks_cut != expected_cut || dones != expected_dones) begin
      fail($sformatf("%0d complete stacks, %0d cut, %0d acknowledged; expected %0d, %0d, %0d",
                     stacks_complete, stacks_cut, dones, expected_complete, expected_cut, expected_dones));
    end
    foreach (started[location]) begin
      if (!started[location].done && !started[location].lost) begin
        fail($sformatf("location %0d was never acknowledged", location));
      end
    end
    $display("tb_stack_link %s: %0d complete, %0d cut (after gate word %0d), %0d truncated, %0d acknowledged, %0d drain stalls, %0d errors",
             name, stacks_complete, stacks_cut, cut_after, stacks_truncated, dones, drain_stalls, errors);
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
