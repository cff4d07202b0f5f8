// ============================================================================
// scan_shift.sv : shift clock, chain patterns and scan output check
// ============================================================================

module scan_shift
  import scan_chains_pkg::*;
(
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Shift period 10 ns. The first bits alternate so that an inversion shows
  // at once, the rest are random so that a length off by any number fails.
  localparam real PERIOD_NS   = 10.0;
  localparam int  MARGIN      = 64;
  localparam int  ALTERNATING = 16;

  bit pattern [CHAINS][$];
  int longest;
  int mismatches [CHAINS];
  int early_known [CHAINS];
  int first_mismatch [CHAINS];
  int failures;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < LENGTH[c] + MARGIN; n++) begin
        if (n < ALTERNATING) begin
          pattern[c].push_back(n % 2 == 1);
        end else begin
          pattern[c].push_back(1'($urandom_range(1)));
        end
      end
      if (2 * LENGTH[c] + MARGIN > longest) begin
        longest = 2 * LENGTH[c] + MARGIN;
      end
      mismatches[c]     = 0;
      early_known[c]    = 0;
      first_mismatch[c] = -1;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge. After rising
  // edge e the last flop of chain c holds pattern bit e - LENGTH[c].
  initial begin
    clk     = 1'b0;
    scan_in = '0;
    #(PERIOD_NS / 2);
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end

    for (int edge_count = 1; edge_count <= longest; edge_count++) begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        int bit_index;
        logic expected;
        bit_index = edge_count - LENGTH[c];
        if (bit_index < 0) begin
          if (!$isunknown(scan_out[c])) begin
            early_known[c]++;
          end
        end else if (bit_index < pattern[c].size()) begin
          expected = pattern[c][bit_index] ^ 1'(INVERSIONS[c] % 2);
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = edge_count;
            end
          end
        end
        scan_in[c] = (edge_count < pattern[c].size()) ? pattern[c][edge_count] : 1'b0;
      end
    end

    // report by chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && early_known[c] == 0) begin
        $display("chain %0d length %0d inversions %0d bits %0d PASS",
                 c, LENGTH[c], INVERSIONS[c], pattern[c].size());
      end else begin
        failures++;
        $display("chain %0d length %0d inversions %0d bits %0d mismatches %0d first at edge %0d known before edge %0d: %0d FAIL",
                 c, LENGTH[c], INVERSIONS[c], pattern[c].size(), mismatches[c],
                 first_mismatch[c], LENGTH[c], early_known[c]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d edges", CHAINS, longest);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
