// The bank looks up 2x2 quads in a two-way cache of 128 tiles and returns
// them as FP16 RGBA. An arbiter issues one operation per cycle into a fixed
// pipeline: B1 addresses the tag and reuse SRAMs, B2 compares the tags and
// launches the data read, B3 decides misses and hazards and converts the
// data, and B4 is the return buffer. Nothing in the pipeline stalls, so a
// demand that can't finish goes to the replay queue and comes back through
// the arbiter.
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

  // Pipeline operations
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_DEMAND = 3'd1;
  localparam logic [2:0] OP_PREFETCH = 3'd2;
  localparam logic [2:0] OP_FILLING = 3'd3;
  localparam logic [2:0] OP_REUSE = 3'd4;
  localparam logic [2:0] OP_VALID = 3'd5;
  localparam logic [2:0] OP_SWEEP = 3'd6;
  localparam logic [2:0] OP_HIT_REUSE = 3'd7;

  // Tag entry {parity, state, tag} with even parity over all 28 bits.
  // State 00 is invalid, 01 filling and 10 valid (11 is never written).
  // The sweep writes all zeros, an invalid entry with correct parity.
  localparam logic [1:0] STATE_FILLING = 2'b01;
  localparam logic [1:0] STATE_VALID = 2'b10;

  function automatic logic [27:0] tag_entry(input logic [1:0] state, input logic [TAG_BITS-1:0] tag);
    return {^{state, tag}, state, tag};
  endfunction

  // Reuse entry {parity, way1, way0} with even parity
  function automatic logic [20:0] reuse_entry(input logic [1:0][REUSE_BITS-1:0] times);
    return {^times, times};
  endfunction

  assign scan_out = '0;

  // Record count
  logic [REUSE_BITS-1:0] now;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      now <= '0;
    else if (record_tick)
      now <= now + 1'b1;
  end

  // Pipeline registers
  logic [2:0]             b1_op;
  logic [DEMAND_BITS-1:0] b1_record;
  logic                   b1_starved;
  logic [2:0]             b1_entry;
  logic                   b1_way;
  logic [REUSE_BITS-1:0]  b1_time;
  logic [1:0][REUSE_BITS-1:0] b1_reuse_times;

  logic [2:0]             b2_op;
  logic [DEMAND_BITS-1:0] b2_record;
  logic                   b2_starved;
  logic [2:0]             b2_entry;

  logic                   b3_valid;
  logic                   b3_demand;
  logic                   b3_prefetch;
  logic [DEMAND_BITS-1:0] b3_record;
  logic                   b3_starved;
  logic                   b3_way;
  logic [1:0]             b3_hit;
  logic                   b3_blocked;
  logic [1:0][27:0]       b3_tag_data;
  logic [20:0]            b3_reuse_data;

  // Demand queue
  logic                                        demand_pick;
  logic                                        demand_head_valid;
  logic [DEMAND_BITS-1:0]                      demand_head;
  logic [DEMAND_CREDITS-1:0]                   demand_entry_valid;
  logic [DEMAND_CREDITS-1:0][TILE_BITS-1:0]    demand_entry_tile;
  logic                                        demand_empty;

  tfu_bank_demand_queue u_demand_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .write0      (demand0_valid),
    .data0       (demand0_data),
    .write1      (demand1_valid),
    .data1       (demand1_data),
    .pop         (demand_pick),
    .head_valid  (demand_head_valid),
    .head_data   (demand_head),
    .entry_valid (demand_entry_valid),
    .entry_tile  (demand_entry_tile),
    .empty       (demand_empty)
  );

  // Prefetch queue
  logic                     prefetch_pick;
  logic                     prefetch_head_valid;
  logic [PREFETCH_BITS-1:0] prefetch_head;
  logic                     prefetch_empty;

  tfu_bank_prefetch_queue u_prefetch_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (prefetch_valid),
    .write_data (prefetch_data),
    .pop        (prefetch_pick),
    .head_valid (prefetch_head_valid),
    .head_data  (prefetch_head),
    .empty      (prefetch_empty)
  );

  // Replay queue
  logic                                        replay_enqueue;
  logic                                        replay_ready;
  logic                                        replay_wait_fill;
  logic [2:0]                                  replay_entry;
  logic                                        replay_wait_set;
  logic                                        replay_wait_entry;
  logic                                        replay_starved;
  logic                                        release_valid;
  logic                                        entry_free;
  logic                                        replay_pick;
  logic                                        replay_valid;
  logic [DEMAND_BITS-1:0]                      replay_data;
  logic                                        replay_data_starved;
  logic [DEMAND_CREDITS-1:0]                   replay_entry_valid;
  logic [DEMAND_CREDITS-1:0][TILE_BITS-1:0]    replay_entry_tile;
  logic [DEMAND_CREDITS-1:0]                   replay_entry_starved;
  logic                                        replay_empty;

  tfu_bank_replay u_replay (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enqueue            (replay_enqueue),
    .enqueue_data       (b3_record),
    .enqueue_ready      (replay_ready),
    .enqueue_wait_fill  (replay_wait_fill),
    .enqueue_entry      (replay_entry),
    .enqueue_wait_set   (replay_wait_set),
    .enqueue_wait_entry (replay_wait_entry),
    .enqueue_starved    (replay_starved),
    .release_valid      (release_valid),
    .release_entry      (b2_entry),
    .release_set        (b2_record[16:11]),
    .leave_valid        (b3_valid),
    .leave_set          (b3_record[16:11]),
    .entry_free         (entry_free),
    .issue              (replay_pick),
    .issue_valid        (replay_valid),
    .issue_data         (replay_data),
    .issue_starved      (replay_data_starved),
    .entry_valid        (replay_entry_valid),
    .entry_tile         (replay_entry_tile),
    .entry_starved      (replay_entry_starved),
    .empty              (replay_empty)
  );

  // Miss entries
  logic                                      allocate;
  logic                                      allocate_way;
  logic [REUSE_BITS-1:0]                     allocate_time;
  logic                                      free_valid;
  logic [2:0]                                free_index;
  logic                                      miss_match;
  logic [2:0]                                miss_match_index;
  logic [1:0]                                way_filling;
  logic                                      book_valid;
  logic [2:0]                                book_index;
  logic                                      book_valid_mark;
  logic [TILE_BITS-1:0]                      book_tile;
  logic                                      book_way;
  logic [REUSE_BITS-1:0]                     book_time;
  logic                                      book_pick;
  logic                                      beat_written;
  logic [2:0]                                beat_entry;
  logic [MISS_ENTRIES-1:0]                   entry_accept;
  logic [MISS_ENTRIES-1:0]                   entry_way;
  logic [MISS_ENTRIES-1:0]                   entry_beat;
  logic [MISS_ENTRIES-1:0][TILE_BITS-1:0]    entry_tile;
  logic                                      miss_live;

  tfu_bank_miss u_miss (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .allocate        (allocate),
    .allocate_tile   (b3_record[41:8]),
    .allocate_way    (allocate_way),
    .allocate_time   (allocate_time),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .lookup_tile     (b3_record[41:8]),
    .lookup_match    (miss_match),
    .lookup_index    (miss_match_index),
    .lookup_filling  (way_filling),
    .book_valid      (book_valid),
    .book_index      (book_index),
    .book_valid_mark (book_valid_mark),
    .book_tile       (book_tile),
    .book_way        (book_way),
    .book_time       (book_time),
    .book_take       (book_pick),
    .mark_written    (b1_op == OP_FILLING),
    .mark_entry      (b1_entry),
    .release_valid   (release_valid),
    .release_entry   (b2_entry),
    .beat_written    (beat_written),
    .beat_entry      (beat_entry),
    .entry_accept    (entry_accept),
    .entry_way       (entry_way),
    .entry_beat      (entry_beat),
    .entry_tile      (entry_tile),
    .miss_valid      (miss_valid),
    .miss_data       (miss_data),
    .miss_credit     (miss_credit),
    .any_live        (miss_live)
  );

  // Fill buffer
  logic [1:0]   fill_write_way;
  logic [7:0]   fill_write_address;
  logic [127:0] fill_write_data;
  logic         fill_empty;

  tfu_bank_fill u_fill (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .entry_accept  (entry_accept),
    .entry_way     (entry_way),
    .entry_beat    (entry_beat),
    .entry_tile    (entry_tile),
    .write_way     (fill_write_way),
    .write_address (fill_write_address),
    .write_data    (fill_write_data),
    .beat_written  (beat_written),
    .beat_entry    (beat_entry),
    .empty         (fill_empty)
  );

  // Invalidation sweep, after reset and on request
  logic                sweep_active;
  logic [SET_BITS-1:0] sweep_set;
  logic                sweep_pick;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (invalidate) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_pick) begin
      sweep_set <= sweep_set + 1'b1;
      if (&sweep_set)
        sweep_active <= 1'b0;
    end
  end

  // Pending reuse update of a hit
  logic                hit_update;
  logic [SET_BITS-1:0] hit_update_set_next;
  logic [1:0][REUSE_BITS-1:0] hit_update_times_next;
  logic                hit_pending;
  logic [SET_BITS-1:0] hit_pending_set;
  logic [1:0][REUSE_BITS-1:0] hit_pending_times;
  logic                hit_reuse_pick;

  // The allocation's own write cancels a pending hit update of its set,
  // because that update was built from an older read of the word.
  logic allocation_clobbers;

  assign allocation_clobbers = hit_pending && (b1_op == OP_REUSE) && (b1_record[16:11] == hit_pending_set);

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      hit_pending <= 1'b0;
    else if (hit_update)
      hit_pending <= 1'b1;
    else if (hit_reuse_pick || allocation_clobbers)
      hit_pending <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (hit_update) begin
      hit_pending_set <= hit_update_set_next;
      hit_pending_times <= hit_update_times_next;
    end
  end

  // Demands to the set of a starved miss are held out of B1
  logic [SET_BITS-1:0] demand_head_set;
  logic                demand_held;

  assign demand_head_set = demand_head[16:11];

  always_comb begin
    demand_held = (b1_op == OP_DEMAND) && b1_starved && (b1_record[16:11] == demand_head_set);
    if ((b2_op == OP_DEMAND) && b2_starved && (b2_record[16:11] == demand_head_set))
      demand_held = 1'b1;
    if (b3_demand && b3_starved && (b3_record[16:11] == demand_head_set))
      demand_held = 1'b1;
    for (int i = 0; i < DEMAND_CREDITS; i++) begin
      if (replay_entry_starved[i] && replay_entry_tile[i][8:3] == demand_head_set)
        demand_held = 1'b1;
    end
  end

  // Arbiter
  logic [2:0]             pick_op;
  logic [DEMAND_BITS-1:0] pick_record;
  logic                   pick_starved;

  always_comb begin
    pick_op = OP_NONE;
    pick_record = b1_record;
    pick_starved = 1'b0;
    sweep_pick = 1'b0;
    book_pick = 1'b0;
    replay_pick = 1'b0;
    demand_pick = 1'b0;
    prefetch_pick = 1'b0;
    hit_reuse_pick = 1'b0;
    if (b1_op == OP_FILLING) begin
      pick_op = OP_REUSE;
    end else if (sweep_active) begin
      pick_op = OP_SWEEP;
      pick_record = '0;
      pick_record[16:11] = sweep_set;
      sweep_pick = 1'b1;
    end else if (book_valid) begin
      pick_op = book_valid_mark ? OP_VALID : OP_FILLING;
      pick_record = '0;
      pick_record[41:8] = book_tile;
      book_pick = 1'b1;
    end else if (replay_valid) begin
      pick_op = OP_DEMAND;
      pick_record = replay_data;
      pick_starved = replay_data_starved;
      replay_pick = 1'b1;
    end else if (demand_head_valid && !demand_held) begin
      pick_op = OP_DEMAND;
      pick_record = demand_head;
      demand_pick = 1'b1;
    end else if (prefetch_head_valid) begin
      pick_op = OP_PREFETCH;
      pick_record = '0;
      pick_record[55:46] = prefetch_head[43:34];
      pick_record[41:8] = prefetch_head[33:0];
      prefetch_pick = 1'b1;
    end else if (hit_pending && b1_op != OP_REUSE) begin
      pick_op = OP_HIT_REUSE;
      pick_record = '0;
      pick_record[16:11] = hit_pending_set;
      hit_reuse_pick = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      b1_op <= OP_NONE;
    else
      b1_op <= pick_op;
  end

  always_ff @(posedge core_clk) begin
    b1_record <= pick_record;
    b1_starved <= pick_starved;
    if (book_pick) begin
      b1_entry <= book_index;
      b1_way <= book_way;
      b1_time <= book_time;
    end
    if (hit_reuse_pick)
      b1_reuse_times <= hit_pending_times;
  end

  // B1: tag and reuse SRAM access
  logic [SET_BITS-1:0]   b1_set;
  logic [TAG_BITS-1:0]   b1_tag;
  logic [1:0]            tag_enable;
  logic [1:0]            tag_write;
  logic [27:0]           tag_write_data;
  logic [1:0][27:0]      tag_read_data;
  logic                  reuse_enable;
  logic                  reuse_write;
  logic [20:0]           reuse_write_data;
  logic [20:0]           reuse_read_data;
  logic [1:0]            b1_way_select;

  assign b1_set = b1_record[16:11];
  assign b1_tag = b1_record[41:17];
  assign b1_way_select = {b1_way, ~b1_way};

  always_comb begin
    tag_enable = '0;
    tag_write = '0;
    tag_write_data = '0;
    case (b1_op)
      OP_DEMAND, OP_PREFETCH: begin
        tag_enable = 2'b11;
      end
      OP_FILLING: begin
        tag_enable = b1_way_select;
        tag_write = b1_way_select;
        tag_write_data = tag_entry(STATE_FILLING, b1_tag);
      end
      OP_VALID: begin
        tag_enable = b1_way_select;
        tag_write = b1_way_select;
        tag_write_data = tag_entry(STATE_VALID, b1_tag);
      end
      OP_SWEEP: begin
        tag_enable = 2'b11;
        tag_write = 2'b11;
      end
      default: begin
      end
    endcase
  end

  // The allocation reads the reuse word in its FILLING slot and writes it
  // back merged in the REUSE slot right behind, so nothing can slip between.
  // Parity of the merged word is taken from the kept field's own parity, so
  // that the read's parity check and the new parity run side by side.
  logic                  merge_read_ok;
  logic [REUSE_BITS-1:0] merge_kept;
  logic                  merge_kept_parity;
  logic [20:0]           merged_word;

  assign merge_read_ok = ~^reuse_read_data;
  assign merge_kept = merge_read_ok ? reuse_read_data[REUSE_BITS*(1-b1_way) +: REUSE_BITS] : now;
  assign merge_kept_parity = merge_read_ok ? ^reuse_read_data[REUSE_BITS*(1-b1_way) +: REUSE_BITS] : ^now;

  always_comb begin
    merged_word[20] = merge_kept_parity ^ (^b1_time);
    if (b1_way)
      merged_word[19:0] = {b1_time, merge_kept};
    else
      merged_word[19:0] = {merge_kept, b1_time};
  end

  always_comb begin
    reuse_enable = 1'b0;
    reuse_write = 1'b0;
    reuse_write_data = '0;
    case (b1_op)
      OP_DEMAND, OP_PREFETCH, OP_FILLING: begin
        reuse_enable = 1'b1;
      end
      OP_REUSE: begin
        reuse_enable = 1'b1;
        reuse_write = 1'b1;
        reuse_write_data = merged_word;
      end
      OP_SWEEP: begin
        reuse_enable = 1'b1;
        reuse_write = 1'b1;
      end
      OP_HIT_REUSE: begin
        reuse_enable = 1'b1;
        reuse_write = 1'b1;
        reuse_write_data = reuse_entry(b1_reuse_times);
      end
      default: begin
      end
    endcase
  end

  for (genvar w = 0; w < 2; w++) begin : g_tag
    tfu_tag_ram u_tag_ram (
      .clk        (core_clk),
      .enable     (tag_enable[w]),
      .write      (tag_write[w]),
      .address    (b1_set),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[w])
    );
  end

  tfu_reuse_ram u_reuse_ram (
    .clk        (core_clk),
    .enable     (reuse_enable),
    .write      (reuse_write),
    .address    (b1_set),
    .write_data (reuse_write_data),
    .read_data  (reuse_read_data)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      b2_op <= OP_NONE;
    else
      b2_op <= b1_op;
  end

  always_ff @(posedge core_clk) begin
    b2_record <= b1_record;
    b2_starved <= b1_starved;
    b2_entry <= b1_entry;
  end

  // B2: tag compare and data read
  logic       b2_demand;
  logic       b2_prefetch;
  logic [1:0] b2_hit;

  assign b2_demand = b2_op == OP_DEMAND;
  assign b2_prefetch = b2_op == OP_PREFETCH;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign b2_hit[w] = ~^tag_read_data[w]
                     & (tag_read_data[w][26:25] == STATE_VALID)
                     & (tag_read_data[w][24:0] == b2_record[41:17]);
  end

  // Fill words own their way in this cycle. A demand that hits the way
  // being written goes round the replay queue again, ready at once.
  logic [1:0] read_way;
  logic       read_launch;
  logic       read_blocked;

  assign read_way = {2{b2_demand}} & b2_hit & ~fill_write_way;
  assign read_launch = |read_way;
  assign read_blocked = b2_demand & |(b2_hit & fill_write_way);

  logic [1:0][127:0] data_read_data;

  for (genvar w = 0; w < 2; w++) begin : g_data
    tfu_data_ram u_data_ram (
      .clk        (core_clk),
      .enable     (fill_write_way[w] | read_way[w]),
      .write      (fill_write_way[w]),
      .address    (fill_write_way[w] ? fill_write_address : {b2_record[16:11], b2_record[43:42]}),
      .write_data (fill_write_data),
      .read_data  (data_read_data[w])
    );
  end

  // B2 to B3. The tag and reuse words are registered here so that the
  // hazard decisions below start from flops.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      b3_valid <= 1'b0;
      b3_demand <= 1'b0;
      b3_prefetch <= 1'b0;
    end else begin
      b3_valid <= read_launch;
      b3_demand <= b2_demand;
      b3_prefetch <= b2_prefetch;
    end
  end

  always_ff @(posedge core_clk) begin
    b3_record <= b2_record;
    b3_starved <= b2_starved;
    b3_way <= read_way[1];
    b3_hit <= b2_hit;
    b3_blocked <= read_blocked;
    b3_tag_data <= tag_read_data;
    b3_reuse_data <= reuse_read_data;
  end

  // B3: hazards, victim and miss entry, decided on registered copies of
  // the B2 reads. This matches a decision in B2 because the state they are
  // checked against is taken in this same cycle: the miss entries, the
  // pins of B1, B2 and the replay queue, and a release by a valid mark now
  // in B2. The demand that left B3 a cycle earlier has read its data and
  // needs no pin.
  //
  // A set's filling state comes from the miss entries, not the tag SRAM, so
  // a filling mark still waiting for its B1 slot is bypassed. A valid entry
  // read just before its filling mark can still hit in B2. That is safe
  // because the miss request, and so every fill word, waits for the mark.
  logic                       parity_error;
  logic                       victim_valid;
  logic                       victim_valid_without_queue;
  logic                       victim_way;
  logic [1:0][REUSE_BITS-1:0] stored_time;
  logic [DEMAND_CREDITS+1:0]  other_valid;
  logic [DEMAND_CREDITS+1:0][TILE_BITS-1:0] other_tile;


  assign other_valid = {b1_op == OP_DEMAND, b2_demand, replay_entry_valid};
  assign other_tile = {b1_record[41:8], b2_record[41:8], replay_entry_tile};

  tfu_bank_lookup u_lookup (
    .tag_data                   (b3_tag_data),
    .reuse_data                 (b3_reuse_data),
    .set                        (b3_record[16:11]),
    .now                        (now),
    .queue_valid                (demand_entry_valid),
    .queue_tile                 (demand_entry_tile),
    .other_valid                (other_valid),
    .other_tile                 (other_tile),
    .filling                    (way_filling),
    .ignore_queue               (b3_starved),
    .parity_error               (parity_error),
    .victim_valid               (victim_valid),
    .victim_valid_without_queue (victim_valid_without_queue),
    .victim_way                 (victim_way),
    .stored_time                (stored_time)
  );

  logic [REUSE_BITS-1:0] b3_distance;
  logic                  b3_miss;

  assign b3_distance = (b3_demand && b3_record[55:46] == '0) ? hit_reuse : b3_record[55:46];
  assign allocate_time = now + b3_distance;
  assign allocate_way = victim_way;
  assign b3_miss = !(|b3_hit) && !miss_match;
  assign release_valid = b2_op == OP_VALID;
  assign entry_free = free_valid | release_valid;

  always_comb begin
    allocate = 1'b0;
    replay_enqueue = 1'b0;
    replay_ready = 1'b0;
    replay_wait_fill = 1'b0;
    replay_entry = miss_match_index;
    replay_wait_set = 1'b0;
    replay_wait_entry = 1'b0;
    replay_starved = b3_starved;
    if (b3_demand && !b3_valid) begin
      replay_enqueue = 1'b1;
      if (b3_blocked) begin
        replay_ready = 1'b1;
      end else if (miss_match) begin
        replay_wait_fill = 1'b1;
      end else if (!victim_valid) begin
        // Once starved the miss ignores demand-queue pins, so if those were
        // all that stood in its way it can go again at once.
        replay_wait_set = 1'b1;
        replay_starved = 1'b1;
        replay_ready = victim_valid_without_queue;
      end else if (!free_valid) begin
        replay_wait_entry = 1'b1;
      end else begin
        allocate = 1'b1;
        replay_wait_fill = 1'b1;
        replay_entry = free_index;
      end
    end
    if (b3_prefetch && b3_miss && victim_valid && free_valid)
      allocate = 1'b1;
  end

  // Hit reuse update, built from this lookup's read of the reuse word. An
  // allocation's write in B1 or B2 came after that read, so the update is
  // dropped rather than let it undo the allocation's distance.
  logic hit_update_stale;

  assign hit_update_stale = ((b1_op == OP_REUSE) && (b1_record[16:11] == b3_record[16:11]))
                          || ((b2_op == OP_REUSE) && (b2_record[16:11] == b3_record[16:11]));
  assign hit_update = (b3_valid || (b3_prefetch && |b3_hit)) && !hit_update_stale;
  assign hit_update_set_next = b3_record[16:11];

  always_comb begin
    hit_update_times_next = stored_time;
    hit_update_times_next[b3_hit[1]] = allocate_time;
  end

  // Events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_prefetch <= 1'b0;
      event_drop <= 1'b0;
      event_replay <= 1'b0;
      event_parity <= 1'b0;
    end else begin
      event_hit <= read_launch;
      event_miss <= allocate && b3_demand;
      event_prefetch <= allocate && b3_prefetch;
      event_drop <= b3_prefetch && !(|b3_hit) && !(b3_miss && victim_valid && free_valid);
      // A read blocked by a fill word is retried, not counted as a replay
      event_replay <= replay_enqueue && !b3_blocked;
      event_parity <= (b3_demand || b3_prefetch) && parity_error;
    end
  end

  // B3: conversion into the return buffer
  logic [255:0] b3_quad;

  tfu_bank_convert u_convert (
    .word      (data_read_data[b3_way]),
    .swap_rb   (b3_record[44]),
    .alpha_one (b3_record[45]),
    .quad      (b3_quad)
  );

  // B4: return buffer. Every channel lies in [0, 1], so bits 15:14 of each
  // half are always zero. They are not stored, and those return_data bits
  // are constant outputs of the partition.
  localparam int CHANNEL_BITS = 14;
  localparam int STORED_BITS = 1 + 8 + 16 * CHANNEL_BITS;

  logic [16*CHANNEL_BITS-1:0] b3_channels;
  logic [STORED_BITS-1:0]     return_stored;
  logic                       return_pop;
  logic                       return_empty;

  always_comb begin
    for (int c = 0; c < 16; c++)
      b3_channels[CHANNEL_BITS*c +: CHANNEL_BITS] = b3_quad[16*c +: CHANNEL_BITS];
  end

  tfu_bank_return #(
    .WIDTH (STORED_BITS)
  ) u_return (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (b3_valid),
    .write_data   ({b3_record[56], b3_record[7:0], b3_channels}),
    .return_valid (return_valid),
    .return_ready (return_ready),
    .return_data  (return_stored),
    .pop          (return_pop),
    .empty        (return_empty)
  );

  always_comb begin
    return_data = '0;
    return_data[264:256] = return_stored[STORED_BITS-1 -: 9];
    for (int c = 0; c < 16; c++)
      return_data[16*c +: CHANNEL_BITS] = return_stored[CHANNEL_BITS*c +: CHANNEL_BITS];
  end

  // Credits and idle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      demand_credit <= 1'b0;
      prefetch_credit <= 1'b0;
      idle <= 1'b0;
    end else begin
      demand_credit <= return_pop;
      prefetch_credit <= prefetch_pick;
      idle <= !sweep_active && !invalidate
           && demand_empty && prefetch_empty && replay_empty && !miss_live && fill_empty
           && (b1_op == OP_NONE || b1_op == OP_HIT_REUSE)
           && (b2_op == OP_NONE || b2_op == OP_HIT_REUSE)
           && !b3_demand && !b3_prefetch && return_empty;
    end
  end

endmodule
