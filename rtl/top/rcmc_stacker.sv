// Crossbar from the four lanes to the eight bank pipes. A grant names the
// destination of its lane's next window, which may arrive while the current window
// still writes, so each lane queues its grants and each bank queues its lanes in
// grant order. The drain reads a bank in any cycle in which no window uses it.
module rcmc_stacker
  import rcmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  grant_valid,
  input  logic [1:0]            grant_lane,
  input  logic [5:0]            grant_slot,
  input  logic                  grant_first,

  input  logic [LANES-1:0]      lane_out_valid,
  input  logic [LANES-1:0][63:0] lane_out_data,
  output logic [LANES-1:0]      window_done,

  input  logic [2:0]            drain_bank,
  input  logic                  drain_read_valid,
  input  logic [9:0]            drain_read_address,
  output logic                  drain_read_ready,
  output logic [63:0]           drain_read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int DONE_DELAY = 5;

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      bitrev7[i] = value[6-i];
    end
  endfunction

  logic [LANES-1:0][BANKS-1:0] head_bank;
  logic [LANES-1:0][2:0]       head_base;
  logic [LANES-1:0]            head_first;
  logic [LANES-1:0][9:0]       lane_address;
  logic [LANES-1:0]            lane_last;
  logic [LANES-1:0]            lane_ended;
  logic [LANES-1:0][BANKS-1:0] lane_to_bank;

  // Destination queues and word counters of the lanes. The head entry sits in
  // its own registers, so the crossbar's controls come straight from flip-flops.
  // A lane's next window starts at the earliest two cycles after its last word,
  // so the head moves on one cycle after that word, off the out_valid path.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [QUEUE_DEPTH-1:0][5:0] queue_slot;
    logic [QUEUE_DEPTH-1:0]      queue_first;
    logic [2:0]                  queue_head;
    logic [2:0]                  queue_tail;
    logic [2:0]                  next_head;
    logic                        queue_empty;
    logic                        queue_full;
    logic                        push;
    logic                        head_from_grant;
    logic [5:0]                  next_slot;
    logic [6:0]                  word_index;
    logic [DONE_DELAY-2:0]       done_delay;

    assign push = grant_valid && grant_lane == 2'(l);
    assign queue_empty = queue_head == queue_tail;
    assign queue_full = queue_head == {~queue_tail[2], queue_tail[1:0]};
    assign lane_last[l] = lane_out_valid[l] && word_index == 7'd127;
    assign next_head = queue_head + 3'(lane_ended[l]);
    assign head_from_grant = push && queue_tail == next_head;
    assign next_slot = head_from_grant ? grant_slot : queue_slot[next_head[1:0]];

    always_ff @(posedge clk) begin
      if (push) begin
        queue_slot[queue_tail[1:0]] <= grant_slot;
        queue_first[queue_tail[1:0]] <= grant_first;
      end
      if (head_from_grant || lane_ended[l]) begin
        head_base[l] <= next_slot[5:3];
        head_first[l] <= head_from_grant ? grant_first : queue_first[next_head[1:0]];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_head <= '0;
        queue_tail <= '0;
        head_bank[l] <= '0;
        word_index <= '0;
        lane_ended[l] <= 1'b0;
        done_delay <= '0;
      end else begin
        if (push) begin
          queue_tail <= queue_tail + 3'd1;
        end
        queue_head <= next_head;
        if (head_from_grant || lane_ended[l]) begin
          head_bank[l] <= BANKS'(1) << next_slot[2:0];
        end
        if (lane_out_valid[l]) begin
          word_index <= word_index + 7'd1;
        end
        lane_ended[l] <= lane_last[l];
        done_delay <= {done_delay[DONE_DELAY-3:0], lane_ended[l]};
      end
    end

    assign lane_address[l] = {head_base[l], bitrev7(word_index)};
    assign lane_to_bank[l] = {BANKS{lane_out_valid[l]}} & head_bank[l];
    assign window_done[l] = done_delay[DONE_DELAY-2];

    assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_full))
      else $error("lane %0d: destination queue overflow", l);
    assert property (@(posedge clk) disable iff (!rst_n)
                     lane_out_valid[l] |-> lane_out_data[l][63:32+POWER_WIDTH] == '0
                                           && lane_out_data[l][31:POWER_WIDTH] == '0)
      else $error("lane %0d: a power wider than %0d bits", l, POWER_WIDTH);
    assert property (@(posedge clk) disable iff (!rst_n) !(lane_out_valid[l] && queue_empty))
      else $error("lane %0d: output word without a grant", l);
  end

  // Bank pipes. Windows of one bank start in the order of their grants, so each
  // bank keeps the order of its lanes and selects its lane from a register. A
  // lane's out_valid then only qualifies the word and steers no data.
  logic [BANKS-1:0]       bank_busy_next;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic [BANKS-1:0]       bank_write_valid;
  logic [BANKS-1:0][9:0]  bank_write_address;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [QUEUE_DEPTH-1:0][1:0] order_lane;
    logic [2:0]                  order_head;
    logic [2:0]                  order_tail;
    logic [2:0]                  next_head;
    logic                        order_full;
    logic                        push;
    logic                        window_end;
    logic                        window_ended;
    logic                        head_from_grant;
    logic [1:0]                  lane;
    logic [LANES-1:0]            select;
    logic                        word_valid;
    logic [1:0][POWER_WIDTH-1:0] word_powers;
    logic                        drain_read;

    for (genvar l = 0; l < LANES; l++) begin : g_column
      assign select[l] = lane_to_bank[l][b];
    end

    assign push = grant_valid && grant_slot[2:0] == 3'(b);
    assign order_full = order_head == {~order_tail[2], order_tail[1:0]};
    assign window_end = |(lane_last & select);
    assign next_head = order_head + 3'(window_ended);
    assign head_from_grant = push && order_tail == next_head;

    always_ff @(posedge clk) begin
      if (push) begin
        order_lane[order_tail[1:0]] <= grant_lane;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order_head <= '0;
        order_tail <= '0;
        window_ended <= 1'b0;
        lane <= '0;
      end else begin
        if (push) begin
          order_tail <= order_tail + 3'd1;
        end
        order_head <= next_head;
        window_ended <= window_end;
        if (head_from_grant) begin
          lane <= grant_lane;
        end else if (window_ended) begin
          lane <= order_lane[next_head[1:0]];
        end
      end
    end

    assign word_valid = |select;
    assign word_powers[0] = lane_out_data[lane][POWER_WIDTH-1:0];
    assign word_powers[1] = lane_out_data[lane][32 +: POWER_WIDTH];
    assign drain_read = drain_read_valid && drain_read_ready && drain_bank == 3'(b);

    rcmc_bank_rmw u_pipe (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .word_valid    (word_valid),
      .word_first    (head_first[lane]),
      .word_address  (lane_address[lane]),
      .word_powers   (word_powers),
      .drain_read    (drain_read),
      .drain_address (drain_read_address),
      .busy_next     (bank_busy_next[b]),
      .read_data     (bank_read_data[b]),
      .write_valid   (bank_write_valid[b]),
      .write_address (bank_write_address[b])
    );

    assert property (@(posedge clk) disable iff (!rst_n) !(push && order_full))
      else $error("bank %0d: window order queue overflow", b);
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(select))
      else $error("bank %0d: two lanes in one cycle", b);
    assert property (@(posedge clk) disable iff (!rst_n) select == '0 || select == LANES'(1) << lane)
      else $error("bank %0d: a lane wrote out of grant order", b);
  end

  // Drain port. The drain's bank is known a cycle ahead of its first read, so
  // the free-cycle flag comes from a register and has the whole cycle to reach
  // the drain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_read_ready <= 1'b0;
    end else begin
      drain_read_ready <= !bank_busy_next[drain_bank];
    end
  end

  assign drain_read_data = bank_read_data[drain_bank];

  // Every lane word reaches its bank's write port four cycles after out_valid,
  // so it is written at the fifth edge.
  for (genvar l = 0; l < LANES; l++) begin : g_latency
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assert property (@(posedge clk) disable iff (!rst_n)
                       $past(lane_to_bank[l][b], 4)
                       |-> bank_write_valid[b] && bank_write_address[b] == $past(lane_address[l], 4))
        else $error("lane %0d: word not written to bank %0d in time", l, b);
    end
  end

endmodule
