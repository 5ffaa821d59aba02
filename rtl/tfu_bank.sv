module tfu_bank
  import tfu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // configuration
  input  logic [REUSE_BITS-1:0]     hit_reuse,
  input  logic                      invalidate,
  input  logic                      record_tick,
  output logic                      idle,

  // demand slots, one per demand port
  input  logic                      demand0_valid,
  input  logic [DEMAND_BITS-1:0]    demand0_data,
  input  logic                      demand1_valid,
  input  logic [DEMAND_BITS-1:0]    demand1_data,
  output logic                      demand_credit,

  // prefetch slot
  input  logic                      prefetch_valid,
  input  logic [PREFETCH_BITS-1:0]  prefetch_data,
  output logic                      prefetch_credit,

  // quads to the return stop
  output logic                      return_valid,
  input  logic                      return_ready,
  output logic [RETURN_BITS-1:0]    return_data,

  // miss requests to the east-edge buffer
  output logic                      miss_valid,
  output logic [MISS_BITS-1:0]      miss_data,
  input  logic                      miss_credit,

  // fill beats from the fill bus
  input  logic                      fill_valid,
  input  logic [2:0]                fill_entry,
  input  logic [255:0]              fill_data,
  output logic                      fill_credit,

  // events
  output logic                      event_hit,
  output logic                      event_miss,
  output logic                      event_prefetch,
  output logic                      event_drop,
  output logic                      event_replay,
  output logic                      event_parity
);
