// Power detector of the lane: P = re^2 + im^2, two bins packed into each output word
module lane_power
  import rcmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_valid,
  output logic [63:0]                 out_data
);

  // Squares
  logic                   square_valid;
  logic [POWER_WIDTH-1:0] square_re;
  logic [POWER_WIDTH-1:0] square_im;

  logic signed [POWER_WIDTH-1:0] product_re;
  logic signed [POWER_WIDTH-1:0] product_im;

  assign product_re = in_re * in_re;
  assign product_im = in_im * in_im;

  always_ff @(posedge clk) begin
    square_re <= product_re;
    square_im <= product_im;
  end

  // Sum
  logic                   power_valid;
  logic [POWER_WIDTH-1:0] power;

  always_ff @(posedge clk) begin
    power <= square_re + square_im;
  end

  // Pairs of positions 2k and 2k+1
  logic                   odd_position;
  logic [POWER_WIDTH-1:0] even_power;
  logic [POWER_WIDTH-1:0] even_word;
  logic [POWER_WIDTH-1:0] odd_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      odd_position <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
      power_valid <= square_valid;
      if (power_valid) begin
        odd_position <= ~odd_position;
      end
      out_valid <= power_valid && odd_position;
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid && !odd_position) begin
      even_power <= power;
    end
    if (power_valid && odd_position) begin
      odd_word <= power;
      even_word <= even_power;
    end
  end

  assign out_data = {{(32 - POWER_WIDTH){1'b0}}, odd_word, {(32 - POWER_WIDTH){1'b0}}, even_word};

endmodule
