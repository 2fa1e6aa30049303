// Shifts a pseudo-random pattern through every scan chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int EXTRA_CYCLES = 128;

  // Clocks
  logic clk = 1'b0;
  logic pkt_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) clk = !clk;

  // The packetizer clock runs a quarter period behind, so that a chain crossing into its
  // domain loses a bit and shows up as too short
  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) pkt_clk = !pkt_clk;
  end

  // Shift mode
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk       (clk),
    .rst_n     (1'b1),
`ifdef SCAN_PKT_CLOCK
    .pkt_clk   (pkt_clk),
    .pkt_rst_n (1'b1),
`endif
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain list from the netlist trace
  string run_name;
  int    length [CHAINS];
  bit    on_pkt_clk [CHAINS];
  int    longest = 0;

  initial begin
    string path;
    string clock;
    int    handle;
    int    chain;
    int    chain_length;
    int    read;

    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "netlist";
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan %s: FAIL, no chain list given (+chains=FILE)", run_name);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan %s: FAIL, cannot open %s", run_name, path);
    end
    foreach (length[i]) begin
      length[i] = -1;
    end
    while (!$feof(handle)) begin
      read = $fscanf(handle, "%d %d %s\n", chain, chain_length, clock);
      if (read != 3) begin
        break;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan %s: FAIL, chain %0d in %s is out of range", run_name, chain, path);
      end
      length[chain] = chain_length;
      on_pkt_clk[chain] = clock == "pkt_clk";
      longest = chain_length > longest ? chain_length : longest;
    end
    $fclose(handle);
    foreach (length[i]) begin
      if (length[i] < 1) begin
        $fatal(1, "scan %s: FAIL, chain %0d has no length in %s", run_name, i, path);
      end
    end
  end

  // Pattern and observations, one bit a shift cycle and chain
  bit       driven [CHAINS][$];
  logic     observed [CHAINS][$];
  int       compared [CHAINS];
  int       mismatched [CHAINS];
  bit [31:0] lfsr [CHAINS];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    foreach (lfsr[i]) begin
      lfsr[i] = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (i * 32'h2545F491);
      compared[i] = 0;
      mismatched[i] = 0;
    end
  end

  // At each falling edge of its clock a chain's output is compared with the bit driven
  // length cycles earlier, then the chain's next bit is driven
  function automatic void shift(int chain);
    int cycle;
    cycle = driven[chain].size();
    observed[chain].push_back(scan_out[chain]);
    if (cycle >= length[chain]) begin
      compared[chain]++;
      if (scan_out[chain] !== driven[chain][cycle - length[chain]]) begin
        mismatched[chain]++;
      end
    end
    lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C11DB7 : 32'h0);
    driven[chain].push_back(lfsr[chain][0]);
    scan_in[chain] = lfsr[chain][0];
  endfunction

  bit running = 1'b0;

  always @(negedge clk) begin
    if (running) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (!on_pkt_clk[c]) begin
          shift(c);
        end
      end
    end
  end

  always @(negedge pkt_clk) begin
    if (running) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (on_pkt_clk[c]) begin
          shift(c);
        end
      end
    end
  end

  // What a failing chain does instead: shift at another length, inverted, or not at all
  function automatic string diagnose(int chain);
    int cycles;
    int unknown;
    cycles = observed[chain].size();
    unknown = 0;
    for (int n = length[chain]; n < cycles; n++) begin
      if ($isunknown(observed[chain][n])) begin
        unknown++;
      end
    end
    if (unknown == cycles - length[chain]) begin
      return "scan_out stays unknown";
    end
    for (int delay = 1; delay < cycles - 32; delay++) begin
      bit same = 1'b1;
      bit inverse = 1'b1;
      for (int n = delay; n < cycles && (same || inverse); n++) begin
        if (observed[chain][n] !== driven[chain][n - delay]) begin
          same = 1'b0;
        end
        if (observed[chain][n] !== !driven[chain][n - delay]) begin
          inverse = 1'b0;
        end
      end
      if (same) begin
        return $sformatf("shifts as %0d flip-flops, not %0d", delay, length[chain]);
      end
      if (inverse) begin
        return delay == length[chain] ? "inverted"
                                      : $sformatf("inverted, and shifts as %0d flip-flops", delay);
      end
    end
    return $sformatf("broken, %0d unknown outputs", unknown);
  endfunction

  initial begin
    string failures;
    int bits;

    #1;
    running = 1'b1;
    repeat (longest + EXTRA_CYCLES) @(posedge clk);
    @(posedge pkt_clk);
    #(SHIFT_PERIOD / 8);
    running = 1'b0;

    failures = "";
    bits = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bits += compared[c];
      if (compared[c] < EXTRA_CYCLES - 1) begin
        $display("scan: chain %0d compared only %0d bits", c, compared[c]);
        failures = {failures, $sformatf(" %0d", c)};
      end else if (mismatched[c] != 0) begin
        $display("scan: chain %0d (%0d flip-flops, %s) failed %0d of %0d bits: %s", c, length[c],
                 on_pkt_clk[c] ? "pkt_clk" : "clk", mismatched[c], compared[c], diagnose(c));
        failures = {failures, $sformatf(" %0d", c)};
      end
    end

    if (failures != "") begin
      $error("scan %s: FAIL, chains that do not shift:%s", run_name, failures);
    end else begin
      $display("scan %s: PASS, %0d chains of up to %0d flip-flops shifted, %0d bits compared",
               run_name, CHAINS, longest, bits);
    end
    $finish;
  end

endmodule
