// West-edge input stage of one demand port.
// A demand is decoded to its bank on the way into the head register, which
// drives the request bus as soon as that bank has a credit. A skid register
// behind the head lets demand_ready come straight from a flop while the head
// waits for a credit.
module tfu_demand_port
  import tfu_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic                   clk,
  input  logic                   core_rst_n,

  // pins
  input  logic                   demand_valid,
  output logic                   demand_ready,
  input  logic [55:0]            demand_data,

  // configuration
  input  logic                   open,
  input  logic [7:0]             fold_mask,

  // credits of each bank for this port
  input  logic [BANKS-1:0]       credit_ok,

  // request bus
  output logic [BANKS-1:0]       request_valid,
  output logic [DEMAND_BITS-1:0] request_data,

  // status and events
  output logic                   idle,
  output logic                   stall
);

  logic                 reset_n;
  logic                 head_valid;
  logic [55:0]          head_data;
  logic [BANKS-1:0]     head_bank;
  logic                 skid_valid;
  logic [55:0]          skid_data;
  logic [BANKS-1:0]     skid_bank;
  logic                 ready_q;
  logic [TILE_BITS-1:0] tile;
  logic [2:0]           fold;
  logic [BANKS-1:0]     incoming_bank;
  logic                 accept;
  logic                 issue;
  logic                 head_free;
  logic                 skid_next;
  logic                 take_incoming;

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // bank hash of the incoming tile
  always_comb begin
    tile = demand_data[41:8];
    fold = 3'b000;
    for (int k = 0; k < 8; k++) begin
      if (fold_mask[k]) begin
        fold = fold ^ tile[3*k+9 +: 3];
      end
    end
    incoming_bank = '0;
    incoming_bank[tile[2:0] ^ fold] = 1'b1;
  end

  // handshake
  assign accept = demand_valid & ready_q;
  assign issue = head_valid & |(head_bank & credit_ok);
  assign head_free = ~head_valid | issue;
  assign skid_next = ~head_free & (skid_valid | accept);

  // occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      stall <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      ready_q <= open & ~skid_next;
      stall <= demand_valid & ~ready_q;
    end
  end

  // Head and skid contents. A demand from the pins passes only the head's
  // last multiplexer after its bank decode, and the other inputs of the head
  // come from registers.
  assign take_incoming = head_free & ~skid_valid & accept;

  always_ff @(posedge clk) begin
    if (take_incoming) begin
      head_data <= demand_data;
      head_bank <= incoming_bank;
    end else if (head_free & skid_valid) begin
      head_data <= skid_data;
      head_bank <= skid_bank;
    end
    if (~head_free & accept) begin
      skid_data <= demand_data;
      skid_bank <= incoming_bank;
    end
  end

  assign demand_ready = ready_q;
  assign request_valid = {BANKS{head_valid}} & head_bank & credit_ok;
  assign request_data = {PORT, head_data};
  assign idle = ~head_valid & ~skid_valid;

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

  // The skid is only written while empty, because ready is low whenever it is full.
  skid_never_overwritten: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    skid_valid |-> ~accept);

endmodule
