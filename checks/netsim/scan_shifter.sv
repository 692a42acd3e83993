// ============================================================================
// scan_shifter.sv : shifts patterns through every chain and compares
// ============================================================================

module scan_shifter
  import scan_chains_pkg::*;
(
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN = MAX_LENGTH + 256;
  localparam int TOTAL   = MAX_LENGTH + PATTERN;
  localparam int RUN     = PATTERN / 2;

  // Patterns
  // Each chain gets a 0011 run at its own phase and then its own random
  // bits, so that a stuck, inverted, shortened or swapped chain shows.
  bit pattern [CHAINS][TOTAL];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int index = 0; index < TOTAL; index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (index < RUN) begin
          pattern[chain][index] = 1'(((index + chain) >> 1) & 1);
        end else begin
          pattern[chain][index] = state[0];
        end
      end
    end
  end

  // The length and parity that the chain shows, if any near the traced one
  function automatic string behaviour(int chain);
    for (int length = LENGTH[chain] - 16; length <= LENGTH[chain] + 16; length++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int wrong;
        wrong = 0;
        for (int cycle = MAX_LENGTH + 16; cycle < TOTAL; cycle++) begin
          if (observed[chain][cycle] != (pattern[chain][cycle - length] ^ 1'(parity))) begin
            wrong++;
          end
        end
        if (wrong == 0) begin
          return $sformatf("behaves as length %0d parity %0d", length, parity);
        end
      end
    end
    return "matches no length near the traced one";
  endfunction

  // Shift
  // Both edges stay clear of the sampling point, which lies in the low phase
  // after any lockup latch has settled.
  bit observed   [CHAINS][TOTAL];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ PARITY[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle - LENGTH[chain];
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    // Results
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] != 0 || compared[chain] < PATTERN) begin
          failed++;
          $display("flush %-12s length %6d  parity %0d  compared %6d  mismatches %6d  first at bit %0d  %s FAIL",
                   NAME[chain], LENGTH[chain], PARITY[chain], compared[chain], mismatches[chain], first_bad[chain],
                   behaviour(chain));
        end else begin
          $display("flush %-12s length %6d  parity %0d  compared %6d  mismatches %6d  PASS",
                   NAME[chain], LENGTH[chain], PARITY[chain], compared[chain], mismatches[chain]);
        end
      end
      if (failed != 0) begin
        $display("SCAN FLUSH FAIL: %0d of %0d chains mismatch", failed, CHAINS);
        $fatal(1);
      end
      $display("SCAN FLUSH PASS: %0d chains, %0d cycles", CHAINS, TOTAL);
      $finish;
    end
  end

endmodule
