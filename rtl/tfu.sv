module tfu
  import tfu_pkg::*;
(
  // clocks, resets, test
  input  logic                   core_clk,
  input  logic                   fabric_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // demand ports
  input  logic                   demand0_valid,
  output logic                   demand0_ready,
  input  logic [55:0]            demand0_data,
  input  logic                   demand1_valid,
  output logic                   demand1_ready,
  input  logic [55:0]            demand1_data,

  // return ports
  output logic                   return0_valid,
  input  logic                   return0_ready,
  output logic [255:0]           return0_data,
  output logic [7:0]             return0_tag,
  output logic                   return1_valid,
  input  logic                   return1_ready,
  output logic [255:0]           return1_data,
  output logic [7:0]             return1_tag,

  // footprint predictor records
  input  logic                   predictor_valid,
  output logic                   predictor_ready,
  input  logic [63:0]            predictor_data,

  // L2
  output logic                   l2_request_valid,
  input  logic                   l2_request_ready,
  output logic [39:0]            l2_request_data,
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [255:0]           l2_fill_data,
  input  logic [5:0]             l2_fill_id,

  // registers
  input  logic                   ahb_hsel,
  input  logic [7:0]             ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp
);
