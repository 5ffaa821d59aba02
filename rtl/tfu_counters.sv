// Event counters and the core side of the counter snapshot
module tfu_counters
  import tfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,

  // per-bank event pulses from the stops, {parity, replay, drop, prefetch, miss, hit}
  input  logic [BANKS-1:0][5:0]  bank_events,
  input  logic [1:0]             stalls,

  // snapshot handshake with the register block
  input  logic                   snapshot_request,
  input  logic [2:0]             snapshot_index,
  output logic                   snapshot_acknowledge,
  output logic [31:0]            snapshot_value
);

  localparam int COUNTERS = 7;

  logic        reset_n;
  logic        request;
  logic [3:0]  increment [COUNTERS];
  logic [3:0]  sum [COUNTERS];
  logic [15:0] low [COUNTERS];
  logic        carry [COUNTERS];
  logic [15:0] high [COUNTERS];

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // Crossing from fabric_clk, the request level. The index it qualifies is
  // held by the register block until the acknowledge returns.
  tfu_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request)
  );

  // events per cycle, summed over the banks
  always_comb begin
    for (int e = 0; e < 6; e++) begin
      sum[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        sum[e] = sum[e] + 4'(bank_events[b][e]);
      end
    end
    sum[6] = 4'(stalls[0]) + 4'(stalls[1]);
  end

  // The sums are registered before the adders, and each counter is split into
  // halves with the carry registered between them, so the adders stay short.
  // A snapshot adds the carry still in flight.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 0; e < COUNTERS; e++) begin
        increment[e] <= '0;
        low[e] <= '0;
        carry[e] <= 1'b0;
        high[e] <= '0;
      end
    end else begin
      for (int e = 0; e < COUNTERS; e++) begin
        increment[e] <= sum[e];
        {carry[e], low[e]} <= 17'(low[e]) + 17'(increment[e]);
        high[e] <= high[e] + 16'(carry[e]);
      end
    end
  end

  // snapshot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (request & ~snapshot_acknowledge) begin
      snapshot_acknowledge <= 1'b1;
    end else if (~request) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request & ~snapshot_acknowledge) begin
      if (snapshot_index < 3'(COUNTERS)) begin
        snapshot_value <= {high[snapshot_index] + 16'(carry[snapshot_index]), low[snapshot_index]};
      end else begin
        snapshot_value <= '0;
      end
    end
  end

endmodule
