// Footprint predictor.
// A record waits in the input stage, has its box corner shifted by the motion
// in the next stage, and is then split into its tiles, each hashed to a bank.
// The dispatch stage sends the first waiting tile of every bank each cycle,
// against that bank's prefetch credits, and takes the next record in the
// cycle its last tiles leave.
module tfu_predictor
  import tfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // pins
  input  logic                   predictor_valid,
  output logic                   predictor_ready,
  input  logic [63:0]            predictor_data,

  // configuration
  input  logic                   open,
  input  logic                   prefetch_enable,
  input  logic [7:0]             fold_mask,
  input  logic [3:0]             surface_base,

  // prefetch credits from the stops
  input  logic [BANKS-1:0]       prefetch_credit,

  // to the stops: tile[19:0] per bank and {reuse, base, surface, mip}
  output logic [BANKS-1:0]       prefetch_valid,
  output logic [BANKS-1:0][19:0] prefetch_position,
  output logic [23:0]            prefetch_common,
  output logic                   record_tick,

  output logic                   idle
);

  localparam int COUNT_BITS = $clog2(PREFETCH_DEPTH + 1);

  logic reset_n;

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // input stage, head and skid

  logic        head_valid;
  logic [63:0] head_record;
  logic        skid_valid;
  logic [63:0] skid_record;
  logic        ready_q;
  logic        accept;
  logic        store;
  logic        head_free;
  logic        skid_next;
  logic        shift_take;
  logic        head_clk;
  logic        skid_clk;
  logic        shift_clk;

  assign accept = predictor_valid & ready_q;
  assign store = accept & prefetch_enable;
  assign head_free = ~head_valid | shift_take;
  assign skid_next = ~head_free & (skid_valid | store);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      record_tick <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | store;
      end
      skid_valid <= skid_next;
      ready_q <= open & ~skid_next;
      record_tick <= accept;
    end
  end

  // The record registers sit behind clock gates, which also keeps the stall
  // chain from the dispatch stage short of their 64 data flops.
  tfu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free & (skid_valid | store)),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  tfu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (~head_free & store),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_record <= skid_record;
    end else begin
      head_record <= predictor_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_record <= predictor_data;
  end

  assign predictor_ready = ready_q;

  // shift stage

  logic       shift_valid;
  logic [9:0] shift_tx;
  logic [9:0] shift_ty;
  logic [1:0] shift_width;
  logic [1:0] shift_height;
  logic [3:0] shift_mip;
  logic [5:0] shift_surface;
  logic [9:0] shift_reuse;
  logic [9:0]  corner_tx;
  logic [9:0]  corner_ty;
  logic        dispatch_take;

  // corner moved by the motion, modulo 4096, and its tile
  assign corner_tx = 10'((head_record[11:0] + {{4{head_record[39]}}, head_record[39:32]}) >> 2);
  assign corner_ty = 10'((head_record[23:12] + {{4{head_record[47]}}, head_record[47:40]}) >> 2);
  assign shift_take = head_valid & (~shift_valid | dispatch_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shift_valid <= 1'b0;
    end else if (~shift_valid | dispatch_take) begin
      shift_valid <= head_valid;
    end
  end

  tfu_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift_take),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_tx <= corner_tx;
    shift_ty <= corner_ty;
    shift_width <= head_record[25:24];
    shift_height <= head_record[27:26];
    shift_mip <= head_record[31:28];
    shift_reuse <= head_record[57:48];
    shift_surface <= head_record[63:58];
  end

  // tiles of the record and their banks

  logic [9:0]  column_x [4];
  logic [9:0]  row_y [4];
  logic [2:0]  column_fold [4];
  logic [2:0]  row_fold [4];
  logic [2:0]  common_fold;
  logic [23:0] common_next;
  logic [15:0] tiles_next;
  logic [2:0]  tile_bank_next [16];

  // The fold splits into a part from tx, one from ty and one shared by the
  // record, so the 16 banks cost one XOR each.
  always_comb begin
    common_fold = 3'b000;
    if (fold_mask[3]) begin
      common_fold = common_fold ^ {shift_mip[0], 2'b00};
    end
    if (fold_mask[4]) begin
      common_fold = common_fold ^ shift_mip[3:1];
    end
    if (fold_mask[5]) begin
      common_fold = common_fold ^ shift_surface[2:0];
    end
    if (fold_mask[6]) begin
      common_fold = common_fold ^ shift_surface[5:3];
    end
    if (fold_mask[7]) begin
      common_fold = common_fold ^ surface_base[2:0];
    end
    for (int a = 0; a < 4; a++) begin
      column_x[a] = shift_tx + 10'(a);
      column_fold[a] = {1'b0, column_x[a][1:0]};
      if (fold_mask[0]) begin
        column_fold[a] = column_fold[a] ^ column_x[a][7:5];
      end
      if (fold_mask[1]) begin
        column_fold[a] = column_fold[a] ^ {1'b0, column_x[a][9:8]};
      end
    end
    for (int b = 0; b < 4; b++) begin
      row_y[b] = shift_ty + 10'(b);
      row_fold[b] = {row_y[b][0], 2'b00};
      if (fold_mask[1]) begin
        row_fold[b] = row_fold[b] ^ {row_y[b][4], 2'b00};
      end
      if (fold_mask[2]) begin
        row_fold[b] = row_fold[b] ^ row_y[b][7:5];
      end
      if (fold_mask[3]) begin
        row_fold[b] = row_fold[b] ^ {1'b0, row_y[b][9:8]};
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 4; a++) begin
        tile_bank_next[4*b+a] = column_fold[a] ^ row_fold[b] ^ common_fold;
        tiles_next[4*b+a] = (a <= int'(shift_width)) & (b <= int'(shift_height));
      end
    end
    common_next = {shift_reuse, surface_base, shift_surface, shift_mip};
  end

  // dispatch stage

  logic [15:0]           pending;
  logic [15:0]           pending_next;
  logic [2:0]            tile_bank [16];
  logic [9:0]            dispatch_x [4];
  logic [9:0]            dispatch_y [4];
  logic [23:0]           dispatch_common;
  logic [BANKS-1:0]      send;
  logic [15:0]           sent;
  logic [BANKS-1:0][19:0] position;
  logic [9:0]            tile_x;
  logic [9:0]            tile_y;
  logic [BANKS-1:0]      found;
  logic [3:0]            first_tile [BANKS];
  logic [BANKS-1:0]      credit_ok;
  logic [BANKS-1:0]      returned;
  logic [COUNT_BITS-1:0] credit [BANKS];
  logic [COUNT_BITS-1:0] credit_next [BANKS];
  logic                  credits_full;

  // first waiting tile of every bank
  always_comb begin
    send = '0;
    sent = '0;
    position = '0;
    for (int k = 0; k < BANKS; k++) begin
      found[k] = 1'b0;
      first_tile[k] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (pending[i] & (tile_bank[i] == 3'(k))) begin
          found[k] = 1'b1;
          first_tile[k] = 4'(i);
        end
      end
      send[k] = found[k] & credit_ok[k];
      tile_x = dispatch_x[first_tile[k][1:0]];
      tile_y = dispatch_y[first_tile[k][3:2]];
      position[k] = {tile_y[9:4], tile_x[9:5], tile_y[3:1], tile_x[4:2], tile_y[0], tile_x[1:0]};
      if (send[k]) begin
        sent[first_tile[k]] = 1'b1;
      end
    end
    pending_next = pending & ~sent;
  end

  assign dispatch_take = pending_next == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else if (dispatch_take) begin
      pending <= shift_valid ? tiles_next : '0;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_take & shift_valid) begin
      for (int i = 0; i < 16; i++) begin
        tile_bank[i] <= tile_bank_next[i];
      end
      for (int a = 0; a < 4; a++) begin
        dispatch_x[a] <= column_x[a];
        dispatch_y[a] <= row_y[a];
      end
      dispatch_common <= common_next;
    end
  end

  // output register toward the stops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_valid <= '0;
    end else begin
      prefetch_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (|send) begin
      prefetch_position <= position;
      prefetch_common <= dispatch_common;
    end
  end

  // prefetch credits, returns registered on arrival
  always_comb begin
    credits_full = 1'b1;
    for (int k = 0; k < BANKS; k++) begin
      credit_next[k] = credit[k] - COUNT_BITS'(send[k]) + COUNT_BITS'(returned[k]);
      if (credit[k] != COUNT_BITS'(PREFETCH_DEPTH)) begin
        credits_full = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= '0;
      credit_ok <= '0;
      for (int k = 0; k < BANKS; k++) begin
        credit[k] <= COUNT_BITS'(PREFETCH_DEPTH);
      end
    end else begin
      returned <= prefetch_credit;
      for (int k = 0; k < BANKS; k++) begin
        credit[k] <= credit_next[k];
        credit_ok[k] <= credit_next[k] != 0;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~head_valid & ~skid_valid & ~shift_valid & (pending == '0) & ~|prefetch_valid & ~|returned & credits_full;
    end
  end

endmodule
