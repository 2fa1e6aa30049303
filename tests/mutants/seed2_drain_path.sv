// Drain, stack FIFO and packetizer, connected as in rcmc, with the synchronized resets as inputs
module seed2_drain_path (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pkt_clk,
  input  logic        packet_rst_n,
  input  logic        scan_en,

  input  logic        drain_valid,
  output logic        drain_ready,
  output logic        drain_taken,
  input  logic [5:0]  drain_slot,
  input  logic [15:0] drain_location,
  input  logic [7:0]  drain_looks,
  input  logic [1:0]  drain_generation,
  input  logic [2:0]  drain_reason,
  output logic        drain_done_valid,
  output logic [5:0]  drain_done_slot,

  output logic [2:0]  read_bank,
  output logic        read_valid,
  output logic [9:0]  read_address,
  input  logic        read_ready,
  input  logic [63:0] read_data,

  output logic        stack_valid,
  input  logic        stack_ready,
  output logic        stack_sop,
  output logic [63:0] stack_data
);

  clock_toggles u_packet_clock (
    .clock (pkt_clk)
  );

  // The rules stand in both copies, since their registers are compared too
  seed2_reset_rules u_rules (
    .clk         (clk),
    .pkt_clk     (pkt_clk),
    .core_rst_n  (core_rst_n),
    .drain_valid (drain_valid)
  );

  logic        fifo_write;
  logic [64:0] fifo_write_data;
  logic [4:0]  fifo_freed;
  logic        fifo_write_clear;
  logic        fifo_read;
  logic [64:0] fifo_read_data;
  logic        fifo_empty;
  logic        fifo_read_clear;
  logic        stack_request;
  logic        stack_acknowledge;

  // The scheduler reads drain_ready only with its own drain_valid, so the proof compares the two
  // together (drain_ready itself is left uncompared)
  assign drain_taken = drain_valid && drain_ready;

  rcmc_drain u_drain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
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
    .packet_rst_n     (packet_rst_n),
    .request          (stack_request),
    .acknowledge      (stack_acknowledge)
  );

  rcmc_async_fifo u_fifo (
    .write_clk    (clk),
    .write_rst_n  (core_rst_n),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .write_freed  (fifo_freed),
    .write_clear  (fifo_write_clear),
    .read_clk     (pkt_clk),
    .read_rst_n   (packet_rst_n),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .read_empty   (fifo_empty),
    .read_clear   (fifo_read_clear)
  );

  rcmc_packetizer u_packetizer (
    .pkt_clk     (pkt_clk),
    .pkt_rst_n   (packet_rst_n),
    .scan_en     (scan_en),
    .fifo_read   (fifo_read),
    .fifo_data   (fifo_read_data),
    .fifo_empty  (fifo_empty),
    .core_clear  (fifo_read_clear),
    .request     (stack_request),
    .acknowledge (stack_acknowledge),
    .stack_valid (stack_valid),
    .stack_ready (stack_ready),
    .stack_sop   (stack_sop),
    .stack_data  (stack_data)
  );

endmodule
