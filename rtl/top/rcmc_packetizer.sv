// Stack link sender in the pkt_clk domain. We move FIFO words into the output
// registers at the east pins and count the 130 words of each stack. When a core
// reset cuts a stack that we have started, we finish it ourselves with zero gate
// words and a cut trailer, without reading the FIFO; a core reset between stacks
// gets an empty cut stack, so every core reset reaches the receiver as a cut
// trailer. The trailer of a stack whose header we read while the drain's request
// was up is acknowledged once accepted.
module rcmc_packetizer
  import rcmc_pkg::*;
(
  input  logic        pkt_clk,
  input  logic        pkt_rst_n,
  input  logic        scan_en,

  output logic        fifo_read,
  input  logic [64:0] fifo_data,
  input  logic        fifo_empty,
  input  logic        core_clear,

  input  logic        request,
  output logic        acknowledge,

  output logic        stack_valid,
  input  logic        stack_ready,
  output logic        stack_sop,
  output logic [63:0] stack_data
);

  localparam logic [7:0] LAST_WORD = 8'(STACK_WORDS - 1);

  logic [7:0]  word_index;
  logic        cutting;
  logic        owned;
  logic        trailer_owned;
  logic        announced;
  logic [1:0]  settle;
  logic        core_reset_seen;

  logic [15:0] location;
  logic [15:0] sequence_number;
  logic [7:0]  looks;
  logic [1:0]  generation;

  logic        request_sync;
  logic        load;
  logic        cut_now;
  logic        have_word;
  logic        trailer_next;
  logic        header_next;
  logic [63:0] cut_word;
  logic [64:0] next_word;
  logic        stack_enable;
  logic        stack_clk;

  rcmc_sync u_request_sync (
    .clk   (pkt_clk),
    .rst_n (pkt_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Next word: the FIFO's, or ours while a cut stack is completed
  assign load = !stack_valid || stack_ready;
  // The clear reads high for two cycles after our own reset whatever the core
  // does, so a core reset is only believed once the synchronizer has settled.
  assign core_reset_seen = core_clear && settle == 2'd3 && !announced;
  assign cut_now = cutting || core_reset_seen;
  assign trailer_next = word_index == LAST_WORD;
  assign header_next = word_index == '0;

  always_comb begin
    cut_word = 64'd0;
    if (trailer_next) begin
      cut_word = {TRAILER_MARKER, 7'd0, 1'b1, 3'd0, CLOSE_LIMIT, generation, looks,
                  sequence_number, location};
    end else if (header_next) begin
      cut_word = {HEADER_MARKER, 56'd0};
    end
  end

  assign have_word = cut_now || (!fifo_empty && !core_clear);
  assign fifo_read = load && !cut_now && !core_clear;
  assign next_word = cut_now ? {header_next, cut_word} : fifo_data;

  always_ff @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      stack_valid <= 1'b0;
      word_index <= '0;
      cutting <= 1'b0;
      owned <= 1'b0;
      trailer_owned <= 1'b0;
      acknowledge <= 1'b0;
      announced <= 1'b0;
      settle <= '0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end

      // One cut trailer for each core reset
      if (!core_clear) begin
        announced <= 1'b0;
      end else if (core_reset_seen && (word_index != '0 || load)) begin
        announced <= 1'b1;
      end

      if (core_clear) begin
        owned <= 1'b0;
        trailer_owned <= 1'b0;
      end

      if (core_reset_seen && word_index != '0) begin
        cutting <= 1'b1;
      end

      if (load) begin
        stack_valid <= have_word;
        if (have_word) begin
          word_index <= trailer_next ? '0 : word_index + 8'd1;
          trailer_owned <= trailer_next && owned && !cut_now;
          if (trailer_next) begin
            cutting <= 1'b0;
          end else if (header_next && cut_now) begin
            cutting <= 1'b1;
          end
          if (header_next && !cut_now) begin
            owned <= request_sync && !core_clear;
          end
        end else begin
          trailer_owned <= 1'b0;
        end
      end

      // Acknowledge is only ever high while the request is seen high
      acknowledge <= request_sync && (acknowledge || (stack_valid && stack_ready && trailer_owned));
    end
  end

  // Output word and the header fields, clocked only when a word is loaded
  assign stack_enable = load && have_word;

  rcmc_clock_gate u_clock_gate (
    .clk         (pkt_clk),
    .enable      (stack_enable),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  always_ff @(posedge stack_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      stack_sop <= 1'b0;
      stack_data <= '0;
    end else begin
      stack_sop <= next_word[64];
      stack_data <= next_word[63:0];
    end
  end

  always_ff @(posedge stack_clk) begin
    if (header_next) begin
      location <= cut_now ? 16'd0 : fifo_data[15:0];
      sequence_number <= cut_now ? 16'd0 : fifo_data[31:16];
      looks <= cut_now ? 8'd0 : fifo_data[39:32];
      generation <= cut_now ? 2'd0 : fifo_data[41:40];
    end
  end

  assert property (@(posedge pkt_clk) disable iff (!pkt_rst_n)
                   fifo_read && !fifo_empty |-> fifo_data[64] == header_next)
    else $error("stack FIFO out of frame at word %0d", word_index);

endmodule
