// Phase ramp of the lane: multiplies each sample by exp(-j*2*pi*p/65536).
// The phase p(n) = n*delta mod 2^16 restarts at 0 with the first sample of every beam, and its
// top ten bits index the sine table through a quarter-wave lookup, which gives the table's
// values exactly. The complex product is rounded to FFT_WIDTH bits. Five stages, one sample a
// cycle.
module lane_ramp
  import rcmc_pkg::*;
  import rcmc_sine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic [31:0]                 in_data,
  input  logic [15:0]                 delta,
  output logic                        out_valid,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int SHIFT = 28 - FFT_WIDTH;
  localparam int STAGES = 5;

  // Valid pipe
  logic [STAGES-1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[STAGES-1];

  // Stage 1: phase
  logic [15:0]        phase;
  logic signed [15:0] sample_i1;
  logic signed [15:0] sample_q1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      phase <= in_first ? 16'd0 : phase + delta;
    end
    sample_i1 <= in_data[15:0];
    sample_q1 <= in_data[31:16];
  end

  // Stage 2: quarter-wave table
  logic [7:0]         table_index;
  logic [1:0]         quadrant2;
  logic [10:0]        cos_quarter;
  logic [10:0]        sin_quarter;
  logic signed [11:0] cos_table;
  logic signed [11:0] sin_table;
  logic signed [15:0] sample_i2;
  logic signed [15:0] sample_q2;

  // The first quadrant holds no negative value, so the sign bit is left out
  assign table_index = phase[13:6];
  assign cos_table = COS_TABLE[{2'b00, table_index}];
  assign sin_table = SIN_TABLE[{2'b00, table_index}];

  always_ff @(posedge clk) begin
    cos_quarter <= cos_table[10:0];
    sin_quarter <= sin_table[10:0];
    quadrant2 <= phase[15:14];
    sample_i2 <= sample_i1;
    sample_q2 <= sample_q1;
  end

  // Stage 3: unfold the quadrant
  logic signed [11:0] cos_positive;
  logic signed [11:0] sin_positive;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [15:0] sample_i3;
  logic signed [15:0] sample_q3;

  assign cos_positive = {1'b0, cos_quarter};
  assign sin_positive = {1'b0, sin_quarter};

  always_ff @(posedge clk) begin
    case (quadrant2)
      2'd0: begin
        cosine <= cos_positive;
        sine <= sin_positive;
      end
      2'd1: begin
        cosine <= -sin_positive;
        sine <= cos_positive;
      end
      2'd2: begin
        cosine <= -cos_positive;
        sine <= -sin_positive;
      end
      default: begin
        cosine <= sin_positive;
        sine <= -cos_positive;
      end
    endcase
    sample_i3 <= sample_i2;
    sample_q3 <= sample_q2;
  end

  // Stage 4: products
  logic signed [27:0] product_ic;
  logic signed [27:0] product_qs;
  logic signed [27:0] product_qc;
  logic signed [27:0] product_is;

  always_ff @(posedge clk) begin
    product_ic <= sample_i3 * cosine;
    product_qs <= sample_q3 * sine;
    product_qc <= sample_q3 * cosine;
    product_is <= sample_i3 * sine;
  end

  // Stage 5: sums, rounded
  localparam logic signed [28:0] ROUNDING = 29'sd1 <<< (SHIFT - 1);

  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  assign sum_re = product_ic + product_qs + ROUNDING;
  assign sum_im = product_qc - product_is + ROUNDING;

  always_ff @(posedge clk) begin
    out_re <= sum_re[SHIFT+FFT_WIDTH-1:SHIFT];
    out_im <= sum_im[SHIFT+FFT_WIDTH-1:SHIFT];
  end

endmodule
