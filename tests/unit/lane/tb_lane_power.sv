// Power testbench: frames from the golden, words and their cycles checked
module tb_lane_power;
  import rcmc_pkg::*;

  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [FFT_WIDTH-1:0] in_re = '0;
  logic signed [FFT_WIDTH-1:0] in_im = '0;
  logic out_valid;
  logic [63:0] out_data;

  lane_power dut (.*);

  always #5 clk = ~clk;

  string directory;
  int stimulus_file;
  int expected_file;
  int cycle = 0;
  int position = 0;
  int odd_cycles[$];
  int compared = 0;
  int errors = 0;
  logic stimulus_done = 1'b0;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    stimulus_file = $fopen({directory, "/stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "tb_lane_power: vectors missing in %s", directory);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  // Outputs
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [63:0] expected;
      if ($fscanf(expected_file, "%h\n", expected) != 1) begin
        $error("cycle %0d: word beyond the expected list", cycle);
        errors++;
      end else begin
        if (out_data !== expected) begin
          $error("word %0d: got %h, expected %h", compared, out_data, expected);
          errors++;
        end
        if (odd_cycles.size() == 0 || cycle - odd_cycles.pop_front() != LATENCY) begin
          $error("word %0d: not %0d cycles after its odd position", compared, LATENCY);
          errors++;
        end
      end
      compared++;
    end
  end

  // Inputs
  always @(negedge clk) begin
    if (rst_n) begin
      int valid;
      int re;
      int im;
      if (!stimulus_done && $fscanf(stimulus_file, "%d %d %d\n", valid, re, im) == 3) begin
        in_valid <= valid[0];
        in_re <= re[FFT_WIDTH-1:0];
        in_im <= im[FFT_WIDTH-1:0];
        if (valid != 0) begin
          if (position % 2 == 1) begin
            odd_cycles.push_back(cycle);
          end
          position++;
        end
      end else begin
        stimulus_done <= 1'b1;
        in_valid <= 1'b0;
      end
      cycle++;
    end
  end

  initial begin
    logic [63:0] expected;
    wait (stimulus_done);
    repeat (LATENCY + 3) @(negedge clk);
    if ($fscanf(expected_file, "%h\n", expected) == 1) begin
      $error("expected words left over after %0d", compared);
      errors++;
    end
    if (errors == 0 && compared > 0) begin
      $display("PASS tb_lane_power: %0d words", compared);
    end else begin
      $error("FAIL tb_lane_power: %0d errors in %0d words", errors, compared);
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "tb_lane_power: timeout");
  end

endmodule
