// Reference model and scoreboard of tfu at its ports
`timescale 1ns / 1ps

package tfu_ref_pkg;

  typedef bit [33:0] tile_t;
  typedef bit [511:0] tile_data_t;
  typedef bit [255:0] quad_t;
  typedef tile_t tile_list_t[$];

  // register map
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_HIT_REUSE = 8'h04;
  localparam bit [7:0] REG_SURFACE = 8'h08;
  localparam bit [7:0] REG_COMMAND = 8'h0C;
  localparam bit [7:0] REG_STATUS = 8'h10;
  localparam bit [7:0] REG_HITS = 8'h20;
  localparam bit [7:0] REG_MISSES = 8'h24;
  localparam bit [7:0] REG_PREFETCHES = 8'h28;
  localparam bit [7:0] REG_DROPS = 8'h2C;
  localparam bit [7:0] REG_REPLAYS = 8'h30;
  localparam bit [7:0] REG_PARITY = 8'h34;
  localparam bit [7:0] REG_STALLS = 8'h38;

  localparam bit [31:0] CTRL_RESET = 32'h3;
  localparam bit [31:0] HIT_REUSE_RESET = 32'h10;
  localparam bit [31:0] SURFACE_RESET = 32'h0;

  // RGBA8 channel to the nearest half, ties to even
  function automatic bit [15:0] unorm8_to_half(bit [7:0] value);
    int exponent;
    longint unsigned scaled;
    longint unsigned quotient;
    longint unsigned remainder;

    if (value == 8'd0)
      return 16'h0000;

    exponent = 0;
    while ((longint'(value) << -exponent) < 255)
      exponent--;

    scaled = longint'(value) << (10 - exponent);
    quotient = scaled / 255;
    remainder = scaled % 255;
    if (2 * remainder > 255 || (2 * remainder == 255 && quotient[0]))
      quotient++;
    if (quotient == 2048) begin
      quotient = 1024;
      exponent++;
    end
    return {1'b0, 5'(exponent + 15), 10'(quotient - 1024)};
  endfunction

  // memory content
  function automatic longint unsigned mix64(longint unsigned value);
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic tile_data_t tile_content(tile_t tile, int unsigned seed, int unsigned generation);
    tile_data_t content;
    longint unsigned key;

    key = mix64({30'd0, tile} ^ {seed, 32'd0}) ^ mix64({32'd0, generation} + 64'h5555);
    for (int word = 0; word < 8; word++)
      content[64*word +: 64] = mix64(key + 64'(word));
    return content;
  endfunction

  // quad as the return port carries it
  function automatic quad_t expected_quad(tile_data_t content, bit [1:0] quad, bit swap_rb, bit alpha_one);
    quad_t result;
    int x;
    int y;
    int offset;
    bit [15:0] red;
    bit [15:0] green;
    bit [15:0] blue;
    bit [15:0] alpha;

    for (int texel = 0; texel < 4; texel++) begin
      x = 2 * int'(quad[0]) + texel % 2;
      y = 2 * int'(quad[1]) + texel / 2;
      offset = 16 * y + 4 * x;
      red = unorm8_to_half(content[8*offset +: 8]);
      green = unorm8_to_half(content[8*offset+8 +: 8]);
      blue = unorm8_to_half(content[8*offset+16 +: 8]);
      alpha = unorm8_to_half(content[8*offset+24 +: 8]);
      if (swap_rb)
        result[64*texel +: 64] = {alpha_one ? 16'h3C00 : alpha, red, green, blue};
      else
        result[64*texel +: 64] = {alpha_one ? 16'h3C00 : alpha, blue, green, red};
    end
    return result;
  endfunction

  // bank hash
  function automatic bit [2:0] hash_fold(tile_t tile, bit [1:0] hash);
    bit [2:0] fold;

    fold = 3'd0;
    case (hash)
      2'd1: fold = tile[11:9];
      2'd2: fold = tile[11:9] ^ tile[14:12];
      2'd3:
        for (int k = 0; k < 8; k++)
          fold ^= tile[3*k+9 +: 3];
      default: fold = 3'd0;
    endcase
    return fold;
  endfunction

  function automatic bit [2:0] bank_of(tile_t tile, bit [1:0] hash);
    return tile[2:0] ^ hash_fold(tile, hash);
  endfunction

  function automatic bit [5:0] set_of(tile_t tile);
    return tile[8:3];
  endfunction

  function automatic tile_t place_tile(bit [24:0] tag, bit [5:0] set, bit [2:0] bank, bit [1:0] hash);
    tile_t tile;

    tile = {tag, set, 3'd0};
    tile[2:0] = bank ^ hash_fold(tile, hash);
    return tile;
  endfunction

  // address layout shared by demands and prefetches
  function automatic tile_t texture_tile(bit [3:0] base, bit [5:0] surface, bit [3:0] mip, bit [9:0] ty, bit [9:0] tx);
    return {base, surface, mip, ty[9:4], tx[9:5], ty[3:1], tx[4:2], ty[0], tx[1:0]};
  endfunction

  function automatic bit [55:0] demand_word(bit [7:0] tag, tile_t tile, bit [1:0] quad, bit swap_rb, bit alpha_one,
                                            bit [9:0] reuse);
    return {reuse, alpha_one, swap_rb, quad, tile, tag};
  endfunction

  function automatic bit [63:0] predictor_record(bit [11:0] box_x, bit [11:0] box_y, bit [1:0] width, bit [1:0] height,
                                                 bit [3:0] mip, bit [7:0] motion_x, bit [7:0] motion_y,
                                                 bit [9:0] reuse, bit [5:0] surface);
    return {surface, reuse, motion_y, motion_x, mip, height, width, box_y, box_x};
  endfunction

  // record of a single tile, as a directed case needs it
  function automatic bit [63:0] tile_record(tile_t tile, bit [9:0] reuse);
    bit [9:0] tx;
    bit [9:0] ty;

    tx = {tile[13:9], tile[5:3], tile[1:0]};
    ty = {tile[19:14], tile[8:6], tile[2]};
    return predictor_record({tx, 2'b01}, {ty, 2'b10}, 2'd0, 2'd0, tile[23:20], 8'd0, 8'd0, reuse, tile[29:24]);
  endfunction

  function automatic tile_list_t predicted_tiles(bit [63:0] record, bit [3:0] base);
    tile_list_t tiles;
    bit [11:0] corner_x;
    bit [11:0] corner_y;
    bit [9:0] tx;
    bit [9:0] ty;

    corner_x = record[11:0] + {{4{record[39]}}, record[39:32]};
    corner_y = record[23:12] + {{4{record[47]}}, record[47:40]};
    for (int b = 0; b <= int'(record[27:26]); b++)
      for (int a = 0; a <= int'(record[25:24]); a++) begin
        tx = corner_x[11:2] + 10'(a);
        ty = corner_y[11:2] + 10'(b);
        tiles.push_back(texture_tile(base, record[63:58], record[31:28], ty, tx));
      end
    return tiles;
  endfunction

  // COMMAND.invalidate against the tag sweep after a core reset. A write taken
  // while STATUS.core_reset reads 1 is covered by that sweep. One taken during
  // the sweep waits for it and for the ports to open, then drains and sweeps
  // again, so the demand ports open twice after the reset.
  typedef enum {INVALIDATE_ABSORBED, INVALIDATE_AFTER_SWEEP, INVALIDATE_DRAIN} invalidate_outcome_t;

  function automatic invalidate_outcome_t invalidate_outcome(bit core_reset, bit sweeping);
    if (core_reset)
      return INVALIDATE_ABSORBED;
    if (sweeping)
      return INVALIDATE_AFTER_SWEEP;
    return INVALIDATE_DRAIN;
  endfunction

  function automatic int openings_after_reset(invalidate_outcome_t outcome);
    return outcome == INVALIDATE_AFTER_SWEEP ? 2 : 1;
  endfunction

  // Outstanding demands by port and tag. A demand may see any memory content
  // from the oldest generation that was live when it was accepted up to now.
  class tfu_scoreboard;
    typedef struct {
      tile_t tile;
      bit [1:0] quad;
      bit swap_rb;
      bit alpha_one;
      int unsigned oldest;
      longint accepted;
    } demand_t;

    int unsigned seed;
    int unsigned generation;
    int unsigned oldest_generation;
    demand_t pending[bit [8:0]];
    longint returned;
    longint latency;
    longint mismatches;

    function new(int unsigned seed);
      this.seed = seed;
      generation = 0;
      oldest_generation = 0;
      returned = 0;
      latency = 0;
      mismatches = 0;
    endfunction

    function bit outstanding(int port, bit [7:0] tag);
      return pending.exists({port[0], tag});
    endfunction

    function int count();
      return pending.num();
    endfunction

    function longint oldest_accepted();
      longint oldest;

      oldest = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (pending[key])
        if (pending[key].accepted < oldest)
          oldest = pending[key].accepted;
      return oldest;
    endfunction

    function string accept(int port, bit [55:0] word, longint cycle);
      demand_t demand;
      bit [8:0] key;

      key = {port[0], word[7:0]};
      if (pending.exists(key))
        return $sformatf("demand%0d accepted tag %02h while it is still outstanding", port, word[7:0]);
      demand.tile = word[41:8];
      demand.quad = word[43:42];
      demand.swap_rb = word[44];
      demand.alpha_one = word[45];
      demand.oldest = oldest_generation;
      demand.accepted = cycle;
      pending[key] = demand;
      return "";
    endfunction

    function string retire(int port, bit [7:0] tag, quad_t data, longint cycle);
      demand_t demand;
      bit [8:0] key;
      quad_t expected;
      string message;

      key = {port[0], tag};
      if (!pending.exists(key))
        return $sformatf("return%0d carried tag %02h, which has no outstanding demand", port, tag);
      demand = pending[key];
      pending.delete(key);
      returned++;
      latency = cycle - demand.accepted;
      for (int unsigned g = demand.oldest; g <= generation; g++) begin
        expected = expected_quad(tile_content(demand.tile, seed, g), demand.quad, demand.swap_rb, demand.alpha_one);
        if (expected == data)
          return "";
      end
      mismatches++;
      message = $sformatf("return%0d tag %02h (tile %09h quad %0d swap_rb %0d alpha_one %0d, accepted at cycle %0d)",
                          port, tag, demand.tile, demand.quad, demand.swap_rb, demand.alpha_one, demand.accepted);
      for (int texel = 0; texel < 4; texel++)
        if (expected[64*texel +: 64] != data[64*texel +: 64])
          message = {message, $sformatf("; texel %0d expected %016h seen %016h", texel, expected[64*texel +: 64],
                                        data[64*texel +: 64])};
      return message;
    endfunction

    function void cancel_all();
      pending.delete();
    endfunction

    function string describe_pending();
      string text;

      text = "";
      foreach (pending[key])
        text = {text, $sformatf(" %0d/%02h(tile %09h, cycle %0d)", key[8], key[7:0], pending[key].tile,
                                pending[key].accepted)};
      return text;
    endfunction
  endclass

endpackage
