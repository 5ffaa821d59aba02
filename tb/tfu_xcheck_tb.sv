// Control outputs of tfu stay known after reset, in four states
`timescale 1ns / 1ps

module tfu_xcheck_tb;
  import tfu_pkg::*;

  localparam int WATCHDOG_CYCLES = 5000;
  localparam logic [7:0] DEMAND_TAG = 8'h5a;
  localparam logic [33:0] DEMAND_TILE = 34'h0_0012_3456;
  localparam logic [7:0] REG_HITS = 8'h20;

  // clocks
  real core_period_ns = 0.937;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.937;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // design under test, every input known from time 0
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic demand0_valid = 1'b0;
  logic demand0_ready;
  logic [55:0] demand0_data = '0;
  logic demand1_valid = 1'b0;
  logic demand1_ready;
  logic [55:0] demand1_data = '0;

  logic return0_valid;
  logic return0_ready = 1'b1;
  logic [255:0] return0_data;
  logic [7:0] return0_tag;
  logic return1_valid;
  logic return1_ready = 1'b1;
  logic [255:0] return1_data;
  logic [7:0] return1_tag;

  logic predictor_valid = 1'b0;
  logic predictor_ready;
  logic [63:0] predictor_data = '0;

  logic l2_request_valid;
  logic l2_request_ready = 1'b1;
  logic [39:0] l2_request_data;
  logic l2_fill_valid = 1'b0;
  logic l2_fill_ready;
  logic [255:0] l2_fill_data = '0;
  logic [5:0] l2_fill_id = '0;

  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // single slave on the bus
  logic ahb_data_phase = 1'b0;
  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  tfu dut (.*);

  // resets at their minimum lengths
  // Both are asserted at time 0. Each is released at an edge of its own
  // clock once 16 core_clk and 4 fabric_clk edges have passed in reset.
  int core_edges = 0;
  int fabric_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges + 1 >= 16 && fabric_edges >= 4)
      core_rst_n <= 1'b1;
  end

  always @(posedge fabric_clk) begin
    fabric_edges <= fabric_edges + 1;
    if (fabric_edges + 1 >= 4 && core_edges >= 16)
      fabric_rst_n <= 1'b1;
  end

  // checks
  int unknown_samples = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int failures = 0;
  bit reported[string];

  function automatic void unknown(string name);
    unknown_samples++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("%s is unknown at %0.3f ns", name, $realtime);
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  // Sampled mid-cycle, away from the edges where the outputs change.
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      core_samples++;
      if ($isunknown(demand0_ready)) unknown("demand0_ready");
      if ($isunknown(demand1_ready)) unknown("demand1_ready");
      if ($isunknown(return0_valid)) unknown("return0_valid");
      if ($isunknown(return1_valid)) unknown("return1_valid");
      if ($isunknown(predictor_ready)) unknown("predictor_ready");
      if ($isunknown(l2_request_valid)) unknown("l2_request_valid");
      if ($isunknown(l2_fill_ready)) unknown("l2_fill_ready");
      // scan_out is left out. It is a test output, and in a netlist each
      // chain ends on a data flop with no reset, so it is unknown in
      // functional use until something shifts.
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_rst_n) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp");
    end
  end

  // waiting with a limit
  task automatic wait_core(input string what, ref logic signal);
    int cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (signal !== 1'b1 && cycles < 1000);
    if (signal !== 1'b1)
      fail($sformatf("%s not seen within 1000 core cycles", what));
  endtask

  // stimulus
  logic [5:0] miss_id;

  initial begin
    wait (core_rst_n && fabric_rst_n);

    // idle until the demand ports open
    wait_core("demand0_ready", demand0_ready);
    repeat (50) @(posedge core_clk);

    // one demand, which misses
    demand0_valid <= 1'b1;
    demand0_data <= {10'd0, 1'b0, 1'b0, 2'd0, DEMAND_TILE, DEMAND_TAG};
    wait_core("demand0_ready", demand0_ready);
    demand0_valid <= 1'b0;

    wait_core("l2_request_valid", l2_request_valid);
    miss_id = l2_request_data[39:34];
    repeat (4) @(posedge core_clk);

    // its two fill beats
    l2_fill_valid <= 1'b1;
    l2_fill_id <= miss_id;
    l2_fill_data <= {8{32'h4030_2010}};
    wait_core("l2_fill_ready", l2_fill_ready);
    l2_fill_data <= {8{32'h8070_6050}};
    wait_core("l2_fill_ready", l2_fill_ready);
    l2_fill_valid <= 1'b0;

    wait_core("return0_valid", return0_valid);
    if (return0_tag !== DEMAND_TAG)
      fail($sformatf("return0_tag is %h, expected %h", return0_tag, DEMAND_TAG));

    // one register read, which waits for the core
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= REG_HITS;
    ahb_htrans <= 2'b10;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_data_phase <= 1'b1;
    begin
      automatic int waits = 0;
      do begin
        @(posedge fabric_clk);
        waits++;
      end while (ahb_hreadyout !== 1'b1 && waits < 100);
      if (ahb_hreadyout !== 1'b1)
        fail("the read of HITS did not complete within 100 fabric cycles");
    end
    ahb_data_phase <= 1'b0;

    // idle again
    repeat (100) @(posedge core_clk);
    finish_run();
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: %0d core cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  function automatic void finish_run();
    $display("xcheck: %0d core and %0d fabric samples, %0d unknown", core_samples, fabric_samples,
             unknown_samples);
    if (unknown_samples == 0 && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
