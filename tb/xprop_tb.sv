// Four-state check that no control or scan output is unknown after a minimum-length reset
`timescale 1ns/1ps

module xprop_tb #(
  parameter bit TOP = 1'b0
) ();

  localparam realtime CLK_PERIOD = 9.6;
  localparam realtime PKT_CLK_PERIOD = 16.0;

  // The interface asks for 4 periods of every clock of the level
  localparam realtime RESET_LENGTH = TOP ? 4 * PKT_CLK_PERIOD : 4 * CLK_PERIOD;

  // Clocks
  logic clk = 1'b0;
  logic pkt_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  // The packetizer clock starts a third of a core period late, so no edges meet
  initial begin
    #(CLK_PERIOD / 3);
    forever #(PKT_CLK_PERIOD / 2) pkt_clk = !pkt_clk;
  end

  // Stimulus
  logic         rst_n = 1'b0;
  logic         pkt_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic         beam_valid = 1'b0;
  logic         beam_sop = 1'b0;
  logic [127:0] beam_data = '0;
  logic         stack_ready = 1'b0;
  logic         sample_valid = 1'b0;
  logic [31:0]  sample_data = '0;
  logic         start_valid = 1'b0;
  logic [15:0]  start_delay = '0;
  logic         drop_valid = 1'b0;

  // Observed outputs
  logic         beam_ready;
  logic         beam_error;
  logic         stack_valid;
  logic         stack_sop;
  logic [63:0]  stack_data;
  logic [16:0]  scan_out;
  logic         buffer_release;
  logic         out_valid;
  logic [63:0]  out_data;

  if (TOP) begin : g_top
    rcmc dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .beam_valid  (beam_valid),
      .beam_ready  (beam_ready),
      .beam_sop    (beam_sop),
      .beam_data   (beam_data),
      .beam_error  (beam_error),
      .pkt_clk     (pkt_clk),
      .pkt_rst_n   (pkt_rst_n),
      .stack_valid (stack_valid),
      .stack_ready (stack_ready),
      .stack_sop   (stack_sop),
      .stack_data  (stack_data),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end else begin : g_lane
    rcmc_lane dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[3:0]),
      .scan_out       (scan_out[3:0]),
      .sample_valid   (sample_valid),
      .sample_data    (sample_data),
      .start_valid    (start_valid),
      .start_delay    (start_delay),
      .drop_valid     (drop_valid),
      .buffer_release (buffer_release),
      .out_valid      (out_valid),
      .out_data       (out_data)
    );
  end

  // Control and scan outputs of the level
  localparam int OUTPUTS = TOP ? 5 : 3;

  function automatic string output_name(int index);
    if (TOP) begin
      case (index)
        0: return "beam_ready";
        1: return "beam_error";
        2: return "stack_valid";
        3: return "stack_sop";
        default: return "scan_out";
      endcase
    end
    case (index)
      0: return "buffer_release";
      1: return "out_valid";
      default: return "scan_out";
    endcase
  endfunction

  function automatic string output_value(int index);
    if (TOP) begin
      case (index)
        0: return $sformatf("%b", beam_ready);
        1: return $sformatf("%b", beam_error);
        2: return $sformatf("%b", stack_valid);
        3: return $sformatf("%b", stack_sop);
        default: return $sformatf("%b", scan_out);
      endcase
    end
    case (index)
      0: return $sformatf("%b", buffer_release);
      1: return $sformatf("%b", out_valid);
      default: return $sformatf("%b", scan_out[3:0]);
    endcase
  endfunction

  function automatic bit output_unknown(int index);
    if (TOP) begin
      case (index)
        0: return $isunknown(beam_ready);
        1: return $isunknown(beam_error);
        2: return $isunknown(stack_valid);
        3: return $isunknown(stack_sop);
        default: return $isunknown(scan_out);
      endcase
    end
    case (index)
      0: return $isunknown(buffer_release);
      1: return $isunknown(out_valid);
      default: return $isunknown(scan_out[3:0]);
    endcase
  endfunction

  // Sampling after release
  string   run_name;
  int      cycles;
  bit      checking = 1'b0;
  int      samples = 0;
  int      unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string   first_value [OUTPUTS];
  realtime release_time;

  initial begin
    foreach (unknown_samples[i]) begin
      unknown_samples[i] = 0;
    end
  end

  function automatic void sample();
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (output_unknown(i)) begin
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = $realtime;
          first_value[i] = output_value(i);
        end
        unknown_samples[i]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge pkt_clk) begin
    if (checking && TOP) begin
      sample();
    end
  end

  initial begin
    string failures;

    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = TOP ? "rcmc" : "rcmc_lane";
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end

    // Data that a low valid leaves unused, and scan inputs outside shift, may be unknown
    if ($test$plusargs("unknown_inputs")) begin
      scan_in = 'x;
      beam_sop = 1'bx;
      beam_data = 'x;
      stack_ready = 1'bx;
      sample_data = 'x;
      start_delay = 'x;
    end

    // Both resets together at the minimum length
    #(RESET_LENGTH);
    rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;

    repeat (cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    failures = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] != 0) begin
        $display("xprop: %s unknown in %0d of %0d samples, first %s at %.1f ns (%.1f ns after release)",
                 output_name(i), unknown_samples[i], samples, first_value[i], first_unknown[i],
                 first_unknown[i] - release_time);
        failures = {failures, " ", output_name(i)};
      end
    end

    if (failures != "") begin
      $error("xprop %s: FAIL, unknown after reset:%s", run_name, failures);
    end else begin
      $display("xprop %s: PASS, %0d outputs known in %0d samples over %0d cycles after reset",
               run_name, OUTPUTS, samples, cycles);
    end
    $finish;
  end

endmodule
