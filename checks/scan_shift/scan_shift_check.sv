// Scan shift and check through every chain of a level
// The level's testbench instantiates this next to its design and wires the
// shift clock and the chain ports to it.
`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  output logic              clk_core,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARGIN = 256;

  initial scan_in = 'x;

  // shift clock, 100 MHz
  initial clk_core = 1'b0;
  always #5 clk_core = ~clk_core;

  int flops;
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // The pattern changes after each falling edge and scan_out is sampled just
  // before each rising edge, so sample t holds what left the chain after t
  // shifts.
  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $error("no +flops=N given");
      $finish;
    end
    cycles = flops + MARGIN;
    sent = new[cycles];
    seen = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      sent[t] = CHAINS'($urandom);
      scan_in = sent[t];
      #4.9;
      seen[t] = scan_out;
    end
    check_chains();
    $finish;
  end

  task automatic check_chains();
    int total = 0;
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int errors = 0;
      logic inverted;
      // The chain's length is the number of shifts before its first known bit.
      for (int t = 0; t < cycles; t++) begin
        if (!$isunknown(seen[t][chain])) begin
          length = t;
          break;
        end
      end
      if (length < 1 || length + MARGIN > cycles) begin
        $display("chain %0d: FAIL, no known bit within %0d shifts", chain, cycles);
        failures++;
        continue;
      end
      inverted = seen[length][chain] ^ sent[0][chain];
      for (int t = length; t < cycles; t++) begin
        if (seen[t][chain] !== (sent[t - length][chain] ^ inverted)) errors++;
      end
      total += length;
      if (errors > 0) begin
        $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d shifts", chain, errors, cycles - length, length);
        failures++;
      end else begin
        $display("chain %0d: PASS, %0d flops, %0d bits delivered%s", chain, length, cycles - length,
                 inverted ? " inverted" : "");
      end
    end
    if (failures == 0 && total != flops) begin
      $display("chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures > 0) $error("scan shift: %0d failures", failures);
    else $display("scan shift: PASS, %0d flops on %0d chains", total, CHAINS);
  endtask

endmodule
