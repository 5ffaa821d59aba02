// Miss entries of the bank and its miss requests
module tfu_bank_miss
  import tfu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // allocation in B3
  input  logic                                    allocate,
  input  logic [TILE_BITS-1:0]                    allocate_tile,
  input  logic                                    allocate_way,
  input  logic [REUSE_BITS-1:0]                   allocate_time,
  output logic                                    free_valid,
  output logic [2:0]                              free_index,

  // lookup in B3
  input  logic [TILE_BITS-1:0]                    lookup_tile,
  output logic                                    lookup_match,
  output logic [2:0]                              lookup_index,
  output logic [1:0]                              lookup_filling,

  // tag bookkeeping
  output logic                                    book_valid,
  output logic [2:0]                              book_index,
  output logic                                    book_valid_mark,
  output logic [TILE_BITS-1:0]                    book_tile,
  output logic                                    book_way,
  output logic [REUSE_BITS-1:0]                   book_time,
  input  logic                                    book_take,
  input  logic                                    mark_written,
  input  logic [2:0]                              mark_entry,
  input  logic                                    release_valid,
  input  logic [2:0]                              release_entry,

  // fill writes
  input  logic                                    beat_written,
  input  logic [2:0]                              beat_entry,
  output logic [MISS_ENTRIES-1:0]                 entry_accept,
  output logic [MISS_ENTRIES-1:0]                 entry_way,
  output logic [MISS_ENTRIES-1:0]                 entry_beat,
  output logic [MISS_ENTRIES-1:0][TILE_BITS-1:0]  entry_tile,

  // miss requests
  output logic                                    miss_valid,
  output logic [MISS_BITS-1:0]                    miss_data,
  input  logic                                    miss_credit,

  output logic                                    any_live
);

  localparam int CREDIT_BITS = $clog2(MISS_BUFFER + 1);

  logic [TILE_BITS-1:0]  tile [MISS_ENTRIES];
  logic [REUSE_BITS-1:0] reuse_time [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] way;
  logic [MISS_ENTRIES-1:0] live;
  logic [MISS_ENTRIES-1:0] mark_pending;
  logic [MISS_ENTRIES-1:0] marked;
  logic [MISS_ENTRIES-1:0] request_pending;
  logic [MISS_ENTRIES-1:0] beat_done;
  logic [MISS_ENTRIES-1:0] fill_done;
  logic [MISS_ENTRIES-1:0] valid_pending;

  // Free entry
  always_comb begin
    free_index = '0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (!live[i])
        free_index = 3'(i);
    end
  end

  assign free_valid = ~&live;
  assign any_live = |live;

  // Lookup compares, all against registers
  logic [MISS_ENTRIES-1:0] tile_match;

  always_comb begin
    lookup_filling = '0;
    lookup_index = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      tile_match[i] = live[i] && tile[i] == lookup_tile;
      if (tile_match[i])
        lookup_index = 3'(i);
      if (live[i] && tile[i][8:3] == lookup_tile[8:3])
        lookup_filling[way[i]] = 1'b1;
    end
  end

  assign lookup_match = |tile_match;

  // Bookkeeping pick, valid marks first
  always_comb begin
    book_index = '0;
    book_valid_mark = 1'b0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (mark_pending[i])
        book_index = 3'(i);
    end
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (valid_pending[i]) begin
        book_index = 3'(i);
        book_valid_mark = 1'b1;
      end
    end
  end

  assign book_valid = |(mark_pending | valid_pending);
  assign book_tile = tile[book_index];
  assign book_way = way[book_index];
  assign book_time = reuse_time[book_index];

  // Miss request pick
  logic [CREDIT_BITS-1:0] credits;
  logic [2:0]             request_index;
  logic                   send;

  always_comb begin
    request_index = '0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (request_pending[i])
        request_index = 3'(i);
    end
  end

  assign send = |request_pending && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(MISS_BUFFER);
      miss_valid <= 1'b0;
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(miss_credit);
      miss_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      miss_data <= {request_index, tile[request_index]};
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      mark_pending <= '0;
      marked <= '0;
      request_pending <= '0;
      beat_done <= '0;
      fill_done <= '0;
      valid_pending <= '0;
    end else begin
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        if (allocate && int'(free_index) == i) begin
          live[i] <= 1'b1;
          mark_pending[i] <= 1'b1;
          marked[i] <= 1'b0;
          beat_done[i] <= 1'b0;
          fill_done[i] <= 1'b0;
        end
        if (book_take && int'(book_index) == i) begin
          if (book_valid_mark)
            valid_pending[i] <= 1'b0;
          else
            mark_pending[i] <= 1'b0;
        end
        if (mark_written && int'(mark_entry) == i) begin
          marked[i] <= 1'b1;
          request_pending[i] <= 1'b1;
        end
        if (send && int'(request_index) == i)
          request_pending[i] <= 1'b0;
        if (beat_written && int'(beat_entry) == i) begin
          beat_done[i] <= 1'b1;
          if (beat_done[i]) begin
            fill_done[i] <= 1'b1;
            valid_pending[i] <= 1'b1;
          end
        end
        if (release_valid && int'(release_entry) == i)
          live[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (allocate && int'(free_index) == i) begin
        tile[i] <= allocate_tile;
        way[i] <= allocate_way;
        reuse_time[i] <= allocate_time;
      end
    end
  end

  // To the fill writer
  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++)
      entry_tile[i] = tile[i];
  end

  assign entry_accept = live & marked & ~fill_done;
  assign entry_way = way;
  assign entry_beat = beat_done;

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
    if (!rst_n)
      reset_applied <= 1'b1;
    reset_seen <= reset_applied;
  end

  allocate_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) allocate |-> free_valid);
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) int'(credits) <= MISS_BUFFER);

endmodule
