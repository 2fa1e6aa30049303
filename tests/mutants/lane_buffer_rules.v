// Rules of the lane's beam buffer proofs, read as formal Verilog because the RTL reader drops
// assumptions

// What rcmc_lane keeps at its buffer's inputs. They come from flip-flops that rst_n clears, and
// a start or drop names a beam whose last sample was written in an earlier cycle (interface,
// lane partition).
module lane_buffer_rules (
  input       rst_n,
  input       sample_valid,
  input       start_valid,
  input       drop_valid,
  input [1:0] beams_waiting
);

  always @* begin
    assume (rst_n || !(sample_valid || start_valid || drop_valid));
    assume (!(start_valid && drop_valid));
    assume (!(start_valid || drop_valid) || beams_waiting != 2'd0);
  end

endmodule

// A reset holds rst_n low over at least minimum rising clock edges, and the first step is in a
// reset. An edge counts when rst_n was low in the step before it, since a flip-flop takes the
// values of that step. The first step is never an edge for the design's flip-flops, so it is
// not counted either.
module reset_length (
  input       clock,
  input       rst_n,
  input [2:0] minimum
);

  reg       last_clock = 1'b1;
  reg       last_rst_n = 1'b0;
  reg [2:0] edges = 3'd0;

  always @($global_clock) begin
    last_clock <= clock;
    last_rst_n <= rst_n;
    if (rst_n) begin
      edges <= 3'd0;
    end else if (clock && !last_clock && !last_rst_n && edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  always @* begin
    if (!last_rst_n && rst_n) assume (edges >= minimum);
  end

endmodule
