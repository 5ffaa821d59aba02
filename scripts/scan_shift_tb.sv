// Scan shift through every chain of a netlist, tfu or (with BANK defined) tfu_bank
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef BANK
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 59;
`endif
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 1500;
  localparam int SHOWN_MISMATCHES = 4;

  // both clocks at the shift period
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Every functional input is left open. With scan_en high the scan flops
  // take SI alone, and the clock gates pass every edge.
`ifdef BANK
  tfu_bank dut (
    .core_clk (clock),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  tfu dut (
    .core_clk     (clock),
    .fabric_clk   (clock),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // chain lengths
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int file, chain, flops, count;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan-shift: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan-shift: %s can't be read", path);
    for (int index = 0; index < CHAINS; index++)
      length[index] = 0;
    count = 0;
    while ($fscanf(file, "%d %d", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH)
        $fatal(1, "scan-shift: bad line in %s: %0d %0d", path, chain, flops);
      length[chain] = flops;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan-shift: %s gives %0d chains, the netlist has %0d", path, count, CHAINS);
    longest = 0;
    foreach (length[index])
      if (length[index] > longest)
        longest = length[index];
  end

  // Patterns: 0011 repeated over the first half, then a single one whose
  // place gives the chain number, so that crossed chains show too.
  function automatic logic pattern_bit(int chain, int bit_index);
    if (bit_index < 0 || bit_index >= PATTERN_BITS)
      return 1'b0;
    if (bit_index < PATTERN_BITS / 2)
      return bit_index % 4 >= 2;
    return bit_index == PATTERN_BITS / 2 + chain % (PATTERN_BITS / 2);
  endfunction

  // shift and compare
  // Each SDFH flop stores and passes on the inverse of SI, so a chain of
  // odd length delivers the pattern inverted.
  int mismatches [CHAINS];
  int checked [CHAINS];

  initial begin
    logic expected;
    int failed;
    #1;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);

    for (int edges = 1; edges <= longest + PATTERN_BITS; edges++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = edges - length[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern_bit(chain, bit_index) ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN_MISMATCHES)
              $display("scan-shift: chain %0d after %0d edges: scan_out %b, expected %b", chain, edges,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern_bit(chain, edges);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %2d  %4d flops  %3d bits checked  %3d mismatches", chain, length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != PATTERN_BITS)
        failed++;
    end
    if (failed != 0) begin
      $error("scan-shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
