// Beam buffer testbench: acts as the top, with random writes, starts and drops, and checks
// every output sample, its cycle, and every release
module tb_lane_buffer;

  localparam int BEAMS = 160;
  localparam int READ_LATENCY = 4;
  localparam int RELEASE_AFTER_START = 129;
  localparam int RELEASE_AFTER_DROP = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic sample_valid = 1'b0;
  logic [31:0] sample_data = '0;
  logic start_valid = 1'b0;
  logic drop_valid = 1'b0;
  logic buffer_release;
  logic out_valid;
  logic out_first;
  logic [31:0] out_data;

  lane_buffer dut (.*);

  always #5 clk = ~clk;

  typedef logic [31:0] beam_t [128];

  int cycle = 0;
  int errors = 0;
  int credits = 2;
  int beams_written = 0;
  int beams_done = 0;
  int samples_checked = 0;
  int starts = 0;
  int drops = 0;
  int back_to_back = 0;
  int drops_while_reading = 0;
  int late_releases = 0;
  int last_start = -1000;
  int releases_seen = 0;
  int release_cycles[$];

  beam_t write_beam;
  int write_index = 0;
  logic writing = 1'b0;
  logic drop_head = 1'b0;
  beam_t waiting[$];
  beam_t reading[$];
  int read_starts[$];

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // Output stream
  always @(negedge clk) begin
    if (rst_n) begin
      if (reading.size() > 0 && cycle >= read_starts[0] + READ_LATENCY) begin
        int position;
        logic [31:0] expected;
        position = cycle - read_starts[0] - READ_LATENCY;
        expected = position < 128 ? reading[0][position] : 32'd0;
        if (!out_valid || out_data !== expected || out_first !== (position == 0)) begin
          $error("cycle %0d: beam %0d position %0d: valid %b first %b data %h, expected %h",
                 cycle, beams_done, position, out_valid, out_first, out_data, expected);
          errors++;
        end
        samples_checked++;
        if (position == 255) begin
          void'(reading.pop_front());
          void'(read_starts.pop_front());
          beams_done++;
        end
      end else if (out_valid) begin
        $error("cycle %0d: output with no beam started", cycle);
        errors++;
      end
    end
  end

  // Releases, at most one cycle late
  always @(negedge clk) begin
    if (rst_n) begin
      int due_now;
      int due_before;
      if (buffer_release) begin
        releases_seen++;
        credits++;
      end
      due_now = 0;
      due_before = 0;
      foreach (release_cycles[i]) begin
        due_now += int'(release_cycles[i] <= cycle);
        due_before += int'(release_cycles[i] < cycle);
      end
      if (releases_seen > due_now || releases_seen < due_before) begin
        $error("cycle %0d: %0d releases seen, %0d to %0d expected",
               cycle, releases_seen, due_before, due_now);
        errors++;
      end
      late_releases += int'(releases_seen < due_now);
    end
  end

  // Stimulus
  always @(negedge clk) begin
    if (rst_n) begin
      start_valid <= 1'b0;
      drop_valid <= 1'b0;
      sample_valid <= 1'b0;

      // Every second drop waits for the cycle that reads the last sample of the beam in
      // progress, which makes two releases at once
      if (waiting.size() > 0 && drop_head
          && (drops % 2 == 0 && cycle - last_start < RELEASE_AFTER_START - RELEASE_AFTER_DROP
              ? cycle - last_start == RELEASE_AFTER_START - RELEASE_AFTER_DROP
              : $urandom_range(3) == 0)) begin
        drop_valid <= 1'b1;
        void'(waiting.pop_front());
        release_cycles.push_back(cycle + RELEASE_AFTER_DROP);
        drop_head = $urandom_range(2) == 0;
        drops_while_reading += int'(reading.size() > 0);
        drops++;
      end else if (waiting.size() > 0 && !drop_head && cycle - last_start >= 256
                   && (starts % 3 == 0 || $urandom_range(3) == 0)) begin
        start_valid <= 1'b1;
        back_to_back += int'(cycle - last_start == 256);
        last_start = cycle;
        reading.push_back(waiting.pop_front());
        read_starts.push_back(cycle);
        release_cycles.push_back(cycle + RELEASE_AFTER_START);
        drop_head = $urandom_range(2) == 0;
        starts++;
      end

      if (!writing && credits > 0 && beams_written < BEAMS && $urandom_range(7) == 0) begin
        writing = 1'b1;
        write_index = 0;
        credits--;
        foreach (write_beam[i]) begin
          write_beam[i] = $urandom();
        end
      end
      if (writing && (beams_written % 3 != 1 || $urandom_range(3) != 0)) begin
        sample_valid <= 1'b1;
        sample_data <= write_beam[write_index];
        write_index++;
        if (write_index == 128) begin
          writing = 1'b0;
          waiting.push_back(write_beam);
          beams_written++;
        end
      end else begin
        sample_data <= $urandom();
      end
    end
  end

  initial begin
    wait (beams_written == BEAMS && waiting.size() == 0 && reading.size() == 0);
    repeat (4) @(negedge clk);
    if (releases_seen != BEAMS) begin
      $error("%0d releases for %0d beams", releases_seen, BEAMS);
      errors++;
    end
    if (errors == 0 && back_to_back > 0 && drops_while_reading > 0 && late_releases > 0) begin
      $display("PASS tb_lane_buffer: %0d starts (%0d abutting), %0d drops (%0d during a read), %0d releases held a cycle, %0d samples",
               starts, back_to_back, drops, drops_while_reading, late_releases, samples_checked);
    end else begin
      $error("FAIL tb_lane_buffer: %0d errors, %0d abutting starts, %0d drops during a read, %0d late releases",
             errors, back_to_back, drops_while_reading, late_releases);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_lane_buffer: timeout");
  end

endmodule
