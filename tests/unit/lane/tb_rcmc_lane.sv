// Lane testbench: writes, starts and drops beams as the top would, and compares every output
// word and its cycle with the golden
module tb_rcmc_lane;
  import rcmc_pkg::*;

  localparam int MAX_BEAMS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic sample_valid = 1'b0;
  logic [31:0] sample_data = '0;
  logic start_valid = 1'b0;
  logic [15:0] start_delay = '0;
  logic drop_valid = 1'b0;
  logic buffer_release;
  logic out_valid;
  logic [63:0] out_data;

  rcmc_lane dut (.*);

  always #5 clk = ~clk;

  logic [31:0] samples [MAX_BEAMS][128];
  logic [15:0] delays [MAX_BEAMS];

  string directory;
  int expected_file;
  int cycle = 0;
  int credits = 2;
  int last_start = -1000;
  int start_cycles[$];
  int word_index = 0;
  int words = 0;
  int beams_started = 0;
  int errors = 0;
  int first_latency = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // Credits
  always @(negedge clk) begin
    if (rst_n && buffer_release) begin
      credits++;
    end
  end

  // Output words
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [63:0] expected;
      if (start_cycles.size() == 0) begin
        $error("cycle %0d: output word with no beam started", cycle);
        errors++;
      end else begin
        if (first_latency < 0) begin
          first_latency = cycle - start_cycles[0];
        end
        if (cycle != start_cycles[0] + LANE_LATENCY + 2 * word_index) begin
          $error("cycle %0d: word %0d of beam %0d, expected in cycle %0d", cycle, word_index,
                 words / 128, start_cycles[0] + LANE_LATENCY + 2 * word_index);
          errors++;
        end
        if ($fscanf(expected_file, "%h\n", expected) != 1) begin
          $error("cycle %0d: word beyond the expected list", cycle);
          errors++;
        end else if (out_data !== expected) begin
          $error("word %0d of beam %0d: got %h, expected %h", word_index, words / 128,
                 out_data, expected);
          errors++;
        end
        word_index++;
        if (word_index == 128) begin
          word_index = 0;
          void'(start_cycles.pop_front());
        end
      end
      words++;
    end
  end

  task automatic write_beam(int beam, int gaps);
    wait (credits > 0);
    credits--;
    for (int n = 0; n < 128; n++) begin
      if (gaps != 0) begin
        repeat ($urandom_range(gaps)) begin
          sample_valid = 1'b0;
          sample_data = $urandom();
          @(negedge clk);
        end
      end
      sample_valid = 1'b1;
      sample_data = samples[beam][n];
      @(negedge clk);
    end
    sample_valid = 1'b0;
  endtask

  task automatic start_beam(int beam);
    while (cycle - last_start < 256) begin
      @(negedge clk);
    end
    start_valid = 1'b1;
    start_delay = delays[beam];
    last_start = cycle;
    start_cycles.push_back(cycle);
    beams_started++;
    @(negedge clk);
    start_valid = 1'b0;
    start_delay = 16'($urandom());
  endtask

  task automatic drop_beam();
    drop_valid = 1'b1;
    @(negedge clk);
    drop_valid = 1'b0;
  endtask

  initial begin
    int beams_file;
    int operations_file;
    int beam;
    int argument;
    string operation;
    logic [63:0] expected;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    beams_file = $fopen({directory, "/beams.txt"}, "r");
    operations_file = $fopen({directory, "/operations.txt"}, "r");
    expected_file = $fopen({directory, "/expected.txt"}, "r");
    if (beams_file == 0 || operations_file == 0 || expected_file == 0) begin
      $fatal(1, "tb_rcmc_lane: vectors missing in %s", directory);
    end
    beam = 0;
    while (beam < MAX_BEAMS && $fscanf(beams_file, "%h\n", delays[beam]) == 1) begin
      for (int n = 0; n < 128; n++) begin
        if ($fscanf(beams_file, "%h\n", samples[beam][n]) != 1) begin
          $fatal(1, "tb_rcmc_lane: beam %0d is short", beam);
        end
      end
      beam++;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    forever begin
      if ($fscanf(operations_file, "%s %d\n", operation, argument) != 2) begin
        $fatal(1, "tb_rcmc_lane: unreadable operation");
      end
      if (operation == "end") begin
        break;
      end else if (operation == "write") begin
        int gaps;
        if ($fscanf(operations_file, "%d\n", gaps) != 1) begin
          $fatal(1, "tb_rcmc_lane: write without gaps");
        end
        write_beam(argument, gaps);
      end else if (operation == "start") begin
        start_beam(argument);
      end else if (operation == "drop") begin
        drop_beam();
      end else if (operation == "idle") begin
        repeat (argument) @(negedge clk);
      end else begin
        $fatal(1, "tb_rcmc_lane: unknown operation %s", operation);
      end
    end

    wait (start_cycles.size() == 0);
    repeat (LANE_LATENCY + 8) @(negedge clk);
    if ($fscanf(expected_file, "%h\n", expected) == 1) begin
      $error("expected words left over after %0d", words);
      errors++;
    end
    if (credits != 2) begin
      $error("%0d credits at the end, expected 2", credits);
      errors++;
    end
    $display("latency %0d cycles from start_valid to the first out_valid", first_latency);
    if (errors == 0 && words == 128 * beams_started && words > 0) begin
      $display("PASS tb_rcmc_lane: %0d beams, %0d words", beams_started, words);
    end else begin
      $error("FAIL tb_rcmc_lane: %0d errors in %0d words", errors, words);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_rcmc_lane: timeout");
  end

endmodule
