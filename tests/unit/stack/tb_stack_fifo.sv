// Stack FIFO alone: credit return under a spread between the crossing pointer bits
`timescale 1ns/1ps
module tb_stack_fifo;

  localparam int DEPTH = 16;
  localparam int MESSAGES = 10;

  function automatic real real_arg(input string name, input real value);
    void'($value$plusargs({name, "=%f"}, value));
    return value;
  endfunction

  function automatic int int_arg(input string name, input int value);
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  function automatic logic [4:0] bits_arg(input string name);
    logic [4:0] value;
    value = '0;
    void'($value$plusargs({name, "=%h"}, value));
    return value;
  endfunction

  // Run settings, times in ns but run_us
  realtime    clk_period = real_arg("clk_period", 9.6);
  realtime    pkt_period = real_arg("pkt_period", 16.01);
  realtime    pkt_offset = real_arg("pkt_offset", 3.1);
  realtime    run_us = real_arg("run_us", 1000.0);
  logic [4:0] read_late_bits = bits_arg("late_bits");
  realtime    read_late = real_arg("late", 0.0);
  logic [4:0] write_late_bits = bits_arg("write_late_bits");
  realtime    write_late = real_arg("write_late", 0.0);
  int         stall_percent = int_arg("stall_percent", 0);

  // Clocks
  logic clk = 1'b0;
  logic pkt_clk = 1'b0;

  initial begin
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #(pkt_offset);
    forever #(pkt_period / 2) pkt_clk = ~pkt_clk;
  end

  // Design under test
  logic        write_rst_n = 1'b0;
  logic        write_enable = 1'b0;
  logic [64:0] write_data = '0;
  logic [4:0]  write_freed;
  logic        write_clear;
  logic        read_rst_n = 1'b0;
  logic        read_enable = 1'b0;
  logic [64:0] read_data;
  logic        read_empty;
  logic        read_clear;

  rcmc_async_fifo u_fifo (
    .write_clk    (clk),
    .write_rst_n  (write_rst_n),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_freed  (write_freed),
    .write_clear  (write_clear),
    .read_clk     (pkt_clk),
    .read_rst_n   (read_rst_n),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .read_empty   (read_empty),
    .read_clear   (read_clear)
  );

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [64:0] word(input int index);
    logic [63:0] value;
    value = 64'(index) * 64'h9E37_79B9_7F4A_7C15;
    return {value[63] ^ value[0], value ^ (value >> 29)};
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGES) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Wire delay of the crossing bits
  // u_fifo.read_gray has no reader but the write side's first stage, so forcing
  // it to a late copy delays exactly the crossing. We rebuild the pointer from
  // read_binary, because a forced variable no longer shows its own value.
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_late;

  assign read_pointer = to_gray(u_fifo.read_binary);

  for (genvar i = 0; i < 5; i++) begin : g_read_wire
    logic late = 1'b0;

    always @(read_pointer[i]) begin
      realtime delay;
      delay = read_late_bits[i] ? read_late : 0.0;
      late <= #(delay) read_pointer[i];
    end

    assign read_pointer_late[i] = late;
  end

  // write_gray also feeds the full flag, so the late write pointer replaces the
  // read side's first stage instead, which is a plain copy of write_gray.
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_late;
  logic [4:0] write_stage1;

  assign write_pointer = to_gray(u_fifo.write_binary);

  for (genvar i = 0; i < 5; i++) begin : g_write_wire
    logic late = 1'b0;

    always @(write_pointer[i]) begin
      realtime delay;
      delay = write_late_bits[i] ? write_late : 0.0;
      late <= #(delay) write_pointer[i];
    end

    assign write_pointer_late[i] = late;
  end

  always @(posedge pkt_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_stage1 <= '0;
    end else begin
      write_stage1 <= write_pointer_late;
    end
  end

  // The simulator does not follow a changing right-hand side of a force, so we
  // force each late copy again at every change.
  initial begin
    if (read_late_bits != '0) begin
      forever begin
        force u_fifo.read_gray = read_pointer_late;
        @(read_pointer_late);
      end
    end
  end

  initial begin
    if (write_late_bits != '0) begin
      forever begin
        force u_fifo.write_gray_stage1 = write_stage1;
        @(write_stage1);
      end
    end
  end

  // Writer with the drain's credit rule
  bit writing = 1'b0;
  int credits = DEPTH;
  int writes = 0;
  int double_returns = 0;

  always @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      credits <= DEPTH;
      write_enable <= 1'b0;
    end else if (write_clear) begin
      credits <= DEPTH;
      write_enable <= 1'b0;
    end else begin
      bit reserve;
      if (credits > DEPTH) begin
        fail($sformatf("the writer holds %0d credits for %0d entries", credits, DEPTH));
      end
      if (write_freed > 5'd1) begin
        double_returns++;
      end
      reserve = writing && credits != 0;
      credits <= credits - int'(reserve) + int'(write_freed);
      write_enable <= reserve;
      if (reserve) begin
        write_data <= word(writes);
        writes++;
      end
    end
  end

  // Reader
  bit measuring = 1'b0;
  bit stalls = 1'b0;
  int reads = 0;
  int read_edges = 0;

  always @(negedge pkt_clk) begin
    read_enable <= !stalls || int'($urandom_range(99)) >= stall_percent;
  end

  always @(posedge pkt_clk) begin
    if (measuring && read_enable) begin
      read_edges++;
    end
    if (read_rst_n && !read_clear && read_enable && !read_empty) begin
      if (read_data !== word(reads)) begin
        fail($sformatf("read word %0d is %h, expected %h", reads, read_data, word(reads)));
      end
      reads++;
    end
  end

  // Run
  realtime limit;

  initial begin
    #(10 * pkt_period);
    @(negedge clk);
    write_rst_n = 1'b1;
    @(negedge pkt_clk);
    read_rst_n = 1'b1;
    wait (!write_clear && !read_clear);
    @(negedge clk);
    stalls = stall_percent > 0;
    writing = 1'b1;
    measuring = 1'b1;
    #(run_us * 1000.0);

    // Stop and drain
    @(negedge clk);
    writing = 1'b0;
    measuring = 1'b0;
    stalls = 1'b0;
    limit = $realtime + 50 * pkt_period + 50 * clk_period;
    while ((reads != writes || credits != DEPTH) && $realtime < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // Checks
    if (reads != writes || !read_empty) begin
      fail($sformatf("%0d of %0d words read after the writer stopped", reads, writes));
    end
    if (credits != DEPTH) begin
      fail($sformatf("the writer holds %0d of %0d credits after the FIFO drained", credits, DEPTH));
    end
    if (100 * longint'(writes) < 99 * longint'(read_edges)) begin
      fail($sformatf("%0d writes for %0d pkt_clk edges open to a read, below 99%%", writes, read_edges));
    end

    // Two read pointer steps can reach the write side within one clk period
    // when a late bit's step is followed by an early bit's step
    if (read_late_bits != '0 && read_late_bits != '1 && pkt_period - read_late < clk_period
        && double_returns == 0) begin
      fail("no clk edge returned two credits, so the spread was not exercised");
    end

    $display("tb_stack_fifo clk %0.3f ns, pkt_clk %0.3f ns, read bits %h late %0.3f ns, write bits %h late %0.3f ns, stalls %0d%%",
             clk_period, pkt_period, read_late_bits, read_late, write_late_bits, write_late, stall_percent);
    $display("tb_stack_fifo %0d writes, %0d reads, %0d read edges, %0d credits, %0d double returns, %0d errors",
             writes, reads, read_edges, credits, double_returns, errors);
    if (errors != 0) begin
      $fatal(1, "tb_stack_fifo FAILED");
    end
    $display("tb_stack_fifo PASSED");
    $finish;
  end

  initial begin
    #(run_us * 1000.0 + 20000.0);
    $fatal(1, "tb_stack_fifo timed out");
  end

endmodule
