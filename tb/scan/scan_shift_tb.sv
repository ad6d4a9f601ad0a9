// =============================================================================
// scan_shift_tb.sv : flush test of every scan chain
// =============================================================================

module scan_shift_tb;

  `include "scan_chains.svh"

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
    end
    return longest;
  endfunction

  localparam int LONGEST = max_length();
  localparam int SPAN    = LONGEST + 16;
  localparam int CYCLES  = 3 * SPAN;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_design.svh"

  always #5 scan_clk = ~scan_clk;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // Every chain gets its own stream, so chains that are swapped or joined
  // show up as wrong data. A single 1 comes first at an offset that differs
  // by chain, then a pseudo-random sequence, then zeros to flush it out.
  bit stream [CHAINS][CYCLES];

  initial begin
    logic [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'(chain + 1) * 31'h2545_F491 | 31'h1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < SPAN) begin
          stream[chain][cycle] = (cycle == 8 + chain);
        end else if (cycle < 2 * SPAN) begin
          stream[chain][cycle] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end else begin
          stream[chain][cycle] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Before rising edge n the last cell of a chain of length L holds the bit
  // driven before edge n - L, inverted where the chain has an odd number of
  // inversions.
  int errors [CHAINS];

  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES + LONGEST; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   source;
        logic expected;
        source = cycle - chain_length(chain);
        if (source >= 0 && source < CYCLES && chain_length(chain) > 0) begin
          expected = stream[chain][source] ^ chain_inverted(chain);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b (input bit %0d)",
                       chain, cycle, scan_out[chain], expected, source);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < CYCLES ? stream[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && chain_length(chain) > 0) begin
        $display("chain %0d: length %0d, inverted %0d, %0d bits checked", chain, chain_length(chain),
                 chain_inverted(chain), CYCLES);
      end else begin
        $display("FAIL chain %0d: length %0d, inverted %0d, %0d mismatches", chain, chain_length(chain),
                 chain_inverted(chain), errors[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
