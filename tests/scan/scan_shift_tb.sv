// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam time HALF_PERIOD = 20ns;
  localparam time RING_OFFSET = 7ns;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Chain lengths and clocks, and the design
  `include "scan_shift_top.svh"

  // Run both clocks at 40 ns, the ring clock a few ns behind
  initial forever #HALF_PERIOD core_clk = ~core_clk;
  initial begin
    #RING_OFFSET;
    forever #HALF_PERIOD ring_clk = ~ring_clk;
  end

  int longest;
  int prefix;
  int cycles;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];
  bit done [2];

  // Build the patterns
  // A 0011 run fills every chain first, so every flip-flop holds both values
  // and both transitions. Random bits follow, so a chain that is too long or
  // too short by a multiple of four still shows a mismatch.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    prefix = (longest + 7) / 4 * 4;
    cycles = prefix + longest + 256;
    void'($urandom(32'h5ca7_0001));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      for (int cycle = 0; cycle <= cycles; cycle++)
        pattern[chain][cycle] = cycle < prefix ? 1'(((cycle + chain) >> 1) & 1) : 1'($urandom() & 1);
      scan_in[chain] = pattern[chain][0];
    end
    $display("scan_shift_tb: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);
  end

  // Shift the chains of one clock
  // After rising edge k, scan_out must give the bit that went in before edge
  // k - length + 1. Outputs are read and inputs set on the falling edge.
  task automatic shift(input bit ring);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      if (ring) @(negedge ring_clk);
      else @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_RING[chain] != ring) continue;
        if (edge_count >= CHAIN_LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][edge_count - CHAIN_LENGTH[chain]]) begin
            if (errors[chain] < 5)
              $display("ERROR chain %0d: edge %0d scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], pattern[chain][edge_count - CHAIN_LENGTH[chain]]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
      if (!ring && edge_count % 500 == 0)
        $display("scan_shift_tb: %0d of %0d core_clk cycles", edge_count, cycles);
    end
    done[ring] = 1'b1;
  endtask

  initial begin
    #1ns;
    fork
      shift(1'b0);
      shift(1'b1);
    join
  end

  // Report each chain and the verdict
  initial begin
    int failed;
    wait (done[0] && done[1]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d %s length %0d: %0d bits checked, %0d mismatches", chain,
               CHAIN_ON_RING[chain] ? "ring_clk" : "core_clk", CHAIN_LENGTH[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] < longest) failed++;
    end
    if (failed != 0) begin
      $display("FAIL scan_shift_tb: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift mismatch");
    end
    $display("PASS scan_shift_tb: %0d chains shifted with exact lengths", CHAINS);
    $finish;
  end

endmodule
