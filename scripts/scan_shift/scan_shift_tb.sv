// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 5.0;
  localparam int PATTERN = 64;
  localparam int WINDOW = FILL + PATTERN + 16;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [PATTERN-1:0] patterns [CHAINS];
  logic [WINDOW-1:0] streams [CHAINS];
  int failures = 0;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Draw a distinct pattern for each chain from a 64-bit LFSR. Bit 0 is set
  // and the fill is 0, so that the head of every pattern stands out.
  function automatic logic [PATTERN-1:0] chain_pattern(int chain);
    logic [63:0] state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(chain + 1) * 64'h0000_0001_0000_0193);
    logic [PATTERN-1:0] bits;
    for (int step = 0; step < 4 * PATTERN; step++) begin
      state = {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
    end
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      state = {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
      bits[bit_index] = state[0];
    end
    bits[0] = 1'b1;
    return bits;
  endfunction

  // Return the offset at which a chain's stream holds a pattern, or -1
  function automatic int find_pattern(int chain, int source, bit inverted);
    for (int offset = 0; offset + PATTERN <= WINDOW; offset++) begin
      logic match = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (streams[chain][offset + bit_index] !== (patterns[source][bit_index] ^ inverted)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return offset;
      end
    end
    return -1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      patterns[chain] = chain_pattern(chain);
    end

    // Fill every chain with zeros from the unknown start
    $display("scan_shift: %0d chains, shift period %.1f ns, filling for %0d cycles", CHAINS, SHIFT_PERIOD, FILL + 2);
    repeat (FILL + 2) begin
      @(negedge clk);
      scan_in = '0;
    end

    // Shift each pattern in and record every output for the window
    $display("scan_shift: shifting %0d-bit patterns, observing %0d cycles", PATTERN, WINDOW);
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        streams[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? patterns[chain][cycle] : 1'b0;
      end
      if (cycle > 0 && cycle % 1000 == 0) begin
        $display("scan_shift: %0d of %0d cycles", cycle, WINDOW);
      end
    end

    // Compare each chain with its length and inversion from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int first_error = -1;
      automatic int crossed = -1;
      int found;
      int found_inverted;

      // A chain that the netlist trace could not follow fails whatever it returns
      if (LENGTH[chain] < 0) begin
        errors = WINDOW;
        first_error = 0;
      end
      for (int cycle = 0; cycle < WINDOW && LENGTH[chain] >= 0; cycle++) begin
        logic expected;
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
          expected = patterns[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
        end else begin
          expected = INVERTS[chain];
        end
        if (streams[chain][cycle] !== expected) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end

      found = find_pattern(chain, chain, 1'b0);
      found_inverted = find_pattern(chain, chain, 1'b1);
      for (int source = 0; source < CHAINS; source++) begin
        if (source != chain && (find_pattern(chain, source, 1'b0) >= 0 || find_pattern(chain, source, 1'b1) >= 0)) begin
          crossed = source;
        end
      end

      if (LENGTH[chain] < 0) begin
        $display("scan_shift: chain %0d: the netlist trace found no length; pattern %s",
                 chain, found >= 0 || found_inverted >= 0 ? "seen" : "never seen");
      end else if (found >= 0) begin
        $display("scan_shift: chain %0d: netlist %0d flops, %s; pattern back after %0d cycles, not inverted",
                 chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "not inverting", found);
      end else if (found_inverted >= 0) begin
        $display("scan_shift: chain %0d: netlist %0d flops, %s; pattern back after %0d cycles, inverted",
                 chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "not inverting", found_inverted);
      end else begin
        $display("scan_shift: chain %0d: netlist %0d flops, %s; pattern never seen at scan_out[%0d]",
                 chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "not inverting", chain);
      end
      if (crossed >= 0) begin
        $display("scan_shift: chain %0d: scan_out[%0d] returns the pattern of scan_in[%0d]", chain, chain, crossed);
      end
      if (errors > 0) begin
        $display("scan_shift: chain %0d: %0d of %0d cycles differ, the first after %0d cycles (got %b)",
                 chain, errors, WINDOW, first_error, streams[chain][first_error]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains shifted", CHAINS);
    end else begin
      $error("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * (2 * WINDOW + FILL + 100));
    $error("scan_shift: FAIL, time-out");
    $finish;
  end

endmodule
