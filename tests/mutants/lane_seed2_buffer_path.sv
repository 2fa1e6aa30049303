// The lane's beam buffer under rcmc_lane's input rules, for the survivors of the lane's second
// draw. The aid output carries the form in which the mutated registers must match.
module lane_seed2_buffer_path (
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

  output logic [2:0]  aid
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

`ifdef MUTANT
  localparam bit MUTATED = 1'b1;
`else
  localparam bit MUTATED = 1'b0;
`endif

  // Whether the last clock edge came in a reset
  logic reset_edge;

  always_ff @(posedge clk) begin
    reset_edge <= !rst_n;
  end

  // Mutant 0 counts a beam once its sample 95 is written, so while samples 96 to 127 are written
  // it holds one beam more. The oldest half is compared while the original holds a beam. Where the
  // original holds none, the mutant's oldest half is already the half being written.
`ifdef AID_LAST_SAMPLE
  logic       late;
  logic [1:0] waiting;
  logic       written_half;

  assign late = u_buffer.write_index >= 7'd96;
  assign waiting = u_buffer.beams_waiting - 2'(MUTATED && late);
  assign written_half = late && waiting == 2'd0
                     && (!MUTATED || u_buffer.oldest_half == u_buffer.write_address[7]);
  assign aid = {waiting, (waiting != 2'd0 && u_buffer.oldest_half) || written_half};
`elsif AID_PENDING
  // Mutant 14 keeps release_pending through a reset until the first edge in it
  assign aid = {2'd0, (rst_n || reset_edge) && u_buffer.release_pending};
`else
  assign aid = '0;
`endif

`ifdef CONTRACT
  lane_buffer_credit u_credit (
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .write_index  (u_buffer.write_index),
    .half_busy    (u_buffer.half_busy)
  );

  lane_buffer_invariants u_invariants (
    .write_index   (u_buffer.write_index),
    .write_half    (u_buffer.write_address[7]),
    .read_active   (u_buffer.read_active),
    .read_count    (u_buffer.read_count),
    .read_half     (u_buffer.read_half),
    .beams_waiting (u_buffer.beams_waiting),
    .oldest_half   (u_buffer.oldest_half),
    .half_busy     (u_buffer.half_busy)
  );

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
