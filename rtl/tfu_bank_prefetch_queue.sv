// Bank prefetch queue
module tfu_bank_prefetch_queue
  import tfu_pkg::*;
#(
  parameter int DEPTH = PREFETCH_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     write,
  input  logic [PREFETCH_BITS-1:0] write_data,

  input  logic                     pop,
  output logic                     head_valid,
  output logic [PREFETCH_BITS-1:0] head_data,
  output logic                     empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return (int'(pointer) == DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  logic [PREFETCH_BITS-1:0] entries [DEPTH];
  logic [DEPTH-1:0]         valid;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop && int'(read_pointer) == i)
          valid[i] <= 1'b0;
        if (write && int'(write_pointer) == i)
          valid[i] <= 1'b1;
      end
      if (write)
        write_pointer <= next(write_pointer);
      if (pop)
        read_pointer <= next(read_pointer);
    end
  end

  // Gated entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    tfu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && int'(write_pointer) == i),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [PREFETCH_BITS-1:0] stored;

    always_ff @(posedge gated_clk)
      stored <= write_data;

    assign entries[i] = stored;
  end

  assign head_valid = valid[read_pointer];
  assign head_data = entries[read_pointer];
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

  // Credits keep the queue from overflowing
  write_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) write |-> !valid[write_pointer]);

endmodule
