// Read-modify-write pipe of one bank. A lane word is registered at t+1, its bank
// word is read at t+2 and registered at t+3, and the two saturated sums are
// registered at t+4 and written at t+5. Windows of one bank read on even and write
// on odd cycles and never meet on a word, so there is no forwarding path. The
// drain reads in the cycles that windows leave free.
module rcmc_bank_rmw
  import rcmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic        word_first,
  input  logic [9:0]  word_address,
  input  logic [1:0][POWER_WIDTH-1:0] word_powers,

  input  logic        drain_read,
  input  logic [9:0]  drain_address,
  output logic        busy_next,
  output logic [63:0] read_data,

  output logic        write_valid,
  output logic [9:0]  write_address
);

  logic        fetch_valid;
  logic        access_valid;
  logic        add_valid;
  logic        store_valid;
  logic        drain_access;

  logic        fetch_first;
  logic [9:0]  fetch_address;
  logic [1:0][POWER_WIDTH-1:0] fetch_powers;
  logic        access_first;
  logic [9:0]  access_address;
  logic [1:0][POWER_WIDTH-1:0] access_powers;
  logic [63:0] read_word;
  logic [9:0]  store_address;
  logic [63:0] store_sum;

  logic [63:0] sum;
  logic        ram_read;
  logic [9:0]  ram_address;
  logic [63:0] ram_data;
  logic        pipe_enable;
  logic        pipe_clk;
  logic        busy;

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      access_valid <= 1'b0;
      add_valid <= 1'b0;
      store_valid <= 1'b0;
      drain_access <= 1'b0;
    end else begin
      fetch_valid <= word_valid;
      access_valid <= fetch_valid;
      add_valid <= access_valid;
      store_valid <= add_valid;
      drain_access <= drain_read;
    end
  end

  // Data stages, clocked only while the pipe has work
  assign pipe_enable = word_valid | fetch_valid | access_valid | add_valid | drain_access;

  rcmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Lane words come at most every second cycle, so the access stage holds its
  // word for the add cycle too and the pipe needs no separate add registers.
  always_ff @(posedge pipe_clk) begin
    fetch_first <= word_first;
    fetch_address <= word_address;
    fetch_powers <= word_powers;

    if (fetch_valid) begin
      access_first <= fetch_first;
      access_address <= fetch_address;
      access_powers <= fetch_powers;
    end

    read_word <= ram_data;

    store_address <= access_address;
    store_sum <= sum;
  end

  // Saturating sums, or the powers alone on a first look. A power has only
  // POWER_WIDTH bits, so the accumulator's upper bits only take the carry of
  // the lower ones. We increment them beside the lower add and select, which
  // keeps the incrementer off the carry path.
  localparam int UPPER_WIDTH = 32 - POWER_WIDTH;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [POWER_WIDTH:0]   lower;
    logic [UPPER_WIDTH-1:0] upper;
    logic [UPPER_WIDTH-1:0] upper_next;
    logic                   full;

    assign lower = {1'b0, read_word[32*h +: POWER_WIDTH]} + {1'b0, access_powers[h]};
    assign upper = read_word[32*h + POWER_WIDTH +: UPPER_WIDTH];
    assign upper_next = upper + UPPER_WIDTH'(1);
    assign full = &upper;

    always_comb begin
      if (access_first) begin
        sum[32*h +: 32] = 32'(access_powers[h]);
      end else if (!lower[POWER_WIDTH]) begin
        sum[32*h +: 32] = {upper, lower[POWER_WIDTH-1:0]};
      end else if (full) begin
        sum[32*h +: 32] = 32'hFFFF_FFFF;
      end else begin
        sum[32*h +: 32] = {upper_next, lower[POWER_WIDTH-1:0]};
      end
    end
  end

  // Bank port
  assign ram_read = fetch_valid | drain_read;
  assign ram_address = store_valid ? store_address
                     : fetch_valid ? fetch_address
                     : drain_address;

  rcmc_sram_1p1024x64 u_bank (
    .clk          (clk),
    .read_enable  (ram_read),
    .write_enable (store_valid),
    .address      (ram_address),
    .write_data   (store_sum),
    .read_data    (ram_data)
  );

  // The bank port is taken in the next cycle by a window's read or write
  assign busy_next = word_valid | add_valid;
  assign read_data = read_word;
  assign write_valid = store_valid;
  assign write_address = store_address;

  // Scheduling guarantees
  assign busy = fetch_valid | store_valid;

  logic fetch_hits_flight;
  logic drain_hits_flight;

  assign fetch_hits_flight = ((access_valid || add_valid) && access_address == fetch_address)
                          || (store_valid && store_address == fetch_address);
  assign drain_hits_flight = ((access_valid || add_valid) && access_address == drain_address)
                          || (store_valid && store_address == drain_address);

  assert property (@(posedge clk) disable iff (!rst_n) !(fetch_valid && access_valid))
    else $error("lane words in consecutive cycles");
  assert property (@(posedge clk) disable iff (!rst_n) !(fetch_valid && store_valid))
    else $error("bank read and write in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(drain_read && busy))
    else $error("drain read in a cycle used by a window");
  assert property (@(posedge clk) disable iff (!rst_n) !(fetch_valid && fetch_hits_flight))
    else $error("window read meets a write in flight to address %0d", fetch_address);
  assert property (@(posedge clk) disable iff (!rst_n) !(drain_read && drain_hits_flight))
    else $error("drain read meets a write in flight to address %0d", drain_address);

endmodule
