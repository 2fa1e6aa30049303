// Assumptions and invariants of the proofs, read as formal Verilog because the RTL reader drops them

// What the scheduler and the lanes keep at the stacker's ports, and the stacker's own
// interface assertions
module stacker_rules (
  input       rst_n,
  input       phase,
  input       grant_valid,
  input [3:0] lane_out_valid,
  input [3:0] queue_empty,
  input [3:0] queue_overflow,
  input [7:0] order_broken,
  input [7:0] order_overflow
);

  always @* begin
    // Grants on even cycles; a lane's words 283 cycles after its grant, so on odd ones
    assume (!(grant_valid && phase));
    assume (!(|lane_out_valid) || phase);
    assume (rst_n || !(grant_valid || |lane_out_valid));

    // No word without a grant, words of a bank in grant order, no grant beyond a queue's depth
    assume (!(lane_out_valid & queue_empty));
    assume (!order_broken);
    assume (!queue_overflow);
    assume (!order_overflow);
  end

endmodule

// A clock that changes at every step of the proof, so that each step is half a period and the
// other inputs, resets among them, may change between any two edges
module clock_toggles (
  input clock
);

  reg last = 1'b0;

  always @($global_clock) begin
    last <= clock;
    assume (clock != last);
  end

endmodule

// Invariants of the unchanged stacker that the proofs carry as assertions: a lane's head
// registers hold its oldest grant, and every bank counts exactly the grants that the lanes still
// hold for it, since a grant enters both queues at once and a window's end leaves both at once.
// A window ends on an even cycle, after its last word on an odd one.
module stacker_invariants (
  input        phase,
  input [11:0] lane_heads,
  input [11:0] lane_tails,
  input [95:0] lane_slots,
  input [31:0] head_bank,
  input [11:0] head_base,
  input [23:0] bank_heads,
  input [23:0] bank_tails,
  input [3:0]  lane_ended,
  input [7:0]  window_ended
);

  integer l;
  integer k;
  integer b;
  reg [2:0]  count;
  reg [1:0]  offset;
  reg [5:0]  slot;
  reg [15:0] held;
  reg [95:0] slots;
  reg [5:0]  head_slot;
  reg [4:0]  bank_held;
  reg [2:0]  bank_count;
  reg [7:0]  ending;

  always @* begin
    ending = 8'd0;
    held = 16'd0;
    slots = lane_slots;
    for (l = 0; l < 4; l = l + 1) begin
      count = lane_tails[3*l +: 3] - lane_heads[3*l +: 3];
      head_slot = 6'd0;
      for (k = 0; k < 4; k = k + 1) begin
        offset = k - lane_heads[3*l +: 2];
        held[4*l + k] = {1'b0, offset} < count;
        if (lane_heads[3*l +: 2] == k) head_slot = slots[24*l + 6*k +: 6];
      end
      assert (count <= 3'd4);
      if (count != 3'd0) begin
        assert (head_bank[8*l +: 8] == 8'd1 << head_slot[2:0]);
        assert (head_base[3*l +: 3] == head_slot[5:3]);
      end
      if (lane_ended[l]) begin
        assert (count != 3'd0);
        ending = ending | head_bank[8*l +: 8];
      end
    end

    for (b = 0; b < 8; b = b + 1) begin
      bank_held = 5'd0;
      for (k = 0; k < 16; k = k + 1) begin
        slot = slots[6*k +: 6];
        if (held[k] && slot[2:0] == b) bank_held = bank_held + 5'd1;
      end
      bank_count = bank_tails[3*b +: 3] - bank_heads[3*b +: 3];
      assert (bank_count <= 3'd4);
      assert ({2'd0, bank_count} == bank_held);
    end

    assert (window_ended == ending);
    for (l = 0; l < 4; l = l + 1) begin
      for (k = l + 1; k < 4; k = k + 1) begin
        assert (!(lane_ended[l] && lane_ended[k] && head_bank[8*l +: 8] == head_bank[8*k +: 8]));
      end
    end
    assert (!(|lane_ended && phase));
  end

endmodule

// A frame is 256 valid samples in a row, the FFT's own assertion
module fft_rules (
  input       rst_n,
  input       in_valid,
  input       input_valid,
  input [7:0] input_position
);

  always @* begin
    assume (!(rst_n && input_valid && input_position != 8'd255) || in_valid);
  end

endmodule


// The core reset as the interface asks for it, seen after its synchronizer: low over at least 4
// rising edges of pkt_clk. The scheduler has no closed slot to drain in the first clk edges after
// a reset, so no drain request comes before the sixth.
module seed2_reset_rules (
  input clk,
  input pkt_clk,
  input core_rst_n,
  input drain_valid
);

  reg       last_clk = 1'b0;
  reg       last_pkt_clk = 1'b0;
  reg       last_core_rst_n = 1'b1;
  reg [2:0] pkt_edges = 3'd0;
  reg [2:0] clk_edges = 3'd7;

  always @($global_clock) begin
    last_clk <= clk;
    last_pkt_clk <= pkt_clk;
    last_core_rst_n <= core_rst_n;

    // pkt_clk edges within a reset, clk edges since its end
    if (!core_rst_n) begin
      if (last_core_rst_n) begin
        pkt_edges <= 3'd0;
      end else if (pkt_clk && !last_pkt_clk && pkt_edges != 3'd7) begin
        pkt_edges <= pkt_edges + 3'd1;
      end
      clk_edges <= 3'd0;
    end else if (clk && !last_clk && clk_edges != 3'd7) begin
      clk_edges <= clk_edges + 3'd1;
    end
  end

  always @* begin
    if (core_rst_n && !last_core_rst_n) assume (pkt_edges >= 3'd4);
    if (clk_edges < 3'd6) assume (!drain_valid);
  end

endmodule

// A lane queue of the stacker holds at most its four entries, which the contract's rule against
// overflow keeps and the proofs of the second draw's mutant 103 assert
module queue_depth (
  input [2:0] head,
  input [2:0] tail
);

  wire [2:0] count = tail - head;

  always @* begin
    assert (count <= 3'd4);
  end

endmodule

// A packetizer reset, seen after its synchronizer, holds packet_rst_n low over at least one rising
// edge of pkt_clk, as the interface's minimum length does. open is high from its fall until the
// first such edge has been taken.
module packet_reset_rules (
  input  pkt_clk,
  input  packet_rst_n,
  output open
);

  reg last_pkt_clk = 1'b1;
  reg last_rst_n = 1'b1;
  reg cleared = 1'b1;

  always @($global_clock) begin
    last_pkt_clk <= pkt_clk;
    last_rst_n <= packet_rst_n;
    if (packet_rst_n) begin
      cleared <= 1'b0;
    end else if (pkt_clk && !last_pkt_clk && !last_rst_n) begin
      cleared <= 1'b1;
    end
  end

  assign open = !packet_rst_n && !cleared;

  always @* begin
    if (!last_rst_n && packet_rst_n) assume (cleared);
  end

endmodule
