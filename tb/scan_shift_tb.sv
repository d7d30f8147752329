`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTHS (16 bits a chain) and INVERTED come from the netlist trace
  `include "scan_shift_chains.svh"

  localparam int WINDOW = 48;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // marker 1110, the chain number in seven bit pairs, then alternating bits
  function automatic logic pattern(int chain, int position);
    logic value;
    if (position < 4) return position != 3;
    if (position < 18) begin
      value = chain[(position - 4) / 2];
      return position % 2 ? !value : value;
    end
    return position % 2;
  endfunction

  function automatic int length(int chain);
    return LENGTHS[16 * chain +: 16];
  endfunction

  int longest;
  int position;
  logic expected;
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      if (length(chain) > longest) longest = length(chain);
    end

    // Inputs change and outputs are sampled 4 ns after the falling edge, when the state
    // after the previous rising edge has settled through the port buffers.
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length(chain);
        if (position >= 0 && position < WINDOW) begin
          expected = pattern(chain, position) ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = position;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = cycle < WINDOW ? pattern(chain, cycle) : 1'b0;
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0)
        $display("PASS  chain %0d: %0d flops, output %0s, %0d bits", chain, length(chain),
                 INVERTED[chain] ? "inverted" : "true", WINDOW);
      else begin
        $display("FAIL  chain %0d: %0d of %0d bits wrong after %0d shifts, first at bit %0d (%b, expected %b)",
                 chain, wrong[chain], WINDOW, length(chain), first_wrong[chain],
                 first_seen[chain], pattern(chain, first_wrong[chain]) ^ INVERTED[chain]);
        failed++;
      end
    end
    $display("%0d cycles of shift, %0d of %0d chains failed", longest + WINDOW, failed, CHAINS);
    if (failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
