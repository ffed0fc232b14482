// Scan shift checker

`timescale 1ns/1ps

module scan_shift_checker
  import scan_chains::*;
(
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  // Stream: a flush of zeros, a walking one, a gap, a random word, and a drain
  localparam int LONGEST = longest_chain();
  localparam int ONE_AT = LONGEST;
  localparam int WORD_AT = ONE_AT + 16;
  localparam int WORD_BITS = 64;
  localparam int CYCLES = WORD_AT + WORD_BITS + LONGEST + 8;

  logic stream [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int arrival [CHAINS];
  logic expected;
  int failed;

  initial begin
    scan_in = '0;

    // Choose each chain's stream
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      arrival[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle == ONE_AT) begin
          stream[chain][cycle] = 1'b1;
        end else if (cycle >= WORD_AT && cycle < WORD_AT + WORD_BITS) begin
          stream[chain][cycle] = 1'($urandom_range(1));
        end else begin
          stream[chain][cycle] = 1'b0;
        end
      end
    end
    $display("shifting %0d chains, longest %0d, for %0d cycles", CHAINS, LONGEST, CYCLES);

    // Compare each output with the input a chain length earlier, then shift in
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = stream[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        if (arrival[chain] < 0 && cycle > ONE_AT && scan_out[chain] === !INVERTS[chain]) begin
          arrival[chain] = cycle - ONE_AT;
        end
        scan_in[chain] = stream[chain][cycle];
      end
      if (cycle == ONE_AT) begin
        $display("cycle %0d: chains flushed, walking one sent", cycle);
      end
      if (cycle == WORD_AT + WORD_BITS) begin
        $display("cycle %0d: random word sent, draining", cycle);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, walking one after %0d cycles, %s, %0d mismatches",
               chain, LENGTH[chain], arrival[chain], INVERTS[chain] ? "inverting" : "not inverting", mismatches[chain]);
      if (mismatches[chain] != 0 || arrival[chain] != LENGTH[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed in %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
