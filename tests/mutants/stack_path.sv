// Stack FIFO and packetizer, connected as in rcmc, with the synchronized resets as inputs
module stack_path (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pkt_clk,
  input  logic        packet_rst_n,
  input  logic        scan_en,

  input  logic        fifo_write,
  input  logic [64:0] fifo_write_data,
  output logic [4:0]  fifo_freed,
  output logic        fifo_write_clear,

  input  logic        stack_request,
  output logic        stack_acknowledge,

  output logic        stack_valid,
  input  logic        stack_ready,
  output logic        stack_sop,
  output logic [63:0] stack_data
);

  clock_toggles u_packet_clock (
    .clock (pkt_clk)
  );

  logic        fifo_read;
  logic [64:0] fifo_read_data;
  logic        fifo_empty;
  logic        fifo_read_clear;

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
