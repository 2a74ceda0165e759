// Pattern source and sink for every scan chain of a netlist in shift mode
`timescale 1ns / 1ps

module scan_checker #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // bits compared once a chain's output is first known
  localparam int COMPARED = 256;

  int flops;
  int max_length;
  int cycle = 0;
  logic [31:0] pattern [CHAINS];
  bit sent [CHAINS][$];
  int length [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "SCAN FAIL: +flops=N, the scan flops of the netlist, is missing");
    end
    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 4000;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      length[chain] = 0;
      matched[chain] = 0;
      mismatched[chain] = 0;
    end
    scan_in = 'x;
  end

  // Each chain gets its own pseudo-random sequence. An output that is first known after cycle c
  // gives a chain of c + 1 flops, and from then on it must repeat the sequence exactly.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle > 0) begin
        if (length[chain] == 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
        end
        if (length[chain] > 0) begin
          if (scan_out[chain] === sent[chain][cycle - length[chain]]) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
          end
        end
      end
      pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
      scan_in[chain] = pattern[chain][0];
      sent[chain].push_back(pattern[chain][0]);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // end once every chain has shown enough bits, or after the longest chain allowed
  function automatic bit all_compared();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] + mismatched[chain] < COMPARED) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int total;
    int failed;
    wait (cycle > 0);
    while (!all_compared() && cycle < max_length + COMPARED + 1) begin
      @(posedge clk);
    end
    @(negedge clk);
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      if (length[chain] == 0) begin
        $display("chain %0d: FAIL, output still unknown after %0d cycles", chain, cycle);
        failed++;
      end else if (mismatched[chain] > 0 || matched[chain] < COMPARED) begin
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits differ", chain, length[chain], mismatched[chain],
                 matched[chain] + mismatched[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], matched[chain]);
      end
    end
    if (failed == 0 && total != flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, total, cycle);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains or counts wrong", failed, CHAINS);
    end
    $finish;
  end

endmodule
