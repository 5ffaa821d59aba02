// Demand credits of the eight banks, shared by both demand ports
module tfu_demand_credits
  import tfu_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,

  // requests sent on the bus, one vector per port
  input  logic [BANKS-1:0] issue0,
  input  logic [BANKS-1:0] issue1,

  // credits returned by the column stops
  input  logic [BANKS-1:0] credit_return,

  // may send next cycle
  output logic [BANKS-1:0] credit_ok0,
  output logic [BANKS-1:0] credit_ok1,
  output logic             full
);

  localparam int COUNT_BITS = $clog2(DEMAND_CREDITS + 1);

  logic                  reset_n;
  logic [BANKS-1:0]      returned;
  logic [COUNT_BITS-1:0] count [BANKS];
  logic [COUNT_BITS-1:0] count_next [BANKS];
  logic                  turn;
  logic                  all_full;

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // Returns are registered on arrival, so the counters sit behind a short path
  // rather than the spine.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= '0;
    end else begin
      returned <= credit_return;
    end
  end

  // counters
  always_comb begin
    all_full = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      count_next[b] = count[b] - COUNT_BITS'(issue0[b]) - COUNT_BITS'(issue1[b]) + COUNT_BITS'(returned[b]);
      if (count_next[b] != COUNT_BITS'(DEMAND_CREDITS)) begin
        all_full = 1'b0;
      end
    end
  end

  // A bank with one credit left serves the ports in turn, so both ports can
  // never spend the same credit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < BANKS; b++) begin
        count[b] <= COUNT_BITS'(DEMAND_CREDITS);
      end
      credit_ok0 <= '0;
      credit_ok1 <= '0;
      turn <= 1'b0;
      full <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        count[b] <= count_next[b];
        credit_ok0[b] <= (count_next[b] > 1) | ((count_next[b] == 1) & ~turn);
        credit_ok1[b] <= (count_next[b] > 1) | ((count_next[b] == 1) & turn);
      end
      turn <= ~turn;
      full <= all_full;
    end
  end

  // The checks start an edge after the reset has acted. The reset comes from
  // a register that can power up released, and disable iff sees its value
  // after the edge, so it can't hold them off alone. Only the checks read
  // these flags, and synthesis drops them.
  logic reset_applied;
  logic reset_seen;

  initial begin
    reset_applied = 1'b0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_n)
      reset_applied <= 1'b1;
    reset_seen <= reset_applied;
  end

  // no bank is overdrawn or overfilled
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    credit_in_range: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      count[b] <= COUNT_BITS'(DEMAND_CREDITS));
  end

endmodule
