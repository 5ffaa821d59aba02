// Column stop on the spine for the north bank c and the south bank c + 4.
// Every signal between the edges and the two banks is registered here once,
// in both directions. Index 0 of each pair is the north bank, index 1 the south.
module tfu_request_stop
  import tfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,

  // request bus from the west edge
  input  logic [1:0]               demand0_valid_in,
  input  logic [DEMAND_BITS-1:0]   demand0_data_in,
  input  logic [1:0]               demand1_valid_in,
  input  logic [DEMAND_BITS-1:0]   demand1_data_in,

  // prefetches and configuration
  input  logic [1:0]               prefetch_valid_in,
  input  logic [1:0][19:0]         prefetch_position_in,
  input  logic [23:0]              prefetch_common_in,
  input  logic                     record_tick_in,
  input  logic [REUSE_BITS-1:0]    hit_reuse_in,
  input  logic                     invalidate_in,

  // fill bus and miss credits from the east edge
  input  logic [1:0]               fill_valid_in,
  input  logic [2:0]               fill_entry_in,
  input  logic [255:0]             fill_data_in,
  input  logic [1:0]               miss_credit_in,

  // to both banks
  output logic                     bank_rst_n,
  output logic [REUSE_BITS-1:0]    bank_hit_reuse,
  output logic                     bank_invalidate,
  output logic                     bank_record_tick,
  output logic [1:0]               bank_demand0_valid,
  output logic [DEMAND_BITS-1:0]   bank_demand0_data,
  output logic [1:0]               bank_demand1_valid,
  output logic [DEMAND_BITS-1:0]   bank_demand1_data,
  output logic [1:0]               bank_prefetch_valid,
  output logic [1:0][PREFETCH_BITS-1:0] bank_prefetch_data,
  output logic [1:0]               bank_fill_valid,
  output logic [2:0]               bank_fill_entry,
  output logic [255:0]             bank_fill_data,
  output logic [1:0]               bank_miss_credit,

  // from both banks
  input  logic [1:0]               bank_demand_credit,
  input  logic [1:0]               bank_prefetch_credit,
  input  logic [1:0]               bank_fill_credit,
  input  logic [1:0]               bank_idle,
  input  logic [1:0]               bank_miss_valid,
  input  logic [1:0][MISS_BITS-1:0] bank_miss_data,
  input  logic [1:0][5:0]          bank_events,

  // back to the edges
  output logic [1:0]               demand_credit_out,
  output logic [1:0]               prefetch_credit_out,
  output logic [1:0]               fill_credit_out,
  output logic [1:0]               idle_out,
  output logic [1:0]               miss_valid_out,
  output logic [1:0][MISS_BITS-1:0] miss_data_out,
  output logic [1:0][5:0]          events_out
);

  logic reset_n;

  // The core reset reaches the banks and this stop through this one register.
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  assign bank_rst_n = reset_n;

  // controls toward the banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_demand0_valid <= '0;
      bank_demand1_valid <= '0;
      bank_prefetch_valid <= '0;
      bank_fill_valid <= '0;
      bank_miss_credit <= '0;
      bank_record_tick <= 1'b0;
      bank_invalidate <= 1'b0;
    end else begin
      bank_demand0_valid <= demand0_valid_in;
      bank_demand1_valid <= demand1_valid_in;
      bank_prefetch_valid <= prefetch_valid_in;
      bank_fill_valid <= fill_valid_in;
      bank_miss_credit <= miss_credit_in;
      bank_record_tick <= record_tick_in;
      bank_invalidate <= invalidate_in;
    end
  end

  // Data registers load every cycle, so no enable logic sits behind the spine
  // wires. Both banks of the column share the demand and fill data.
  always_ff @(posedge clk) begin
    bank_hit_reuse <= hit_reuse_in;
    bank_demand0_data <= demand0_data_in;
    bank_demand1_data <= demand1_data_in;
    bank_fill_entry <= fill_entry_in;
    bank_fill_data <= fill_data_in;
    for (int i = 0; i < 2; i++) begin
      bank_prefetch_data[i] <= {prefetch_common_in, prefetch_position_in[i]};
    end
  end

  // returns toward the edges
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      demand_credit_out <= '0;
      prefetch_credit_out <= '0;
      fill_credit_out <= '0;
      idle_out <= '0;
      miss_valid_out <= '0;
      events_out <= '0;
    end else begin
      demand_credit_out <= bank_demand_credit;
      prefetch_credit_out <= bank_prefetch_credit;
      fill_credit_out <= bank_fill_credit;
      idle_out <= bank_idle;
      miss_valid_out <= bank_miss_valid;
      events_out <= bank_events;
    end
  end

  always_ff @(posedge clk) begin
    miss_data_out <= bank_miss_data;
  end

endmodule
