`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // CHAIN_LENGTH, LONGEST
  `include "chains.svh"

  localparam int CYCLES = 2 * LONGEST + 16;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [0:CHAINS-1][0:CYCLES-1];

  // Every functional input floats: with scan_en high no flop reads one.
  mahseer_are dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    int seed;
    int errors;
    int compared;
    int chain_errors [CHAINS];
    int length;
    bit expected;

    seed = 7;
    errors = 0;
    compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom(seed) % 2;
        seed = seed + 1;
      end
    end

    // SHIFT
    // Both clocks run in phase at 100 MHz. After edge t the last flop of a
    // chain of n holds the bit applied before edge t - n + 1, inverted once
    // per flop, since SDFH has only QN.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #2.5;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      clk = 1'b0;
      cfg_clk = 1'b0;
      #1.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (cycle >= length - 1) begin
          expected = pattern[chain][cycle - length + 1] ^ (length % 2 == 1);
          compared++;
          if (scan_out[chain] !== expected) begin
            if (chain_errors[chain] < 4) begin
              $display("mismatch: chain %0d cycle %0d scan_out %b expected %b", chain, cycle, scan_out[chain], expected);
            end
            chain_errors[chain]++;
            errors++;
          end
        end
      end
      #1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d mismatches", chain, chain_length(chain), chain_errors[chain]);
    end
    if (errors == 0 && compared > 0) begin
      $display("SCAN SHIFT PASS: %0d bits compared over %0d chains", compared, CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, compared);
    end
    $finish;
  end

endmodule
