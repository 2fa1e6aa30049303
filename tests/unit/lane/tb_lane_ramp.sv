// Ramp testbench: drives the golden's stimulus and compares every output in order
module tb_lane_ramp;
  import rcmc_pkg::*;

  localparam int LATENCY = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [31:0] in_data = '0;
  logic [15:0] delta = '0;
  logic out_valid;
  logic signed [FFT_WIDTH-1:0] out_re;
  logic signed [FFT_WIDTH-1:0] out_im;

  lane_ramp dut (.*);

  always #5 clk = ~clk;

  string directory;
  int stimulus_file;
  int expected_file;
  int cycle = 0;
  int input_cycles[$];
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
      $fatal(1, "tb_lane_ramp: vectors missing in %s", directory);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  // Outputs
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      int expected_re;
      int expected_im;
      if ($fscanf(expected_file, "%d %d\n", expected_re, expected_im) != 2) begin
        $error("cycle %0d: output beyond the expected list", cycle);
        errors++;
      end else begin
        if (int'(out_re) != expected_re || int'(out_im) != expected_im) begin
          $error("output %0d: got (%0d, %0d), expected (%0d, %0d)",
                 compared, out_re, out_im, expected_re, expected_im);
          errors++;
        end
        if (input_cycles.size() == 0 || cycle - input_cycles.pop_front() != LATENCY) begin
          $error("output %0d: latency is not %0d cycles", compared, LATENCY);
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
      int first;
      if (!stimulus_done
          && $fscanf(stimulus_file, "%d %d %h %h\n", valid, first, in_data, delta) == 4) begin
        in_valid <= valid[0];
        in_first <= first[0];
        if (valid != 0) begin
          input_cycles.push_back(cycle);
        end
      end else begin
        stimulus_done <= 1'b1;
        in_valid <= 1'b0;
      end
      cycle++;
    end
  end

  initial begin
    int expected_re;
    int expected_im;
    wait (stimulus_done);
    repeat (LATENCY + 3) @(negedge clk);
    if ($fscanf(expected_file, "%d %d\n", expected_re, expected_im) == 2) begin
      $error("expected outputs left over after %0d", compared);
      errors++;
    end
    if (errors == 0 && compared > 0) begin
      $display("PASS tb_lane_ramp: %0d samples", compared);
    end else begin
      $error("FAIL tb_lane_ramp: %0d errors in %0d samples", errors, compared);
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "tb_lane_ramp: timeout");
  end

endmodule
