// One bank pipe. Under MUTANT the lane word is replaced by another input whenever it is not
// valid, so the miter shows whether the pipe ever uses a word that is not valid.
module pipe_path
  import rcmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        word_valid,
  input  logic                        word_first,
  input  logic [9:0]                  word_address,
  input  logic [1:0][POWER_WIDTH-1:0] word_powers,
  input  logic [58:0]                 stale_word,
  input  logic                        drain_read,
  input  logic [9:0]                  drain_address,
  output logic                        busy_next,
  output logic [63:0]                 read_data,
  output logic                        write_valid,
  output logic [9:0]                  write_address,

  output logic [58:0]                 aid
);

  logic [58:0] word;

`ifdef MUTANT
  assign word = word_valid ? {word_first, word_address, word_powers} : stale_word;
`else
  assign word = {word_first, word_address, word_powers};
`endif

  rcmc_bank_rmw u_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_first    (word[58]),
    .word_address  (word[57:48]),
    .word_powers   (word[47:0]),
    .drain_read    (drain_read),
    .drain_address (drain_address),
    .busy_next     (busy_next),
    .read_data     (read_data),
    .write_valid   (write_valid),
    .write_address (write_address)
  );

  clock_toggles u_core_clock (
    .clock (clk)
  );

  // The fetch registers take a word in every cycle that the pipe's clock runs, so they are
  // compared only while they hold a valid one
`ifdef PORTS_ONLY
  assign aid = '0;
`else
  assign aid = u_pipe.fetch_valid ? {u_pipe.fetch_first, u_pipe.fetch_address, u_pipe.fetch_powers} : 59'd0;
`endif

endmodule
