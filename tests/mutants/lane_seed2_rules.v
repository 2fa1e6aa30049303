// Rules of the proofs of the lane's second draw, read as formal Verilog because the RTL reader
// drops assumptions

// The top writes a beam only into a free half of the buffer (interface, lane partition)
module lane_buffer_credit (
  input       rst_n,
  input       sample_valid,
  input [6:0] write_index,
  input [1:0] half_busy
);

  always @* begin
    assume (!(rst_n && sample_valid && write_index == 7'd0) || half_busy != 2'b11);
  end

endmodule

// Invariants of the unchanged buffer that the proofs carry as assertions. A half is held by a beam
// being written, by a beam that waits or by a read until its last sample, and never by two of them.
// Beams wait in the order of their halves from the oldest.
module lane_buffer_invariants (
  input [6:0] write_index,
  input       write_half,
  input       read_active,
  input [7:0] read_count,
  input       read_half,
  input [1:0] beams_waiting,
  input       oldest_half,
  input [1:0] half_busy
);

  wire writing = write_index != 7'd0;
  wire reading = read_active && !read_count[7];

  always @* begin
    assert (beams_waiting <= 2'd2);
    assert (beams_waiting != 2'd2 || half_busy == 2'b11);
    assert (beams_waiting == 2'd0 || half_busy[oldest_half]);
    if (writing) begin
      assert (half_busy[write_half]);
      assert (beams_waiting <= 2'd1);
      assert (beams_waiting == 2'd0 || oldest_half != write_half);
    end
    if (reading) begin
      assert (half_busy[read_half]);
      assert (beams_waiting <= 2'd1);
      assert (beams_waiting == 2'd0 || oldest_half != read_half);
      assert (!writing || write_half != read_half);
    end
  end

endmodule
