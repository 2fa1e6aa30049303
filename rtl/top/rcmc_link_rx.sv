// Beam link receiver. The pins go straight into flip-flops and beam_ready comes from
// a flip-flop, so a two-word skid FIFO takes the words still in flight when ready falls.
// The parser takes one word a cycle, holds a group header until mapper and dispatch have
// room for its four beams, and passes the 128 sample words on to dispatch. Configuration
// packets load the registers here, and only while the mapper is empty.
module rcmc_link_rx
  import rcmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Beam link pins
  input  logic                    beam_valid,
  output logic                    beam_ready,
  input  logic                    beam_sop,
  input  logic [127:0]            beam_data,
  output logic                    beam_error,

  // Commands to mapper and dispatch
  output logic                    command_valid,
  output event_kind_t             command_kind,
  output logic [LANES-1:0][15:0]  command_burst,
  output logic [LANES-1:0][5:0]   command_beam,
  input  logic                    command_ready,
  input  logic                    mapper_idle,
  input  logic                    group_space,
  input  logic                    event_space,

  // Sample words to dispatch
  output logic                    sample_valid,
  output logic                    sample_last,
  output logic [127:0]            sample_data,

  // Configuration
  output logic [15:0]             config_origin,
  output logic [3:0]              config_step,
  output logic                    config_reverse,
  output logic [15:0]             config_c0,
  output logic signed [15:0]      config_c1,
  output logic signed [15:0]      config_c2,
  output logic [7:0]              config_look_limit
);

  localparam int FIFO_DEPTH = 2;

  // Pin registers
  logic         pin_valid;
  logic         pin_ready;
  logic         pin_sop;
  logic [127:0] pin_data;
  logic         word_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      pin_sop <= 1'b0;
    end else begin
      pin_valid <= beam_valid;
      pin_ready <= beam_ready;
      pin_sop <= beam_sop;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= beam_data;
  end

  assign word_taken = pin_valid & pin_ready;

  // Skid FIFO. The parser reads the pin register directly while the FIFO is empty,
  // so at full rate the FIFO stays empty and two entries hold the words in flight.
  // Every word taken is copied to the write slot, and only the pointers know whether
  // the parser took it first, which keeps the decode off the wide write enable.
  logic [FIFO_DEPTH-1:0]         fifo_sop;
  logic [FIFO_DEPTH-1:0][127:0]  fifo_data;
  logic                          write_pointer;
  logic                          read_pointer;
  logic [1:0]                    fifo_count;
  logic [1:0]                    fifo_count_next;
  logic                          fifo_empty;
  logic                          fifo_write;
  logic                          fifo_read;
  logic                          head_valid;
  logic                          head_pop;

  assign fifo_empty = (fifo_count == 2'd0);
  assign head_valid = !fifo_empty || word_taken;
  assign fifo_write = word_taken && !(fifo_empty && head_pop);
  assign fifo_read = head_pop && !fifo_empty;
  assign fifo_count_next = fifo_count + 2'(fifo_write) - 2'(fifo_read);

  always_ff @(posedge clk) begin
    if (word_taken) begin
      fifo_sop[write_pointer] <= pin_sop;
      fifo_data[write_pointer] <= pin_data;
    end
  end

  // Ready must leave room for the word now in the pin register and for the one that
  // a high ready takes at the next edge, since neither can be refused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fifo_count <= '0;
      beam_ready <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= !write_pointer;
      end
      if (fifo_read) begin
        read_pointer <= !read_pointer;
      end
      fifo_count <= fifo_count_next;
      beam_ready <= (fifo_count_next + 2'(beam_ready)) < 2'(FIFO_DEPTH);
    end
  end

  // Head word
  logic         head_sop;
  logic [127:0] head_data;
  logic [3:0]   head_type;
  logic         header_type_error;
  logic         header_reserved_error;
  logic         look_limit_zero;

  assign head_sop = fifo_empty ? pin_sop : fifo_sop[read_pointer];
  assign head_data = fifo_empty ? pin_data : fifo_data[read_pointer];
  assign head_type = head_data[127:124];
  assign look_limit_zero = (head_data[7:0] == 8'd0);

  // Header 3 carries the packet type in its type field, so only headers 0 to 2 are checked
  assign header_type_error = (head_data[31:28] != PACKET_BEAMS)
                           | (head_data[63:60] != PACKET_BEAMS)
                           | (head_data[95:92] != PACKET_BEAMS);

  // Reserved bits 11:6 of every header, header 3 included, must be zero
  assign header_reserved_error = (head_data[11:6] != 6'd0)
                               | (head_data[43:38] != 6'd0)
                               | (head_data[75:70] != 6'd0)
                               | (head_data[107:102] != 6'd0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_header
    assign command_burst[lane] = head_data[32*lane+27 : 32*lane+12];
    assign command_beam[lane] = head_data[32*lane+5 : 32*lane];
  end

  // Parser. A configuration packet is taken in two cycles: the first registers the
  // decision, the second pops the word and loads the registers. The word stays at the
  // head meanwhile, and the wide register enables then come straight from flip-flops.
  logic        in_group;
  logic [6:0]  sample_count;
  logic        error_found;
  logic        config_accept;
  logic        config_pending;
  event_kind_t pending_kind;
  logic        pending_grid;
  logic        pending_coefficients;
  logic        pending_look_limit;
  logic        grid_load;
  logic        coefficients_load;
  logic        look_limit_load;

  always_comb begin
    head_pop = 1'b0;
    command_valid = 1'b0;
    command_kind = EVENT_BEAM;
    sample_valid = 1'b0;
    error_found = 1'b0;
    config_accept = 1'b0;

    if (config_pending) begin
      head_pop = 1'b1;
      command_valid = 1'b1;
      command_kind = pending_kind;
    end else if (head_valid) begin
      if (in_group) begin
        head_pop = 1'b1;
        sample_valid = 1'b1;
        error_found = head_sop;
      end else if (!head_sop) begin
        head_pop = 1'b1;
        error_found = 1'b1;
      end else begin
        case (head_type)
          PACKET_BEAMS: begin
            if (command_ready && group_space) begin
              head_pop = 1'b1;
              command_valid = 1'b1;
              error_found = header_type_error | header_reserved_error;
            end
          end
          PACKET_GRID,
          PACKET_COEFFICIENTS,
          PACKET_FLUSH: begin
            config_accept = mapper_idle && event_space;
          end
          PACKET_LOOK_LIMIT: begin
            if (look_limit_zero) begin
              head_pop = 1'b1;
              error_found = 1'b1;
            end else begin
              config_accept = mapper_idle && event_space;
            end
          end
          default: begin
            head_pop = 1'b1;
            error_found = 1'b1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      pending_kind <= EVENT_FLUSH;
      pending_grid <= 1'b0;
      pending_coefficients <= 1'b0;
      pending_look_limit <= 1'b0;
    end else begin
      config_pending <= config_accept;
      if (config_accept) begin
        pending_grid <= (head_type == PACKET_GRID);
        pending_coefficients <= (head_type == PACKET_COEFFICIENTS);
        pending_look_limit <= (head_type == PACKET_LOOK_LIMIT);
        if (head_type == PACKET_LOOK_LIMIT) begin
          pending_kind <= EVENT_LOOK_LIMIT;
        end else if (head_type == PACKET_FLUSH) begin
          pending_kind <= EVENT_FLUSH;
        end else begin
          pending_kind <= EVENT_CONFIG;
        end
      end
    end
  end

  assign grid_load = config_pending && pending_grid;
  assign coefficients_load = config_pending && pending_coefficients;
  assign look_limit_load = config_pending && pending_look_limit;

  assign sample_last = (sample_count == 7'd127);
  assign sample_data = head_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_group <= 1'b0;
      sample_count <= '0;
      beam_error <= 1'b0;
    end else begin
      if (command_valid && command_kind == EVENT_BEAM) begin
        in_group <= 1'b1;
      end else if (sample_valid && sample_last) begin
        in_group <= 1'b0;
      end
      if (sample_valid) begin
        sample_count <= sample_count + 7'd1;
      end
      if (error_found) begin
        beam_error <= 1'b1;
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_origin <= '0;
      config_step <= RESET_STEP;
      config_reverse <= 1'b0;
      config_c0 <= '0;
      config_c1 <= '0;
      config_c2 <= '0;
      config_look_limit <= RESET_LOOK_LIMIT;
    end else begin
      if (grid_load) begin
        config_origin <= head_data[15:0];
        config_step <= head_data[19:16];
        config_reverse <= head_data[20];
      end
      if (coefficients_load) begin
        config_c0 <= head_data[15:0];
        config_c1 <= head_data[31:16];
        config_c2 <= head_data[47:32];
      end
      if (look_limit_load) begin
        config_look_limit <= head_data[7:0];
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) fifo_write |-> fifo_count < 2'(FIFO_DEPTH) || fifo_read)
    else $error("skid FIFO overflow");
  assert property (@(posedge clk) disable iff (!rst_n) command_valid && command_kind == EVENT_BEAM |-> command_ready)
    else $error("group command while the mapper is busy");
  assert property (@(posedge clk) disable iff (!rst_n) command_valid && command_kind != EVENT_BEAM |-> mapper_idle)
    else $error("configuration command while the mapper is busy");

endmodule
