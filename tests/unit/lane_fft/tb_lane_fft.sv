// Unit testbench of lane_fft: drives stimulus.hex cycle by cycle and checks every output bin
module tb_lane_fft;
  import rcmc_pkg::*;

  localparam int MAX_CYCLES = 20000;
  localparam int MAX_BINS = 256 * 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid;
  logic signed [FFT_WIDTH-1:0] in_re;
  logic signed [FFT_WIDTH-1:0] in_im;
  logic out_valid;
  logic signed [FFT_WIDTH-1:0] out_re;
  logic signed [FFT_WIDTH-1:0] out_im;

  always #5 clk = ~clk;

  lane_fft u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  logic [2*FFT_WIDTH:0] stimulus [MAX_CYCLES];
  logic [2*FFT_WIDTH-1:0] expected [MAX_BINS];
  int frame_start [$];

  initial begin
    int cycles;
    int frames;
    int input_count;
    int output_frame;
    int output_count;
    int errors;
    logic expect_valid;
    logic [2*FFT_WIDTH-1:0] want;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("frames=%d", frames)) begin
      $fatal(1, "FAIL: +cycles and +frames are needed");
    end
    $readmemh("stimulus.hex", stimulus, 0, cycles - 1);
    $readmemh("expected.hex", expected, 0, 256 * frames - 1);

    in_valid = 1'b0;
    in_re = '0;
    in_im = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    input_count = 0;
    output_frame = 0;
    output_count = 0;
    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Outputs of this cycle
      expect_valid = 1'b0;
      if (frame_start.size() > 0) begin
        expect_valid = cycle >= frame_start[0] + FFT_LATENCY;
      end
      if (out_valid !== expect_valid) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid);
        end
      end else if (expect_valid) begin
        want = expected[256*output_frame+output_count];
        if ({out_re, out_im} !== want) begin
          errors++;
          if (errors <= 10) begin
            $display("frame %0d position %0d: got (%0d, %0d), expected (%0d, %0d)", output_frame,
                     output_count, out_re, out_im, $signed(want[2*FFT_WIDTH-1:FFT_WIDTH]),
                     $signed(want[FFT_WIDTH-1:0]));
          end
        end
      end
      if (expect_valid) begin
        output_count++;
        if (output_count == 256) begin
          output_count = 0;
          output_frame++;
          void'(frame_start.pop_front());
        end
      end

      // Inputs of this cycle
      in_valid = stimulus[cycle][2*FFT_WIDTH];
      in_re = stimulus[cycle][2*FFT_WIDTH-1:FFT_WIDTH];
      in_im = stimulus[cycle][FFT_WIDTH-1:0];
      if (in_valid) begin
        if (input_count == 0) begin
          frame_start.push_back(cycle);
        end
        input_count = (input_count + 1) % 256;
      end

      @(posedge clk);
      #1;
    end

    if (output_frame != frames) begin
      errors++;
      $display("%0d of %0d frames came out", output_frame, frames);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS: %0d frames, %0d bins checked", frames, 256 * frames);
    $finish;
  end

endmodule
