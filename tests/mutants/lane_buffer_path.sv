// The lane's beam buffer, with the rules that rcmc_lane keeps at its inputs. Under CONTRACT the
// rules are assumed, which the proofs do for the unchanged copy only. The aid output carries the
// form in which a mutated register must match, which the miter compares like any register.
module lane_buffer_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        start_valid,
  input  logic        drop_valid,
  output logic        buffer_release,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_data,

  output logic        aid
);

  lane_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .start_valid    (start_valid),
    .drop_valid     (drop_valid),
    .buffer_release (buffer_release),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_data       (out_data)
  );

  clock_toggles u_core_clock (
    .clock (clk)
  );

  // Oldest half, compared only while a written beam waits
`ifdef AID_OLDEST
  assign aid = (u_buffer.beams_waiting != 2'd0) && u_buffer.oldest_half;
`else
  assign aid = 1'b0;
`endif

`ifdef CONTRACT
  lane_buffer_rules u_rules (
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .start_valid    (start_valid),
    .drop_valid     (drop_valid),
    .beams_waiting  (u_buffer.beams_waiting)
  );
`endif

`ifdef RESET_EDGES
  reset_length u_reset_length (
    .clock   (clk),
    .rst_n   (rst_n),
    .minimum (3'(`RESET_EDGES))
  );
`endif

endmodule
