// Stacker: four lanes, queued grants, abutting windows on one bank, drain reads
`timescale 1ns/1ps
module tb_stacker;
  import rcmc_pkg::*;

  localparam int LATENCY = LANE_LATENCY + 2;
  localparam int WINDOWS = 48;
  localparam int SLOTS_USED = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8 clk = ~clk;

  logic                   grant_valid = 1'b0;
  logic [1:0]             grant_lane = '0;
  logic [5:0]             grant_slot = '0;
  logic                   grant_first = 1'b0;
  logic [LANES-1:0]       lane_out_valid = '0;
  logic [LANES-1:0][63:0] lane_out_data = '0;
  logic [LANES-1:0]       window_done;
  logic [2:0]             drain_bank = '0;
  logic                   drain_read_valid = 1'b0;
  logic [9:0]             drain_read_address = '0;
  logic                   drain_read_ready;
  logic [63:0]            drain_read_data;

  rcmc_stacker dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      bitrev7[i] = value[6-i];
    end
  endfunction

  function automatic logic [31:0] saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Window plan: grant cycle, lane, slot, first look and the lane's words
  typedef struct {
    int          grant;
    int          lane;
    int          slot;
    bit          first;
    logic [63:0] words [128];
  } window_t;

  window_t plan [WINDOWS];
  logic [63:0] model [SLOTS][128];
  int          in_flight [SLOTS];
  int          done_seen [LANES];
  int          done_expected [LANES];
  int          queued [LANES];
  int          most_queued = 0;
  int          bank_queued [BANKS];
  int          most_bank_queued = 0;
  int          abutting = 0;

  // Grants on even cycles, a lane's starts and a bank's windows 256 cycles apart
  task automatic make_plan();
    int  lane_next [LANES];
    int  bank_next [BANKS];
    bit  opened [SLOTS];
    bit  granted [int];
    int  slot_list [SLOTS_USED];
    for (int i = 0; i < SLOTS_USED; i++) begin
      slot_list[i] = (i * 21 + 5) % SLOTS;
    end
    foreach (lane_next[l]) begin
      lane_next[l] = 10;
    end
    foreach (bank_next[b]) begin
      bank_next[b] = 10;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      int lane;
      int slot;
      int grant;
      lane = $urandom() % LANES;
      slot = slot_list[$urandom() % SLOTS_USED];
      grant = lane_next[lane] > bank_next[slot % BANKS] ? lane_next[lane] : bank_next[slot % BANKS];
      grant += $urandom() % 3 == 0 ? 2 * ($urandom() % 40) : 0;
      while (granted.exists(grant)) begin
        grant += 2;
      end
      granted[grant] = 1'b1;
      plan[w].grant = grant;
      plan[w].lane = lane;
      plan[w].slot = slot;
      plan[w].first = !opened[slot];
      opened[slot] = 1'b1;
      for (int k = 0; k < 128; k++) begin
        plan[w].words[k] = {32'(POWER_WIDTH'($urandom())), 32'(POWER_WIDTH'($urandom()))};
      end
      if (grant == bank_next[slot % BANKS]) begin
        abutting++;
      end
      lane_next[lane] = grant + 256;
      bank_next[slot % BANKS] = grant + 256;
    end
  endtask

  // Scheduler and lanes
  always @(posedge clk) begin
    logic [LANES-1:0]       valid;
    logic [LANES-1:0][63:0] data;
    grant_valid <= 1'b0;
    valid = '0;
    data = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      int offset;
      if (cycle + 1 == plan[w].grant) begin
        grant_valid <= 1'b1;
        grant_lane <= 2'(plan[w].lane);
        grant_slot <= 6'(plan[w].slot);
        grant_first <= plan[w].first;
        in_flight[plan[w].slot]++;
        queued[plan[w].lane]++;
        if (queued[plan[w].lane] > most_queued) begin
          most_queued = queued[plan[w].lane];
        end
        bank_queued[plan[w].slot % BANKS]++;
        if (bank_queued[plan[w].slot % BANKS] > most_bank_queued) begin
          most_bank_queued = bank_queued[plan[w].slot % BANKS];
        end
      end
      offset = cycle + 1 - plan[w].grant - LATENCY;
      if (offset >= 0 && offset < 256 && offset % 2 == 0) begin
        valid[plan[w].lane] = 1'b1;
        data[plan[w].lane] = plan[w].words[offset / 2];
      end
      // Word 127 is on the lane port in the cycle after offset 254, and its
      // window_done pulse five cycles later is sampled at the edge ending it.
      if (offset == 254 + 6) begin
        for (int k = 0; k < 128; k++) begin
          int b;
          b = int'(bitrev7(7'(k)));
          if (plan[w].first) begin
            model[plan[w].slot][b] = plan[w].words[k];
          end else begin
            model[plan[w].slot][b] = {saturate(model[plan[w].slot][b][63:32], plan[w].words[k][63:32]),
                                      saturate(model[plan[w].slot][b][31:0], plan[w].words[k][31:0])};
          end
        end
        in_flight[plan[w].slot]--;
        queued[plan[w].lane]--;
        bank_queued[plan[w].slot % BANKS]--;
        done_expected[plan[w].lane]++;
        if (!window_done[plan[w].lane]) begin
          errors++;
          $display("ERROR cycle %0d: no window_done for lane %0d", cycle, plan[w].lane);
        end
      end
    end
    lane_out_valid <= valid;
    lane_out_data <= data;
    for (int l = 0; l < LANES; l++) begin
      if (window_done[l]) begin
        done_seen[l]++;
      end
    end
  end

  // Drain reads of slots with no window in flight, checked two cycles later.
  // The bank select also steers the read data, so it changes only between
  // bursts, with no read in flight.
  logic [63:0] expected_queue [$];
  bit          read_queue [$];
  int          reads = 0;
  int          read_slot = 0;
  int          burst_left = 0;
  int          idle_left = 0;

  always @(negedge clk) begin
    if (drain_read_valid && in_flight[{drain_read_address[9:7], drain_bank}] != 0) begin
      drain_read_valid = 1'b0;
      burst_left = 0;
    end
    if (!drain_read_valid || drain_read_ready) begin
      drain_read_valid = 1'b0;
      if (burst_left > 0) begin
        burst_left--;
        drain_read_valid = 1'b1;
        drain_read_address[6:0] = 7'($urandom());
      end else if (idle_left > 0) begin
        idle_left--;
      end else begin
        int slot;
        slot = (read_slot * 21 + 5) % SLOTS;
        read_slot = (read_slot + 1) % SLOTS_USED;
        if (cycle > 400 && in_flight[slot] == 0 && model[slot][0] !== 'x) begin
          drain_bank = 3'(slot % BANKS);
          drain_read_address[9:7] = 3'(slot / BANKS);
          burst_left = 16;
          idle_left = 3;
        end
      end
    end
  end

  always @(posedge clk) begin
    read_queue.push_back(drain_read_valid && drain_read_ready);
    expected_queue.push_back(model[{drain_read_address[9:7], drain_bank}][drain_read_address[6:0]]);
    if (read_queue.size() > 2) begin
      bit          was_read;
      logic [63:0] expected;
      was_read = read_queue.pop_front();
      expected = expected_queue.pop_front();
      if (was_read) begin
        reads++;
        if (drain_read_data !== expected) begin
          errors++;
          $display("ERROR cycle %0d: drain read gave %h, expected %h", cycle, drain_read_data, expected);
        end
      end
    end
  end

  initial begin
    int last;
    foreach (model[s, b]) begin
      model[s][b] = 'x;
    end
    make_plan();
    last = 0;
    foreach (plan[w]) begin
      if (plan[w].grant > last) begin
        last = plan[w].grant;
      end
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (cycle == last + LATENCY + 600);

    for (int l = 0; l < LANES; l++) begin
      if (done_seen[l] != done_expected[l]) begin
        errors++;
        $display("ERROR: lane %0d had %0d window_done pulses, expected %0d", l, done_seen[l], done_expected[l]);
      end
    end
    if (reads < 1000) begin
      errors++;
      $display("ERROR: only %0d drain reads were checked", reads);
    end
    if (most_queued < 3 || most_bank_queued < 2 || abutting < 4) begin
      errors++;
      $display("ERROR: the plan queued at most %0d grants a lane and %0d a bank, and abutted %0d windows",
               most_queued, most_bank_queued, abutting);
    end
    $display("tb_stacker: %0d windows (%0d abutting, up to %0d grants queued a lane and %0d a bank), %0d drain reads checked, %0d errors",
             WINDOWS, abutting, most_queued, most_bank_queued, reads, errors);
    if (errors != 0) begin
      $fatal(1, "tb_stacker FAILED");
    end
    $display("tb_stacker PASSED");
    $finish;
  end

endmodule
