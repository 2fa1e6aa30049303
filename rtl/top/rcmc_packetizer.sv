// Stack link sender in the pkt_clk domain. We move FIFO words into the output
// registers at the east pins and count the 130 words of each stack. When a core
// reset cuts a stack whose header we have offered, we finish it ourselves with
// zero gate words and a cut trailer, without reading the FIFO. The empty cut stack
// that announces every core reset comes from the drain like any other stack. The
// trailer of a stack whose header we read while the drain's request was up is
// acknowledged once accepted.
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

  // Next word: the FIFO's, or ours while a cut stack is completed. The clear
  // also reads high for two cycles after our own reset, when no header has been
  // offered, so it cuts nothing then.
  assign load = !stack_valid || stack_ready;
  assign trailer_next = word_index == LAST_WORD;
  assign header_next = word_index == '0;
  assign cut_now = cutting || (core_clear && !header_next);

  assign cut_word = trailer_next ? {TRAILER_MARKER, 7'd0, 1'b1, 3'd0, CLOSE_LIMIT, generation, looks,
                                    sequence_number, location}
                                 : 64'd0;

  assign have_word = cut_now || (!fifo_empty && !core_clear);
  assign fifo_read = load && !cut_now && !core_clear;
  assign next_word = cut_now ? {1'b0, cut_word} : fifo_data;

  always_ff @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      stack_valid <= 1'b0;
      word_index <= '0;
      cutting <= 1'b0;
      owned <= 1'b0;
      trailer_owned <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (core_clear) begin
        owned <= 1'b0;
        trailer_owned <= 1'b0;
      end

      if (core_clear && !header_next) begin
        cutting <= 1'b1;
      end

      if (load) begin
        stack_valid <= have_word;
        if (have_word) begin
          word_index <= trailer_next ? '0 : word_index + 8'd1;
          trailer_owned <= trailer_next && owned && !cut_now;
          if (trailer_next) begin
            cutting <= 1'b0;
          end
          if (header_next) begin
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
      location <= fifo_data[15:0];
      sequence_number <= fifo_data[31:16];
      looks <= fifo_data[39:32];
      generation <= fifo_data[41:40];
    end
  end

  assert property (@(posedge pkt_clk) disable iff (!pkt_rst_n)
                   fifo_read && !fifo_empty |-> fifo_data[64] == header_next)
    else $error("stack FIFO out of frame at word %0d", word_index);

endmodule
