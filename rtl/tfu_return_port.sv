// West-edge output of one return port.
// Each column has a small buffer for this port, and the output register takes
// one quad per cycle from the columns in turn. A quad that arrives on the
// column bus while its buffer is empty goes straight into the output register,
// and every quad that reaches the output register returns one credit to its
// column's stop.
module tfu_return_port
  import tfu_pkg::*;
#(
  parameter int ENTRIES = 2
) (
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  // column buses, {tag, data}
  input  logic [COLUMNS-1:0]                  arrive,
  input  logic [COLUMNS-1:0][RETURN_BITS-2:0] column_data,
  output logic [COLUMNS-1:0]                  credit,

  // pins
  output logic                                return_valid,
  input  logic                                return_ready,
  output logic [255:0]                        return_data,
  output logic [7:0]                          return_tag,

  output logic                                idle
);

  localparam int WIDTH = RETURN_BITS - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int COLUMN_BITS = $clog2(COLUMNS);

  logic                    reset_n;
  logic [WIDTH-1:0]        entries [COLUMNS][ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer [COLUMNS];
  logic [POINTER_BITS-1:0] read_pointer [COLUMNS];
  logic [COUNT_BITS-1:0]   count [COLUMNS];
  logic [COLUMNS-1:0]      buffered;
  logic [COLUMNS-1:0]      available;
  logic [COLUMNS-1:0]      grant;
  logic [COLUMN_BITS-1:0]  first;
  logic [COLUMN_BITS-1:0]  granted_column;
  logic [WIDTH-1:0]        selected;
  logic                    load;
  logic                    moved;
  logic [COLUMNS-1:0]      push;
  logic [COLUMNS-1:0]      pop;
  logic                    out_valid;
  logic [WIDTH-1:0]        out_data;
  logic                    out_clk;
  logic                    buffers_empty;

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // Candidates, oldest first within a column. The arrival bits cross the
  // spine from the stops' registers in the same cycle as the bus data, so
  // the selection below sits at the end of a spine wire.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      buffered[c] = count[c] != 0;
      available[c] = buffered[c] | arrive[c];
    end
  end

  // round robin over the columns, starting at first
  always_comb begin
    grant = '0;
    granted_column = first;
    for (int k = COLUMNS - 1; k >= 0; k--) begin
      if (available[COLUMN_BITS'(first + COLUMN_BITS'(k))]) begin
        grant = '0;
        grant[COLUMN_BITS'(first + COLUMN_BITS'(k))] = 1'b1;
        granted_column = COLUMN_BITS'(first + COLUMN_BITS'(k));
      end
    end
  end

  // selection, whose controls all come from registers
  always_comb begin
    selected = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (grant[c] & buffered[c]) begin
        selected = selected | entries[c][read_pointer[c]];
      end
      if (grant[c] & ~buffered[c]) begin
        selected = selected | column_data[c];
      end
    end
  end

  assign load = ~out_valid | return_ready;
  assign moved = load & (|available);

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      pop[c] = moved & grant[c] & buffered[c];
      push[c] = arrive[c] & ~(moved & grant[c] & ~buffered[c]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      first <= '0;
      credit <= '0;
    end else begin
      if (load) begin
        out_valid <= |available;
      end
      if (moved) begin
        first <= granted_column + 1'b1;
      end
      credit <= grant & {COLUMNS{moved}};
    end
  end

  // Wide registers sit behind clock gates rather than hold multiplexers.
  tfu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (moved),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= selected;
  end

  // column buffers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < COLUMNS; c++) begin
        write_pointer[c] <= '0;
        read_pointer[c] <= '0;
        count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (push[c]) begin
          write_pointer[c] <= write_pointer[c] + 1'b1;
        end
        if (pop[c]) begin
          read_pointer[c] <= read_pointer[c] + 1'b1;
        end
        count[c] <= count[c] + COUNT_BITS'(push[c]) - COUNT_BITS'(pop[c]);
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic entry_clk;

      tfu_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[c] & (write_pointer[c] == POINTER_BITS'(e))),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [WIDTH-1:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= column_data[c];
      end

      assign entries[c][e] = stored;
    end
  end

  // status
  always_comb begin
    buffers_empty = 1'b1;
    for (int c = 0; c < COLUMNS; c++) begin
      if (count[c] != 0) begin
        buffers_empty = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~out_valid & buffers_empty & ~|arrive;
    end
  end

  assign return_valid = out_valid;
  assign return_data = out_data[255:0];
  assign return_tag = out_data[263:256];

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

  // credits keep every buffer within its entries
  for (genvar c = 0; c < COLUMNS; c++) begin : g_check
    buffer_not_overrun: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      push[c] |-> (count[c] < COUNT_BITS'(ENTRIES)) | pop[c]);
  end

endmodule
