// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxCycles = 8192;
  localparam int Window = 64;
  localparam real Period = 10.0;

  logic               clk_core = 1'b0;
  logic               clk_axi = 1'b0;
  logic               scan_en = 1'b1;
  logic [Chains-1:0]  scan_in = '0;
  wire  [Chains-1:0]  scan_out;

  // Leave the functional inputs floating
  // With scan_en at 1 every flop takes SI and every clock gate passes the clock, so their
  // X values never reach a flop's state.
  torus_ingress dut (
    .clk_core (clk_core),
    .clk_axi  (clk_axi),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(Period / 2) clk_core = ~clk_core;
  always #(Period / 2) clk_axi = ~clk_axi;

  int expected [Chains];
  int measured [Chains];
  bit inverted [Chains];
  logic sent [Chains][MaxCycles];
  logic seen [Chains][MaxCycles];
  logic [31:0] state [Chains];
  int longest;
  int cycles;
  int flops;
  int errors;
  int total;
  int delay;
  int polarity;
  int sample;
  bit match;

  // Find the delay at which scan_out repeats scan_in
  // Returns 0 when no delay fits, else the delay, and sets the chain's polarity.
  function int find_delay(input int chain);
    for (delay = 1; delay + Window <= cycles; delay++) begin
      for (polarity = 0; polarity < 2; polarity++) begin
        match = 1'b1;
        for (sample = delay; sample < cycles && match; sample++) begin
          if (seen[chain][sample] !== (sent[chain][sample - delay] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          inverted[chain] = polarity[0];
          return delay;
        end
      end
    end
    return 0;
  endfunction

  initial begin
    errors = 0;

    // Read the stitched lengths
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN FAIL: no +length%0d given", chain);
        $finish;
      end
      expected[chain] = length;
      if (length > longest) longest = length;
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no +flops given");
      $finish;
    end

    // Shift long enough to find a chain twice the longest
    cycles = 2 * longest + Window;
    if (cycles > MaxCycles) begin
      $display("SCAN FAIL: %0d cycles needed, the bench holds %0d", cycles, MaxCycles);
      $finish;
    end
    $display("scan: shifting %0d cycles of %0.1f ns into %0d chains", cycles, Period, Chains);

    // Shift a pseudo-random pattern into every chain
    for (int chain = 0; chain < Chains; chain++) state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      if (cycle % 200 == 0) begin
        $display("scan: cycle %0d at %0t", cycle, $time);
        $fflush();
      end
    end

    // Measure each chain
    total = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      string verdict;
      measured[chain] = find_delay(chain);
      total += measured[chain];
      verdict = "ok";
      if (measured[chain] == 0) verdict = "no delay repeats the pattern";
      else if (inverted[chain] != measured[chain][0]) verdict = "polarity does not follow the length";
      else if (measured[chain] != expected[chain]) verdict = "length differs from the stitch";
      if (verdict != "ok") errors++;
      $display("scan: chain %2d  measured %4d  expected %4d  %-8s  %s", chain,
               measured[chain], expected[chain],
               measured[chain] == 0 ? "-" : (inverted[chain] ? "inverted" : "direct"), verdict);
    end

    // Compare the flop count
    $display("scan: %0d flops in the chains, %0d in the netlist", total, flops);
    if (total != flops) errors++;

    if (errors == 0) $display("SCAN PASS: %0d chains, %0d flops", Chains, total);
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
