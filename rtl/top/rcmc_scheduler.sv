// Location scheduler. It takes dispatch's events one at a time in link order, keeps the
// 64-entry location table and grants, drops or holds each beam by the stacking rules. A beam's
// slot is looked up a cycle before its decision, and the decision's write lands a cycle after
// it. A new burst only marks the open entries, and a second read port then sweeps them against
// the footprint and scans for closed slots to drain.
module rcmc_scheduler
  import rcmc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Ordered events from dispatch
  input  logic              event_valid,
  output logic              event_ready,
  input  event_kind_t       event_kind,
  input  logic [1:0]        event_lane,
  input  logic [15:0]       event_location,
  input  logic [15:0]       event_footprint,
  input  logic [7:0]        event_look_limit,

  // Outcome of a beam
  output logic              grant_valid,
  output logic              drop_valid,
  output logic [1:0]        grant_lane,
  output logic [5:0]        grant_slot,
  output logic              grant_first,

  // Windows
  input  logic [LANES-1:0]  window_done,

  // Drain
  output logic              drain_valid,
  input  logic              drain_ready,
  output logic [5:0]        drain_slot,
  output logic [15:0]       drain_location,
  output logic [7:0]        drain_looks,
  output logic [1:0]        drain_generation,
  output logic [2:0]        drain_reason,
  input  logic              drain_done_valid,
  input  logic [5:0]        drain_done_slot
);

  // An entry's state and close reason share one code: closed entries take 3 + reason
  localparam logic [2:0] CODE_FREE = 3'd0;
  localparam logic [2:0] CODE_OPEN = 3'd1;
  localparam logic [2:0] CODE_LIMIT = 3'd2;
  localparam logic [2:0] CODE_CLOSED = 3'd3;

  localparam int QUEUE_DEPTH = 4;
  localparam logic [7:0] BANK_SPACING = 8'd255;

  function automatic logic [2:0] closed_code(input logic [2:0] reason);
    return CODE_CLOSED + reason;
  endfunction

  function automatic logic is_closed(input logic [2:0] code);
    return code >= CODE_CLOSED;
  endfunction

  // Location table. An entry keeps location bits 15:6, since bits 5:0 are its slot.
  logic [SLOTS-1:0][2:0] entry_code;
  logic [SLOTS-1:0][9:0] entry_high;
  logic [SLOTS-1:0][7:0] entry_looks;
  logic [SLOTS-1:0][1:0] entry_generation;
  logic [SLOTS-1:0]      entry_marked;
  logic [SLOTS-1:0]      entry_record;

  logic        phase;
  logic [1:0]  generation;
  logic [7:0]  look_limit;
  logic [15:0] footprint;

  logic [5:0]  event_slot;
  logic [2:0]  event_bank;
  logic        event_beam;

  assign event_slot = event_location[5:0];
  assign event_bank = event_location[2:0];
  assign event_beam = event_valid && (event_kind == EVENT_BEAM);

  // Lookup of the event's slot, one cycle ahead of the decision
  logic [15:0] read_location;
  logic [15:0] read_offset;
  logic        table_touched;

  logic        lookup_fresh;
  logic [5:0]  lookup_slot;
  logic [2:0]  lookup_code;
  logic [9:0]  lookup_high;
  logic [7:0]  lookup_looks;
  logic [1:0]  lookup_generation;
  logic        lookup_marked;
  logic        lookup_behind;

  assign read_location = {entry_high[event_slot], event_slot};
  assign read_offset = read_location - footprint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_fresh <= 1'b0;
      lookup_slot <= '0;
      lookup_code <= CODE_FREE;
      lookup_high <= '0;
      lookup_looks <= '0;
      lookup_generation <= '0;
      lookup_marked <= 1'b0;
      lookup_behind <= 1'b0;
    end else begin
      lookup_fresh <= !table_touched;
      lookup_slot <= event_slot;
      lookup_code <= entry_code[event_slot];
      lookup_high <= entry_high[event_slot];
      lookup_looks <= entry_looks[event_slot];
      lookup_generation <= entry_generation[event_slot];
      lookup_marked <= entry_marked[event_slot];
      lookup_behind <= read_offset[15];
    end
  end

  // Decision on the beam
  logic       lookup_usable;
  logic       lookup_open;
  logic       same_location;
  logic       behind_close;
  logic       outcome_add;
  logic       outcome_first;
  logic       outcome_other;
  logic       outcome_drop;
  logic       decide;
  logic       bank_ready;
  logic [BANKS-1:0][7:0] bank_wait;

  assign lookup_usable = lookup_fresh && (lookup_slot == event_slot);
  assign lookup_open = (lookup_code == CODE_OPEN);
  assign same_location = (lookup_high == event_location[15:6]) && (lookup_generation == generation);
  assign behind_close = lookup_open && lookup_marked && lookup_behind;
  assign outcome_add = lookup_open && !behind_close && same_location;
  assign outcome_other = lookup_open && !behind_close && !same_location;
  assign outcome_drop = (lookup_code == CODE_LIMIT) && same_location;
  assign outcome_first = (lookup_code == CODE_FREE) || ((lookup_code == CODE_LIMIT) && !same_location);
  assign decide = event_beam && lookup_usable;
  assign bank_ready = (bank_wait[event_bank] == 8'd0);

  assign grant_valid = decide && (outcome_add || outcome_first) && !phase && bank_ready;
  assign drop_valid = decide && outcome_drop;
  assign grant_lane = event_lane;
  assign grant_slot = event_slot;
  assign grant_first = outcome_first;

  // Other events wait for a running sweep, except a look limit
  logic sweep_busy;
  logic take_new_burst;
  logic take_flush;
  logic take_config;
  logic take_look_limit;
  logic take_close_all;

  logic write_valid;

  assign take_new_burst = event_valid && (event_kind == EVENT_NEW_BURST) && !sweep_busy && !write_valid;
  assign take_flush = event_valid && (event_kind == EVENT_FLUSH) && !sweep_busy && !write_valid;
  assign take_config = event_valid && (event_kind == EVENT_CONFIG) && !sweep_busy && !write_valid;
  assign take_look_limit = event_valid && (event_kind == EVENT_LOOK_LIMIT);
  assign take_close_all = take_flush || take_config;

  assign event_ready = grant_valid || drop_valid || take_new_burst || take_close_all || take_look_limit;

  // Entry written by the decision, registered so that the decision does not fan out to the table
  logic       decision_write;
  logic       close_other;
  logic [7:0] write_looks;
  logic [2:0] write_code;

  assign close_other = decide && outcome_other;
  assign decision_write = grant_valid || close_other || (decide && behind_close);
  assign write_looks = outcome_first ? 8'd1 : lookup_looks + 8'd1;

  always_comb begin
    if (behind_close) begin
      write_code = closed_code(CLOSE_FOOTPRINT);
    end else if (close_other) begin
      write_code = closed_code(CLOSE_SLOT);
    end else if (write_looks >= look_limit) begin
      write_code = closed_code(CLOSE_LIMIT);
    end else begin
      write_code = CODE_OPEN;
    end
  end

  logic [5:0] write_slot;
  logic [2:0] write_code_held;
  logic       write_grant;
  logic       write_first;
  logic [7:0] write_looks_held;
  logic [9:0] write_high;
  logic [1:0] write_generation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_slot <= '0;
      write_code_held <= CODE_FREE;
      write_grant <= 1'b0;
      write_first <= 1'b0;
      write_looks_held <= '0;
      write_high <= '0;
      write_generation <= '0;
    end else begin
      write_valid <= decision_write;
      write_slot <= event_slot;
      write_code_held <= write_code;
      write_grant <= grant_valid;
      write_first <= outcome_first;
      write_looks_held <= write_looks;
      write_high <= event_location[15:6];
      write_generation <= generation;
    end
  end

  // A decision, its pending write to the slot or a close of all entries makes the lookup
  // stale. A drain done or a sweep write in the same cycle does not: an old lookup of a closed
  // slot only waits a cycle, and an old lookup of a marked entry gives the sweep's own result.
  assign table_touched = decision_write || (write_valid && (write_slot == event_slot))
                      || take_new_burst || take_close_all;

  // Slots of each lane's granted windows, oldest first
  logic [LANES-1:0][QUEUE_DEPTH-1:0][5:0] queue_slot;
  logic [LANES-1:0][QUEUE_DEPTH-1:0]      queue_valid;
  logic [LANES-1:0][1:0]                  queue_head;
  logic [LANES-1:0][1:0]                  queue_tail;

  function automatic logic has_window(input logic [5:0] slot);
    logic found;
    found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (queue_valid[lane][k] && (queue_slot[lane][k] == slot)) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic push;

    assign push = grant_valid && (event_lane == 2'(lane));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_slot[lane] <= '0;
        queue_valid[lane] <= '0;
        queue_head[lane] <= '0;
        queue_tail[lane] <= '0;
      end else begin
        if (push) begin
          queue_slot[lane][queue_tail[lane]] <= event_slot;
          queue_tail[lane] <= queue_tail[lane] + 2'd1;
        end
        if (window_done[lane]) begin
          queue_head[lane] <= queue_head[lane] + 2'd1;
        end
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          if (push && (queue_tail[lane] == 2'(k))) begin
            queue_valid[lane][k] <= 1'b1;
          end else if (window_done[lane] && (queue_head[lane] == 2'(k))) begin
            queue_valid[lane][k] <= 1'b0;
          end
        end
      end
    end
  end

  // Bank spacing: a grant in cycle g allows the bank's next grant in cycle g+256
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_wait[bank] <= '0;
      end else if (grant_valid && (event_bank == 3'(bank))) begin
        bank_wait[bank] <= BANK_SPACING;
      end else if (bank_wait[bank] != 8'd0) begin
        bank_wait[bank] <= bank_wait[bank] - 8'd1;
      end
    end
  end

  // Second read port: the sweep's slot while a sweep runs, else the drain scan's
  logic        sweep_read_valid;
  logic [5:0]  sweep_read_slot;
  logic [5:0]  scan_slot;
  logic [5:0]  port_slot;

  logic        drain_active;
  logic [5:0]  drain_active_slot;

  logic        port_scan;
  logic        port_eligible;
  logic [5:0]  port_read_slot;
  logic [9:0]  port_high;
  logic [7:0]  port_looks;
  logic [1:0]  port_generation;
  logic [2:0]  port_reason;

  assign port_slot = sweep_read_valid ? sweep_read_slot : scan_slot;

  // A slot that is drained or requested is not eligible. Its drain_done can free it in this
  // cycle, so the test is made now and not on the registered read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_scan <= 1'b0;
      port_eligible <= 1'b0;
      port_read_slot <= '0;
      port_high <= '0;
      port_looks <= '0;
      port_generation <= '0;
      port_reason <= '0;
    end else begin
      port_scan <= !sweep_read_valid;
      port_eligible <= is_closed(entry_code[port_slot])
                    && !(drain_active && (drain_active_slot == port_slot))
                    && !(drain_valid && (drain_slot == port_slot));
      port_read_slot <= port_slot;
      port_high <= entry_high[port_slot];
      port_looks <= entry_looks[port_slot];
      port_generation <= entry_generation[port_slot];
      port_reason <= entry_code[port_slot] - CODE_CLOSED;
    end
  end

  // Sweep after a new burst: read a slot's location, then check it against the footprint
  logic        sweep_check_valid;
  logic [15:0] sweep_offset;
  logic        sweep_write;
  logic        sweep_close;

  assign sweep_busy = sweep_read_valid || sweep_check_valid;
  assign sweep_offset = {port_high, port_read_slot} - footprint;
  assign sweep_write = sweep_check_valid && entry_marked[port_read_slot];
  assign sweep_close = sweep_write && sweep_offset[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read_valid <= 1'b0;
      sweep_read_slot <= '0;
      sweep_check_valid <= 1'b0;
    end else begin
      if (take_new_burst) begin
        sweep_read_valid <= 1'b1;
        sweep_read_slot <= '0;
      end else if (sweep_read_valid) begin
        sweep_read_valid <= (sweep_read_slot != 6'(SLOTS - 1));
        sweep_read_slot <= sweep_read_slot + 6'd1;
      end
      sweep_check_valid <= sweep_read_valid;
    end
  end

  // Drain scan: one slot a cycle, and a request for a closed slot without windows. A closed
  // entry changes only at its drain_done, so the registered read is still good.
  logic drain_issue;

  assign drain_issue = port_scan && port_eligible && !drain_valid && !has_window(port_read_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_slot <= '0;
      drain_valid <= 1'b0;
      drain_slot <= '0;
      drain_location <= '0;
      drain_looks <= '0;
      drain_generation <= '0;
      drain_reason <= '0;
      drain_active <= 1'b0;
      drain_active_slot <= '0;
    end else begin
      if (!sweep_read_valid && !drain_valid) begin
        scan_slot <= scan_slot + 6'd1;
      end
      if (drain_issue) begin
        drain_valid <= 1'b1;
        drain_slot <= port_read_slot;
        drain_location <= {port_high, port_read_slot};
        drain_looks <= port_looks;
        drain_generation <= port_generation;
        drain_reason <= port_reason;
      end else if (drain_ready) begin
        drain_valid <= 1'b0;
      end
      if (drain_valid && drain_ready) begin
        drain_active <= 1'b1;
        drain_active_slot <= drain_slot;
      end else if (drain_done_valid) begin
        drain_active <= 1'b0;
      end
    end
  end

  // Table entries
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic decision_here;
    logic sweep_here;
    logic done_here;

    assign decision_here = write_valid && (write_slot == 6'(slot));
    assign sweep_here = sweep_write && (port_read_slot == 6'(slot));
    assign done_here = drain_done_valid && (drain_done_slot == 6'(slot));

    // A stack closed at its limit leaves a limit record from that look on. A flush or
    // configuration packet removes it, also while the stack is still being drained.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_record[slot] <= 1'b0;
      end else if (decision_here) begin
        entry_record[slot] <= (write_code_held == closed_code(CLOSE_LIMIT));
      end else if (take_close_all) begin
        entry_record[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_code[slot] <= CODE_FREE;
        entry_marked[slot] <= 1'b0;
      end else if (done_here) begin
        entry_code[slot] <= entry_record[slot] ? CODE_LIMIT : CODE_FREE;
      end else if (decision_here) begin
        // The decision wins a slot that the sweep checks in the same cycle; its result is the sweep's
        entry_code[slot] <= write_code_held;
        entry_marked[slot] <= 1'b0;
      end else if (sweep_here) begin
        entry_marked[slot] <= 1'b0;
        if (sweep_close) begin
          entry_code[slot] <= closed_code(CLOSE_FOOTPRINT);
        end
      end else if (take_close_all) begin
        if (entry_code[slot] == CODE_OPEN) begin
          entry_code[slot] <= closed_code(take_flush ? CLOSE_FLUSH : CLOSE_CONFIG);
        end else if (entry_code[slot] == CODE_LIMIT) begin
          entry_code[slot] <= CODE_FREE;
        end
      end else if (take_new_burst) begin
        entry_marked[slot] <= (entry_code[slot] == CODE_OPEN);
      end
    end

    // Fields written by a grant alone
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_high[slot] <= '0;
        entry_looks[slot] <= '0;
        entry_generation[slot] <= '0;
      end else if (decision_here && write_grant) begin
        entry_looks[slot] <= write_looks_held;
        if (write_first) begin
          entry_high[slot] <= write_high;
          entry_generation[slot] <= write_generation;
        end
      end
    end
  end

  // Cycle phase, generation, look limit and footprint
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      generation <= '0;
      look_limit <= RESET_LOOK_LIMIT;
      footprint <= '0;
    end else begin
      phase <= !phase;
      if (take_config) begin
        generation <= generation + 2'd1;
      end
      if (take_look_limit) begin
        look_limit <= event_look_limit;
      end
      if (take_new_burst) begin
        footprint <= event_footprint;
      end
    end
  end

  // Rules that can be seen here. A grant or drop is checked against the live table, not
  // the lookup, so a stale lookup shows up.
  logic [2:0] live_code;
  logic       live_same;

  assign live_code = entry_code[event_slot];
  assign live_same = (entry_high[event_slot] == event_location[15:6]) && (entry_generation[event_slot] == generation);

  assert property (@(posedge clk) disable iff (!rst_n) grant_valid |-> !phase)
    else $error("grant on an odd cycle");
  assert property (@(posedge clk) disable iff (!rst_n) grant_valid |-> bank_wait[event_bank] == 8'd0)
    else $error("grant within 256 cycles of the bank's last grant");
  assert property (@(posedge clk) disable iff (!rst_n) grant_valid |-> !is_closed(live_code))
    else $error("grant onto a closed slot");
  assert property (@(posedge clk) disable iff (!rst_n)
                   grant_valid && !grant_first |-> live_code == CODE_OPEN && live_same)
    else $error("look granted onto another location");
  assert property (@(posedge clk) disable iff (!rst_n)
                   grant_valid && grant_first |-> live_code == CODE_FREE || (live_code == CODE_LIMIT && !live_same))
    else $error("first look granted onto a slot in use");
  assert property (@(posedge clk) disable iff (!rst_n) drop_valid |-> live_code == CODE_LIMIT && live_same)
    else $error("beam dropped without a limit record");
  assert property (@(posedge clk) disable iff (!rst_n) !(grant_valid && drop_valid))
    else $error("grant and drop together");
  assert property (@(posedge clk) disable iff (!rst_n)
                   drain_valid |-> is_closed(entry_code[drain_slot]) && !has_window(drain_slot)
                                   && !(drain_active && drain_active_slot == drain_slot))
    else $error("drain request for a slot that is not closed, has a window or is being drained");
  assert property (@(posedge clk) disable iff (!rst_n)
                   drain_done_valid |-> drain_active && drain_active_slot == drain_done_slot
                                        && is_closed(entry_code[drain_done_slot]) && !has_window(drain_done_slot))
    else $error("drain_done for a slot that is not being drained");
  assert property (@(posedge clk) disable iff (!rst_n) drain_valid && drain_ready |-> !drain_active || drain_done_valid)
    else $error("second drain accepted before drain_done");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(write_valid && drain_done_valid && drain_done_slot == write_slot))
    else $error("decision and drain_done on one slot");
  assert property (@(posedge clk) disable iff (!rst_n) event_valid |-> event_kind <= EVENT_LOOK_LIMIT)
    else $error("unknown event kind");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     grant_valid && event_lane == 2'(lane) |-> !queue_valid[lane][queue_tail[lane]])
      else $error("lane %0d: more than %0d windows outstanding", lane, QUEUE_DEPTH);
    assert property (@(posedge clk) disable iff (!rst_n) window_done[lane] |-> queue_valid[lane][queue_head[lane]])
      else $error("lane %0d: window_done without a granted window", lane);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry_check
    assert property (@(posedge clk) disable iff (!rst_n) entry_marked[slot] |-> entry_code[slot] == CODE_OPEN)
      else $error("slot %0d: new burst mark on an entry that is not open", slot);
  end

endmodule
