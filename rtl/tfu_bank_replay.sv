// Replay queue for demands that wait on a fill, a victim or a miss entry
module tfu_bank_replay
  import tfu_pkg::*;
#(
  parameter int DEPTH = DEMAND_CREDITS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // from B3
  input  logic                             enqueue,
  input  logic [DEMAND_BITS-1:0]           enqueue_data,
  input  logic                             enqueue_ready,
  input  logic                             enqueue_wait_fill,
  input  logic [2:0]                       enqueue_entry,
  input  logic                             enqueue_wait_set,
  input  logic                             enqueue_wait_entry,
  input  logic                             enqueue_starved,

  // wake-ups
  input  logic                             release_valid,
  input  logic [2:0]                       release_entry,
  input  logic [SET_BITS-1:0]              release_set,
  input  logic                             leave_valid,
  input  logic [SET_BITS-1:0]              leave_set,
  input  logic                             entry_free,

  // to the arbiter
  input  logic                             issue,
  output logic                             issue_valid,
  output logic [DEMAND_BITS-1:0]           issue_data,
  output logic                             issue_starved,

  // pins and holds
  output logic [DEPTH-1:0]                 entry_valid,
  output logic [DEPTH-1:0][TILE_BITS-1:0]  entry_tile,
  output logic [DEPTH-1:0]                 entry_starved,
  output logic                             empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEMAND_BITS-1:0] entries [DEPTH];
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       ready;
  logic [DEPTH-1:0]       wait_fill;
  logic [DEPTH-1:0]       wait_set;
  logic [DEPTH-1:0]       wait_entry;
  logic [DEPTH-1:0]       starved;
  logic [2:0]             fill_entry [DEPTH];
  logic [SET_BITS-1:0]    entry_set [DEPTH];

  // Free slot and eligible entry
  logic [INDEX_BITS-1:0] free_slot;
  logic [INDEX_BITS-1:0] issue_slot;
  logic [DEPTH-1:0]      eligible;

  assign eligible = valid & (ready | (wait_entry & {DEPTH{entry_free}}));

  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i])
        free_slot = INDEX_BITS'(i);
    end
  end

  always_comb begin
    issue_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i])
        issue_slot = INDEX_BITS'(i);
    end
  end

  assign issue_valid = |eligible;
  assign issue_data = entries[issue_slot];
  assign issue_starved = starved[issue_slot];

  // A wake-up in the cycle of the enqueue applies to the new entry too.
  logic [SET_BITS-1:0] enqueue_set;
  logic                enqueue_woken;

  assign enqueue_set = enqueue_data[16:11];
  assign enqueue_woken = enqueue_ready
                       | (enqueue_wait_fill & release_valid & (release_entry == enqueue_entry))
                       | (enqueue_wait_set & release_valid & (release_set == enqueue_set))
                       | (enqueue_wait_set & leave_valid & (leave_set == enqueue_set));

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= '0;
      wait_fill <= '0;
      wait_set <= '0;
      wait_entry <= '0;
      starved <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (wait_fill[i] && release_valid && release_entry == fill_entry[i])
          ready[i] <= 1'b1;
        if (wait_set[i] && release_valid && release_set == entry_set[i])
          ready[i] <= 1'b1;
        if (wait_set[i] && leave_valid && leave_set == entry_set[i])
          ready[i] <= 1'b1;
        if (issue && int'(issue_slot) == i)
          valid[i] <= 1'b0;
        if (enqueue && int'(free_slot) == i) begin
          valid[i] <= 1'b1;
          ready[i] <= enqueue_woken;
          wait_fill[i] <= enqueue_wait_fill;
          wait_set[i] <= enqueue_wait_set;
          wait_entry[i] <= enqueue_wait_entry;
          starved[i] <= enqueue_starved;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (enqueue && int'(free_slot) == i) begin
        fill_entry[i] <= enqueue_entry;
        entry_set[i] <= enqueue_set;
      end
    end
  end

  // Gated entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   gated_clk;
    logic [DEMAND_BITS-1:0] stored;

    tfu_clock_gate u_gate (
      .clk       (clk),
      .enable    (enqueue && int'(free_slot) == i),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= enqueue_data;

    assign entries[i] = stored;
    assign entry_tile[i] = stored[41:8];
  end

  assign entry_valid = valid;
  assign entry_starved = valid & starved;
  assign empty = ~|valid;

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
    if (!rst_n)
      reset_applied <= 1'b1;
    reset_seen <= reset_applied;
  end

  // Every demand holds a credit, so a slot is always free
  enqueue_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) enqueue |-> !valid[free_slot]);

endmodule
