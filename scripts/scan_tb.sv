// Scan shift check

`ifndef DUT
`define DUT cle_slice
`endif

module cle_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths and inversions, traced from the layout
  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 96;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Every other input is left open, since shift takes only the scan inputs
  `DUT dut (
    .clk(clk),
`ifdef FABRIC_CLOCK
    .hclk(clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock, for every domain at once
  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int longest;
  int errors;

  // Draw a random pattern for each chain
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    longest = 0;
    foreach (LENGTH[chain]) begin
      pattern[chain] = new[LENGTH[chain] + PATTERN_BITS];
      for (int bit_index = 0; bit_index < pattern[chain].size(); bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      $display("SCAN: chain %0d, %0d flops, %s", chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting");
    end

    // Shift each chain's pattern in, and expect it at scan_out after the chain's length
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      foreach (LENGTH[chain]) begin
        scan_in[chain] = cycle < LENGTH[chain] + PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      @(posedge clk);
      #(SHIFT_PERIOD / 4.0);
      foreach (LENGTH[chain]) begin
        int arrived;
        arrived = cycle - LENGTH[chain] + 1;
        if (arrived >= 0 && arrived < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][arrived] ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("SCAN: chain %0d gives %b for bit %0d after %0d cycles, expected %b", chain, scan_out[chain],
                       arrived, cycle + 1, pattern[chain][arrived] ^ INVERTED[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("SCAN: %0d of %0d cycles shifted", cycle + 1, longest + PATTERN_BITS);
      end
    end

    // Report each chain, then the verdict
    errors = 0;
    foreach (LENGTH[chain]) begin
      if (mismatches[chain] == 0) begin
        $display("SCAN: chain %0d passes %0d bits after %0d cycles", chain, PATTERN_BITS, LENGTH[chain]);
      end else begin
        $display("SCAN: chain %0d has %0d of %0d bits wrong", chain, mismatches[chain], PATTERN_BITS);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN CHECK PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN CHECK FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
