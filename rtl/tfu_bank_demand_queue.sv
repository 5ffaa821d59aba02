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

  localparam int POINTER_BITS = $clog2(DEPTH);

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return (int'(pointer) == DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  logic [DEMAND_BITS-1:0]  entries [DEPTH];
  logic [DEPTH-1:0]        valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_slot;

  assign second_slot = write0 ? next(write_pointer) : write_pointer;

  // Pointers and valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop && int'(read_pointer) == i)
          valid[i] <= 1'b0;
        if ((write0 && int'(write_pointer) == i) || (write1 && int'(second_slot) == i))
          valid[i] <= 1'b1;
      end
      if (write1)
        write_pointer <= next(second_slot);
      else if (write0)
        write_pointer <= next(write_pointer);
      if (pop)
        read_pointer <= next(read_pointer);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write0 && int'(write_pointer) == i)
        entries[i] <= data0;
      else if (write1 && int'(second_slot) == i)
        entries[i] <= data1;
    end
  end

  assign head_valid = valid[read_pointer];
  assign head_data = entries[read_pointer];
  assign entry_valid = valid;
  assign empty = ~|valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      entry_tile[i] = entries[i][41:8];
  end

  // Credits keep the queue from overflowing
  write0_free: assert property (@(posedge clk) disable iff (!rst_n) write0 |-> !valid[write_pointer]);
  write1_free: assert property (@(posedge clk) disable iff (!rst_n) write1 |-> !valid[second_slot]);

endmodule
