// 128-cycle delay line on the two-port SRAM, for the first butterfly
module lane_fft_sram_delay
  import rcmc_pkg::*;
(
  input  logic clk,
  input  logic data_clk,
  input  logic rst_n,
  input  logic enable,
  input  logic signed [FFT_WIDTH-1:0] delay_in_re,
  input  logic signed [FFT_WIDTH-1:0] delay_in_im,
  output logic signed [FFT_WIDTH-1:0] delay_re,
  output logic signed [FFT_WIDTH-1:0] delay_im
);

  // Word pointer
  logic [6:0] pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 7'd0;
    end else if (enable) begin
      pointer <= pointer + 7'd1;
    end
  end

  // Write register
  logic [2*FFT_WIDTH-1:0] write_word;

  always_ff @(posedge data_clk) begin
    write_word <= {delay_in_re, delay_in_im};
  end

  // Memory
  // The write register, the read access and the read register take three of the 128 cycles,
  // so a word is read 125 cycles after its write, three words ahead of the write pointer.
  logic [6:0] read_pointer;
  logic [31:0] read_data;

  assign read_pointer = pointer + 7'd3;

  rcmc_sram_2p256x32 u_sram (
    .clk           (clk),
    .write_enable  (enable),
    .write_address ({1'b0, pointer}),
    .write_data    (32'(write_word)),
    .read_enable   (enable),
    .read_address  ({1'b0, read_pointer}),
    .read_data     (read_data)
  );

  // Read register
  logic [2*FFT_WIDTH-1:0] read_word;

  always_ff @(posedge data_clk) begin
    read_word <= read_data[2*FFT_WIDTH-1:0];
  end

  assign delay_re = read_word[2*FFT_WIDTH-1:FFT_WIDTH];
  assign delay_im = read_word[FFT_WIDTH-1:0];

  // Two-port hazard
  collision_free : assert property (@(posedge clk) disable iff (!rst_n)
    enable |-> (read_pointer != pointer));

endmodule
