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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp
);

  // west-edge buffer entries per column and return port
  localparam int RETURN_ENTRIES = 2;

  // resets

  logic core_reset_n;

  tfu_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // The register block takes fabric_rst_n as a synchronous reset, with no
  // synchronizer. The SoC releases it on fabric_clk within the bus budget, so
  // the block is out of reset at the edge that samples the first address
  // phase after the release, which AHB-Lite can't hold off.

  // configuration in effect
  logic                   demand_open;
  logic                   predictor_open;
  logic                   prefetch_enable;
  logic [7:0]             fold_mask;
  logic [REUSE_BITS-1:0]  hit_reuse;
  logic [3:0]             surface_base;
  logic                   invalidate;

  // handshakes between the clock domains
  logic                   config_request;
  logic [18:0]            config_data;
  logic                   config_acknowledge;
  logic                   config_wanted;
  logic                   snapshot_request;
  logic [2:0]             snapshot_index;
  logic                   snapshot_acknowledge;
  logic [31:0]            snapshot_value;

  // request bus
  logic [BANKS-1:0]       request0_valid;
  logic [BANKS-1:0]       request1_valid;
  logic [DEMAND_BITS-1:0] request0_data;
  logic [DEMAND_BITS-1:0] request1_data;
  logic [BANKS-1:0]       credit_ok0;
  logic [BANKS-1:0]       credit_ok1;
  logic                   demand_credits_full;
  logic [1:0]             demand_ports_idle;
  logic [1:0]             stalls;

  // prefetches
  logic [BANKS-1:0]       prefetch_valid;
  logic [BANKS-1:0][19:0] prefetch_position;
  logic [23:0]            prefetch_common;
  logic                   record_tick;
  logic                   predictor_idle;

  // fill bus and misses
  logic [BANKS-1:0]       fill_valid;
  logic [2:0]             fill_entry;
  logic [255:0]           fill_data;
  logic [BANKS-1:0]       miss_valid;
  logic [BANKS-1:0][MISS_BITS-1:0] miss_data;
  logic [BANKS-1:0]       miss_credit;

  // returns and reports from the stops
  logic [BANKS-1:0]       demand_credit;
  logic [BANKS-1:0]       prefetch_credit;
  logic [BANKS-1:0]       fill_credit;
  logic [BANKS-1:0]       banks_idle;
  logic [BANKS-1:0][5:0]  counted_events;

  // column buses
  logic [COLUMNS-1:0][1:0]             column_arrive;
  logic [COLUMNS-1:0][RETURN_BITS-2:0] column_data;
  logic [COLUMNS-1:0]                  return0_credit;
  logic [COLUMNS-1:0]                  return1_credit;
  logic [COLUMNS-1:0]                  return_stops_idle;
  logic [1:0]                          return_ports_idle;

  // bank pins
  logic [BANKS-1:0]                    bank_rst_n;
  logic [BANKS-1:0][REUSE_BITS-1:0]    bank_hit_reuse;
  logic [BANKS-1:0]                    bank_invalidate;
  logic [BANKS-1:0]                    bank_record_tick;
  logic [BANKS-1:0]                    bank_demand0_valid;
  logic [BANKS-1:0][DEMAND_BITS-1:0]   bank_demand0_data;
  logic [BANKS-1:0]                    bank_demand1_valid;
  logic [BANKS-1:0][DEMAND_BITS-1:0]   bank_demand1_data;
  logic [BANKS-1:0]                    bank_demand_credit;
  logic [BANKS-1:0]                    bank_prefetch_valid;
  logic [BANKS-1:0][PREFETCH_BITS-1:0] bank_prefetch_data;
  logic [BANKS-1:0]                    bank_prefetch_credit;
  logic [BANKS-1:0]                    bank_return_valid;
  logic [BANKS-1:0]                    bank_return_ready;
  logic [BANKS-1:0][RETURN_BITS-1:0]   bank_return_data;
  logic [BANKS-1:0]                    bank_miss_valid;
  logic [BANKS-1:0][MISS_BITS-1:0]     bank_miss_data;
  logic [BANKS-1:0]                    bank_miss_credit;
  logic [BANKS-1:0]                    bank_fill_valid;
  logic [BANKS-1:0][2:0]               bank_fill_entry;
  logic [BANKS-1:0][255:0]             bank_fill_data;
  logic [BANKS-1:0]                    bank_fill_credit;
  logic [BANKS-1:0]                    bank_idle;
  logic [BANKS-1:0][5:0]               bank_event;

  // west edge

  tfu_demand_port #(.PORT(1'b0)) u_demand_port0 (
    .clk           (core_clk),
    .core_rst_n    (core_reset_n),
    .demand_valid  (demand0_valid),
    .demand_ready  (demand0_ready),
    .demand_data   (demand0_data),
    .open          (demand_open),
    .fold_mask     (fold_mask),
    .credit_ok     (credit_ok0),
    .request_valid (request0_valid),
    .request_data  (request0_data),
    .idle          (demand_ports_idle[0]),
    .stall         (stalls[0])
  );

  tfu_demand_port #(.PORT(1'b1)) u_demand_port1 (
    .clk           (core_clk),
    .core_rst_n    (core_reset_n),
    .demand_valid  (demand1_valid),
    .demand_ready  (demand1_ready),
    .demand_data   (demand1_data),
    .open          (demand_open),
    .fold_mask     (fold_mask),
    .credit_ok     (credit_ok1),
    .request_valid (request1_valid),
    .request_data  (request1_data),
    .idle          (demand_ports_idle[1]),
    .stall         (stalls[1])
  );

  tfu_demand_credits u_demand_credits (
    .clk           (core_clk),
    .core_rst_n    (core_reset_n),
    .issue0        (request0_valid),
    .issue1        (request1_valid),
    .credit_return (demand_credit),
    .credit_ok0    (credit_ok0),
    .credit_ok1    (credit_ok1),
    .full          (demand_credits_full)
  );

  tfu_return_port #(.ENTRIES(RETURN_ENTRIES)) u_return_port0 (
    .clk          (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .arrive       ({column_arrive[3][0], column_arrive[2][0], column_arrive[1][0], column_arrive[0][0]}),
    .column_data  (column_data),
    .credit       (return0_credit),
    .return_valid (return0_valid),
    .return_ready (return0_ready),
    .return_data  (return0_data),
    .return_tag   (return0_tag),
    .idle         (return_ports_idle[0])
  );

  tfu_return_port #(.ENTRIES(RETURN_ENTRIES)) u_return_port1 (
    .clk          (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .arrive       ({column_arrive[3][1], column_arrive[2][1], column_arrive[1][1], column_arrive[0][1]}),
    .column_data  (column_data),
    .credit       (return1_credit),
    .return_valid (return1_valid),
    .return_ready (return1_ready),
    .return_data  (return1_data),
    .return_tag   (return1_tag),
    .idle         (return_ports_idle[1])
  );

  // spine

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column

    tfu_request_stop u_request_stop (
      .clk                  (core_clk),
      .core_rst_n           (core_reset_n),
      .demand0_valid_in     ({request0_valid[c+4], request0_valid[c]}),
      .demand0_data_in      (request0_data),
      .demand1_valid_in     ({request1_valid[c+4], request1_valid[c]}),
      .demand1_data_in      (request1_data),
      .prefetch_valid_in    ({prefetch_valid[c+4], prefetch_valid[c]}),
      .prefetch_position_in ({prefetch_position[c+4], prefetch_position[c]}),
      .prefetch_common_in   (prefetch_common),
      .record_tick_in       (record_tick),
      .hit_reuse_in         (hit_reuse),
      .invalidate_in        (invalidate),
      .fill_valid_in        ({fill_valid[c+4], fill_valid[c]}),
      .fill_entry_in        (fill_entry),
      .fill_data_in         (fill_data),
      .miss_credit_in       ({miss_credit[c+4], miss_credit[c]}),
      .bank_rst_n           (bank_rst_n[c]),
      .bank_hit_reuse       (bank_hit_reuse[c]),
      .bank_invalidate      (bank_invalidate[c]),
      .bank_record_tick     (bank_record_tick[c]),
      .bank_demand0_valid   ({bank_demand0_valid[c+4], bank_demand0_valid[c]}),
      .bank_demand0_data    (bank_demand0_data[c]),
      .bank_demand1_valid   ({bank_demand1_valid[c+4], bank_demand1_valid[c]}),
      .bank_demand1_data    (bank_demand1_data[c]),
      .bank_prefetch_valid  ({bank_prefetch_valid[c+4], bank_prefetch_valid[c]}),
      .bank_prefetch_data   ({bank_prefetch_data[c+4], bank_prefetch_data[c]}),
      .bank_fill_valid      ({bank_fill_valid[c+4], bank_fill_valid[c]}),
      .bank_fill_entry      (bank_fill_entry[c]),
      .bank_fill_data       (bank_fill_data[c]),
      .bank_miss_credit     ({bank_miss_credit[c+4], bank_miss_credit[c]}),
      .bank_demand_credit   ({bank_demand_credit[c+4], bank_demand_credit[c]}),
      .bank_prefetch_credit ({bank_prefetch_credit[c+4], bank_prefetch_credit[c]}),
      .bank_fill_credit     ({bank_fill_credit[c+4], bank_fill_credit[c]}),
      .bank_idle            ({bank_idle[c+4], bank_idle[c]}),
      .bank_miss_valid      ({bank_miss_valid[c+4], bank_miss_valid[c]}),
      .bank_miss_data       ({bank_miss_data[c+4], bank_miss_data[c]}),
      .bank_events          ({bank_event[c+4], bank_event[c]}),
      .demand_credit_out    ({demand_credit[c+4], demand_credit[c]}),
      .prefetch_credit_out  ({prefetch_credit[c+4], prefetch_credit[c]}),
      .fill_credit_out      ({fill_credit[c+4], fill_credit[c]}),
      .idle_out             ({banks_idle[c+4], banks_idle[c]}),
      .miss_valid_out       ({miss_valid[c+4], miss_valid[c]}),
      .miss_data_out        ({miss_data[c+4], miss_data[c]}),
      .events_out           ({counted_events[c+4], counted_events[c]})
    );

    // the south bank shares the north bank's copies
    assign bank_rst_n[c+4] = bank_rst_n[c];
    assign bank_hit_reuse[c+4] = bank_hit_reuse[c];
    assign bank_invalidate[c+4] = bank_invalidate[c];
    assign bank_record_tick[c+4] = bank_record_tick[c];
    assign bank_demand0_data[c+4] = bank_demand0_data[c];
    assign bank_demand1_data[c+4] = bank_demand1_data[c];
    assign bank_fill_entry[c+4] = bank_fill_entry[c];
    assign bank_fill_data[c+4] = bank_fill_data[c];

    tfu_return_stop #(.ENTRIES(RETURN_ENTRIES)) u_return_stop (
      .clk               (core_clk),
      .core_rst_n        (core_reset_n),
      .scan_en           (scan_en),
      .bank_return_valid ({bank_return_valid[c+4], bank_return_valid[c]}),
      .bank_return_ready ({bank_return_ready[c+4], bank_return_ready[c]}),
      .bank_return_data  ({bank_return_data[c+4], bank_return_data[c]}),
      .arrive            (column_arrive[c]),
      .bus_data          (column_data[c]),
      .credit_return     ({return1_credit[c], return0_credit[c]}),
      .idle              (return_stops_idle[c])
    );

  end

  // banks

  // bank b sits in column b % 4, north for b < 4, and has chains 6b to 6b + 5

  tfu_bank u_bank0 (
    .core_clk        (core_clk),
    .rst_n           (bank_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .hit_reuse       (bank_hit_reuse[0]),
    .invalidate      (bank_invalidate[0]),
    .record_tick     (bank_record_tick[0]),
    .idle            (bank_idle[0]),
    .demand0_valid   (bank_demand0_valid[0]),
    .demand0_data    (bank_demand0_data[0]),
    .demand1_valid   (bank_demand1_valid[0]),
    .demand1_data    (bank_demand1_data[0]),
    .demand_credit   (bank_demand_credit[0]),
    .prefetch_valid  (bank_prefetch_valid[0]),
    .prefetch_data   (bank_prefetch_data[0]),
    .prefetch_credit (bank_prefetch_credit[0]),
    .return_valid    (bank_return_valid[0]),
    .return_ready    (bank_return_ready[0]),
    .return_data     (bank_return_data[0]),
    .miss_valid      (bank_miss_valid[0]),
    .miss_data       (bank_miss_data[0]),
    .miss_credit     (bank_miss_credit[0]),
    .fill_valid      (bank_fill_valid[0]),
    .fill_entry      (bank_fill_entry[0]),
    .fill_data       (bank_fill_data[0]),
    .fill_credit     (bank_fill_credit[0]),
    .event_hit       (bank_event[0][0]),
    .event_miss      (bank_event[0][1]),
    .event_prefetch  (bank_event[0][2]),
    .event_drop      (bank_event[0][3]),
    .event_replay    (bank_event[0][4]),
    .event_parity    (bank_event[0][5])
  );

  tfu_bank u_bank1 (
    .core_clk        (core_clk),
    .rst_n           (bank_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6]),
    .hit_reuse       (bank_hit_reuse[1]),
    .invalidate      (bank_invalidate[1]),
    .record_tick     (bank_record_tick[1]),
    .idle            (bank_idle[1]),
    .demand0_valid   (bank_demand0_valid[1]),
    .demand0_data    (bank_demand0_data[1]),
    .demand1_valid   (bank_demand1_valid[1]),
    .demand1_data    (bank_demand1_data[1]),
    .demand_credit   (bank_demand_credit[1]),
    .prefetch_valid  (bank_prefetch_valid[1]),
    .prefetch_data   (bank_prefetch_data[1]),
    .prefetch_credit (bank_prefetch_credit[1]),
    .return_valid    (bank_return_valid[1]),
    .return_ready    (bank_return_ready[1]),
    .return_data     (bank_return_data[1]),
    .miss_valid      (bank_miss_valid[1]),
    .miss_data       (bank_miss_data[1]),
    .miss_credit     (bank_miss_credit[1]),
    .fill_valid      (bank_fill_valid[1]),
    .fill_entry      (bank_fill_entry[1]),
    .fill_data       (bank_fill_data[1]),
    .fill_credit     (bank_fill_credit[1]),
    .event_hit       (bank_event[1][0]),
    .event_miss      (bank_event[1][1]),
    .event_prefetch  (bank_event[1][2]),
    .event_drop      (bank_event[1][3]),
    .event_replay    (bank_event[1][4]),
    .event_parity    (bank_event[1][5])
  );

  tfu_bank u_bank2 (
    .core_clk        (core_clk),
    .rst_n           (bank_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12]),
    .hit_reuse       (bank_hit_reuse[2]),
    .invalidate      (bank_invalidate[2]),
    .record_tick     (bank_record_tick[2]),
    .idle            (bank_idle[2]),
    .demand0_valid   (bank_demand0_valid[2]),
    .demand0_data    (bank_demand0_data[2]),
    .demand1_valid   (bank_demand1_valid[2]),
    .demand1_data    (bank_demand1_data[2]),
    .demand_credit   (bank_demand_credit[2]),
    .prefetch_valid  (bank_prefetch_valid[2]),
    .prefetch_data   (bank_prefetch_data[2]),
    .prefetch_credit (bank_prefetch_credit[2]),
    .return_valid    (bank_return_valid[2]),
    .return_ready    (bank_return_ready[2]),
    .return_data     (bank_return_data[2]),
    .miss_valid      (bank_miss_valid[2]),
    .miss_data       (bank_miss_data[2]),
    .miss_credit     (bank_miss_credit[2]),
    .fill_valid      (bank_fill_valid[2]),
    .fill_entry      (bank_fill_entry[2]),
    .fill_data       (bank_fill_data[2]),
    .fill_credit     (bank_fill_credit[2]),
    .event_hit       (bank_event[2][0]),
    .event_miss      (bank_event[2][1]),
    .event_prefetch  (bank_event[2][2]),
    .event_drop      (bank_event[2][3]),
    .event_replay    (bank_event[2][4]),
    .event_parity    (bank_event[2][5])
  );

  tfu_bank u_bank3 (
    .core_clk        (core_clk),
    .rst_n           (bank_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18]),
    .hit_reuse       (bank_hit_reuse[3]),
    .invalidate      (bank_invalidate[3]),
    .record_tick     (bank_record_tick[3]),
    .idle            (bank_idle[3]),
    .demand0_valid   (bank_demand0_valid[3]),
    .demand0_data    (bank_demand0_data[3]),
    .demand1_valid   (bank_demand1_valid[3]),
    .demand1_data    (bank_demand1_data[3]),
    .demand_credit   (bank_demand_credit[3]),
    .prefetch_valid  (bank_prefetch_valid[3]),
    .prefetch_data   (bank_prefetch_data[3]),
    .prefetch_credit (bank_prefetch_credit[3]),
    .return_valid    (bank_return_valid[3]),
    .return_ready    (bank_return_ready[3]),
    .return_data     (bank_return_data[3]),
    .miss_valid      (bank_miss_valid[3]),
    .miss_data       (bank_miss_data[3]),
    .miss_credit     (bank_miss_credit[3]),
    .fill_valid      (bank_fill_valid[3]),
    .fill_entry      (bank_fill_entry[3]),
    .fill_data       (bank_fill_data[3]),
    .fill_credit     (bank_fill_credit[3]),
    .event_hit       (bank_event[3][0]),
    .event_miss      (bank_event[3][1]),
    .event_prefetch  (bank_event[3][2]),
    .event_drop      (bank_event[3][3]),
    .event_replay    (bank_event[3][4]),
    .event_parity    (bank_event[3][5])
  );

  tfu_bank u_bank4 (
    .core_clk        (core_clk),
    .rst_n           (bank_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:24]),
    .scan_out        (scan_out[29:24]),
    .hit_reuse       (bank_hit_reuse[4]),
    .invalidate      (bank_invalidate[4]),
    .record_tick     (bank_record_tick[4]),
    .idle            (bank_idle[4]),
    .demand0_valid   (bank_demand0_valid[4]),
    .demand0_data    (bank_demand0_data[4]),
    .demand1_valid   (bank_demand1_valid[4]),
    .demand1_data    (bank_demand1_data[4]),
    .demand_credit   (bank_demand_credit[4]),
    .prefetch_valid  (bank_prefetch_valid[4]),
    .prefetch_data   (bank_prefetch_data[4]),
    .prefetch_credit (bank_prefetch_credit[4]),
    .return_valid    (bank_return_valid[4]),
    .return_ready    (bank_return_ready[4]),
    .return_data     (bank_return_data[4]),
    .miss_valid      (bank_miss_valid[4]),
    .miss_data       (bank_miss_data[4]),
    .miss_credit     (bank_miss_credit[4]),
    .fill_valid      (bank_fill_valid[4]),
    .fill_entry      (bank_fill_entry[4]),
    .fill_data       (bank_fill_data[4]),
    .fill_credit     (bank_fill_credit[4]),
    .event_hit       (bank_event[4][0]),
    .event_miss      (bank_event[4][1]),
    .event_prefetch  (bank_event[4][2]),
    .event_drop      (bank_event[4][3]),
    .event_replay    (bank_event[4][4]),
    .event_parity    (bank_event[4][5])
  );

  tfu_bank u_bank5 (
    .core_clk        (core_clk),
    .rst_n           (bank_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:30]),
    .scan_out        (scan_out[35:30]),
    .hit_reuse       (bank_hit_reuse[5]),
    .invalidate      (bank_invalidate[5]),
    .record_tick     (bank_record_tick[5]),
    .idle            (bank_idle[5]),
    .demand0_valid   (bank_demand0_valid[5]),
    .demand0_data    (bank_demand0_data[5]),
    .demand1_valid   (bank_demand1_valid[5]),
    .demand1_data    (bank_demand1_data[5]),
    .demand_credit   (bank_demand_credit[5]),
    .prefetch_valid  (bank_prefetch_valid[5]),
    .prefetch_data   (bank_prefetch_data[5]),
    .prefetch_credit (bank_prefetch_credit[5]),
    .return_valid    (bank_return_valid[5]),
    .return_ready    (bank_return_ready[5]),
    .return_data     (bank_return_data[5]),
    .miss_valid      (bank_miss_valid[5]),
    .miss_data       (bank_miss_data[5]),
    .miss_credit     (bank_miss_credit[5]),
    .fill_valid      (bank_fill_valid[5]),
    .fill_entry      (bank_fill_entry[5]),
    .fill_data       (bank_fill_data[5]),
    .fill_credit     (bank_fill_credit[5]),
    .event_hit       (bank_event[5][0]),
    .event_miss      (bank_event[5][1]),
    .event_prefetch  (bank_event[5][2]),
    .event_drop      (bank_event[5][3]),
    .event_replay    (bank_event[5][4]),
    .event_parity    (bank_event[5][5])
  );

  tfu_bank u_bank6 (
    .core_clk        (core_clk),
    .rst_n           (bank_rst_n[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[41:36]),
    .scan_out        (scan_out[41:36]),
    .hit_reuse       (bank_hit_reuse[6]),
    .invalidate      (bank_invalidate[6]),
    .record_tick     (bank_record_tick[6]),
    .idle            (bank_idle[6]),
    .demand0_valid   (bank_demand0_valid[6]),
    .demand0_data    (bank_demand0_data[6]),
    .demand1_valid   (bank_demand1_valid[6]),
    .demand1_data    (bank_demand1_data[6]),
    .demand_credit   (bank_demand_credit[6]),
    .prefetch_valid  (bank_prefetch_valid[6]),
    .prefetch_data   (bank_prefetch_data[6]),
    .prefetch_credit (bank_prefetch_credit[6]),
    .return_valid    (bank_return_valid[6]),
    .return_ready    (bank_return_ready[6]),
    .return_data     (bank_return_data[6]),
    .miss_valid      (bank_miss_valid[6]),
    .miss_data       (bank_miss_data[6]),
    .miss_credit     (bank_miss_credit[6]),
    .fill_valid      (bank_fill_valid[6]),
    .fill_entry      (bank_fill_entry[6]),
    .fill_data       (bank_fill_data[6]),
    .fill_credit     (bank_fill_credit[6]),
    .event_hit       (bank_event[6][0]),
    .event_miss      (bank_event[6][1]),
    .event_prefetch  (bank_event[6][2]),
    .event_drop      (bank_event[6][3]),
    .event_replay    (bank_event[6][4]),
    .event_parity    (bank_event[6][5])
  );

  tfu_bank u_bank7 (
    .core_clk        (core_clk),
    .rst_n           (bank_rst_n[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:42]),
    .scan_out        (scan_out[47:42]),
    .hit_reuse       (bank_hit_reuse[7]),
    .invalidate      (bank_invalidate[7]),
    .record_tick     (bank_record_tick[7]),
    .idle            (bank_idle[7]),
    .demand0_valid   (bank_demand0_valid[7]),
    .demand0_data    (bank_demand0_data[7]),
    .demand1_valid   (bank_demand1_valid[7]),
    .demand1_data    (bank_demand1_data[7]),
    .demand_credit   (bank_demand_credit[7]),
    .prefetch_valid  (bank_prefetch_valid[7]),
    .prefetch_data   (bank_prefetch_data[7]),
    .prefetch_credit (bank_prefetch_credit[7]),
    .return_valid    (bank_return_valid[7]),
    .return_ready    (bank_return_ready[7]),
    .return_data     (bank_return_data[7]),
    .miss_valid      (bank_miss_valid[7]),
    .miss_data       (bank_miss_data[7]),
    .miss_credit     (bank_miss_credit[7]),
    .fill_valid      (bank_fill_valid[7]),
    .fill_entry      (bank_fill_entry[7]),
    .fill_data       (bank_fill_data[7]),
    .fill_credit     (bank_fill_credit[7]),
    .event_hit       (bank_event[7][0]),
    .event_miss      (bank_event[7][1]),
    .event_prefetch  (bank_event[7][2]),
    .event_drop      (bank_event[7][3]),
    .event_replay    (bank_event[7][4]),
    .event_parity    (bank_event[7][5])
  );

  // south

  tfu_predictor u_predictor (
    .clk               (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .predictor_valid   (predictor_valid),
    .predictor_ready   (predictor_ready),
    .predictor_data    (predictor_data),
    .open              (predictor_open),
    .prefetch_enable   (prefetch_enable),
    .fold_mask         (fold_mask),
    .surface_base      (surface_base),
    .prefetch_credit   (prefetch_credit),
    .prefetch_valid    (prefetch_valid),
    .prefetch_position (prefetch_position),
    .prefetch_common   (prefetch_common),
    .record_tick       (record_tick),
    .idle              (predictor_idle)
  );

  tfu_config u_config (
    .clk                 (core_clk),
    .core_rst_n          (core_reset_n),
    .config_request      (config_request),
    .config_data         (config_data),
    .config_acknowledge  (config_acknowledge),
    .config_wanted       (config_wanted),
    .demand_credits_full (demand_credits_full),
    .demand_ports_idle   (demand_ports_idle),
    .predictor_idle      (predictor_idle),
    .banks_idle          (banks_idle),
    .return_stops_idle   (return_stops_idle),
    .return_ports_idle   (return_ports_idle),
    .demand_open         (demand_open),
    .predictor_open      (predictor_open),
    .prefetch_enable     (prefetch_enable),
    .fold_mask           (fold_mask),
    .hit_reuse           (hit_reuse),
    .surface_base        (surface_base),
    .invalidate          (invalidate)
  );

  tfu_counters u_counters (
    .clk                  (core_clk),
    .core_rst_n           (core_reset_n),
    .bank_events          (counted_events),
    .stalls               (stalls),
    .snapshot_request     (snapshot_request),
    .snapshot_index       (snapshot_index),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_value       (snapshot_value)
  );

  tfu_regs u_regs (
    .clk                  (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .core_rst_n           (core_reset_n),
    .config_acknowledge   (config_acknowledge),
    .config_wanted        (config_wanted),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_value       (snapshot_value),
    .config_request       (config_request),
    .config_data          (config_data),
    .snapshot_request     (snapshot_request),
    .snapshot_index       (snapshot_index)
  );

  // east edge

  tfu_fill_arbiter u_fill_arbiter (
    .clk              (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .miss_valid       (miss_valid),
    .miss_data        (miss_data),
    .miss_credit      (miss_credit),
    .l2_request_valid (l2_request_valid),
    .l2_request_ready (l2_request_ready),
    .l2_request_data  (l2_request_data),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_id       (l2_fill_id),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit)
  );

  // the top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
