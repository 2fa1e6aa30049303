// Bank pipe: first looks, saturating adds, abutting windows and drain reads
`timescale 1ns/1ps
module tb_bank_rmw;
  import rcmc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8 clk = ~clk;

  logic        word_valid = 1'b0;
  logic        word_first = 1'b0;
  logic [9:0]  word_address = '0;
  logic [1:0][POWER_WIDTH-1:0] word_powers = '0;
  logic        drain_read = 1'b0;
  logic [9:0]  drain_address = '0;
  logic        busy_next;
  logic        busy = 1'b0;
  logic [63:0] read_data;
  logic        write_valid;
  logic [9:0]  write_address;

  rcmc_bank_rmw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_address  (word_address),
    .word_powers   (word_powers),
    .drain_read    (drain_read),
    .drain_address (drain_address),
    .busy_next     (busy_next),
    .read_data     (read_data),
    .write_valid   (write_valid),
    .write_address (write_address)
  );

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      bitrev7[i] = value[6-i];
    end
  endfunction

  int saturated = 0;

  function automatic logic [31:0] saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = {1'b0, a} + {1'b0, b};
    if (total[32]) begin
      saturated++;
    end
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  // Reference contents, valid once a word has been written
  logic [63:0] model [1024];
  bit          known [1024];
  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Lane words of all windows, indexed by start cycle
  typedef struct {
    int          start;
    logic [2:0]  base;
    logic        first;
    logic [1:0][POWER_WIDTH-1:0] words [128];
  } window_t;

  window_t windows [$];

  task automatic add_window(input int start, input logic [2:0] base, input logic first);
    window_t window;
    window.start = start;
    window.base = base;
    window.first = first;
    for (int k = 0; k < 128; k++) begin
      window.words[k][0] = POWER_WIDTH'($urandom());
      window.words[k][1] = POWER_WIDTH'($urandom());
    end
    windows.push_back(window);
  endtask

  // Sums near the top of the range, written into the bank's model directly,
  // since powers of POWER_WIDTH bits cannot reach them in a few looks
  task automatic preload(input logic [2:0] base);
    for (int b = 0; b < 128; b++) begin
      int          address;
      logic [63:0] value;
      address = 128 * int'(base) + b;
      value = {32'hFE00_0000 + 32'($urandom() % 32'h0100_0000), 32'hFFFF_FFFF - 32'($urandom() % 32'h0100_0000)};
      dut.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      model[address] = value;
      known[address] = 1'b1;
    end
  endtask

  // The expected contents follow the writes as the windows define them
  task automatic apply_window(input window_t window);
    for (int k = 0; k < 128; k++) begin
      int address;
      address = 128 * int'(window.base) + int'(bitrev7(7'(k)));
      if (window.first) begin
        model[address] = {32'(window.words[k][1]), 32'(window.words[k][0])};
      end else begin
        model[address] = {saturate(model[address][63:32], 32'(window.words[k][1])),
                          saturate(model[address][31:0], 32'(window.words[k][0]))};
      end
      known[address] = 1'b1;
    end
  endtask

  // Drive the lane side from the window list
  always @(posedge clk) begin
    logic valid;
    valid = 1'b0;
    foreach (windows[i]) begin
      int offset;
      offset = cycle + 1 - windows[i].start;
      if (offset >= 0 && offset < 256 && offset % 2 == 0) begin
        valid = 1'b1;
        word_first <= windows[i].first;
        word_address <= {windows[i].base, bitrev7(7'(offset / 2))};
        word_powers <= windows[i].words[offset / 2];
      end
    end
    word_valid <= valid;
  end

  // The bank port is free in cycles after busy_next was low
  always @(posedge clk) begin
    busy <= busy_next;
  end

  // Drain reads in free cycles, checked two cycles later. While windows run,
  // the drain reads only the words of the first window.
  logic [9:0] pending_address [$];
  logic       pending_read [$];
  bit         drain_on = 1'b0;
  int         drain_reads = 0;

  always @(posedge clk) begin
    pending_read.push_back(drain_read);
    pending_address.push_back(drain_address);
    if (pending_read.size() > 2) begin
      logic       was_read;
      logic [9:0] was_address;
      was_read = pending_read.pop_front();
      was_address = pending_address.pop_front();
      if (was_read && known[was_address]) begin
        checks++;
        if (read_data !== model[was_address]) begin
          errors++;
          $display("ERROR cycle %0d: drain read of %0d gave %h, expected %h",
                   cycle, was_address, read_data, model[was_address]);
        end
      end
    end
  end

  bit         readback_on = 1'b0;
  int         readback_address = 0;

  always @(negedge clk) begin
    drain_read = 1'b0;
    if (drain_on && !busy && ($urandom() % 4 != 0)) begin
      drain_read = 1'b1;
      drain_address = {3'd4, 7'($urandom())};
      drain_reads++;
    end
    if (readback_on && readback_address < 1024) begin
      drain_read = 1'b1;
      drain_address = 10'(readback_address);
      readback_address++;
    end
  end

  // The model is updated when each window's last word has been written
  always @(posedge clk) begin
    foreach (windows[i]) begin
      if (cycle == windows[i].start + 254 + 5) begin
        apply_window(windows[i]);
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Abutting windows: first looks, adds, and adds that saturate
    preload(3'd0);
    add_window(20, 3'd4, 1'b1);
    add_window(276, 3'd1, 1'b1);
    add_window(532, 3'd0, 1'b0);
    add_window(788, 3'd0, 1'b0);
    add_window(1044, 3'd2, 1'b1);
    add_window(1300, 3'd1, 1'b0);

    wait (cycle == 300);
    drain_on = 1'b1;
    wait (cycle == 1700);
    drain_on = 1'b0;

    // Read back every written word
    readback_on = 1'b1;
    wait (readback_address == 1024);
    repeat (4) @(posedge clk);

    if (checks < 512 + 50 || saturated < 100) begin
      errors++;
      $display("ERROR: only %0d reads were checked and %0d sums saturated", checks, saturated);
    end
    $display("tb_bank_rmw: %0d reads checked, %0d drain reads between windows, %0d sums saturated, %0d errors",
             checks, drain_reads, saturated, errors);
    if (errors != 0) begin
      $fatal(1, "tb_bank_rmw FAILED");
    end
    $display("tb_bank_rmw PASSED");
    $finish;
  end

endmodule
