// Scan shift testbench for the gate-level netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "gate_ports.svh"
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;

  int extra_bits = 256;
  int seed = 1;
  int shift_clocks;
  int longest;
  int measured [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];

  // Return bit n of chain c's pattern, a hash of both, so that a chain of
  // another length or with a missing flop never lines up with it.
  function automatic bit pattern(int chain, int n);
    bit [31:0] x;
    x = seed ^ (chain * 32'h9E37_79B9) ^ (n * 32'h85EB_CA6B);
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x[0];
  endfunction

  // run both clocks at the shift rate, rising together
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      core_clk = ~core_clk;
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    void'($value$plusargs("extra_bits=%d", extra_bits));
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    foreach (CHAIN_LENGTH[c]) begin
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      measured[c] = 0;
      compared[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_error[c] = -1;
    end
    shift_clocks = longest + extra_bits;
    $display("scan: %0d chains, longest %0d flops, %0d shift clocks at %.0f ns, seed %0d",
             CHAINS, longest, shift_clocks, SHIFT_PERIOD, seed);

    // shift mode, both resets inactive
    idle_inputs();
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int c = 0; c < 32; c++) begin
      scan_in[c] = c < CHAINS ? pattern(c, 0) : 1'b0;
    end

    // Sample each scan output after k shift clocks, then drive the next bit.
    // A chain of L flops shows X until clock L and then bit k - L.
    for (int k = 1; k <= shift_clocks; k++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        logic out;
        out = scan_out[c];
        if (measured[c] == 0 && !$isunknown(out)) begin
          measured[c] = k;
        end
        if (k >= CHAIN_LENGTH[c] && CHAIN_LENGTH[c] > 0) begin
          compared[c]++;
          if ($isunknown(out)) begin
            unknowns[c]++;
            if (first_error[c] < 0) first_error[c] = k;
          end else if (out !== (pattern(c, k - CHAIN_LENGTH[c]) ^ CHAIN_INVERT[c])) begin
            mismatches[c]++;
            if (first_error[c] < 0) first_error[c] = k;
          end
        end
        scan_in[c] = pattern(c, k);
      end
      if (k % 250 == 0) begin
        $display("scan: %0d of %0d shift clocks", k, shift_clocks);
      end
    end

    // report each chain
    begin
      int passed;
      passed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        bit good;
        good = CHAIN_LENGTH[c] > 0 && measured[c] == CHAIN_LENGTH[c] && compared[c] > 0
               && mismatches[c] == 0 && unknowns[c] == 0;
        passed += good;
        $display("scan: chain %2d length %4d (chain file %4d), %4d bits compared, %0d mismatches, %0d unknown%s: %s",
                 c, measured[c], CHAIN_LENGTH[c], compared[c], mismatches[c], unknowns[c],
                 first_error[c] < 0 ? "" : $sformatf(", first at clock %0d", first_error[c]),
                 good ? "PASS" : "FAIL");
      end
      $display("scan: %0d of %0d chains passed", passed, CHAINS);
      if (passed != CHAINS || CHAINS == 0) begin
        $error("scan: %0d chains failed", CHAINS - passed);
        $display("SCAN FAIL");
      end else begin
        $display("SCAN PASS");
      end
    end
    $finish;
  end

endmodule
