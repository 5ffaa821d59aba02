// Way state, pins and victim choice of a lookup
module tfu_bank_lookup
  import tfu_pkg::*;
#(
  parameter int QUEUE_PINS = DEMAND_CREDITS,
  parameter int OTHER_PINS = DEMAND_CREDITS + 2
) (
  input  logic [1:0][27:0]                      tag_data,
  input  logic [20:0]                           reuse_data,
  input  logic [SET_BITS-1:0]                   set,
  input  logic [REUSE_BITS-1:0]                 now,

  // demands that pin the tile they target
  input  logic [QUEUE_PINS-1:0]                 queue_valid,
  input  logic [QUEUE_PINS-1:0][TILE_BITS-1:0]  queue_tile,
  input  logic [OTHER_PINS-1:0]                 other_valid,
  input  logic [OTHER_PINS-1:0][TILE_BITS-1:0]  other_tile,

  input  logic [1:0]                            filling,
  input  logic                                  ignore_queue,

  output logic                                  parity_error,
  output logic                                  victim_valid,
  output logic                                  victim_valid_without_queue,
  output logic                                  victim_way,
  output logic [1:0][REUSE_BITS-1:0]            stored_time
);

  localparam logic [1:0] STATE_FILLING = 2'b01;
  localparam logic [1:0] STATE_VALID = 2'b10;

  // Way state
  logic [1:0] parity_ok;
  logic [1:0] way_valid;
  logic [1:0] way_filling;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign parity_ok[w] = ~^tag_data[w];
    assign way_valid[w] = parity_ok[w] & (tag_data[w][26:25] == STATE_VALID);
    assign way_filling[w] = filling[w] | (parity_ok[w] & (tag_data[w][26:25] == STATE_FILLING));
  end

  assign parity_error = ~&parity_ok;

  // Pins, from the demand queue and from everything else. The bank bits
  // tile[2:0] follow from the tag under the bank hash, so tiles in one
  // bank are told apart by tile[33:3] alone.
  logic [1:0] queue_pin;
  logic [1:0] other_pin;

  always_comb begin
    queue_pin = '0;
    other_pin = '0;
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < QUEUE_PINS; i++) begin
        if (queue_valid[i] && queue_tile[i][33:3] == {tag_data[w][24:0], set})
          queue_pin[w] = 1'b1;
      end
      for (int i = 0; i < OTHER_PINS; i++) begin
        if (other_valid[i] && other_tile[i][33:3] == {tag_data[w][24:0], set})
          other_pin[w] = 1'b1;
      end
    end
  end

  // Distances, zero for both ways on a parity error
  logic                  reuse_ok;
  logic [REUSE_BITS-1:0] distance [2];

  assign reuse_ok = ~^reuse_data;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      stored_time[w] = reuse_ok ? reuse_data[REUSE_BITS*w +: REUSE_BITS] : now;
      distance[w] = stored_time[w] - now;
    end
  end

  // Victim: an invalid way first, then the larger distance, ties to way 0
  logic [1:0] candidate;
  logic [1:0] candidate_without_queue;

  assign candidate = ~way_filling & ~(way_valid & ((queue_pin & ~{2{ignore_queue}}) | other_pin));
  assign candidate_without_queue = ~way_filling & ~(way_valid & other_pin);
  assign victim_valid = |candidate;
  assign victim_valid_without_queue = |candidate_without_queue;

  always_comb begin
    if (candidate[0] && !way_valid[0])
      victim_way = 1'b0;
    else if (candidate[1] && !way_valid[1])
      victim_way = 1'b1;
    else if (candidate[0] && candidate[1])
      victim_way = distance[1] > distance[0];
    else
      victim_way = candidate[1];
  end

endmodule
