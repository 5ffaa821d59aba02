// Return buffer at the partition pins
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

  localparam int POINTER_BITS = $clog2(DEPTH);

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return (int'(pointer) == DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [DEPTH-1:0]        valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  assign return_valid = valid[read_pointer];
  assign return_data = entries[read_pointer];
  assign pop = return_valid & return_ready;
  assign empty = ~|valid;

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

    logic [WIDTH-1:0] stored;

    always_ff @(posedge gated_clk)
      stored <= write_data;

    assign entries[i] = stored;
  end

  // Every demand holds a credit, so a slot is always free
  write_free: assert property (@(posedge clk) disable iff (!rst_n) write |-> !valid[write_pointer]);

endmodule
