// Bank demand queue, two writes and one read per cycle
module tfu_bank_demand_queue
  import tfu_pkg::*;
#(
  parameter int DEPTH = DEMAND_CREDITS
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             write0,
  input  logic [DEMAND_BITS-1:0]           data0,
  input  logic                             write1,
  input  logic [DEMAND_BITS-1:0]           data1,

  input  logic                             pop,
  output logic                             head_valid,
  output logic [DEMAND_BITS-1:0]           head_data,

  output logic [DEPTH-1:0]                 entry_valid,
  output logic [DEPTH-1:0][TILE_BITS-1:0]  entry_tile,
  output logic                             empty
);

  // The queue shifts towards entry 0 on every pop, so that the head the
  // arbiter reads is a register. The late pop only picks between two next
  // states that are formed beforehand.
  logic [DEMAND_BITS-1:0] entries [DEPTH];
  logic [DEPTH-1:0]       valid;

  // Next state with and without a pop
  logic [DEMAND_BITS-1:0] next_kept [DEPTH];
  logic [DEMAND_BITS-1:0] next_shifted [DEPTH];
  logic [DEPTH-1:0]       valid_kept;
  logic [DEPTH-1:0]       valid_shifted;

  function automatic logic [DEPTH-1:0] with_writes(input logic [DEPTH-1:0] occupied,
                                                   input logic first, input logic second);
    logic [DEPTH-1:0] result;
    logic             first_done;
    logic             second_done;
    result = occupied;
    first_done = !first;
    second_done = !second;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (!occupied[slot] && !first_done) begin
        result[slot] = 1'b1;
        first_done = 1'b1;
      end else if (!occupied[slot] && !second_done) begin
        result[slot] = 1'b1;
        second_done = 1'b1;
      end
    end
    return result;
  endfunction

  always_comb begin
    logic [DEPTH-1:0] shifted;
    shifted = valid >> 1;
    valid_kept = with_writes(valid, write0, write1);
    valid_shifted = with_writes(shifted, write0, write1);
    for (int i = 0; i < DEPTH; i++) begin
      next_kept[i] = entries[i];
      next_shifted[i] = (i == DEPTH - 1) ? entries[i] : entries[(i + 1) % DEPTH];
      if (!valid[i] && valid_kept[i])
        next_kept[i] = (write0 && (i == 0 || valid[(i + DEPTH - 1) % DEPTH])) ? data0 : data1;
      if (!shifted[i] && valid_shifted[i])
        next_shifted[i] = (write0 && (i == 0 || shifted[(i + DEPTH - 1) % DEPTH])) ? data0 : data1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= pop ? valid_shifted : valid_kept;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      entries[i] <= pop ? next_shifted[i] : next_kept[i];
  end

  assign head_valid = valid[0];
  assign head_data = entries[0];
  assign entry_valid = valid;
  assign empty = !valid[0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      entry_tile[i] = entries[i][41:8];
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
    if (!rst_n)
      reset_applied <= 1'b1;
    reset_seen <= reset_applied;
  end

  // Credits keep the queue from overflowing
  one_write_fits: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                   (write0 ^ write1) |-> !valid[DEPTH-1] || pop);
  two_writes_fit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                   (write0 && write1) |-> !valid[DEPTH-2] || (pop && !valid[DEPTH-1]));

endmodule
