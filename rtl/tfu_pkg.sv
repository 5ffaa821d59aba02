package tfu_pkg;

  // sizing
  localparam int PREFETCH_DEPTH = 24;
  localparam int BANKS = 8;
  localparam int COLUMNS = 4;
  localparam int DEMAND_CREDITS = 8;
  localparam int FILL_CREDITS = 4;
  localparam int MISS_ENTRIES = 8;
  localparam int MISS_BUFFER = 2;
  localparam int BANK_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = 59;

  // address fields
  localparam int TILE_BITS = 34;
  localparam int TAG_BITS = 25;
  localparam int SET_BITS = 6;
  localparam int REUSE_BITS = 10;

  // demand request as it enters a bank: {port, reuse, alpha_one, swap_rb, quad, tile, tag}
  localparam int DEMAND_BITS = 57;

  // prefetch as it enters a bank: {reuse, tile}
  localparam int PREFETCH_BITS = 44;

  // quad as it leaves a bank: {port, tag, data}
  localparam int RETURN_BITS = 265;

  // miss request as it leaves a bank: {entry, tile}
  localparam int MISS_BITS = 37;

endpackage
