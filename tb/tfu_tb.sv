// Top-level testbench of tfu
`timescale 1ns / 1ps

module tfu_tb;
  import tfu_ref_pkg::*;
  import tfu_pkg::SCAN_CHAINS;

  // run options
  string test_name = "random";
  int unsigned seed = 1;
  real core_period_ns = 0.937;
  longint watchdog_cycles = 60000;

  // core clock, period from the command line
  logic core_clk = 1'b0;

  initial begin
    real high_ns;

    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.937;
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // fabric clock, 400 MHz
  logic fabric_clk = 1'b0;

  initial begin
    #0.31;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // resets and edge counts
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= core_rst_n ? core_high_edges + 1 : 0;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    fabric_low_edges <= fabric_rst_n ? 0 : fabric_low_edges + 1;
    fabric_high_edges <= fabric_rst_n ? fabric_high_edges + 1 : 0;
  end

  // design under test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic demand0_valid;
  logic demand0_ready;
  logic [55:0] demand0_data;
  logic demand1_valid;
  logic demand1_ready;
  logic [55:0] demand1_data;

  logic return0_valid;
  logic return0_ready;
  logic [255:0] return0_data;
  logic [7:0] return0_tag;
  logic return1_valid;
  logic return1_ready;
  logic [255:0] return1_data;
  logic [7:0] return1_tag;

  logic predictor_valid = 1'b0;
  logic predictor_ready;
  logic [63:0] predictor_data = '0;

  logic l2_request_valid;
  logic l2_request_ready = 1'b0;
  logic [39:0] l2_request_data;
  logic l2_fill_valid = 1'b0;
  logic l2_fill_ready;
  logic [255:0] l2_fill_data = '0;
  logic [5:0] l2_fill_id = '0;

  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  tfu dut (.*);

  // port arrays
  logic [1:0] demand_valid = 2'b00;
  logic [55:0] demand_data [2] = '{56'd0, 56'd0};
  logic [1:0] return_ready = 2'b00;
  wire [1:0] demand_ready = {demand1_ready, demand0_ready};
  wire [1:0] return_valid = {return1_valid, return0_valid};
  wire [255:0] return_data [2];
  wire [7:0] return_tag [2];

  assign demand0_valid = demand_valid[0];
  assign demand1_valid = demand_valid[1];
  assign demand0_data = demand_data[0];
  assign demand1_data = demand_data[1];
  assign return0_ready = return_ready[0];
  assign return1_ready = return_ready[1];
  assign return_data[0] = return0_data;
  assign return_data[1] = return1_data;
  assign return_tag[0] = return0_tag;
  assign return_tag[1] = return1_tag;

  // errors and the verdict
  tfu_scoreboard scoreboard = new(1);
  longint records_accepted = 0;
  longint records_since_reset = 0;
  longint l2_requests_total = 0;
  int error_count = 0;
  bit reported [string];

  function automatic void finish_run();
    $display("%s: %0d errors, %0d demands returned, %0d L2 requests, %0d records, cycle %0d", test_name,
             error_count, scoreboard.returned, l2_requests_total, records_accepted, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %s, cycle %0d (%0.3f ns): %s", test_name, core_cycle, $realtime, message);
  endfunction

  // A check that fires every cycle reports its first failure only.
  function automatic void fail_once(string key, string message);
    if (reported.exists(key))
      error_count++;
    else begin
      reported[key] = 1'b1;
      fail(message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s, cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));
      finish_run();
    end else if (error_count >= 25) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end

  // random numbers
  // Every clocked process draws from a stream of its own. With one shared
  // stream the draws depended on the order in which the simulator ran the
  // processes at an edge, so the two simulators ran different stimulus.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_DEMAND = 1;
  localparam int STREAM_RETURN = 2;
  localparam int STREAM_L2 = 3;
  localparam int STREAM_TRAFFIC = 4;
  localparam int STREAM_PREDICTOR = 5;
  localparam int STREAMS = 6;

  longint unsigned random_state [STREAMS];

  function automatic int unsigned random32(int stream = STREAM_TEST);
    longint unsigned state;

    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state[63:32];
  endfunction

  function automatic int random_below(int limit, int stream = STREAM_TEST);
    return int'(random32(stream) % unsigned'(limit));
  endfunction

  function automatic int random_range(int low, int high, int stream = STREAM_TEST);
    return low + random_below(high - low + 1, stream);
  endfunction

  // register model and what the core may have in effect
  bit [31:0] reg_ctrl = CTRL_RESET;
  bit [31:0] reg_hit_reuse = HIT_REUSE_RESET;
  bit [31:0] reg_surface = SURFACE_RESET;
  bit [3:0] hash_allowed = 4'b0001;
  bit [15:0] base_allowed = 16'h0001;
  bit prefetch_allowed = 1'b1;
  bit barrier_pending = 1'b0;
  int unsigned barrier_generation = 0;
  longint barrier_cycle = 0;
  bit expected_tiles [tile_t];

  typedef bit [63:0] record_list_t[$];
  record_list_t recent_records;

  function automatic void expect_record(bit [63:0] record);
    tile_list_t tiles;

    for (int base = 0; base < 16; base++)
      if (base_allowed[base]) begin
        tiles = predicted_tiles(record, 4'(base));
        foreach (tiles[i])
          expected_tiles[tiles[i]] = 1'b1;
      end
  endfunction

  // A record waiting in the predictor may be expanded after a configuration
  // change, so the last few records are expected under the new setting too.
  // One process does it at the next core edge, long before the change can
  // reach the core, because inlined at every call it bloated the bench.
  bit records_to_recheck = 1'b0;

  function automatic void expect_recent_records();
    records_to_recheck = 1'b1;
  endfunction

  always @(posedge core_clk)
    if (records_to_recheck) begin
      records_to_recheck = 1'b0;
      if (prefetch_allowed)
        foreach (recent_records[i])
          expect_record(recent_records[i]);
    end

  function automatic void note_write(bit [7:0] address, bit [31:0] data);
    case (address & 8'hFC)
      REG_CTRL: begin
        if (data[3:2] != reg_ctrl[3:2]) begin
          barrier_pending = 1'b1;
          barrier_generation = scoreboard.generation;
          barrier_cycle = core_cycle;
        end
        reg_ctrl = data & 32'hF;
        hash_allowed[data[3:2]] = 1'b1;
        if (data[1])
          prefetch_allowed = 1'b1;
        expect_recent_records();
      end
      REG_HIT_REUSE: reg_hit_reuse = data & 32'h3FF;
      REG_SURFACE: begin
        reg_surface = data & 32'hF;
        base_allowed[data[3:0]] = 1'b1;
        expect_recent_records();
      end
      REG_COMMAND:
        if (data[0]) begin
          barrier_pending = 1'b1;
          barrier_generation = scoreboard.generation;
          barrier_cycle = core_cycle;
        end
      default: ;
    endcase
  endfunction

  function automatic void note_fabric_reset();
    if (reg_ctrl[3:2] != 2'd0) begin
      barrier_pending = 1'b1;
      barrier_generation = scoreboard.generation;
      barrier_cycle = core_cycle;
    end
    reg_ctrl = CTRL_RESET;
    reg_hit_reuse = HIT_REUSE_RESET;
    reg_surface = SURFACE_RESET;
    hash_allowed[0] = 1'b1;
    base_allowed[0] = 1'b1;
    prefetch_allowed = 1'b1;
    expect_recent_records();
  endfunction

  // STATUS.busy read 0: the register values are in effect
  function automatic void narrow_config();
    hash_allowed = '0;
    hash_allowed[reg_ctrl[3:2]] = 1'b1;
    base_allowed = '0;
    base_allowed[reg_surface[3:0]] = 1'b1;
    prefetch_allowed = reg_ctrl[1];
    if (barrier_pending) begin
      if (scoreboard.oldest_accepted() < barrier_cycle)
        fail($sformatf("STATUS.busy read 0 after a drain, but a demand accepted before the write is still out:%s",
                       scoreboard.describe_pending()));
      scoreboard.oldest_generation = barrier_generation;
      barrier_pending = 1'b0;
    end
  endfunction

  // demand masters
  typedef struct {
    tile_t tile;
    bit [1:0] quad;
    bit swap_rb;
    bit alpha_one;
    bit [9:0] reuse;
    int tag;
  } request_t;

  request_t demand_queue [2][$];
  int demand_gap_percent = 0;
  bit [7:0] next_tag [2] = '{8'd0, 8'd0};
  longint demands_accepted = 0;
  longint port_accepted [2] = '{0, 0};

  function automatic void push_demand(int port, tile_t tile, bit [1:0] quad, bit swap_rb = 1'b0,
                                      bit alpha_one = 1'b0, bit [9:0] reuse = 10'd0, int tag = -1);
    request_t request;

    request.tile = tile;
    request.quad = quad;
    request.swap_rb = swap_rb;
    request.alpha_one = alpha_one;
    request.reuse = reuse;
    request.tag = tag;
    demand_queue[port].push_back(request);
  endfunction

  function automatic int choose_tag(int port, int wanted);
    bit [7:0] tag;

    if (wanted >= 0)
      return scoreboard.outstanding(port, 8'(wanted)) ? -1 : wanted;
    for (int step = 0; step < 256; step++) begin
      tag = next_tag[port] + 8'(step);
      if (!scoreboard.outstanding(port, tag)) begin
        next_tag[port] = tag + 8'd1;
        return int'(tag);
      end
    end
    return -1;
  endfunction

  function automatic void accept_demand(int port, bit [55:0] word);
    string message;

    message = scoreboard.accept(port, word, core_cycle);
    if (message != "")
      fail(message);
    expected_tiles[word[41:8]] = 1'b1;
    demands_accepted++;
    port_accepted[port]++;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    request_t request;
    bit free;
    int tag;

    if (!core_rst_n) begin
      demand_valid <= 2'b00;
    end else begin
      for (int port = 0; port < 2; port++) begin
        free = !demand_valid[port];
        if (demand_valid[port] && demand_ready[port] === 1'b1) begin
          accept_demand(port, demand_data[port]);
          free = 1'b1;
        end
        if (free) begin
          demand_valid[port] <= 1'b0;
          if (demand_queue[port].size() > 0 && random_below(100, STREAM_DEMAND) >= demand_gap_percent) begin
            request = demand_queue[port][0];
            tag = choose_tag(port, request.tag);
            if (tag >= 0) begin
              void'(demand_queue[port].pop_front());
              demand_data[port] <= demand_word(8'(tag), request.tile, request.quad, request.swap_rb,
                                               request.alpha_one, request.reuse);
              demand_valid[port] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // return sinks
  int return_ready_percent [2] = '{100, 100};
  longint returns_since_reset = 0;
  longint port_returned [2] = '{0, 0};
  longint measured_latency [2] = '{0, 0};
  longint worst_latency [2] = '{0, 0};

  function automatic void retire_return(int port);
    string message;

    if ($isunknown(return_tag[port])) begin
      fail($sformatf("return%0d transferred with an unknown tag", port));
      return;
    end
    message = scoreboard.retire(port, return_tag[port], return_data[port], core_cycle);
    if (message != "")
      fail(message);
    measured_latency[port] = scoreboard.latency;
    if (scoreboard.latency > worst_latency[port])
      worst_latency[port] = scoreboard.latency;
    returns_since_reset++;
    port_returned[port]++;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      return_ready <= 2'b00;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (return_valid[port] === 1'b1 && return_ready[port])
          retire_return(port);
        return_ready[port] <= random_below(100, STREAM_RETURN) < return_ready_percent[port];
      end
    end
  end

  // predictor source
  bit [63:0] predictor_queue [$];
  bit predictor_saturate = 1'b0;
  tile_t tile_pool [$];

  function automatic bit [63:0] random_record(int stream);
    tile_t tile;
    bit [11:0] box_x;
    bit [11:0] box_y;

    if (tile_pool.size() == 0)
      tile = texture_tile(4'd0, 6'(random_below(4, stream)), 4'd0, 10'(random32(stream)), 10'(random32(stream)));
    else
      tile = tile_pool[random_below(tile_pool.size(), stream)];
    box_x = {tile[13:9], tile[5:3], tile[1:0], 2'(random32(stream))} - 12'(random_range(0, 8, stream));
    box_y = {tile[19:14], tile[8:6], tile[2], 2'(random32(stream))} - 12'(random_range(0, 8, stream));
    return predictor_record(box_x, box_y, 2'(random32(stream)), 2'(random32(stream)), tile[23:20],
                            8'(random_range(-6, 6, stream)), 8'(random_range(-6, 6, stream)), 10'(random32(stream)),
                            tile[29:24]);
  endfunction

  function automatic void accept_record(bit [63:0] record);
    records_accepted++;
    records_since_reset++;
    recent_records.push_back(record);
    if (recent_records.size() > 4)
      void'(recent_records.pop_front());
    if (prefetch_allowed)
      expect_record(record);
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    bit free;

    if (!core_rst_n) begin
      predictor_valid <= 1'b0;
    end else begin
      free = !predictor_valid;
      if (predictor_valid && predictor_ready === 1'b1) begin
        accept_record(predictor_data);
        free = 1'b1;
      end
      if (free) begin
        predictor_valid <= 1'b0;
        if (predictor_queue.size() > 0) begin
          predictor_data <= predictor_queue.pop_front();
          predictor_valid <= 1'b1;
        end else if (predictor_saturate) begin
          predictor_data <= random_record(STREAM_PREDICTOR);
          predictor_valid <= 1'b1;
        end
      end
    end
  end

  // L2 model
  typedef struct {
    tile_t tile;
    tile_data_t data;
    longint due;
    bit first_taken;
    longint order;
  } miss_t;

  miss_t l2_misses [bit [5:0]];
  bit l2_hold_tile [tile_t];
  bit l2_hold_all = 1'b0;
  bit l2_in_order = 1'b0;
  int l2_latency_min = 10;
  int l2_latency_max = 30;
  int l2_request_ready_percent = 100;
  int l2_fill_gap_percent = 0;
  bit [5:0] stray_ids [$];
  bit [5:0] freed_ids [$];
  int l2_tile_requests [tile_t];
  longint l2_requests_since_reset = 0;
  longint l2_beats_taken = 0;
  longint l2_strays_taken = 0;
  longint l2_order = 0;
  bit l2_fill_stray = 1'b0;
  bit l2_fill_second = 1'b0;
  tile_t l2_watch_tile = '1;
  longint l2_watch_cycle = 0;

  function automatic void take_request(bit [39:0] word);
    bit [5:0] id;
    tile_t tile;
    bit bank_ok;
    miss_t miss;

    id = word[39:34];
    tile = word[33:0];
    if (l2_misses.exists(id))
      fail($sformatf("L2 request for tile %09h reuses ID %02h while the fill of tile %09h is not complete", tile, id,
                     l2_misses[id].tile));
    bank_ok = 1'b0;
    for (int hash = 0; hash < 4; hash++)
      if (hash_allowed[hash] && bank_of(tile, 2'(hash)) == id[5:3])
        bank_ok = 1'b1;
    if (!bank_ok)
      fail($sformatf("L2 request for tile %09h carries bank %0d, but the hash in effect (%04b) gives bank %0d", tile,
                     id[5:3], hash_allowed, bank_of(tile, reg_ctrl[3:2])));
    if (!expected_tiles.exists(tile))
      fail($sformatf("L2 request for tile %09h, which no demand or predictor record named", tile));
    miss.tile = tile;
    miss.data = tile_content(tile, scoreboard.seed, scoreboard.generation);
    miss.due = core_cycle + longint'(random_range(l2_latency_min, l2_latency_max, STREAM_L2));
    miss.first_taken = 1'b0;
    miss.order = l2_order++;
    l2_misses[id] = miss;
    l2_requests_since_reset++;
    l2_requests_total++;
    if (l2_tile_requests.exists(tile))
      l2_tile_requests[tile]++;
    else
      l2_tile_requests[tile] = 1;
  endfunction

  function automatic bit choose_beat(output bit [5:0] id, output bit second, output bit stray, output bit [255:0] data);
    bit [5:0] candidates [$];
    longint oldest;

    id = '0;
    second = 1'b0;
    stray = 1'b0;
    data = '0;
    while (stray_ids.size() > 0 && l2_misses.exists(stray_ids[0]))
      void'(stray_ids.pop_front());
    if (stray_ids.size() > 0) begin
      id = stray_ids.pop_front();
      stray = 1'b1;
      for (int word = 0; word < 8; word++)
        data[32*word +: 32] = random32(STREAM_L2);
      return 1'b1;
    end
    foreach (l2_misses[key])
      if (l2_misses[key].due <= core_cycle && !l2_hold_all && !l2_hold_tile.exists(l2_misses[key].tile))
        candidates.push_back(key);
    if (candidates.size() == 0)
      return 1'b0;
    if (l2_in_order) begin
      id = candidates[0];
      oldest = l2_misses[id].order;
      foreach (candidates[i])
        if (l2_misses[candidates[i]].order < oldest) begin
          id = candidates[i];
          oldest = l2_misses[id].order;
        end
    end else begin
      id = candidates[random_below(candidates.size(), STREAM_L2)];
    end
    second = l2_misses[id].first_taken;
    data = second ? l2_misses[id].data[511:256] : l2_misses[id].data[255:0];
    return 1'b1;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    bit free;
    bit [5:0] id;
    bit second;
    bit stray;
    bit [255:0] data;

    if (!core_rst_n) begin
      l2_request_ready <= 1'b0;
      l2_fill_valid <= 1'b0;
    end else begin
      if (l2_request_valid === 1'b1 && l2_request_ready)
        take_request(l2_request_data);
      l2_request_ready <= random_below(100, STREAM_L2) < l2_request_ready_percent;

      free = !l2_fill_valid;
      if (l2_fill_valid && l2_fill_ready === 1'b1) begin
        l2_beats_taken++;
        if (l2_fill_stray)
          l2_strays_taken++;
        else if (l2_fill_second)
          l2_misses.delete(l2_fill_id);
        else if (l2_misses.exists(l2_fill_id))
          l2_misses[l2_fill_id].first_taken = 1'b1;
        free = 1'b1;
      end
      if (free) begin
        l2_fill_valid <= 1'b0;
        if (random_below(100, STREAM_L2) >= l2_fill_gap_percent && choose_beat(id, second, stray, data)) begin
          l2_fill_valid <= 1'b1;
          l2_fill_id <= id;
          l2_fill_data <= data;
          l2_fill_second <= second;
          l2_fill_stray <= stray;
          if (second && !stray && l2_misses[id].tile == l2_watch_tile)
            l2_watch_cycle = core_cycle;
        end
      end
    end
  end

  function automatic void l2_hold(tile_t tile);
    l2_hold_tile[tile] = 1'b1;
  endfunction

  function automatic void l2_release(tile_t tile);
    l2_hold_tile.delete(tile);
  endfunction

  function automatic string describe_misses();
    string text;

    text = $sformatf(" (fill valid %b ready %b id %02h)", l2_fill_valid, l2_fill_ready, l2_fill_id);
    foreach (l2_misses[id])
      text = {text, $sformatf(" %02h(tile %09h, due %0d, beat 0 %s%s)", id, l2_misses[id].tile, l2_misses[id].due,
                              l2_misses[id].first_taken ? "taken" : "not taken",
                              l2_hold_tile.exists(l2_misses[id].tile) ? ", held" : "")};
    return text;
  endfunction

  function automatic int requests_for(tile_t tile);
    return l2_tile_requests.exists(tile) ? l2_tile_requests[tile] : 0;
  endfunction

  // handshake rules on the outputs
  bit [1:0] return_waiting = 2'b00;
  bit [255:0] return_data_held [2];
  bit [7:0] return_tag_held [2];
  bit request_waiting = 1'b0;
  bit [39:0] request_data_held = '0;
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (checks_on && core_rst_n) begin
      for (int port = 0; port < 2; port++)
        if (return_waiting[port]) begin
          if (return_valid[port] !== 1'b1)
            fail($sformatf("return%0d dropped valid before its transfer (tag %02h)", port, return_tag_held[port]));
          else if (return_data[port] !== return_data_held[port] || return_tag[port] !== return_tag_held[port])
            fail($sformatf("return%0d changed tag or data while waiting for ready (tag %02h to %02h)", port,
                           return_tag_held[port], return_tag[port]));
        end
      if (request_waiting) begin
        if (l2_request_valid !== 1'b1)
          fail($sformatf("l2_request dropped valid before its transfer (%010h)", request_data_held));
        else if (l2_request_data !== request_data_held)
          fail($sformatf("l2_request data changed from %010h to %010h while waiting", request_data_held,
                         l2_request_data));
      end
    end
    for (int port = 0; port < 2; port++) begin
      return_waiting[port] <= core_rst_n && return_valid[port] === 1'b1 && !return_ready[port];
      return_data_held[port] <= return_data[port];
      return_tag_held[port] <= return_tag[port];
    end
    request_waiting <= core_rst_n && l2_request_valid === 1'b1 && !l2_request_ready;
    request_data_held <= l2_request_data;
  end

  // ports in and after reset
  bit fill_ready_seen = 1'b0;
  bit ports_seen_open = 1'b0;

  always @(posedge core_clk) begin
    if (checks_on && !core_rst_n && core_low_edges >= 4) begin
      if (demand_ready !== 2'b00 || predictor_ready !== 1'b0 || l2_fill_ready !== 1'b0)
        fail_once("ready in reset", $sformatf("ready high during the core reset (demand %b, predictor %b, fill %b)",
                                              demand_ready, predictor_ready, l2_fill_ready));
      if (return_valid !== 2'b00 || l2_request_valid !== 1'b0)
        fail_once("valid in reset", $sformatf("valid high during the core reset (return %b, l2_request %b)",
                                              return_valid, l2_request_valid));
    end
    if (checks_on && core_rst_n && !ports_seen_open) begin
      if (demand_ready !== 2'b00 || predictor_ready !== 1'b0) begin
        if (!fill_ready_seen)
          fail_once("fill ready first", "a demand or predictor port opened after the core reset before l2_fill_ready rose");
        ports_seen_open = 1'b1;
      end
      if (return_valid !== 2'b00 || l2_request_valid !== 1'b0)
        fail_once("valid before open", "return or L2 request valid after the core reset before the ports opened");
    end
    if (core_rst_n && l2_fill_ready === 1'b1)
      fill_ready_seen = 1'b1;
    if (checks_on && core_rst_n && core_high_edges > 4 &&
        $isunknown({demand_ready, predictor_ready, l2_fill_ready, return_valid, l2_request_valid}))
      fail_once("unknown control", "a valid or ready output is unknown after the core reset");
  end

  // Openings of demand port 0 and its longest closed stretch since the first
  // one. With no demand at the pins its ready is the port's open state.
  bit watch_ports = 1'b0;
  bit port_was_open = 1'b0;
  int port_openings = 0;
  int closed_now = 0;
  int longest_closed = 0;

  always @(posedge core_clk)
    if (watch_ports && core_rst_n) begin
      if (demand_ready[0] === 1'b1) begin
        if (!port_was_open)
          port_openings++;
        closed_now = 0;
      end else if (port_openings > 0) begin
        closed_now++;
        if (closed_now > longest_closed)
          longest_closed = closed_now;
      end
      port_was_open = demand_ready[0] === 1'b1;
    end

  // stall cycles as the STALLS counter defines them
  longint stalls_since_reset = 0;
  bit stalls_exact = 1'b1;

  always @(posedge core_clk)
    if (core_rst_n) begin
      for (int port = 0; port < 2; port++)
        if (demand_valid[port] && demand_ready[port] !== 1'b1)
          stalls_since_reset++;
      if (core_high_edges < 8 && demand_valid != 2'b00)
        stalls_exact = 1'b0;
    end

  // AHB-Lite master, one slave on the bus
  logic ahb_data_phase = 1'b0;
  bit ahb_aborted = 1'b0;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fabric_clk or negedge fabric_rst_n)
    if (!fabric_rst_n)
      ahb_data_phase <= 1'b0;
    else if (ahb_hready)
      ahb_data_phase <= ahb_hsel && ahb_htrans[1];

  always @(posedge fabric_clk) begin
    if (checks_on && !fabric_rst_n && fabric_low_edges >= 2 && ahb_hreadyout !== 1'b1)
      fail_once("hreadyout in reset", "ahb_hreadyout low during the fabric reset");
    if (checks_on && fabric_rst_n && fabric_high_edges >= 2 && ahb_hresp !== 1'b0)
      fail_once("hresp", "ahb_hresp is not OKAY");
  end

  // The master is a clocked process that owns the bus and the release of the
  // fabric reset, and the tasks below queue requests to it. In a task that
  // waits on the clock itself, one simulator showed the design's outputs as
  // they were after the edge, which shifted the handshakes by a cycle.
  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit [2:0] size;
    bit back_to_back;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int ahb_issued = 0;
  int ahb_completed = 0;
  bit [31:0] ahb_read_data [int];
  int ahb_wait_states [int];
  bit ahb_was_aborted [int];
  bit ahb_address_valid = 1'b0;
  bit ahb_data_valid = 1'b0;
  ahb_request_t ahb_address_request;
  ahb_request_t ahb_data_request;
  int ahb_data_waits = 0;
  bit fabric_release_due = 1'b0;
  bit fabric_junk_write = 1'b0;
  int fabric_release_edges = 0;
  longint fabric_release_core_start = 0;

  function automatic void ahb_complete(bit [31:0] rdata, bit aborted);
    ahb_completed++;
    ahb_read_data[ahb_completed] = rdata;
    ahb_wait_states[ahb_completed] = ahb_data_waits;
    ahb_was_aborted[ahb_completed] = aborted;
  endfunction

  always @(posedge fabric_clk) begin
    bit hready_now;
    bit releasing;

    hready_now = !ahb_data_valid || ahb_hreadyout === 1'b1;
    releasing = 1'b0;
    if (!fabric_rst_n) begin
      if (ahb_data_valid) begin
        ahb_complete('0, 1'b1);
        ahb_data_valid = 1'b0;
      end
      if (ahb_address_valid) begin
        ahb_data_waits = 0;
        ahb_complete('0, 1'b1);
        ahb_address_valid = 1'b0;
      end
      fabric_release_edges++;
      if (fabric_release_due && fabric_release_edges >= 4 && core_cycle - fabric_release_core_start >= 16) begin
        fabric_rst_n <= 1'b1;
        fabric_release_due = 1'b0;
        fabric_junk_write = 1'b0;
        releasing = 1'b1;
      end
    end else begin
      // data phase
      if (ahb_data_valid) begin
        if (hready_now) begin
          ahb_complete(ahb_hrdata, 1'b0);
          ahb_data_valid = 1'b0;
        end else begin
          ahb_data_waits++;
          if (ahb_data_waits == 5000)
            fail($sformatf("AHB transfer at %02h never completed", ahb_data_request.address));
        end
      end

      // address phase
      if (ahb_address_valid && hready_now) begin
        if (ahb_address_request.write)
          note_write(ahb_address_request.address, ahb_address_request.data);
        ahb_hwdata <= ahb_address_request.write ? ahb_address_request.data : 32'd0;
        ahb_data_request = ahb_address_request;
        ahb_data_valid = 1'b1;
        ahb_data_waits = 0;
        ahb_address_valid = 1'b0;
      end
    end

    // next request
    if ((fabric_rst_n || releasing) && !ahb_address_valid && ahb_requests.size() > 0 &&
        (!ahb_data_valid || ahb_requests[0].back_to_back)) begin
      ahb_address_request = ahb_requests.pop_front();
      ahb_address_valid = 1'b1;
    end
    if (ahb_address_valid) begin
      ahb_hsel <= 1'b1;
      ahb_haddr <= ahb_address_request.address;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= ahb_address_request.write;
      ahb_hsize <= ahb_address_request.size;
    end else if (fabric_junk_write) begin
      ahb_hsel <= 1'b1;
      ahb_haddr <= REG_HIT_REUSE;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b1;
      ahb_hwdata <= 32'h2AA;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
  end

  task automatic ahb_transfer(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output int waits, input bit [2:0] size = 3'd2,
                              input bit back_to_back = 1'b0);
    ahb_request_t request;
    int ticket;

    request.write = write;
    request.address = address;
    request.data = wdata;
    request.size = size;
    request.back_to_back = back_to_back;
    ahb_requests.push_back(request);
    ahb_issued++;
    ticket = ahb_issued;
    while (ahb_completed < ticket)
      @(posedge fabric_clk);
    rdata = ahb_read_data[ticket];
    waits = ahb_wait_states[ticket];
    ahb_aborted = ahb_was_aborted[ticket];
    ahb_read_data.delete(ticket);
    ahb_wait_states.delete(ticket);
    ahb_was_aborted.delete(ticket);
  endtask

  task automatic ahb_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    int waits;

    ahb_transfer(1'b1, address, data, unused, waits);
  endtask

  task automatic ahb_read(input bit [7:0] address, output bit [31:0] data);
    int waits;

    ahb_transfer(1'b0, address, 32'd0, data, waits);
  endtask

  // A STATUS read whose address phase is the data phase of a configuration
  // write, as a pipelined master issues it. The write may itself sit behind
  // another one and take wait states.
  task automatic status_behind_write(input bit [7:0] address, input bit [31:0] data, input bit behind_hash_change,
                                     input string when);
    bit [31:0] status;
    bit [31:0] unused;
    int waits;
    int write_waits;

    fork
      if (behind_hash_change)
        ahb_write(REG_CTRL, reg_ctrl ^ 32'h4);
      begin
        #0.1;
        ahb_transfer(1'b1, address, data, unused, write_waits, 3'd2, behind_hash_change);
      end
      begin
        #0.2;
        ahb_transfer(1'b0, REG_STATUS, 32'd0, status, waits, 3'd2, 1'b1);
      end
    join
    if (!status[1])
      fail($sformatf("%s: STATUS read right behind a write of %02h (%0d wait states) gave %08h, busy must be 1",
                     when, address, write_waits, status));
    wait_config(when);
  endtask

  // After a wrong read-back the register model follows the design, so that
  // one lost write is reported once and not again by every later check.
  task automatic ahb_expect(input bit [7:0] address, input bit [31:0] expected, input string when);
    bit [31:0] value;

    ahb_read(address, value);
    if (!ahb_aborted && value !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", when, address, value, expected));
      case (address & 8'hFC)
        REG_CTRL: begin
          reg_ctrl = value & 32'hF;
          hash_allowed[value[3:2]] = 1'b1;
          prefetch_allowed |= value[1];
        end
        REG_HIT_REUSE: reg_hit_reuse = value & 32'h3FF;
        REG_SURFACE: begin
          reg_surface = value & 32'hF;
          base_allowed[value[3:0]] = 1'b1;
        end
        default: ;
      endcase
    end
  endtask

  task automatic wait_config(input string when);
    bit [31:0] status;
    int polls;

    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 1000);
    if (status[1])
      fail($sformatf("%s: STATUS.busy still 1 after %0d reads", when, polls));
    else if (!status[0] && core_rst_n && fabric_rst_n)
      narrow_config();
  endtask

  // resets
  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    foreach (l2_misses[id])
      freed_ids.push_back(id);
    l2_misses.delete();
    scoreboard.cancel_all();
    scoreboard.oldest_generation = scoreboard.generation;
    barrier_pending = 1'b0;
    returns_since_reset = 0;
    l2_requests_since_reset = 0;
    records_since_reset = 0;
    stalls_since_reset = 0;
    stalls_exact = 1'b1;
    fill_ready_seen = 1'b0;
    ports_seen_open = 1'b0;
  endfunction

  task automatic pulse_core_reset(input int extra_edges = 0);
    int edges;
    longint fabric_start;

    core_reset_assert();
    fabric_start = fabric_cycle;
    edges = 0;
    while (edges < 16 + extra_edges || fabric_cycle - fabric_start < 4) begin
      @(posedge core_clk);
      edges++;
    end
    core_rst_n <= 1'b1;
  endtask

  function automatic void fabric_reset_assert();
    fabric_rst_n = 1'b0;
    note_fabric_reset();
  endfunction

  // The master releases the fabric reset after its minimum length and starts
  // a request queued meanwhile in the first cycle after it. A write may be
  // presented throughout the reset, which must not be taken.
  task automatic pulse_fabric_reset(input bit junk_write = 1'b0);
    fabric_reset_assert();
    fabric_junk_write = junk_write;
    fabric_release_edges = 0;
    fabric_release_core_start = core_cycle;
    fabric_release_due = 1'b1;
    while (fabric_rst_n !== 1'b1)
      @(posedge fabric_clk);
  endtask

  task automatic pulse_both_resets();
    int edges;
    longint fabric_start;

    core_reset_assert();
    fabric_reset_assert();
    fabric_release_edges = 0;
    fabric_release_core_start = core_cycle;
    fabric_release_due = 1'b1;
    fabric_start = fabric_cycle;
    edges = 0;
    while (edges < 16 || fabric_cycle - fabric_start < 4) begin
      @(posedge core_clk);
      edges++;
    end
    core_rst_n <= 1'b1;
    while (fabric_rst_n !== 1'b1)
      @(posedge fabric_clk);
  endtask

  // Reset is asserted asynchronously, some way into a core cycle.
  task automatic off_edge();
    @(posedge core_clk);
    #(core_period_ns * real'(random_range(10, 90)) / 100.0);
  endtask

  // waiting
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ports_open(input string when);
    int waited;

    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!(core_rst_n && (demand_ready !== 2'b00 || predictor_ready === 1'b1)) && waited < 4000);
    if (waited >= 4000)
      fail($sformatf("%s: the demand and predictor ports did not open within 4000 cycles", when));
  endtask

  function automatic bit unit_busy();
    return scoreboard.count() > 0 || demand_queue[0].size() > 0 || demand_queue[1].size() > 0 ||
           demand_valid != 2'b00 || predictor_queue.size() > 0 || predictor_valid || l2_misses.num() > 0 ||
           l2_request_valid === 1'b1 || return_valid !== 2'b00 || l2_fill_valid;
  endfunction

  task automatic drain(input string when, input int limit = 6000, input int quiet_cycles = 48);
    int quiet;
    int waited;

    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      waited++;
      quiet = unit_busy() ? 0 : quiet + 1;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d demands outstanding%s, %0d L2 misses open%s", when,
                       limit, scoreboard.count(), scoreboard.describe_pending(), l2_misses.num(), describe_misses()));
        return;
      end
    end
  endtask

  task automatic wait_demands(input string when, input int limit = 3000);
    int waited;

    waited = 0;
    while (scoreboard.count() > 0 || demand_queue[0].size() > 0 || demand_queue[1].size() > 0 ||
           demand_valid != 2'b00) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: demands outstanding after %0d cycles:%s", when, limit, scoreboard.describe_pending()));
        return;
      end
    end
  endtask

  task automatic wait_request(input tile_t tile, input int earlier, input string when, output bit seen);
    int waited;

    waited = 0;
    while (requests_for(tile) <= earlier && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    seen = requests_for(tile) > earlier;
    if (!seen)
      fail($sformatf("%s: no L2 request for tile %09h within 1000 cycles, so the case was not exercised", when, tile));
  endtask

  // counters against what the bench saw since the core reset
  task automatic check_counters(input string when);
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] prefetches;
    bit [31:0] stalls;
    bit [31:0] parity;
    bit [31:0] drops;
    bit [31:0] replays;

    idle(32);
    ahb_read(REG_HITS, hits);
    ahb_read(REG_MISSES, misses);
    ahb_read(REG_PREFETCHES, prefetches);
    ahb_read(REG_DROPS, drops);
    ahb_read(REG_REPLAYS, replays);
    ahb_read(REG_STALLS, stalls);
    ahb_read(REG_PARITY, parity);
    $display("counters %s: HITS %0d MISSES %0d PREFETCHES %0d DROPS %0d REPLAYS %0d STALLS %0d PARITY %0d", when, hits,
             misses, prefetches, drops, replays, stalls, parity);
    if (hits != 32'(returns_since_reset))
      fail($sformatf("%s: HITS reads %0d, but %0d quads were returned", when, hits, returns_since_reset));
    if (misses + prefetches != 32'(l2_requests_since_reset))
      fail($sformatf("%s: MISSES + PREFETCHES reads %0d + %0d, but L2 took %0d requests", when, misses, prefetches,
                     l2_requests_since_reset));
    if (stalls_exact && stalls != 32'(stalls_since_reset))
      fail($sformatf("%s: STALLS reads %0d, but demand valid was high with ready low in %0d port cycles", when,
                     stalls, stalls_since_reset));
    if (parity != 32'd0)
      fail($sformatf("%s: PARITY reads %0d", when, parity));
  endtask

  // Loop counts of the tests are variables so that the simulator does not
  // unroll the loops. It inlines every task where it is called, and the
  // unrolled tests took far too long to compile.
  int counter_count = 7;
  int latency_cases = 8;
  int dr3_rounds = 4;
  int dr4_rounds = 2;
  int hash_count = 4;
  int tag_bits = 25;
  int reset_rounds = 3;
  int sweep_steps = 28;
  int read_sweep_steps = 12;
  int register_words = 64;
  int counted_tiles = 10;
  int random_steps = 24;

  // background traffic
  bit traffic_on = 1'b0;
  bit traffic_flags = 1'b1;
  int traffic_fresh_percent = 10;
  int traffic_record_percent = 0;
  int traffic_depth = 4;

  function automatic tile_t fresh_tile(int stream = STREAM_TEST);
    return texture_tile(4'd0, 6'(random_below(8, stream)), 4'(random_below(3, stream)), 10'(random32(stream)), 10'(random32(stream)));
  endfunction

  function automatic void make_pool(int count, int columns);
    bit [9:0] origin_x;
    bit [9:0] origin_y;

    tile_pool.delete();
    origin_x = 10'(random32());
    origin_y = 10'(random32());
    for (int i = 0; i < count; i++)
      tile_pool.push_back(texture_tile(4'd0, 6'd1, 4'd0, origin_y + 10'(i / columns), origin_x + 10'(i % columns)));
  endfunction

  function automatic void push_random_demand(int port);
    tile_t tile;

    if (tile_pool.size() == 0 || random_below(100, STREAM_TRAFFIC) < traffic_fresh_percent)
      tile = fresh_tile(STREAM_TRAFFIC);
    else
      tile = tile_pool[random_below(tile_pool.size(), STREAM_TRAFFIC)];
    if (traffic_flags)
      push_demand(port, tile, 2'(random32(STREAM_TRAFFIC)), random_below(4, STREAM_TRAFFIC) == 0,
                  random_below(4, STREAM_TRAFFIC) == 0,
                  random_below(2, STREAM_TRAFFIC) == 0 ? 10'd0 : 10'(random32(STREAM_TRAFFIC)));
    else
      push_demand(port, tile, 2'(random32(STREAM_TRAFFIC)));
  endfunction

  always @(posedge core_clk)
    if (traffic_on) begin
      for (int port = 0; port < 2; port++)
        while (demand_queue[port].size() < traffic_depth)
          push_random_demand(port);
      if (predictor_queue.size() < 2 && random_below(100, STREAM_TRAFFIC) < traffic_record_percent)
        predictor_queue.push_back(random_record(STREAM_TRAFFIC));
    end

  function automatic void default_knobs();
    return_ready_percent = '{100, 100};
    l2_request_ready_percent = 100;
    l2_fill_gap_percent = 0;
    l2_latency_min = 10;
    l2_latency_max = 30;
    l2_in_order = 1'b0;
    demand_gap_percent = 0;
    traffic_fresh_percent = 10;
    traffic_record_percent = 0;
    traffic_flags = 1'b1;
    traffic_depth = 4;
    predictor_saturate = 1'b0;
  endfunction

  function automatic void random_knobs();
    return_ready_percent[0] = random_range(30, 100);
    return_ready_percent[1] = random_range(30, 100);
    l2_request_ready_percent = random_range(30, 100);
    l2_fill_gap_percent = random_range(0, 60);
    l2_latency_min = random_range(0, 40);
    l2_latency_max = l2_latency_min + random_range(0, 60);
    l2_in_order = random_below(4) == 0;
    demand_gap_percent = random_range(0, 50);
    traffic_fresh_percent = random_range(0, 40);
    traffic_record_percent = random_range(0, 30);
  endfunction

  function automatic tile_t other_tile(tile_t tile, bit [1:0] hash);
    return place_tile(25'(random32()), set_of(tile), bank_of(tile, hash), hash);
  endfunction

  // uncontended hit latency
  task automatic test_latency();
    tile_t tile;
    int worst;
    int port;
    longint requests_before;

    worst = 0;
    for (int step = 0; step < latency_cases; step++) begin
      port = step % 2;
      tile = place_tile(25'(random32() & 32'h1FFFF), 6'(random32()), 3'(step), 2'd0);
      push_demand(port, tile, 2'(step));
      wait_demands("latency priming");
      drain("latency priming");

      requests_before = l2_requests_total;
      push_demand(port, tile, 2'(step + 1), step[0], step[1]);
      wait_demands("latency");
      if (l2_requests_total != requests_before)
        fail($sformatf("latency: the demand to tile %09h made an L2 request instead of hitting", tile));
      $display("latency: port %0d, bank %0d, %0d cycles", port, step, measured_latency[port]);
      if (measured_latency[port] > worst)
        worst = int'(measured_latency[port]);
      drain("latency");
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 11)
      fail($sformatf("hit latency is %0d cycles, above the bound of 11", worst));
  endtask

  // panning eye-buffer workload
  function automatic void push_row_records(int offset_x, int tile_row, int quads_wide, int motion_x, int motion_y);
    int first_column;
    int last_column;
    int boxes;

    first_column = offset_x >> 2;
    last_column = (offset_x + 2 * quads_wide - 1) >> 2;
    boxes = (last_column - first_column) / 4 + 1;
    for (int box = 0; box < boxes; box++)
      predictor_queue.push_back(predictor_record(12'(4 * (first_column + 4 * box) - motion_x),
                                                 12'(4 * tile_row - motion_y), 2'd3, 2'd0, 4'd0, 8'(motion_x),
                                                 8'(motion_y), 10'(boxes), 6'd1));
  endfunction

  task automatic test_workload();
    int quads_wide;
    int quads_high;
    int frames;
    int motion_x;
    int motion_y;
    int offset_x;
    int offset_y;
    int texel_x;
    int texel_y;
    int column;
    int row;
    int port;
    int pushed;
    bit generated;
    int row_starts [$];
    int row_offsets [$];
    int row_numbers [$];
    longint warm_demands;
    longint total_demands;
    longint window_start;
    longint window_end;
    longint returns_start;
    longint returns_end;
    real quads_per_cycle;

    // Bilinear reprojection of a band 58 pixel quads wide and 12 high, panned
    // by (3, 1) texels a frame. Each pixel quad asks for the four texel quads
    // under its footprint. The port halves start 58 texels apart, so under
    // hash 0 the two ports seldom meet in one bank.
    quads_wide = 58;
    quads_high = 12;
    frames = 3;
    motion_x = 3;
    motion_y = 1;
    l2_latency_min = 40;
    l2_latency_max = 80;
    generated = 1'b0;
    warm_demands = longint'(4 * quads_wide * quads_high);
    total_demands = warm_demands * frames;

    // A set holds two tile rows of a column group, so the next row is
    // predicted only while a pixel row covers a single tile row. The records
    // go out when port 0 reaches that pixel row.
    fork
      begin
        push_row_records(160, 96 >> 2, quads_wide + 1, motion_x, motion_y);
        pushed = 0;
        for (int frame = 0; frame < frames; frame++) begin
          offset_x = 160 + frame * motion_x;
          offset_y = 96 + frame * motion_y;
          for (int b = 0; b < quads_high; b++) begin
            while (demand_queue[0].size() > 4 * quads_wide || demand_queue[1].size() > 4 * quads_wide)
              @(posedge core_clk);
            texel_y = offset_y + 2 * b;
            if (texel_y % 4 < 2) begin
              row_starts.push_back(pushed);
              if (b < quads_high - 2) begin
                row_offsets.push_back(offset_x);
                row_numbers.push_back((texel_y >> 2) + 1);
              end else begin
                row_offsets.push_back(offset_x + motion_x);
                row_numbers.push_back((offset_y + motion_y) >> 2);
              end
            end
            for (int a = 0; a < quads_wide; a++) begin
              port = a < quads_wide / 2 ? 0 : 1;
              texel_x = offset_x + 2 * a;
              for (int corner = 0; corner < 4; corner++) begin
                column = (texel_x >> 1) + corner % 2;
                row = (texel_y >> 1) + corner / 2;
                push_demand(port, texture_tile(4'd0, 6'd1, 4'd0, 10'(row >> 1), 10'(column >> 1)),
                            {row[0], column[0]}, 1'b0, 1'b0,
                            (row >> 1) >= (texel_y + 2) >> 2 ? 10'd16 : 10'd1000);
              end
            end
            pushed += 2 * quads_wide;
          end
        end
        generated = 1'b1;
      end
      begin
        while (!generated || row_starts.size() > 0)
          if (row_starts.size() > 0 && port_accepted[0] >= longint'(row_starts[0])) begin
            push_row_records(row_offsets.pop_front(), row_numbers.pop_front(), quads_wide + 1, motion_x,
                             motion_y);
            void'(row_starts.pop_front());
          end else begin
            @(posedge core_clk);
          end
      end
      begin
        while (demands_accepted < warm_demands)
          @(posedge core_clk);
        window_start = core_cycle;
        returns_start = scoreboard.returned;
        while (demands_accepted < total_demands)
          @(posedge core_clk);
        window_end = core_cycle;
        returns_end = scoreboard.returned;
      end
    join
    wait_demands("workload", 20000);
    quads_per_cycle = real'(returns_end - returns_start) / real'(window_end - window_start);
    $display("workload: %0d quads returned in cycles %0d to %0d, %0d L2 requests in all", returns_end - returns_start,
             window_start, window_end, l2_requests_total);
    $display("FIGURE quads_per_cycle %0.3f", quads_per_cycle);
    if (quads_per_cycle < 1.5)
      fail($sformatf("workload sustained %0.3f quads per cycle, below 1.5", quads_per_cycle));
    drain("workload");
    check_counters("after the workload");
  endtask

  // design review cases
  task automatic hazard_dr1();
    tile_t victim;
    tile_t prefetched;
    tile_t missing;
    tile_t first;
    tile_t second;
    tile_t third;
    bit seen;
    int earlier;

    // a prefetch fill held back, the other way pinned by hits
    victim = place_tile(25'h01234, 6'd12, 3'd3, 2'd0);
    prefetched = place_tile(25'h05678, 6'd12, 3'd3, 2'd0);
    missing = place_tile(25'h09ABC, 6'd12, 3'd3, 2'd0);
    push_demand(0, victim, 2'd0);
    wait_demands("DR1 priming");
    l2_hold(prefetched);
    earlier = requests_for(prefetched);
    predictor_queue.push_back(tile_record(prefetched, 10'd500));
    wait_request(prefetched, earlier, "DR1 prefetch", seen);
    for (int i = 0; i < 24; i++)
      push_demand(1, victim, 2'(i));
    push_demand(0, missing, 2'd1);
    idle(60);
    l2_release(prefetched);
    wait_demands("DR1");
    for (int quad = 0; quad < 4; quad++) begin
      push_demand(0, prefetched, 2'(quad));
      push_demand(1, missing, 2'(quad));
      push_demand(quad % 2, victim, 2'(quad));
    end
    wait_demands("DR1 check");

    // two demand misses held, a third waiting for a way
    first = place_tile(25'h11111, 6'd13, 3'd5, 2'd0);
    second = place_tile(25'h12222, 6'd13, 3'd5, 2'd0);
    third = place_tile(25'h13333, 6'd13, 3'd5, 2'd0);
    l2_hold(first);
    l2_hold(second);
    push_demand(0, first, 2'd0);
    wait_request(first, 0, "DR1 first miss", seen);
    push_demand(1, second, 2'd1);
    wait_request(second, 0, "DR1 second miss", seen);
    push_demand(0, third, 2'd2);
    idle(80);
    l2_release(second);
    idle(40);
    l2_release(first);
    wait_demands("DR1 held misses");
    for (int quad = 0; quad < 4; quad++) begin
      push_demand(quad % 2, first, 2'(quad));
      push_demand(1 - quad % 2, second, 2'(quad));
      push_demand(quad % 2, third, 2'(quad));
    end
    drain("DR1");
  endtask

  task automatic hazard_dr2();
    tile_t tile;
    bit seen;

    tile = place_tile(25'h02468, 6'd30, 3'd5, 2'd0);
    l2_hold(tile);
    for (int quad = 0; quad < 4; quad++)
      push_demand(quad % 2, tile, 2'(quad), quad == 1, quad == 2);
    wait_request(tile, 0, "DR2", seen);
    idle(50);
    if (requests_for(tile) != 1)
      fail($sformatf("DR2: %0d L2 requests for tile %09h with four demands waiting, expected 1", requests_for(tile),
                     tile));
    l2_release(tile);
    wait_demands("DR2");
    if (requests_for(tile) != 1)
      fail($sformatf("DR2: %0d L2 requests for tile %09h in all, expected 1", requests_for(tile), tile));
    drain("DR2");
  endtask

  task automatic hazard_dr3();
    tile_t first;
    tile_t second;
    tile_t missing;

    for (int round = 0; round < dr3_rounds; round++) begin
      first = place_tile(25'(32'h20000 + round), 6'(40 + round), 3'(round), 2'd0);
      second = place_tile(25'(32'h21000 + round), 6'(40 + round), 3'(round), 2'd0);
      push_demand(0, first, 2'd0);
      push_demand(1, second, 2'd0);
      wait_demands("DR3 priming");
      idle(10);
      missing = place_tile(25'(32'h22000 + round), 6'(40 + round), 3'(round), 2'd0);
      push_demand(round % 2, first, 2'd1);
      push_demand(round % 2, missing, 2'd2);
      push_demand(round % 2, second, 2'd3);
      if (round >= 2) begin
        push_demand(1 - round % 2, second, 2'd1);
        push_demand(1 - round % 2, other_tile(first, 2'd0), 2'd2);
        push_demand(1 - round % 2, first, 2'd3);
      end
      wait_demands("DR3", 2000);
    end
    drain("DR3");
  endtask

  task automatic hazard_dr4();
    tile_t tiles [$];
    int earlier;

    for (int round = 0; round < dr4_rounds; round++) begin
      tiles.delete();
      l2_hold_all = 1'b1;
      earlier = int'(l2_requests_total);
      for (int i = 0; i < 8; i++) begin
        tiles.push_back(place_tile(25'(32'h30000 + 16 * round + i), 6'(8 * round + i), 3'd6, 2'd0));
        push_demand(i % 2, tiles[i], 2'(i));
      end
      for (int waited = 0; waited < 1000 && l2_requests_total < earlier + 8; waited++)
        @(posedge core_clk);
      if (l2_requests_total < earlier + 8)
        fail($sformatf("DR4: only %0d of 8 misses of bank 6 reached L2", l2_requests_total - earlier));
      l2_in_order = 1'b1;
      l2_latency_min = 0;
      l2_latency_max = 0;
      l2_hold_all = 1'b0;
      wait_demands("DR4");
      l2_in_order = 1'b0;
      l2_latency_min = 10;
      l2_latency_max = 30;
      foreach (tiles[i])
        push_demand(1 - i % 2, tiles[i], 2'(i + 1));
      wait_demands("DR4 hits");
    end
    drain("DR4");
  endtask

  task automatic hazard_dr12();
    tile_t first;
    tile_t second;
    int first_before;
    int second_before;

    first = place_tile(25'h04000, 6'd40, 3'd1, 2'd0);
    second = place_tile(25'h04100, 6'd40, 3'd1, 2'd0);
    push_demand(0, first, 2'd0);
    push_demand(1, second, 2'd0);
    wait_demands("DR12 priming");
    idle(10);
    first_before = requests_for(first);
    second_before = requests_for(second);
    for (int i = 0; i < 16; i++) begin
      push_demand(0, i % 2 == 0 ? first : second, 2'(i));
      push_demand(1, i % 2 == 0 ? second : first, 2'(i + 1));
    end
    predictor_queue.push_back(tile_record(place_tile(25'h04200, 6'd40, 3'd1, 2'd0), 10'd1));
    predictor_queue.push_back(tile_record(place_tile(25'h04300, 6'd40, 3'd1, 2'd0), 10'd1));
    wait_demands("DR12");
    if (requests_for(first) != first_before || requests_for(second) != second_before)
      fail($sformatf("DR12: a tile with demands waiting was evicted and fetched again (%09h: %0d, %09h: %0d)", first,
                     requests_for(first) - first_before, second, requests_for(second) - second_before));
    drain("DR12");
  endtask

  task automatic hazard_full_entries();
    tile_t prefetches [$];
    tile_t demanded;
    int earlier;
    int waited;

    earlier = int'(l2_requests_total);
    for (int set = 0; set < 8; set++) begin
      prefetches.push_back(place_tile(25'(32'h50000 + set), 6'(set), 3'd4, 2'd0));
      l2_hold(prefetches[set]);
      predictor_queue.push_back(tile_record(prefetches[set], 10'd900));
    end
    for (waited = 0; waited < 1000 && l2_requests_total < earlier + 8; waited++)
      @(posedge core_clk);
    if (l2_requests_total < earlier + 8)
      fail($sformatf("eight prefetches: only %0d of them reached L2, so the case was not exercised",
                     l2_requests_total - earlier));
    demanded = place_tile(25'h50100, 6'd20, 3'd4, 2'd0);
    push_demand(0, demanded, 2'd3);
    idle(150);
    foreach (prefetches[i])
      l2_release(prefetches[i]);
    wait_demands("demand miss behind eight prefetches", 1000);
    drain("eight prefetches");
  endtask

  task automatic hazard_hits_and_miss();
    tile_t first;
    tile_t second;
    tile_t missing;
    int waited;
    longint returned_before;

    first = place_tile(25'h06000, 6'd9, 3'd2, 2'd0);
    second = place_tile(25'h06100, 6'd9, 3'd2, 2'd0);
    missing = place_tile(25'h06200, 6'd9, 3'd2, 2'd0);
    push_demand(0, first, 2'd0);
    push_demand(0, second, 2'd0);
    wait_demands("hits and a miss, priming");
    idle(10);
    returned_before = port_returned[1];
    push_demand(1, missing, 2'd1);
    for (waited = 0; waited < 2000 && port_returned[1] == returned_before; waited++) begin
      while (demand_queue[0].size() < 4)
        push_demand(0, demand_queue[0].size() % 2 == 0 ? first : second, 2'(random32()));
      @(posedge core_clk);
    end
    if (port_returned[1] == returned_before)
      fail("a demand miss in a set kept busy by hits on both ways did not return within 2000 cycles");
    else
      $display("hits and a miss: the miss returned after %0d cycles", waited);
    demand_queue[0].delete();
    drain("hits and a miss");
  endtask

  // P3: two ports miss on one tile in one cycle, then on the set's other tile
  task automatic hazard_p3();
    tile_t first;
    tile_t second;
    bit seen;

    first = place_tile(25'h0A100, 6'd33, 3'd0, 2'd0);
    second = place_tile(25'h0A200, 6'd33, 3'd0, 2'd0);
    l2_hold(first);
    push_demand(0, first, 2'd0);
    push_demand(1, first, 2'd1);
    push_demand(0, second, 2'd2);
    push_demand(1, second, 2'd3);
    wait_request(first, 0, "P3", seen);
    idle(60);
    l2_release(first);
    wait_demands("P3");
    if (requests_for(first) != 1 || requests_for(second) != 1)
      fail($sformatf("P3: %0d and %0d L2 requests for tiles %09h and %09h, expected one each", requests_for(first),
                     requests_for(second), first, second));
    drain("P3");
  endtask

  // P1: a miss refused only by the demand queue's pins, with the queue full
  // of hits to the two tiles it could replace
  int p1_offsets = 8;

  task automatic hazard_p1();
    tile_t first;
    tile_t second;
    tile_t missing;
    tile_t filled;
    bit seen;
    int waited;
    bit [7:0] tag;

    for (int offset = 0; offset < p1_offsets; offset++) begin
      first = place_tile(25'(32'h0B000 + offset), 6'(16 + offset), 3'd0, 2'd0);
      second = place_tile(25'(32'h0B100 + offset), 6'(16 + offset), 3'd0, 2'd0);
      missing = place_tile(25'(32'h0B200 + offset), 6'(16 + offset), 3'd0, 2'd0);
      filled = place_tile(25'(32'h0B300 + offset), 6'(24 + offset), 3'd0, 2'd0);
      push_demand(0, first, 2'd0);
      push_demand(1, second, 2'd0);
      wait_demands("P1 priming");

      l2_hold(filled);
      for (int quad = 0; quad < 4; quad++)
        push_demand(quad % 2, filled, 2'(quad));
      wait_request(filled, 0, "P1", seen);
      idle(30);
      l2_watch_tile = filled;
      l2_watch_cycle = 0;
      l2_release(filled);
      for (waited = 0; waited < 200 && l2_watch_cycle == 0; waited++)
        @(posedge core_clk);
      if (l2_watch_cycle == 0)
        fail("P1: L2 did not present the held tile's last beat, so the case was not exercised");
      idle(offset);

      tag = 8'(8'hE0 + offset);
      push_demand(0, missing, 2'd1, 1'b0, 1'b0, 10'd0, int'(tag));
      for (int i = 0; i < 8; i++) begin
        push_demand(0, i % 2 == 0 ? first : second, 2'(i));
        push_demand(1, i % 2 == 0 ? second : first, 2'(i + 1));
      end
      for (waited = 0; waited < 100 && !scoreboard.outstanding(0, tag); waited++)
        @(posedge core_clk);
      for (waited = 0; waited < 500 && scoreboard.outstanding(0, tag); waited++)
        @(posedge core_clk);
      if (scoreboard.outstanding(0, tag))
        fail($sformatf("P1: the miss to tile %09h, sent %0d cycles after the last beat, did not return within 500 cycles",
                       missing, offset));
      wait_demands($sformatf("P1, offset %0d", offset));
    end
    l2_watch_tile = '1;
    drain("P1");
  endtask

  // Misses in one bank that allocate while its miss entries free up and mark
  // their ways, so that an allocation meets another entry's filling mark
  int allocation_offsets = 48;

  task automatic hazard_allocations();
    tile_t held;
    tile_t tile;
    bit seen;

    for (int offset = 0; offset < allocation_offsets; offset++) begin
      held = place_tile(25'(32'h0C000 + offset), 6'(offset % 24), 3'd0, 2'd0);
      l2_hold(held);
      push_demand(0, held, 2'd0);
      wait_request(held, requests_for(held), "allocation race", seen);
      l2_latency_min = 0;
      l2_latency_max = 0;
      l2_release(held);
      idle(offset);
      for (int i = 0; i < 6; i++) begin
        tile = place_tile(25'(32'h0C100 + 8 * offset + i), 6'(offset % 24 + 32 + i % 3), 3'd0, 2'd0);
        push_demand(offset < allocation_offsets / 2 ? i % 2 : 0, tile, 2'(i));
      end
      wait_demands($sformatf("allocation race, offset %0d", offset));
      l2_latency_min = 10;
      l2_latency_max = 30;
    end
    drain("allocation race");
  endtask

  // replacement by reuse distance
  task automatic invalidate_all(input string when);
    scoreboard.generation++;
    ahb_write(REG_COMMAND, 32'h1);
    wait_config(when);
  endtask

  // The tile that the set's next miss evicts is fetched again when it is
  // next asked for, and the other one hits.
  task automatic expect_victim(input string when, input tile_t kept, input tile_t evicted);
    int kept_before;
    int evicted_before;

    kept_before = requests_for(kept);
    push_demand(0, kept, 2'd3);
    wait_demands(when);
    evicted_before = requests_for(evicted);
    push_demand(1, evicted, 2'd3);
    wait_demands(when);
    if (requests_for(kept) != kept_before)
      fail($sformatf("%s: tile %09h was evicted, but tile %09h should have been the victim", when, kept, evicted));
    else if (requests_for(evicted) == evicted_before)
      fail($sformatf("%s: tile %09h hit, but it should have been the victim", when, evicted));
  endtask

  // Fills both ways of a set, way 0 first, with their reuse fields
  task automatic fill_set(input string when, input tile_t way0, input bit [9:0] reuse0, input tile_t way1,
                          input bit [9:0] reuse1);
    push_demand(0, way0, 2'd0, 1'b0, 1'b0, reuse0);
    wait_demands(when);
    push_demand(1, way1, 2'd0, 1'b0, 1'b0, reuse1);
    wait_demands(when);
    idle(8);
  endtask

  function automatic bit [9:0] record_count();
    return 10'(records_since_reset);
  endfunction

  // A hit sets its way's distance to its own reuse field. For every bit of
  // the stored time the distances are chosen so that the victim changes if
  // that bit of the hit's update is lost or set.
  task automatic replace_after_hit(input int index, input int position, input bit bit_set, input int hit_way);
    tile_t tiles [3];
    int step;
    int hit_distance;
    int other_distance;
    bit [9:0] now;
    string when;

    step = 1 << position;
    now = record_count();
    hit_distance = 0;
    for (int distance = bit_set ? step + 1 : 1; distance < (bit_set ? 1024 : 1024 - step); distance++)
      if (hit_distance == 0 && ((int'(now) + distance) >> position) % 2 == int'(bit_set))
        hit_distance = distance;
    other_distance = bit_set ? hit_distance - (step + 1) / 2 : hit_distance + (step + 1) / 2;
    when = $sformatf("victim after a hit, time bit %0d %0s, way %0d hit at distance %0d, other at %0d", position,
                     bit_set ? "set" : "clear", hit_way, hit_distance, other_distance);

    for (int i = 0; i < 3; i++)
      tiles[i] = place_tile(25'(32'h0D000 + 4 * index + i), 6'(48 + index / 8), 3'(index), 2'd0);
    if (hit_way == 0)
      fill_set(when, tiles[0], 10'd600, tiles[1], 10'(other_distance));
    else
      fill_set(when, tiles[0], 10'(other_distance), tiles[1], 10'd600);
    push_demand(0, tiles[hit_way], 2'd1, 1'b0, 1'b0, 10'(hit_distance));
    wait_demands(when);
    idle(8);
    push_demand(1, tiles[2], 2'd2, 1'b0, 1'b0, 10'd1000);
    wait_demands(when);
    if (bit_set)
      expect_victim(when, tiles[1 - hit_way], tiles[hit_way]);
    else
      expect_victim(when, tiles[hit_way], tiles[1 - hit_way]);
  endtask

  // Stored times are (count + distance) mod 1024 and compared after the
  // count has moved on. Records advance the count with CTRL.prefetch clear.
  task automatic advance_records(input int count);
    for (int i = 0; i < count; i++)
      predictor_queue.push_back(tile_record(fresh_tile(), 10'd1));
    while (predictor_queue.size() > 0 || predictor_valid)
      @(posedge core_clk);
    idle(16);
  endtask

  task automatic replace_across_count(input int index, input int start, input int first_distance, input int gap,
                                      input int second_distance);
    tile_t tiles [3];
    bit [9:0] now;
    int first_left;
    string when;

    now = record_count();
    advance_records(int'(10'(start - int'(now))));
    first_left = first_distance - gap;
    when = $sformatf("victim across record %0d, distances %0d and %0d", start + gap, first_left, second_distance);
    for (int i = 0; i < 3; i++)
      tiles[i] = place_tile(25'(32'h0E000 + 4 * index + i), 6'(56 + index), 3'd0, 2'd0);
    push_demand(0, tiles[0], 2'd0, 1'b0, 1'b0, 10'(first_distance));
    wait_demands(when);
    advance_records(gap);
    push_demand(1, tiles[1], 2'd0, 1'b0, 1'b0, 10'(second_distance));
    wait_demands(when);
    idle(8);
    push_demand(0, tiles[2], 2'd2, 1'b0, 1'b0, 10'd1);
    wait_demands(when);
    if (first_left > second_distance)
      expect_victim(when, tiles[1], tiles[0]);
    else
      expect_victim(when, tiles[0], tiles[1]);
  endtask

  // P2: a hit's update, still pending when a prefetch allocates the other
  // way of its set, must not overwrite the allocation's distance. The hit
  // gives its way the distance it already had, so the victim of the next miss
  // is the same whether the update was written before the allocation or
  // dropped, and differs only if it was written after.
  task automatic replace_after_allocation(input int bank, input int lead);
    tile_t near;
    tile_t far;
    tile_t prefetched;
    tile_t next;
    tile_t others [$];
    tile_t fillers [$];
    string when;

    when = $sformatf("P2, hit update pending at a prefetch allocation in bank %0d", bank);
    near = place_tile(25'(32'h0F000 + 16 * bank), 6'd60, 3'(bank), 2'd0);
    far = place_tile(25'(32'h0F001 + 16 * bank), 6'd60, 3'(bank), 2'd0);
    prefetched = place_tile(25'(32'h0F002 + 16 * bank), 6'd60, 3'(bank), 2'd0);
    next = place_tile(25'(32'h0F003 + 16 * bank), 6'd60, 3'(bank), 2'd0);
    for (int i = 0; i < lead; i++) begin
      others.push_back(place_tile(25'(32'h0F100 + 16 * bank + i), 6'(32 + i), 3'(bank), 2'd0));
      push_demand(i % 2, others[i], 2'd0);
    end
    fill_set(when, near, 10'd600, far, 10'd900);

    // Hits in other sets lead up to the hit, and prefetch misses follow the
    // prefetch, so that B1 has no idle slot in which the update could go.
    foreach (others[i])
      push_demand(0, others[i], 2'd1);
    push_demand(0, near, 2'd1, 1'b0, 1'b0, 10'd600);
    predictor_queue.push_back(tile_record(prefetched, 10'd20));
    for (int i = 0; i < 4; i++) begin
      fillers.push_back(place_tile(25'(32'h0F200 + 16 * bank + i), 6'(40 + i), 3'(bank), 2'd0));
      predictor_queue.push_back(tile_record(fillers[i], 10'd20));
    end
    drain(when);
    push_demand(1, next, 2'd2, 1'b0, 1'b0, 10'd1000);
    wait_demands(when);
    expect_victim(when, prefetched, near);
  endtask

  // Every bank holds 128 tiles: after filling both ways of every set, each
  // tile hits.
  task automatic replace_capacity();
    tile_t tiles [$];
    int requests_before;
    int refetched;

    for (int way = 0; way < 2; way++)
      for (int set = 0; set < 64; set++)
        for (int bank = 0; bank < 8; bank++) begin
          tiles.push_back(place_tile(25'(32'h100000 + 32'(way) * 32'h8000 + 32'(set) * 8 + 32'(bank)), 6'(set),
                                     3'(bank), 2'd0));
          push_demand(tiles.size() % 2, tiles[tiles.size() - 1], 2'(set), 1'b0, 1'b0, 10'd500);
        end
    wait_demands("capacity, fill", 20000);
    requests_before = int'(l2_requests_total);
    foreach (tiles[i])
      push_demand(i % 2, tiles[i], 2'(i + 1), 1'b0, 1'b0, 10'd500);
    wait_demands("capacity, hits", 20000);
    refetched = int'(l2_requests_total) - requests_before;
    if (refetched != 0)
      fail($sformatf("capacity: %0d of 1024 cached tiles were fetched again", refetched));
    drain("capacity");
  endtask

  task automatic test_replacement();
    tile_t tile;
    int earlier;

    ahb_write(REG_CTRL, 32'h1);
    wait_config("prefetch off for replacement");

    // an invalidate drops a cached tile
    tile = place_tile(25'h0D900, 6'd47, 3'd0, 2'd0);
    push_demand(0, tile, 2'd0);
    wait_demands("before invalidate");
    invalidate_all("invalidate before replacement");
    earlier = requests_for(tile);
    push_demand(1, tile, 2'd1);
    wait_demands("after invalidate");
    if (requests_for(tile) != earlier + 1)
      fail($sformatf("tile %09h hit after COMMAND.invalidate", tile));

    for (int position = 0; position < 10; position++)
      for (int i = 0; i < 4; i++)
        replace_after_hit(4 * position + i, position, i[0], i / 2);
    ahb_write(REG_CTRL, 32'h3);
    wait_config("prefetch on for P2");
    for (int bank = 0; bank < 8; bank++)
      replace_after_allocation(bank, bank < 2 ? bank + 2 : bank);
    ahb_write(REG_CTRL, 32'h1);
    wait_config("prefetch off after P2");
    replace_across_count(0, 500, 30, 20, 20);
    replace_across_count(1, 990, 20, 10, 44);
    drain("replacement");

    invalidate_all("invalidate before capacity");
    replace_capacity();
    ahb_write(REG_CTRL, 32'h3);
    wait_config("prefetch on after replacement");
  endtask

  // Misses to one bank from both ports with short fills, so that
  // allocations, filling marks and valid marks meet in every order
  int storm_cycles = 3000;

  task automatic hazard_miss_storm();
    l2_latency_min = 0;
    l2_latency_max = 6;
    for (int cycle = 0; cycle < storm_cycles; cycle++) begin
      for (int port = 0; port < 2; port++)
        while (demand_queue[port].size() < 4)
          push_demand(port, place_tile(25'(random32()), 6'(random32()), 3'd0, 2'd0), 2'(random32()));
      @(posedge core_clk);
    end
    wait_demands("miss storm");
    default_knobs();
    drain("miss storm");
  endtask

  // DR22 with the hits from both ports, so that the demand queue alone pins
  // both ways whenever the miss comes back. Demands already waiting for a
  // held fill in the same bank make the refused miss wait behind them.
  task automatic hits_both_ports(input int index, input int waiting);
    tile_t first;
    tile_t second;
    tile_t missing;
    tile_t held;
    int waited;
    bit [7:0] tag;
    bit seen;
    string when;

    when = $sformatf("hits from both ports and a miss, %0d demands waiting", waiting);
    first = place_tile(25'(32'h06300 + index), 6'(10 + index), 3'd0, 2'd0);
    second = place_tile(25'(32'h06400 + index), 6'(10 + index), 3'd0, 2'd0);
    missing = place_tile(25'(32'h06500 + index), 6'(10 + index), 3'd0, 2'd0);
    held = place_tile(25'(32'h06600 + index), 6'(30 + index), 3'd0, 2'd0);
    push_demand(0, first, 2'd0);
    push_demand(1, second, 2'd0);
    wait_demands({when, ", priming"});
    if (waiting > 0) begin
      l2_hold(held);
      for (int i = 0; i < waiting; i++)
        push_demand(i % 2, held, 2'(i));
      wait_request(held, requests_for(held), when, seen);
      idle(20);
    end
    idle(10);
    tag = 8'hD5;
    push_demand(1, missing, 2'd1, 1'b0, 1'b0, 10'd0, int'(tag));
    for (waited = 0; waited < 100 && !scoreboard.outstanding(1, tag); waited++) begin
      while (demand_queue[0].size() < 4)
        push_demand(0, demand_queue[0].size() % 2 == 0 ? first : second, 2'(random32()));
      @(posedge core_clk);
    end
    for (waited = 0; waited < 2000 && scoreboard.outstanding(1, tag); waited++) begin
      for (int port = 0; port < 2; port++)
        while (demand_queue[port].size() < 4)
          push_demand(port, (demand_queue[port].size() + port) % 2 == 0 ? first : second, 2'(random32()));
      @(posedge core_clk);
    end
    if (scoreboard.outstanding(1, tag))
      fail($sformatf("%s: the miss did not return within 2000 cycles of hits to its set", when));
    else
      $display("%s: the miss returned after %0d cycles", when, waited);
    demand_queue[0].delete();
    demand_queue[1].delete();
    l2_release(held);
    drain(when);
  endtask

  // A second demand to a tile that is being filled makes no request, also
  // with every other miss entry busy and one just freed
  task automatic hazard_entry_match();
    tile_t tiles [$];
    tile_t freed;
    tile_t last;
    int earlier;

    earlier = int'(l2_requests_total);
    l2_hold_all = 1'b1;
    for (int i = 0; i < 8; i++) begin
      tiles.push_back(place_tile(25'(32'h0A600 + i), 6'(i), 3'd3, 2'd0));
      push_demand(i % 2, tiles[i], 2'd0);
    end
    for (int waited = 0; waited < 1000 && l2_requests_total < earlier + 8; waited++)
      @(posedge core_clk);
    if (l2_requests_total < earlier + 8)
      fail($sformatf("entry match: only %0d of 8 misses of bank 3 reached L2, so the case was not exercised",
                     l2_requests_total - earlier));
    freed = tiles[0];
    foreach (l2_misses[id])
      if (id == 6'o30)
        freed = l2_misses[id].tile;
    foreach (tiles[i])
      if (tiles[i] != freed)
        l2_hold(tiles[i]);
    l2_hold_all = 1'b0;
    idle(150);

    // The waiting demands leave the bank one credit, so the tile whose miss
    // took the highest ID is asked for first.
    last = tiles[7];
    foreach (l2_misses[id])
      if (id[5:3] == 3'd3 && l2_misses[id].tile != freed)
        last = l2_misses[id].tile;
    push_demand(1, last, 2'd1);
    foreach (tiles[i])
      if (tiles[i] != freed && tiles[i] != last)
        push_demand(i % 2, tiles[i], 2'd1);
    idle(150);
    foreach (tiles[i])
      if (requests_for(tiles[i]) != 1)
        fail($sformatf("entry match: %0d L2 requests for tile %09h while its fill was held", requests_for(tiles[i]),
                       tiles[i]));
    foreach (tiles[i])
      l2_release(tiles[i]);
    wait_demands("entry match");
    drain("entry match");
  endtask

  task automatic test_hazards();
    hazard_dr1();
    hazard_dr2();
    hazard_dr3();
    hazard_dr4();
    hazard_dr12();
    hazard_entry_match();
    hazard_full_entries();
    hazard_hits_and_miss();
    hazard_p3();
    hazard_p1();
    hazard_allocations();
    hazard_miss_storm();
    hits_both_ports(0, 0);
    test_replacement();
    check_counters("after the hazard cases");
  endtask

  // races of pins, replay slots, filling marks and returns
  // A miss whose set has a way that no demand asks for takes that way at
  // once, so every demand miss here counts exactly one replay, for its own
  // fill. The miss reaches the bank right behind a miss in another set,
  // whose filling mark and reuse write then hold the arbiter while demands
  // for the set's other tile queue up behind it from both ports. The second
  // port's delay is swept.
  int queue_pin_delays = 8;

  task automatic race_queue_pins();
    tile_t unused;
    tile_t busy;
    tile_t missing;
    tile_t ahead;
    bit [31:0] replays_before;
    bit [31:0] misses_before;
    bit [31:0] replays;
    bit [31:0] misses;
    string when;

    ahb_read(REG_REPLAYS, replays_before);
    ahb_read(REG_MISSES, misses_before);
    for (int delay = 0; delay < queue_pin_delays; delay++) begin
      when = $sformatf("queue pins, port 1 delayed by %0d cycles", delay);
      unused = place_tile(25'(32'h0E100 + delay), 6'(delay), 3'd5, 2'd0);
      busy = place_tile(25'(32'h0E200 + delay), 6'(delay), 3'd5, 2'd0);
      missing = place_tile(25'(32'h0E300 + delay), 6'(delay), 3'd5, 2'd0);
      ahead = place_tile(25'(32'h0E400 + delay), 6'(16 + delay), 3'd5, 2'd0);
      fill_set(when, unused, 10'd900, busy, 10'd20);
      push_demand(0, ahead, 2'd0);
      push_demand(0, busy, 2'd1, 1'b0, 1'b0, 10'd20);
      push_demand(0, busy, 2'd2, 1'b0, 1'b0, 10'd20);
      push_demand(0, missing, 2'd3);
      for (int i = 0; i < 3; i++)
        push_demand(0, busy, 2'(i), 1'b0, 1'b0, 10'd20);
      idle(delay);
      for (int i = 0; i < 6; i++)
        push_demand(1, busy, 2'(i), 1'b0, 1'b0, 10'd20);
      wait_demands(when);
    end
    drain("queue pins");
    ahb_read(REG_REPLAYS, replays);
    ahb_read(REG_MISSES, misses);
    $display("queue pins: %0d replays for %0d demand misses", replays - replays_before, misses - misses_before);
    if (replays - replays_before != misses - misses_before)
      fail($sformatf("queue pins: REPLAYS rose by %0d, but only the %0d demand misses had to wait",
                     replays - replays_before, misses - misses_before));
  endtask

  // Five prefetches hold their fills for the whole sweep. In each step two
  // more prefetches take the next IDs of the bank, the first is completed,
  // and three demand misses follow while the second fill is released at a
  // swept offset, so that an ID frees between two allocations and its
  // reuse meets another miss's filling mark.
  int mark_race_offsets = 20;

  task automatic race_filling_marks();
    tile_t held [$];
    tile_t spare;
    tile_t late;
    tile_t misses [3];
    int earlier;
    int offset;
    string when;

    earlier = int'(l2_requests_total);
    for (int i = 0; i < 5; i++) begin
      held.push_back(place_tile(25'(32'h0E800 + i), 6'(i), 3'd6, 2'd0));
      l2_hold(held[i]);
      predictor_queue.push_back(tile_record(held[i], 10'd900));
    end
    for (int waited = 0; waited < 1000 && l2_requests_total < earlier + 5; waited++)
      @(posedge core_clk);
    if (l2_requests_total < earlier + 5)
      fail("filling marks: the five held prefetches did not all reach L2, so the case was not exercised");

    for (int step = 0; step < mark_race_offsets; step++) begin
      offset = step - 6;
      when = $sformatf("filling marks, fill released at offset %0d", offset);
      spare = place_tile(25'(32'h0E900 + step), 6'(8 + step), 3'd6, 2'd0);
      late = place_tile(25'(32'h0EA00 + step), 6'(40 + step % 16), 3'd6, 2'd0);
      for (int i = 0; i < 3; i++)
        misses[i] = place_tile(25'(32'h0EB00 + 4 * step + i), 6'(28 + 4 * (step % 3) + i), 3'd6, 2'd0);
      l2_hold(spare);
      l2_hold(late);
      earlier = int'(l2_requests_total);
      predictor_queue.push_back(tile_record(spare, 10'd900));
      predictor_queue.push_back(tile_record(late, 10'd900));
      for (int waited = 0; waited < 1000 && l2_requests_total < earlier + 2; waited++)
        @(posedge core_clk);
      if (l2_requests_total < earlier + 2)
        fail({when, ": the two prefetches did not reach L2, so the case was not exercised"});

      l2_latency_min = 0;
      l2_latency_max = 0;
      l2_release(spare);
      idle(40);
      if (offset < 0) begin
        l2_release(late);
        idle(-offset);
      end
      foreach (misses[i])
        push_demand(0, misses[i], 2'(i));
      if (offset >= 0) begin
        idle(offset);
        l2_release(late);
      end
      wait_demands(when, 1000);
      l2_latency_min = 10;
      l2_latency_max = 30;
    end
    foreach (held[i])
      l2_release(held[i]);
    drain("filling marks");
  endtask

  // A short burst of hits from one port to one bank stays below the port's
  // peak rate, so every quad must meet the 11-cycle hit bound. Each bank is
  // tried after it and its column partner have handed over quads together
  // once and twice.
  int burst_lengths = 3;
  int burst_steps = 16;

  task automatic race_column_bursts();
    tile_t tiles [8];
    int bank;
    int partner;
    int port;
    string when;

    for (int b = 0; b < 8; b++) begin
      tiles[b] = place_tile(25'(32'h0ED00 + b), 6'd6, 3'(b), 2'd0);
      push_demand(b % 2, tiles[b], 2'd0);
    end
    wait_demands("column bursts, priming");
    idle(10);
    for (int step = 0; step < burst_steps; step++) begin
      bank = step % 8;
      partner = (bank + 4) % 8;
      port = step / 8;
      for (int pairs = 1; pairs < 3; pairs++) begin
        for (int i = 0; i < pairs; i++) begin
          push_demand(port, tiles[bank], 2'(i));
          push_demand(1 - port, tiles[partner], 2'(i));
        end
        wait_demands("column bursts, paired quads");
        idle(10);
        for (int burst = 2; burst < 2 + burst_lengths; burst++) begin
          when = $sformatf("burst of %0d hits from bank %0d on port %0d after %0d paired quads", burst, bank, port,
                           pairs);
          worst_latency[port] = 0;
          for (int i = 0; i < burst; i++)
            push_demand(port, tiles[bank], 2'(i));
          wait_demands(when);
          if (worst_latency[port] > 11)
            fail($sformatf("%s: a quad took %0d cycles, above the bound of 11", when, worst_latency[port]));
          idle(10);
        end
      end
    end
    drain("column bursts");
  endtask

  // Three demands wait for a held fill in one way of the set, so the refused
  // miss takes the fourth replay slot and only the other way can be its
  // victim. Hits to that way's tile then come from both ports without a gap.
  task automatic starve_fourth_slot();
    tile_t kept;
    tile_t held;
    tile_t missing;
    int waited;
    bit [7:0] tag;
    bit seen;
    string when;

    when = "miss refused from the fourth replay slot";
    kept = place_tile(25'h0F710, 6'd52, 3'd0, 2'd0);
    held = place_tile(25'h0F720, 6'd52, 3'd0, 2'd0);
    missing = place_tile(25'h0F730, 6'd52, 3'd0, 2'd0);
    push_demand(0, kept, 2'd0);
    wait_demands({when, ", priming"});
    l2_hold(held);
    for (int i = 0; i < 3; i++)
      push_demand(i % 2, held, 2'(i));
    wait_request(held, requests_for(held), when, seen);
    idle(20);

    tag = 8'hD7;
    push_demand(1, missing, 2'd2, 1'b0, 1'b0, 10'd0, int'(tag));
    for (waited = 0; waited < 100 && !scoreboard.outstanding(1, tag); waited++)
      @(posedge core_clk);
    for (waited = 0; waited < 2000 && scoreboard.outstanding(1, tag); waited++) begin
      for (int port = 0; port < 2; port++)
        while (demand_queue[port].size() < 4)
          push_demand(port, kept, 2'(random32()));
      @(posedge core_clk);
    end
    if (scoreboard.outstanding(1, tag))
      fail($sformatf("%s: the miss did not return within 2000 cycles of hits to its victim", when));
    else
      $display("%s: the miss returned after %0d cycles", when, waited);
    demand_queue[0].delete();
    demand_queue[1].delete();
    l2_release(held);
    drain(when);
  endtask

  task automatic test_races();
    race_queue_pins();
    for (int waiting = 1; waiting < 5; waiting++)
      hits_both_ports(waiting, waiting);
    starve_fourth_slot();
    race_filling_marks();
    race_column_bursts();
    check_counters("after the races");
  endtask

  // drain edges
  int drain_rounds = 4;

  task automatic wait_ports_closed(input string when);
    int waited;

    for (waited = 0; waited < 400 && demand_ready[0] === 1'b1; waited++)
      @(posedge core_clk);
    if (demand_ready[0] === 1'b1)
      fail($sformatf("%s: the demand ports did not close within 400 cycles of the write", when));
  endtask

  // Records for cached tiles of bank 0 keep coming until the ports close, so
  // the drain ends with prefetch hits passing B3 while the rest is quiet.
  task automatic drain_behind_prefetches();
    tile_t tiles [$];
    bit [1:0] hash;
    int waited;
    string when;

    for (int round = 0; round < drain_rounds; round++) begin
      when = $sformatf("drain behind prefetch hits, round %0d", round);
      hash = reg_ctrl[3:2];
      tiles.delete();
      for (int i = 0; i < 4; i++)
        tiles.push_back(place_tile(25'(32'h0C500 + 4 * round + i), 6'(9 * i + round), 3'd0, hash));
      foreach (tiles[i])
        push_demand(i % 2, tiles[i], 2'(i));
      wait_demands({when, ", priming"});
      idle(20);

      fork
        if (round % 2 == 0) begin
          ahb_write(REG_CTRL, 32'h3 | ((hash ^ 2'd1) << 2));
        end else begin
          scoreboard.generation++;
          ahb_write(REG_COMMAND, 32'h1);
        end
        for (waited = 0; waited < 2000 && demand_ready[0] === 1'b1; waited++) begin
          while (predictor_queue.size() < 2)
            predictor_queue.push_back(tile_record(tiles[random_below(4)], 10'(random_range(40, 900))));
          @(posedge core_clk);
        end
      join
      predictor_queue.delete();
      if (demand_ready[0] === 1'b1)
        fail($sformatf("%s: the ports did not close within 2000 cycles", when));
      wait_config(when);

      foreach (tiles[i])
        push_demand(1 - i % 2, tiles[i], 2'(i + 1), i == 2, i == 3);
      wait_demands(when);
      drain(when);
    end
  endtask

  // Stray beats make the unit busy again part-way through the quiet stretch
  // that ends a drain, and keep it busy for longer than that stretch. Beats
  // that start more than about 5 cycles after the ports close reach the banks
  // after the drain has ended, so the offset is swept below that.
  task automatic drain_with_strays();
    tile_t tiles [$];
    bit [1:0] hash;
    int waited;
    string when;

    for (int round = 0; round < drain_rounds; round++) begin
      when = $sformatf("stray beats in a drain, %0d cycles after the ports closed", 1 + round);
      hash = reg_ctrl[3:2];
      tiles.delete();
      for (int i = 0; i < 8; i++)
        tiles.push_back(place_tile(25'(32'h0C600 + 8 * round + i), 6'(7 * i + round), 3'(i), hash));
      foreach (tiles[i])
        push_demand(i % 2, tiles[i], 2'(i));
      wait_demands({when, ", priming"});
      idle(20);

      if (round % 2 == 0) begin
        scoreboard.generation++;
        ahb_write(REG_COMMAND, 32'h1);
      end else begin
        ahb_write(REG_CTRL, 32'h3 | ((hash ^ 2'd2) << 2));
      end
      wait_ports_closed(when);
      idle(1 + round);
      for (int i = 0; i < 48; i++)
        stray_ids.push_back({3'(i), 3'(i / 8)});
      for (waited = 0; waited < 1000 && (stray_ids.size() > 0 || l2_fill_valid); waited++)
        @(posedge core_clk);
      if (stray_ids.size() > 0 || l2_fill_valid)
        fail($sformatf("%s: %0d stray beats not taken within 1000 cycles", when, stray_ids.size()));
      wait_config(when);

      foreach (tiles[i])
        push_demand(1 - i % 2, tiles[i], 2'(i + 1));
      wait_demands(when);
      drain(when);
    end
  endtask

  // aliasing, hash changes and invalidation
  int hash_order [4] = '{2, 1, 3, 0};

  task automatic test_aliasing();
    tile_t first;
    tile_t second;
    tile_t pairs [$];
    tile_t held;
    bit seen;

    reopen_cases();
    for (int hash = 0; hash < hash_count; hash++) begin
      ahb_write(REG_CTRL, 32'h3 | (hash << 2));
      wait_config($sformatf("hash %0d", hash));
      pairs.delete();
      for (int position = 9; position < 9 + tag_bits; position++) begin
        first = place_tile(25'(random32()), 6'(position - 9 + 32 * (hash % 2)), 3'(random32()), 2'(hash));
        second = first ^ (34'd1 << position);
        second[2:0] = second[2:0] ^ hash_fold(first, 2'(hash)) ^ hash_fold(second, 2'(hash));
        if (bank_of(first, 2'(hash)) != bank_of(second, 2'(hash)) || set_of(first) != set_of(second))
          fail("aliasing: the bench built a pair that does not share bank and set");
        pairs.push_back(first);
        pairs.push_back(second);
      end
      pairs.push_back(34'h000000000);
      pairs.push_back(34'h000000040);
      pairs.push_back(34'h000000800);
      pairs.push_back(34'h000000801);
      foreach (pairs[i])
        push_demand(i % 2, pairs[i], 2'(i / 2));
      wait_demands($sformatf("aliasing pairs, hash %0d", hash));
      foreach (pairs[i])
        push_demand(1 - i % 2, pairs[i], 2'(random32()), random_below(2) == 0, random_below(2) == 0);
      wait_demands($sformatf("aliasing pairs again, hash %0d", hash));
      drain($sformatf("aliasing, hash %0d", hash));
    end

    // hash changes under traffic
    make_pool(48, 8);
    traffic_on = 1'b1;
    foreach (hash_order[i]) begin
      idle(300);
      ahb_write(REG_CTRL, 32'h3 | (hash_order[i] << 2));
      wait_config("hash change under traffic");
    end
    idle(200);
    traffic_on = 1'b0;
    drain("hash changes under traffic");

    // invalidate after the buffer is rewritten
    foreach (tile_pool[i])
      push_demand(i % 2, tile_pool[i], 2'(i));
    wait_demands("invalidate priming");
    scoreboard.generation++;
    ahb_write(REG_COMMAND, 32'h1);
    wait_config("invalidate");
    foreach (tile_pool[i])
      push_demand(1 - i % 2, tile_pool[i], 2'(i + 1));
    wait_demands("after invalidate");

    // invalidate while return0 is stalled: busy holds until the quads are out
    foreach (tile_pool[i])
      push_demand(i % 2, tile_pool[i], 2'(i + 2));
    idle(40);
    return_ready_percent[0] = 0;
    idle(40);
    scoreboard.generation++;
    fork
      ahb_write(REG_COMMAND, 32'h1);
      begin
        idle(300);
        return_ready_percent[0] = 100;
      end
    join
    wait_config("invalidate with return0 stalled");
    wait_demands("invalidate with return0 stalled");

    traffic_on = 1'b1;
    idle(200);
    scoreboard.generation++;
    ahb_write(REG_COMMAND, 32'h1);
    wait_config("invalidate under traffic");
    idle(300);
    traffic_on = 1'b0;
    drain("invalidate under traffic");

    // fabric reset alone with a fill in flight under hash 2
    ahb_write(REG_CTRL, 32'h3 | (2 << 2));
    wait_config("hash 2");
    held = fresh_tile();
    l2_hold(held);
    push_demand(0, held, 2'd2);
    traffic_on = 1'b1;
    wait_request(held, 0, "fabric reset with a fill held", seen);
    pulse_fabric_reset();
    idle(200);
    l2_release(held);
    wait_config("after the fabric reset");
    ahb_expect(REG_CTRL, CTRL_RESET, "CTRL after the fabric reset");
    idle(300);
    traffic_on = 1'b0;
    drain("fabric reset under hash 2");
    drain_behind_prefetches();
    drain_with_strays();
    check_counters("after aliasing");
  endtask

  // back-pressure everywhere
  task automatic test_backpressure();
    tile_t tile;
    tile_t first;
    tile_t second;
    longint returned_before;

    make_pool(64, 8);
    return_ready_percent = '{40, 75};
    l2_request_ready_percent = 50;
    l2_fill_gap_percent = 40;
    l2_latency_min = 5;
    l2_latency_max = 60;
    demand_gap_percent = 20;
    traffic_fresh_percent = 20;
    traffic_record_percent = 10;
    traffic_on = 1'b1;
    idle(2500);
    traffic_on = 1'b0;
    drain("random back-pressure");

    // equal tags on both ports at once
    for (int tag = 0; tag < 32; tag++) begin
      tile = tile_pool[random_below(tile_pool.size())];
      push_demand(0, tile, 2'(tag), 1'b0, 1'b0, 10'd0, tag);
      push_demand(1, other_tile(tile, 2'd0), 2'(tag + 1), 1'b1, 1'b0, 10'd0, tag);
    end
    wait_demands("equal tags");
    return_ready_percent = '{100, 100};
    for (int tag = 200; tag < 232; tag++) begin
      tile = tile_pool[random_below(tile_pool.size())];
      push_demand(0, tile, 2'(tag), 1'b0, 1'b1, 10'd0, tag);
      push_demand(1, tile, 2'(tag + 2), 1'b1, 1'b0, 10'd0, tag);
    end
    wait_demands("equal tags, same tiles");
    drain("equal tags");

    // both banks of a column hand over quads in the same cycle
    for (int column = 0; column < 4; column++) begin
      first = place_tile(25'(32'h0A400 + column), 6'(20 + column), 3'(column), 2'd0);
      second = place_tile(25'(32'h0A500 + column), 6'(20 + column), 3'(column + 4), 2'd0);
      push_demand(0, first, 2'd0);
      push_demand(1, second, 2'd0);
      wait_demands("column pairs, priming");
      for (int i = 0; i < 24; i++) begin
        push_demand(i / 12, i % 2 == 0 ? first : second, 2'(i));
        push_demand(1 - i / 12, i % 2 == 0 ? second : first, 2'(i + 1));
      end
      wait_demands("column pairs");
    end

    // A bank whose column partner streams quads still gets its own out.
    return_ready_percent = '{50, 50};
    for (int column = 0; column < 4; column++) begin
      first = place_tile(25'(32'h0A400 + column), 6'(20 + column), 3'(column), 2'd0);
      second = place_tile(25'(32'h0A500 + column), 6'(20 + column), 3'(column + 4), 2'd0);
      for (int waited = 0; waited < 600; waited++) begin
        while (demand_queue[column % 2].size() < 4)
          push_demand(column % 2, first, 2'(random32()));
        if (waited == 100)
          push_demand(1 - column % 2, second, 2'd3, 1'b0, 1'b0, 10'd0, 8'hC0 + column);
        if (waited == 500 && scoreboard.outstanding(1 - column % 2, 8'(8'hC0 + column)))
          fail($sformatf("a quad of bank %0d waited 400 cycles while bank %0d streamed quads", column + 4, column));
        @(posedge core_clk);
      end
      demand_queue[column % 2].delete();
      wait_demands("column partner streaming");
    end
    return_ready_percent = '{100, 100};
    drain("column pairs");

    // predictor saturated under full demand load
    default_knobs();
    demand_gap_percent = 0;
    predictor_saturate = 1'b1;
    traffic_depth = 8;
    traffic_on = 1'b1;
    returned_before = scoreboard.returned;
    idle(1500);
    traffic_on = 1'b0;
    predictor_saturate = 1'b0;
    $display("saturated predictor: %0d quads returned in 1500 cycles, %0d records accepted",
             scoreboard.returned - returned_before, records_accepted);
    drain("saturated predictor");
    check_counters("after back-pressure");
  endtask

  // COMMAND.invalidate against the tag sweep after a core reset, written once
  // while STATUS.core_reset reads 1 and once after it has fallen, with the
  // ports still closed. Demand port 0 is watched with no demand at the pins.
  task automatic invalidate_in_sweep();
    bit [31:0] status;
    bit [31:0] unused;
    int waits;
    int polls;
    bit sweeping;
    invalidate_outcome_t outcome;
    string when;

    for (int round = 0; round < 2; round++) begin
      when = round == 0 ? "invalidate during the core reset" : "invalidate during the sweep after a core reset";
      make_pool(16, 4);
      foreach (tile_pool[i])
        push_demand(i % 2, tile_pool[i], 2'(i));
      wait_demands({when, ", priming"});
      drain({when, ", priming"});

      watch_ports = 1'b0;
      port_was_open = 1'b0;
      port_openings = 0;
      longest_closed = 0;
      closed_now = 0;
      if (round == 0) begin
        fork
          pulse_core_reset(120);
          begin
            polls = 0;
            do begin
              ahb_read(REG_STATUS, status);
              polls++;
            end while (!status[0] && polls < 20);
            watch_ports = 1'b1;
            scoreboard.generation++;
            ahb_transfer(1'b1, REG_COMMAND, 32'h1, unused, waits);
            if (!status[0] || core_rst_n !== 1'b0)
              fail($sformatf("%s: the write was not taken while the core was in reset", when));
            outcome = invalidate_outcome(1'b1, 1'b0);
          end
        join
      end else begin
        pulse_core_reset();
        watch_ports = 1'b1;
        polls = 0;
        do begin
          ahb_read(REG_STATUS, status);
          polls++;
        end while (status[0] && polls < 20);
        sweeping = port_openings == 0 && demand_ready[0] !== 1'b1;
        if (!sweeping)
          fail($sformatf("%s: the ports were open before the write, so the case was not exercised", when));
        scoreboard.generation++;
        ahb_transfer(1'b1, REG_COMMAND, 32'h1, unused, waits);
        outcome = invalidate_outcome(1'b0, sweeping);
      end
      wait_ports_open(when);
      wait_config(when);
      idle(20);
      watch_ports = 1'b0;
      $display("%s: %0d wait states, ports opened %0d times, longest closed stretch %0d cycles", when, waits,
               port_openings, longest_closed);

      if (port_openings != openings_after_reset(outcome))
        fail($sformatf("%s: the demand ports opened %0d times after the reset, expected %0d", when, port_openings,
                       openings_after_reset(outcome)));
      if (outcome == INVALIDATE_AFTER_SWEEP && waits == 0)
        fail($sformatf("%s: the write took no wait states while the reset's configuration was in transfer", when));

      foreach (tile_pool[i])
        push_demand(1 - i % 2, tile_pool[i], 2'(i + 1));
      wait_demands(when);
      drain(when);
    end
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    int waited;

    make_pool(32, 8);
    l2_latency_min = 30;
    l2_latency_max = 60;
    traffic_fresh_percent = 50;
    traffic_record_percent = 10;
    for (int round = 0; round < reset_rounds; round++) begin
      traffic_on = 1'b1;
      idle(random_range(150, 300));
      for (waited = 0; waited < 500 && (l2_misses.num() == 0 || scoreboard.count() == 0); waited++)
        @(posedge core_clk);
      if (l2_misses.num() == 0)
        fail("core reset: no miss was outstanding when the reset was due");
      off_edge();
      freed_ids.delete();
      $display("core reset %0d with %0d demands and %0d misses outstanding", round, scoreboard.count(),
               l2_misses.num());
      pulse_core_reset();

      // stray beats for the IDs that the reset freed
      foreach (freed_ids[i])
        stray_ids.push_back(freed_ids[i]);
      wait_ports_open("after the core reset");
      if (stray_ids.size() != 0)
        fail($sformatf("core reset: %0d stray beats were not taken before the ports opened", stray_ids.size()));
      wait_config("after the core reset");
      idle(200);
    end
    traffic_on = 1'b0;
    drain("core reset");
    check_counters("after core resets");

    // a stray beat for a freed ID while the unit is quiet
    stray_ids.push_back(6'(random32()));
    stray_ids.push_back(6'(random32()));
    idle(20);
    traffic_on = 1'b1;
    idle(300);
    traffic_on = 1'b0;
    drain("stray beats");
    check_counters("after stray beats");

    invalidate_in_sweep();
    check_counters("after invalidations against the sweep");
  endtask

  // fabric reset alone, and the register block while the core is in reset
  task automatic test_fabric_reset();
    bit [31:0] value;
    int waits;
    bit [31:0] hits_before;

    make_pool(32, 8);
    traffic_record_percent = 10;
    traffic_on = 1'b1;
    idle(200);
    ahb_write(REG_HIT_REUSE, 32'h3C);
    ahb_write(REG_CTRL, 32'h3 | (1 << 2));
    wait_config("hash 1");
    idle(100);

    for (int round = 0; round < reset_rounds; round++) begin
      @(posedge fabric_clk);
      #0.4;
      fork
        pulse_fabric_reset(1'b1);
        begin
          #0.1;
          case (round)
            0: ahb_transfer(1'b1, REG_HIT_REUSE, 32'h155, value, waits);
            1: ahb_transfer(1'b0, REG_HIT_REUSE, 32'h0, value, waits);
            default: ahb_transfer(1'b1, REG_CTRL, 32'h3 | (3 << 2), value, waits);
          endcase
        end
      join
      case (round)
        0: ahb_expect(REG_HIT_REUSE, 32'h155, "HIT_REUSE written in the first cycle after the fabric reset");
        1:
          if (value !== HIT_REUSE_RESET)
            fail($sformatf("HIT_REUSE read in the first cycle after the fabric reset gave %08h", value));
        default: ahb_expect(REG_CTRL, 32'h3 | (3 << 2), "CTRL written in the first cycle after the fabric reset");
      endcase
      wait_config("after the fabric reset");
      idle(random_range(100, 300));
    end

    // a counter read in the first cycle after the release, with the core running
    ahb_read(REG_HITS, hits_before);
    @(posedge fabric_clk);
    #0.4;
    fork
      pulse_fabric_reset(1'b1);
      begin
        #0.1;
        ahb_transfer(1'b0, REG_HITS, 32'h0, value, waits);
      end
    join
    if (hits_before == 32'd0 || value < hits_before)
      fail($sformatf("HITS read in the first cycle after the fabric reset gave %08h, %08h before the reset", value,
                     hits_before));
    wait_config("after the fabric reset with a counter read");
    idle(100);
    traffic_on = 1'b0;
    drain("fabric resets");
    check_counters("after fabric resets");

    // DR14: the register block while the core is in reset
    off_edge();
    fork
      pulse_core_reset(600);
      begin
        repeat (8) @(posedge fabric_clk);
        ahb_expect(8'h3C, 32'h0, "unmapped address 3C in the core reset");
        ahb_expect(REG_STATUS, 32'h1, "STATUS in the core reset");
        for (int index = 0; index < counter_count; index++) begin
          ahb_transfer(1'b0, 8'(REG_HITS + 4 * index), 32'd0, value, waits);
          if (value !== 32'd0 || waits != 0)
            fail($sformatf("counter %02h read in the core reset gave %08h after %0d wait states", REG_HITS + 4 * index,
                           value, waits));
        end
        ahb_expect(REG_STATUS, 32'h5, "STATUS after a counter read in the core reset");
        ahb_write(REG_CTRL, 32'h3 | (2 << 2));
        ahb_write(REG_HIT_REUSE, 32'h77);
        ahb_write(REG_SURFACE, 32'h0);
        ahb_expect(REG_CTRL, 32'hB, "CTRL written in the core reset");
        ahb_expect(REG_HIT_REUSE, 32'h77, "HIT_REUSE written in the core reset");
      end
    join
    wait_ports_open("after the long core reset");
    wait_config("after the long core reset");
    ahb_read(REG_STATUS, value);
    if (value[0])
      fail("STATUS.core_reset still 1 after the ports opened");
    ahb_expect(8'h3C, 32'h0, "unmapped address 3C after the core reset");
    ahb_read(REG_STATUS, value);
    if (!value[2])
      fail("STATUS.zero_read cleared by a read of unmapped address 3C");
    traffic_on = 1'b1;
    idle(300);
    traffic_on = 1'b0;
    drain("after the long core reset");
    check_counters("after the long core reset");
    ahb_read(REG_STATUS, value);
    if (value[2])
      fail("STATUS.zero_read still 1 after a counter read with the core running");
  endtask

  // resets together and against configuration transfers
  task automatic probe_config(input string when);
    tile_t tile;

    for (int i = 0; i < 4; i++)
      push_demand(i % 2, fresh_tile(), 2'(i));
    tile = texture_tile(reg_surface[3:0], 6'(random_below(8)), 4'd0, 10'(random32()), 10'(random32()));
    predictor_queue.push_back(tile_record(tile, 10'd3));
    drain(when, 3000, 24);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    int waits;
    bit [1:0] hash;
    bit [3:0] base;
    longint hits_before;

    make_pool(32, 8);
    traffic_on = 1'b1;
    idle(300);
    off_edge();
    pulse_both_resets();
    wait_ports_open("after both resets");
    wait_config("after both resets");
    idle(200);
    traffic_on = 1'b0;
    drain("both resets");
    check_counters("after both resets");

    // Core reset in each cycle of a configuration transfer. A SURFACE write
    // is a short handshake and is swept cycle by cycle. A hash change drains
    // and sweeps the tags first, so its longer handshake is swept in steps.
    for (int offset = 0; offset < sweep_steps; offset++) begin
      hash = offset < 20 ? reg_ctrl[3:2] : 2'(offset + 1);
      base = 4'(offset % 3);
      fork
        begin
          if (offset >= 20)
            ahb_write(REG_CTRL, 32'h3 | (hash << 2));
          ahb_write(REG_SURFACE, base);
        end
        begin
          @(posedge fabric_clk);
          repeat (offset < 20 ? offset : 16 * (offset - 20)) @(posedge core_clk);
          #(core_period_ns * 0.3);
          pulse_core_reset();
        end
      join
      wait_ports_open($sformatf("core reset at offset %0d", offset));
      wait_config($sformatf("core reset at offset %0d", offset));
      ahb_expect(REG_CTRL, 32'h3 | (hash << 2), "CTRL after a core reset during its transfer");
      ahb_expect(REG_SURFACE, base, "SURFACE after a core reset during its transfer");
      probe_config($sformatf("core reset at offset %0d", offset));
    end

    // fabric reset in each cycle of a configuration transfer
    for (int offset = 0; offset < sweep_steps; offset++) begin
      fork
        if (offset < 20)
          ahb_write(REG_SURFACE, 32'h2);
        else
          ahb_write(REG_CTRL, 32'h3 | ((offset % 3 + 1) << 2));
        begin
          @(posedge fabric_clk);
          repeat (offset < 20 ? offset : 16 * (offset - 20)) @(posedge core_clk);
          #(core_period_ns * 0.6);
          pulse_fabric_reset();
        end
      join
      wait_config($sformatf("fabric reset at offset %0d", offset));
      ahb_expect(REG_CTRL, CTRL_RESET, "CTRL after a fabric reset during its transfer");
      ahb_expect(REG_SURFACE, SURFACE_RESET, "SURFACE after a fabric reset during its transfer");
      probe_config($sformatf("fabric reset at offset %0d", offset));
    end

    // counter read against the core reset
    for (int offset = 0; offset < read_sweep_steps; offset++) begin
      hits_before = returns_since_reset;
      fork
        begin
          ahb_transfer(1'b0, REG_HITS, 32'd0, value, waits);
          if (value != 32'd0 && value != 32'(hits_before))
            fail($sformatf("HITS read across a core reset gave %0d, expected %0d or 0", value, hits_before));
        end
        begin
          repeat (offset) @(posedge core_clk);
          #(core_period_ns * 0.5);
          pulse_core_reset();
        end
      join
      wait_ports_open("after a core reset during a counter read");
      wait_config("after a core reset during a counter read");
      probe_config("after a core reset during a counter read");
    end
    check_counters("after the reset sweeps");
  endtask

  // registers
  task automatic test_registers();
    bit [31:0] value;
    int waits;
    tile_t tile;
    bit [7:0] address;
    bit [63:0] record;
    longint requests_before;
    longint accepted_before;

    // reset values
    ahb_expect(REG_CTRL, CTRL_RESET, "CTRL reset value");
    ahb_expect(REG_HIT_REUSE, HIT_REUSE_RESET, "HIT_REUSE reset value");
    ahb_expect(REG_SURFACE, SURFACE_RESET, "SURFACE reset value");
    ahb_expect(REG_COMMAND, 32'h0, "COMMAND reads");
    ahb_expect(REG_STATUS, 32'h0, "STATUS after reset");
    for (int index = 0; index < counter_count; index++)
      ahb_expect(8'(REG_HITS + 4 * index), 32'h0, "counter after reset");

    // read and write, reserved bits, byte offsets and sizes
    ahb_write(REG_HIT_REUSE, 32'hFFFF_FFFF);
    ahb_expect(REG_HIT_REUSE, 32'h3FF, "HIT_REUSE after writing all ones");
    ahb_write(REG_SURFACE, 32'hFFFF_FFF5);
    ahb_expect(REG_SURFACE, 32'h5, "SURFACE after writing all ones");
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    ahb_expect(REG_CTRL, 32'hF, "CTRL after writing all ones");
    wait_config("CTRL all ones");
    ahb_transfer(1'b1, 8'h05, 32'h123, value, waits, 3'd0);
    ahb_expect(REG_HIT_REUSE, 32'h123, "HIT_REUSE written as a byte at offset 1");
    ahb_transfer(1'b0, 8'h03, 32'h0, value, waits, 3'd1);
    if (value !== 32'hF)
      fail($sformatf("CTRL read at offset 3 gave %08h", value));
    ahb_write(REG_COMMAND, 32'h0);
    ahb_expect(REG_COMMAND, 32'h0, "COMMAND after a write");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_HITS, 32'h1234_5678);
    ahb_write(REG_STALLS, 32'h1234_5678);
    wait_config("after writes to read-only registers");
    ahb_expect(REG_STATUS, 32'h0, "STATUS after a write to it");
    ahb_expect(REG_HITS, 32'h0, "HITS after a write to it");
    ahb_expect(REG_STALLS, 32'h0, "STALLS after a write to it");

    // unmapped addresses
    for (int word = 0; word < register_words; word++) begin
      address = 8'(4 * word);
      if (address inside {[8'h14 : 8'h1C], [8'h3C : 8'hFC]}) begin
        ahb_write(address, 32'hFFFF_FFFF);
        ahb_expect(address, 32'h0, "unmapped address");
      end
    end
    ahb_expect(REG_CTRL, 32'hF, "CTRL after writes to unmapped addresses");
    ahb_expect(REG_HIT_REUSE, 32'h123, "HIT_REUSE after writes to unmapped addresses");
    ahb_expect(REG_SURFACE, 32'h5, "SURFACE after writes to unmapped addresses");
    ahb_write(REG_SURFACE, 32'h0);
    ahb_write(REG_HIT_REUSE, HIT_REUSE_RESET);

    // a write behind a transfer in progress waits
    fork
      ahb_write(REG_CTRL, 32'h3 | (1 << 2));
      begin
        #0.1;
        ahb_transfer(1'b1, REG_HIT_REUSE, 32'h21, value, waits, 3'd2, 1'b1);
      end
    join
    if (waits == 0)
      fail("a write right behind a hash change did not wait for the transfer in progress");
    $display("registers: the second write waited %0d fabric cycles", waits);
    ahb_expect(REG_CTRL, 32'h7, "CTRL after back-to-back writes");
    ahb_expect(REG_HIT_REUSE, 32'h21, "HIT_REUSE after back-to-back writes");
    ahb_write(REG_CTRL, 32'h3);
    ahb_read(REG_STATUS, value);
    if (!value[1])
      fail("STATUS.busy read 0 right after a hash change");
    wait_config("back to hash 0");

    // STATUS read in the data phase of a configuration write
    status_behind_write(REG_CTRL, 32'h3, 1'b0, "STATUS behind a CTRL write");
    status_behind_write(REG_HIT_REUSE, 32'h45, 1'b0, "STATUS behind a HIT_REUSE write");
    status_behind_write(REG_SURFACE, 32'h0, 1'b0, "STATUS behind a SURFACE write");
    status_behind_write(REG_COMMAND, 32'h0, 1'b0, "STATUS behind a COMMAND write");
    status_behind_write(REG_COMMAND, 32'h1, 1'b0, "STATUS behind COMMAND.invalidate");
    status_behind_write(REG_HIT_REUSE, HIT_REUSE_RESET, 1'b1, "STATUS behind a write that waited");
    ahb_write(REG_CTRL, 32'h3);
    wait_config("back to hash 0 after the STATUS reads");

    // demand port closed
    ahb_write(REG_CTRL, 32'h2);
    wait_config("demand closed");
    idle(8);
    accepted_before = demands_accepted;
    tile = fresh_tile();
    push_demand(0, tile, 2'd0);
    push_demand(1, tile, 2'd1);
    idle(100);
    if (demands_accepted != accepted_before || demand_valid != 2'b11 || demand_ready !== 2'b00)
      fail("a demand port accepted a transfer with CTRL.demand clear");
    ahb_write(REG_CTRL, 32'h3);
    wait_config("demand open");
    wait_demands("after reopening the demand ports");

    // prefetch disabled: records are taken and make no requests
    ahb_write(REG_CTRL, 32'h1);
    wait_config("prefetch off");
    requests_before = l2_requests_total;
    for (int i = 0; i < 8; i++) begin
      record = tile_record(fresh_tile(), 10'd5);
      predictor_queue.push_back(record);
    end
    drain("records with prefetch off");
    if (l2_requests_total != requests_before)
      fail("records made L2 requests with CTRL.prefetch clear");
    ahb_write(REG_CTRL, 32'h3);
    wait_config("prefetch on");

    // counters after known traffic
    pulse_core_reset();
    wait_ports_open("before the counted traffic");
    ahb_write(REG_CTRL, 32'h1);
    wait_config("counted traffic");
    idle(20);
    for (int i = 0; i < counted_tiles; i++) begin
      tile = place_tile(25'(32'h7000 + i), 6'(i), 3'(i), 2'd0);
      push_demand(i % 2, tile, 2'd0);
      wait_demands("counted traffic, first quad");
      for (int quad = 1; quad < 4; quad++)
        push_demand(quad % 2, tile, 2'(quad));
      wait_demands("counted traffic, other quads");
    end
    tile = place_tile(25'h7100, 6'd20, 3'd2, 2'd0);
    for (int quad = 0; quad < 4; quad++)
      push_demand(quad % 2, tile, 2'(quad));
    drain("counted traffic");
    ahb_expect(REG_HITS, 32'd44, "HITS after 44 demands");
    ahb_expect(REG_MISSES, 32'd11, "MISSES after 11 new tiles");
    ahb_expect(REG_PREFETCHES, 32'd0, "PREFETCHES with prefetch off");
    ahb_read(REG_REPLAYS, value);
    if (value < 32'd14)
      fail($sformatf("REPLAYS reads %0d after at least 14 demands waited for a fill", value));
    check_counters("after counted traffic");

    // counters survive a fabric reset and clear with the core reset
    pulse_fabric_reset();
    wait_config("after a fabric reset");
    ahb_expect(REG_HITS, 32'd44, "HITS after a fabric reset");
    pulse_core_reset();
    wait_ports_open("after clearing the counters");
    for (int index = 0; index < counter_count; index++)
      ahb_expect(8'(REG_HITS + 4 * index), 32'h0, "counter after the core reset");
    wait_config("after clearing the counters");
  endtask

  // random mixed traffic
  task automatic test_random();
    bit [31:0] value;
    bit saturated;

    make_pool(64, 8);
    for (int i = 0; i < 8; i++)
      tile_pool.push_back(other_tile(tile_pool[i], 2'd0));
    random_knobs();
    traffic_on = 1'b1;
    for (int step = 0; step < random_steps; step++) begin
      idle(random_range(80, 300));
      case (random_below(12))
        0: ahb_write(REG_HIT_REUSE, random32());
        1: ahb_write(REG_SURFACE, random_below(3));
        2: ahb_write(REG_CTRL, reg_ctrl ^ 32'h2);
        3: begin
          ahb_write(REG_CTRL, (reg_ctrl & 32'h3) | (random_below(4) << 2));
          wait_config("random hash change");
        end
        4: begin
          scoreboard.generation++;
          ahb_write(REG_COMMAND, 32'h1);
          wait_config("random invalidate");
        end
        5: ahb_read(8'(REG_HITS + 4 * random_below(7)), value);
        6: random_knobs();
        7: begin
          off_edge();
          pulse_core_reset();
          wait_ports_open("random core reset");
        end
        8: begin
          @(posedge fabric_clk);
          #0.4;
          pulse_fabric_reset();
        end
        9: begin
          // A saturated predictor never lets the unit go quiet, so it pauses
          // for the drain and resumes after.
          saturated = predictor_saturate;
          traffic_on = 1'b0;
          predictor_saturate = 1'b0;
          drain("random quiet point");
          stray_ids.push_back(6'(random32()));
          idle(10);
          predictor_saturate = saturated;
          traffic_on = 1'b1;
        end
        10: predictor_saturate = !predictor_saturate;
        default: ahb_read(REG_STATUS, value);
      endcase
    end
    traffic_on = 1'b0;
    predictor_saturate = 1'b0;
    wait_config("end of random traffic");
    drain("random");
    check_counters("after random traffic");
  endtask

  // Ports reopening in the first cycle of the banks' sweep. From the close
  // until reopen_window cycles after the first open cycle, each demand port
  // and the predictor must hold a request for a case tile whenever it is
  // ready, so that each takes one in every cycle it accepts.
  int reopen_rounds = 4;
  int reopen_window = 80;
  int reopen_requests = 96;
  bit reopen_watch = 1'b0;
  int reopen_open_cycles = 0;
  bit reopen_tiles [tile_t];
  longint reopen_first_cycle [2];
  tile_t reopen_first_tile [2];
  int reopen_predictor_taken = 0;

  always @(posedge core_clk)
    if (reopen_watch && core_rst_n) begin
      if (reopen_open_cycles > 0 || demand_ready !== 2'b00 || predictor_ready === 1'b1)
        reopen_open_cycles++;
      for (int port = 0; port < 2; port++)
        if (demand_ready[port] === 1'b1) begin
          if (!demand_valid[port] || !reopen_tiles.exists(demand_data[port][41:8]))
            fail_once($sformatf("reopen idle %0d", port),
                      $sformatf("demand%0d was ready after the reopening with no case demand offered", port));
          else if (reopen_first_cycle[port] < 0) begin
            reopen_first_cycle[port] = core_cycle;
            reopen_first_tile[port] = demand_data[port][41:8];
          end
        end
      if (predictor_ready === 1'b1) begin
        if (!predictor_valid)
          fail_once("reopen idle predictor", "the predictor was ready after the reopening with no record offered");
        else
          reopen_predictor_taken++;
      end
      if (reopen_open_cycles >= reopen_window)
        reopen_watch = 1'b0;
    end

  // One drain, by a hash change or by COMMAND.invalidate alone, with L2's
  // copy of every case tile changed from the write on. Sixteen tiles are
  // cached first, two in each bank under the old hash and one in each bank
  // under the new, in distinct sets. The first demand on each port after the
  // reopening goes to the north and south bank of one column. Every case
  // tile must then miss exactly once and every return carry the new texels.
  task automatic reopen_round(input bit hash_change, input int column, inout bit [7:0] first_banks);
    tile_t tiles [$];
    tile_t order [$];
    bit [1:0] old_hash;
    bit [1:0] new_hash;
    int requests_then [tile_t];
    bit [31:0] hits [2];
    bit [31:0] misses [2];
    bit [31:0] prefetches [2];
    longint returns_before;
    longint requests_before;
    bit [2:0] bank;
    string when;

    old_hash = reg_ctrl[3:2];
    new_hash = hash_change ? old_hash + 2'd1 : old_hash;
    when = $sformatf("ports reopening in the sweep, %s, first demands to column %0d",
                     hash_change ? $sformatf("hash %0d to %0d", old_hash, new_hash) : "invalidate", column);

    // case tiles, in base 0 so that a record names the tile itself
    reopen_tiles.delete();
    for (int b = 0; b < 8; b++) begin
      tiles.push_back(place_tile({4'd0, 21'(random32())}, 6'(63 - b), 3'(b), new_hash));
      tiles.push_back(place_tile({4'd0, 21'(random32())}, 6'(8 + b), 3'(b), old_hash));
    end
    foreach (tiles[i])
      reopen_tiles[tiles[i]] = 1'b1;

    // every bank holds valid tiles: the second pass makes no L2 request
    foreach (tiles[i])
      push_demand(i % 2, tiles[i], 2'(i));
    wait_demands({when, ", priming"});
    foreach (tiles[i])
      requests_then[tiles[i]] = requests_for(tiles[i]);
    foreach (tiles[i])
      push_demand(1 - i % 2, tiles[i], 2'(i + 1));
    wait_demands({when, ", priming hits"});
    drain({when, ", priming"});
    foreach (tiles[i])
      if (requests_for(tiles[i]) != requests_then[tiles[i]])
        fail($sformatf("%s: tile %09h missed again before the write, so it was not cached", when, tiles[i]));

    ahb_read(REG_HITS, hits[0]);
    ahb_read(REG_MISSES, misses[0]);
    ahb_read(REG_PREFETCHES, prefetches[0]);
    returns_before = returns_since_reset;
    requests_before = l2_requests_since_reset;
    foreach (tiles[i])
      requests_then[tiles[i]] = requests_for(tiles[i]);

    // the write; L2 gives new texels from here on
    scoreboard.generation++;
    fork
      if (hash_change)
        ahb_write(REG_CTRL, 32'h3 | (new_hash << 2));
      else
        ahb_write(REG_COMMAND, 32'h1);
      wait_ports_closed(when);
    join
    if (predictor_ready === 1'b1)
      fail($sformatf("%s: the predictor port was open while the demand ports were closed", when));
    scoreboard.oldest_generation = scoreboard.generation;

    // requests held at the closed ports: the column's banks first
    order.delete();
    for (int i = 0; i < reopen_requests; i++)
      order.push_back(tiles[(5 * i + column) % 16]);
    for (int port = 0; port < 2; port++) begin
      push_demand(port, tiles[2 * (column + 4 * port)], 2'(port));
      foreach (order[i])
        push_demand(port, order[(i + 7 * port) % order.size()], 2'(i), i % 3 == 0, i % 5 == 0);
    end
    foreach (order[i])
      predictor_queue.push_back(tile_record(order[(i + 3) % order.size()], 10'(random_range(40, 900))));
    reopen_first_cycle = '{-1, -1};
    reopen_open_cycles = 0;
    reopen_predictor_taken = 0;
    reopen_watch = 1'b1;

    wait_ports_open(when);
    while (reopen_watch)
      @(posedge core_clk);
    if (reopen_first_cycle[0] < 0 || reopen_first_cycle[1] < 0) begin
      fail($sformatf("%s: a demand port took no case demand after the reopening", when));
    end else begin
      for (int port = 0; port < 2; port++) begin
        bank = bank_of(reopen_first_tile[port], new_hash);
        first_banks[bank] = 1'b1;
        if (bank != 3'(column + 4 * port))
          fail($sformatf("%s: the first demand on port %0d went to bank %0d, not bank %0d", when, port, bank,
                         column + 4 * port));
      end
      $display("%s: first demands taken at cycles %0d and %0d, %0d records taken in %0d cycles", when,
               reopen_first_cycle[0], reopen_first_cycle[1], reopen_predictor_taken, reopen_window);
    end
    if (reopen_predictor_taken == 0)
      fail($sformatf("%s: the predictor took no record after the reopening", when));

    wait_config(when);
    wait_demands(when);
    predictor_queue.delete();
    drain(when);

    // each case tile misses exactly once, and the counters agree
    foreach (tiles[i])
      if (requests_for(tiles[i]) != requests_then[tiles[i]] + 1)
        fail($sformatf("%s: tile %09h made %0d L2 requests after the reopening, expected 1", when, tiles[i],
                       requests_for(tiles[i]) - requests_then[tiles[i]]));
    ahb_read(REG_HITS, hits[1]);
    ahb_read(REG_MISSES, misses[1]);
    ahb_read(REG_PREFETCHES, prefetches[1]);
    if (hits[1] - hits[0] != 32'(returns_since_reset - returns_before))
      fail($sformatf("%s: HITS rose by %0d, but %0d quads were returned", when, hits[1] - hits[0],
                     returns_since_reset - returns_before));
    if ((misses[1] - misses[0]) + (prefetches[1] - prefetches[0]) != 32'(tiles.size()) ||
        l2_requests_since_reset - requests_before != tiles.size())
      fail($sformatf("%s: MISSES rose by %0d and PREFETCHES by %0d, L2 took %0d requests; expected %0d in all", when,
                     misses[1] - misses[0], prefetches[1] - prefetches[0], l2_requests_since_reset - requests_before,
                     tiles.size()));
    $display("%s: MISSES +%0d, PREFETCHES +%0d, HITS +%0d", when, misses[1] - misses[0], prefetches[1] - prefetches[0],
             hits[1] - hits[0]);
  endtask

  // The aliasing run starts with these cases and prints where they end.
  task automatic reopen_cases();
    bit [7:0] first_banks;

    ahb_write(REG_CTRL, 32'h3);
    wait_config("reopen setup");
    for (int kind = 0; kind < 2; kind++) begin
      first_banks = '0;
      for (int column = 0; column < reopen_rounds; column++)
        reopen_round(kind == 0, column, first_banks);
      if (first_banks != 8'hFF)
        fail($sformatf("ports reopening in the sweep, %s: the first demands reached banks %08b, not all eight",
                       kind == 0 ? "hash change" : "invalidate", first_banks));
    end
    $display("reopen cases: end, cycle %0d, %0d errors", core_cycle, error_count);
  endtask

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    foreach (random_state[stream])
      random_state[stream] = mix64(64'(seed) ^ 64'h1234_5678_9ABC_DEF0 ^ (64'(stream) << 48));
    scoreboard.seed = seed;
    default_knobs();
    if (test_name == "workload")
      watchdog_cycles = 40000;
    else if (test_name == "resets")
      watchdog_cycles = 80000;
    checks_on = 1'b1;

    // Both resets are held from time 0 for exactly their minimum length,
    // which is all the design may need from any start state.
    pulse_both_resets();
    wait_ports_open("after the first reset");
    wait_config("after the first reset");

    case (test_name)
      "latency": test_latency();
      "workload": test_workload();
      "hazards": test_hazards();
      "races": test_races();
      "aliasing": test_aliasing();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "resets": test_resets();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (scoreboard.count() != 0)
      fail($sformatf("demands never returned:%s", scoreboard.describe_pending()));
    finish_run();
  end

endmodule
