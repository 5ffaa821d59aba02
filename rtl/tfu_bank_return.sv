// Return buffer at the partition pins. The oldest quad sits in a head
// register that drives return_valid and return_data straight from flops, and
// the others wait in a queue behind it. A quad written while the whole buffer
// is empty goes directly into the head, so the buffer adds no cycle.
module tfu_bank_return
  import tfu_pkg::*;
#(
  parameter int DEPTH = DEMAND_CREDITS,
  parameter int WIDTH = RETURN_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic [WIDTH-1:0]       write_data,

  output logic                   return_valid,
  input  logic                   return_ready,
  output logic [WIDTH-1:0]       return_data,
  output logic                   pop,
  output logic                   empty
);

  // The head register is one of the DEPTH places.
  localparam int QUEUE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return (int'(pointer) == QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  logic [WIDTH-1:0]        entries [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    queue_empty;
  logic                    head_valid;
  logic [WIDTH-1:0]        head_data;
  logic                    head_free;
  logic                    head_load;
  logic                    queue_write;
  logic                    queue_pop;

  // head and queue moves
  assign pop = head_valid & return_ready;
  assign queue_empty = ~|valid;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (write | ~queue_empty);
  assign queue_pop = head_free & ~queue_empty;
  assign queue_write = write & ~(head_free & queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (head_free)
        head_valid <= write | ~queue_empty;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop && int'(read_pointer) == i)
          valid[i] <= 1'b0;
        if (queue_write && int'(write_pointer) == i)
          valid[i] <= 1'b1;
      end
      if (queue_write)
        write_pointer <= next(write_pointer);
      if (queue_pop)
        read_pointer <= next(read_pointer);
    end
  end

  // head register
  logic head_clk;

  tfu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk)
    head_data <= queue_empty ? write_data : entries[read_pointer];

  // gated queue entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic gated_clk;

    tfu_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_write && int'(write_pointer) == i),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge gated_clk)
      stored <= write_data;

    assign entries[i] = stored;
  end

  assign return_valid = head_valid;
  assign return_data = head_data;
  assign empty = ~head_valid & queue_empty;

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

  // Every demand holds a credit, so a place is always free
  write_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) queue_write |-> !valid[write_pointer]);

endmodule
