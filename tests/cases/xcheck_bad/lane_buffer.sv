// Copy of lane_buffer whose read sequencer has no reset, for the four-state check's self-test
module lane_buffer (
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
  output logic [31:0] out_data
);

  // Write side on a gated clock
  logic        write_clk;
  logic [6:0]  write_index;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_enable;
  logic        write_half;
  logic        beam_first_sample;
  logic        beam_last_sample;
  logic [1:0]  half_busy;

  rcmc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  assign beam_first_sample = (write_index == 7'd0);
  assign beam_last_sample = (write_index == 7'd127);

  // A beam goes into the lower free half, which alternates the halves in steady
  // operation. A drop can free the newer half first, so the choice follows the
  // busy flags and not a toggle.
  assign write_half = beam_first_sample ? half_busy[0] : write_address[7];

  always_ff @(posedge write_clk) begin
    write_address <= {write_half, write_index};
    write_data <= sample_data;
  end

  // Control stays on the free-running clock, so that reset acts without a gated edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 7'd0;
      write_enable <= 1'b0;
    end else begin
      if (sample_valid) begin
        write_index <= write_index + 7'd1;
      end
      write_enable <= sample_valid;
    end
  end

  // Written beams, oldest first
  logic       beam_written;
  logic       consume;
  logic [1:0] beams_waiting;
  logic       oldest_half;

  assign beam_written = sample_valid && beam_last_sample;
  assign consume = start_valid || drop_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beams_waiting <= 2'd0;
      oldest_half <= 1'b0;
    end else begin
      if (beam_written && !consume) begin
        beams_waiting <= beams_waiting + 2'd1;
      end else if (consume && !beam_written) begin
        beams_waiting <= beams_waiting - 2'd1;
      end

      if (consume) begin
        oldest_half <= ~oldest_half;
      end else if (beam_written && beams_waiting == 2'd0) begin
        oldest_half <= write_half;
      end
    end
  end

  // Read sequence: 128 SRAM reads, then 128 zeros
  logic       read_active;
  logic [7:0] read_count;
  logic       read_half;
  logic       read_fetch;
  logic       read_done;

  assign read_done = read_active && (read_count == 8'd127);

  always_ff @(posedge clk) begin
    if (start_valid) begin
      read_active <= 1'b1;
      read_count <= 8'd0;
      read_half <= oldest_half;
      read_fetch <= 1'b1;
    end else if (read_active) begin
      read_count <= read_count + 8'd1;
      read_fetch <= !read_count[7] && (read_count[6:0] != 7'd127);
      if (read_count == 8'd255) begin
        read_active <= 1'b0;
      end
    end
  end

  // Releases, one pulse a cycle
  logic release_event_read;
  logic release_event_drop;
  logic release_pending;

  assign release_event_read = read_done;
  assign release_event_drop = drop_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_release <= 1'b0;
      release_pending <= 1'b0;
      half_busy <= 2'b00;
    end else begin
      buffer_release <= release_event_read || release_event_drop || release_pending;
      release_pending <= (release_event_read && release_event_drop)
                       || (release_pending && (release_event_read || release_event_drop));

      for (int h = 0; h < 2; h++) begin
        if (sample_valid && beam_first_sample && write_half == h[0]) begin
          half_busy[h] <= 1'b1;
        end else if ((release_event_read && read_half == h[0])
                     || (release_event_drop && oldest_half == h[0])) begin
          half_busy[h] <= 1'b0;
        end
      end
    end
  end

  // SRAM
  logic [31:0] read_data;
  logic [31:0] read_data_q;

  rcmc_sram_2p256x32 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_fetch),
    .read_address  ({read_half, read_count[6:0]}),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  // Control aligned with the read data
  logic [1:0] valid_pipe;
  logic [1:0] first_pipe;
  logic [1:0] zero_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 2'b00;
      first_pipe <= 2'b00;
      zero_pipe <= 2'b00;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], read_active};
      first_pipe <= {first_pipe[0], read_active && (read_count == 8'd0)};
      zero_pipe <= {zero_pipe[0], read_count[7]};
      out_valid <= valid_pipe[1];
      out_first <= first_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= zero_pipe[1] ? 32'd0 : read_data_q;
  end

  // Interface promises
  assert property (@(posedge clk) disable iff (!rst_n) !(start_valid && drop_valid))
    else $error("lane_buffer: start and drop in one cycle");

  // The last sample must have been written in an earlier cycle, or the oldest half is stale
  assert property (@(posedge clk) disable iff (!rst_n) consume |-> beams_waiting != 2'd0)
    else $error("lane_buffer: start or drop with no written beam");

  assert property (@(posedge clk) disable iff (!rst_n)
                   start_valid |-> !read_active || read_count == 8'd255)
    else $error("lane_buffer: start less than 256 cycles after the previous one");

  assert property (@(posedge clk) disable iff (!rst_n)
                   sample_valid && beam_first_sample |-> half_busy != 2'b11)
    else $error("lane_buffer: sample written with no free half");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(release_pending && release_event_read && release_event_drop))
    else $error("lane_buffer: three releases outstanding");

endmodule
