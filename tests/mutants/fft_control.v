// Properties of the FFT's clock enable and clk registers, read as formal Verilog around the
// side harness that fft_control.py writes from the netlist

// Every clk register holds its reset value while the data clocks are stopped
module fft_control_idle #(
  parameter WIDTH = 1,
  parameter DATA_WIDTH = 1,
  parameter [WIDTH-1:0] RESET = 0
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  in_valid,
  input [DATA_WIDTH-1:0] in_re,
  input [DATA_WIDTH-1:0] in_im
);

  wire             enable;
  wire [WIDTH-1:0] registers;

  fft_control_side u_side (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .enable    (enable),
    .registers (registers)
  );

  always @* begin
    if (!enable) idle_reset : assert (registers == RESET);
  end

endmodule

// Invariants that make the idle property inductive. The input, each butterfly and each twiddle
// are one stage of a chain, and a stage's lag is the number of cycles by which its position
// trails the input position within a frame. A stage's output is valid (for a twiddle: its
// position is not 0) only while its frame is within reach of the input position, and once the
// input stops the drain count must outlast the rest of that frame.
module fft_control_lemmas #(
  parameter STAGES = 11
) (
  input [8:0]          drain_count,
  input [8:0]          drain_cycles,
  input                input_valid,
  input [7:0]          input_position,
  input [STAGES-1:0]   has_valid,
  input [STAGES-1:0]   valid,
  input [8*STAGES-1:0] positions,
  input [9*STAGES-1:0] lags
);

  integer s;
  reg         stage_valid;
  reg  [9:0]  position;
  reg  [9:0]  lag;

  always @* begin
    assert (drain_count <= drain_cycles);
    assert (input_valid == (drain_count == drain_cycles));
    assert (input_valid || input_position == 8'd0);

    for (s = 0; s < STAGES; s = s + 1) begin
      position = {2'd0, positions[8*s +: 8]};
      lag = {1'd0, lags[9*s +: 9]};
      stage_valid = has_valid[s] ? valid[s] : position != 10'd0;
      assert (stage_valid || position == 10'd0);

      // Same frame as the input
      if (input_valid && {2'd0, input_position} >= lag) begin
        assert (position + lag == {2'd0, input_position});
        assert (stage_valid || !has_valid[s]);
      end

      // The frame before the input's
      if (input_valid && {2'd0, input_position} < lag && stage_valid)
        assert (position + lag >= {2'd0, input_position} + 10'd256);

      // Drain
      if (!input_valid && stage_valid)
        assert ({1'd0, drain_count} + position + lag >= {1'd0, drain_cycles} + 10'd255);
    end
  end

endmodule

// The unchanged FFT and a mutant on the same inputs: the mutant's data clocks run whenever the
// unchanged ones do, and their clk registers agree
module fft_control_pair #(
  parameter WIDTH = 1,
  parameter DATA_WIDTH = 1
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  in_valid,
  input [DATA_WIDTH-1:0] in_re,
  input [DATA_WIDTH-1:0] in_im
);

  wire             gold_enable;
  wire             gate_enable;
  wire [WIDTH-1:0] gold_registers;
  wire [WIDTH-1:0] gate_registers;

  gold u_gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .enable    (gold_enable),
    .registers (gold_registers)
  );

  gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .enable    (gate_enable),
    .registers (gate_registers)
  );

  always @* begin
    enable_covered : assert (!gold_enable || gate_enable);
    registers_equal : assert (gold_registers == gate_registers);
  end

endmodule

// Inputs of a control run: a reset, one frame, then idle. A control fails about 520 cycles
// after reset, too deep for a search over free inputs in half-period steps, so its inputs are
// fixed and the run is a simulation of the property.
module fft_control_scenario (
  input rst_n,
  input in_valid
);

  reg [11:0] step = 12'd0;

  always @($global_clock) begin
    if (step != 12'hfff) step <= step + 12'd1;
  end

  always @* begin
    assume (rst_n == (step != 12'd0));
    assume (in_valid == (step >= 12'd1 && step <= 12'd512));
  end

endmodule
