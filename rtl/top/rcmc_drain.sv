// Drain of one closed slot into the stack FIFO. We write a header, then read the
// slot's 128 bank words twice (low halves, then high halves) and pair gates 2m and
// 2m+1 into gate word m, then write the trailer. Each FIFO entry is reserved
// before its first read is issued, and the packetizer's acknowledge of the trailer
// frees the slot. A packetizer reset starts the stack again from its header.
// After a core reset we first send an empty cut stack, which announces the reset
// to the receiver, and take no slot until its trailer is acknowledged.
module rcmc_drain
  import rcmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        drain_valid,
  output logic        drain_ready,
  input  logic [5:0]  drain_slot,
  input  logic [15:0] drain_location,
  input  logic [7:0]  drain_looks,
  input  logic [1:0]  drain_generation,
  input  logic [2:0]  drain_reason,
  output logic        drain_done_valid,
  output logic [5:0]  drain_done_slot,

  output logic [2:0]  read_bank,
  output logic        read_valid,
  output logic [9:0]  read_address,
  input  logic        read_ready,
  input  logic [63:0] read_data,

  output logic        fifo_write,
  output logic [64:0] fifo_data,
  input  logic [4:0]  fifo_freed,
  input  logic        fifo_clear,
  input  logic        packet_rst_n,

  output logic        request,
  input  logic        acknowledge
);

  localparam int FIFO_DEPTH = 16;

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_HEADER,
    DRAIN_GATES,
    DRAIN_TRAILER,
    DRAIN_WAIT
  } drain_state_t;

  drain_state_t state;
  logic         announce;
  logic [15:0]  sequence_number;
  logic [4:0]   credits;
  logic [8:0]   read_index;
  logic         return_valid;
  logic         return_odd;
  logic         return_high;
  logic         return_last;
  logic         capture_valid;
  logic         capture_odd;
  logic         capture_high;
  logic         capture_last;

  logic [5:0]   slot;
  logic [15:0]  location;
  logic [7:0]   looks;
  logic [1:0]   generation;
  logic [2:0]   reason;
  logic [31:0]  low_gate;

  logic         acknowledge_sync;
  logic         packet_running;
  logic [1:0]   packet_running_late;
  logic         core_running;
  logic         accept;
  logic         read_accepted;
  logic         read_held;
  logic [8:0]   next_index;
  logic         next_read_valid;
  logic         reserve_read;
  logic         write_header;
  logic         write_trailer;
  logic         write_gates;
  logic         write_zeros;
  logic         start_announce;
  logic         reserve;
  logic [31:0]  gate;
  logic [63:0]  header_word;
  logic [63:0]  trailer_word;
  logic         drain_enable;
  logic         drain_clk;

  rcmc_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Announcement owed
  // The packetizer's reset is followed by flip-flops that our reset leaves
  // running, and the announcement is owed if the packetizer was out of reset as
  // the core reset ended. A packetizer held in reset with the core has seen no
  // core reset to announce. The late stages take that sample about two clk periods
  // before rst_n rises, so a packetizer reset that starts as rst_n rises still
  // finds the announcement owed and makes us send it again. The reset itself
  // reaches only reset pins, through core_running.
  rcmc_sync u_packet_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (packet_rst_n),
    .q     (packet_running)
  );

  always_ff @(posedge clk) begin
    packet_running_late <= {packet_running_late[0], packet_running};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_running) begin
      announce <= packet_running_late[1];
    end else if (state == DRAIN_WAIT && acknowledge_sync && !fifo_clear) begin
      announce <= 1'b0;
    end
  end

  // No stack is taken while the packetizer is in reset, since the FIFO's write
  // side is held clear then.
  assign drain_ready = state == DRAIN_IDLE && !acknowledge_sync && !fifo_clear && !announce;
  assign accept = drain_valid && drain_ready;
  assign start_announce = state == DRAIN_IDLE && !acknowledge_sync && !fifo_clear && announce;

  // Bank reads in order, the first read of each pair only with a FIFO entry free
  assign read_accepted = read_valid && read_ready;
  assign read_held = read_valid && !read_ready;
  assign next_index = read_index + 9'(read_accepted);
  assign next_read_valid = state == DRAIN_GATES && !announce && !fifo_clear
                        && (read_held || (!next_index[8] && (next_index[0] || credits != '0)));
  assign reserve_read = next_read_valid && !read_held && !next_index[0];

  assign write_header = state == DRAIN_HEADER && !fifo_clear && credits != '0;
  assign write_trailer = state == DRAIN_TRAILER && !fifo_clear && credits != '0;
  assign write_gates = capture_valid && capture_odd;
  assign write_zeros = state == DRAIN_GATES && announce && !fifo_clear && credits != '0 && read_index[0];
  assign reserve = reserve_read || write_header || write_trailer || write_zeros;

  assign read_bank = slot[2:0];
  assign read_address = {slot[5:3], read_index[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
      request <= 1'b0;
      sequence_number <= '0;
      credits <= 5'(FIFO_DEPTH);
      read_valid <= 1'b0;
      read_index <= '0;
      return_valid <= 1'b0;
      return_odd <= 1'b0;
      return_high <= 1'b0;
      return_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_odd <= 1'b0;
      capture_high <= 1'b0;
      capture_last <= 1'b0;
      fifo_write <= 1'b0;
      drain_done_valid <= 1'b0;
    end else begin
      drain_done_valid <= 1'b0;

      // Packetizer in reset: the FIFO is cleared, so start the stack again
      if (fifo_clear) begin
        credits <= 5'(FIFO_DEPTH);
        read_valid <= 1'b0;
        read_index <= '0;
        return_valid <= 1'b0;
        capture_valid <= 1'b0;
        fifo_write <= 1'b0;
        if (state != DRAIN_IDLE) begin
          state <= DRAIN_HEADER;
        end
      end else begin
        credits <= credits - 5'(reserve) + fifo_freed;
        fifo_write <= write_header || write_gates || write_trailer || write_zeros;

        // Read issue and data return, or the zero words of the announcement at
        // every second edge, as gate words come
        if (state == DRAIN_GATES && announce) begin
          read_index <= read_index + 9'(!read_index[0] || write_zeros);
        end else if (state == DRAIN_GATES) begin
          read_valid <= next_read_valid;
          read_index <= next_index;
        end
        return_valid <= read_accepted;
        return_odd <= read_index[0];
        return_high <= read_index[7];
        return_last <= read_index[7:0] == 8'd255;
        capture_valid <= return_valid;
        capture_odd <= return_odd;
        capture_high <= return_high;
        capture_last <= return_last;

        case (state)
          DRAIN_IDLE: begin
            if (accept || start_announce) begin
              state <= DRAIN_HEADER;
              request <= 1'b1;
            end
          end
          DRAIN_HEADER: begin
            if (write_header) begin
              state <= DRAIN_GATES;
              read_index <= '0;
            end
          end
          DRAIN_GATES: begin
            if (capture_valid && capture_last) begin
              state <= DRAIN_TRAILER;
            end
            if (write_zeros && read_index[7:0] == 8'd255) begin
              state <= DRAIN_TRAILER;
            end
          end
          DRAIN_TRAILER: begin
            if (write_trailer) begin
              state <= DRAIN_WAIT;
            end
          end
          DRAIN_WAIT: begin
            if (acknowledge_sync) begin
              state <= DRAIN_IDLE;
              request <= 1'b0;
              if (!announce) begin
                sequence_number <= sequence_number + 16'd1;
                drain_done_valid <= 1'b1;
              end
            end
          end
          default: begin
            state <= DRAIN_IDLE;
          end
        endcase
      end
    end
  end

  // Stack fields and data words, clocked only while a stack is in progress
  assign drain_enable = state != DRAIN_IDLE || drain_valid;

  rcmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  assign gate = capture_high ? read_data[63:32] : read_data[31:0];

  // The announcement is an empty cut stack: every field zero, the cut bit set
  always_comb begin
    if (announce) begin
      header_word = {HEADER_MARKER, 56'd0};
      trailer_word = {TRAILER_MARKER, 7'd0, 1'b1, 3'd0, CLOSE_LIMIT, 42'd0};
    end else begin
      header_word = {HEADER_MARKER, 14'd0, generation, looks, sequence_number, location};
      trailer_word = {TRAILER_MARKER, 7'd0, 1'b0, 3'd0, reason, generation, looks,
                      sequence_number, location};
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (accept) begin
      slot <= drain_slot;
    end
  end

  always_ff @(posedge drain_clk) begin
    if (accept) begin
      location <= drain_location;
      looks <= drain_looks;
      generation <= drain_generation;
      reason <= drain_reason;
    end

    if (capture_valid && !capture_odd) begin
      low_gate <= gate;
    end

    if (write_header) begin
      fifo_data <= {1'b1, header_word};
    end else if (write_trailer) begin
      fifo_data <= {1'b0, trailer_word};
    end else if (announce) begin
      fifo_data <= '0;
    end else begin
      fifo_data <= {1'b0, gate, low_gate};
    end
  end

  assign drain_done_slot = slot;

  assert property (@(posedge clk) disable iff (!rst_n) credits <= 5'(FIFO_DEPTH))
    else $error("drain holds more FIFO credits than entries");
  assert property (@(posedge clk) disable iff (!rst_n) !(reserve && credits == '0))
    else $error("drain reserved a FIFO entry without a credit");

endmodule
