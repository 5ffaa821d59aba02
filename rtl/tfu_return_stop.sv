// Return stop of one column, merging its two banks onto the column bus.
// Quads are taken from the banks only against credits for the west-edge
// buffer of their port, and a bank is offered ready only when whatever it
// returns can be placed on the bus. When both banks hand over a quad in one
// cycle the second waits one cycle in a side register.
module tfu_return_stop
  import tfu_pkg::*;
#(
  parameter int ENTRIES = 2
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  // banks, north at index 0
  input  logic [1:0]                bank_return_valid,
  output logic [1:0]                bank_return_ready,
  input  logic [1:0][RETURN_BITS-1:0] bank_return_data,

  // column bus toward the west edge
  output logic [1:0]                arrive,
  output logic [RETURN_BITS-2:0]    bus_data,
  input  logic [1:0]                credit_return,

  output logic                      idle
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic                   reset_n;
  logic [1:0]             ready_q;
  logic [1:0]             take;
  logic                   wait_valid;
  logic [RETURN_BITS-1:0] wait_data;
  logic                   next_valid;
  logic                   next_port;
  logic                   wait_next;
  logic [COUNT_BITS-1:0]  credit [2];
  logic [COUNT_BITS-1:0]  credit_next [2];
  logic [1:0]             single;
  logic                   favor;
  logic                   bus_clk;
  logic                   wait_clk;

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  assign take = bank_return_valid & ready_q;

  // bus content of the next cycle: the waiting quad first, then north, then south
  always_comb begin
    next_valid = wait_valid | (|take);
    if (wait_valid) begin
      next_port = wait_data[RETURN_BITS-1];
    end else if (take[0]) begin
      next_port = bank_return_data[0][RETURN_BITS-1];
    end else begin
      next_port = bank_return_data[1][RETURN_BITS-1];
    end
    wait_next = wait_valid ? (|take) : (&take);
  end

  // credits per port, spent when a quad is taken from a bank
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      credit_next[p] = credit[p] + COUNT_BITS'(credit_return[p]);
      for (int i = 0; i < 2; i++) begin
        if (take[i] & (bank_return_data[i][RETURN_BITS-1] == p[0])) begin
          credit_next[p] = credit_next[p] - 1'b1;
        end
      end
    end
  end

  // a bank alone with a quad gets the single ready, otherwise they alternate
  always_comb begin
    if (bank_return_valid == 2'b01) begin
      single = 2'b01;
    end else if (bank_return_valid == 2'b10) begin
      single = 2'b10;
    end else if (favor) begin
      single = 2'b10;
    end else begin
      single = 2'b01;
    end
  end

  // Both banks are ready only when two quads of either port fit, one on the
  // bus and one in the side register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 2'b00;
      favor <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        credit[p] <= COUNT_BITS'(ENTRIES);
      end
    end else begin
      if (~wait_next & (credit_next[0] > 1) & (credit_next[1] > 1)) begin
        ready_q <= 2'b11;
      end else if ((credit_next[0] != 0) & (credit_next[1] != 0)) begin
        ready_q <= single;
      end else begin
        ready_q <= 2'b00;
      end
      if (&bank_return_valid) begin
        favor <= ~favor;
      end
      for (int p = 0; p < 2; p++) begin
        credit[p] <= credit_next[p];
      end
    end
  end

  // Bus and side registers. The arrival bits are registered beside the bus
  // data, so no path runs from a bank's pins across the spine in one cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_valid <= 1'b0;
      arrive <= '0;
    end else begin
      wait_valid <= wait_next;
      arrive[0] <= next_valid & ~next_port;
      arrive[1] <= next_valid & next_port;
    end
  end

  tfu_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (next_valid),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (wait_valid) begin
      bus_data <= wait_data[RETURN_BITS-2:0];
    end else if (take[0]) begin
      bus_data <= bank_return_data[0][RETURN_BITS-2:0];
    end else begin
      bus_data <= bank_return_data[1][RETURN_BITS-2:0];
    end
  end

  tfu_clock_gate u_wait_gate (
    .clk       (clk),
    .enable    (wait_next),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (wait_valid & take[0]) begin
      wait_data <= bank_return_data[0];
    end else begin
      wait_data <= bank_return_data[1];
    end
  end

  assign bank_return_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~next_valid & ~wait_next & (credit_next[0] == COUNT_BITS'(ENTRIES)) & (credit_next[1] == COUNT_BITS'(ENTRIES));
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

  // the side register never holds two quads
  one_waiting_quad: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    wait_valid |-> ~&take);

endmodule
