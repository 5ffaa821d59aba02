// East-edge fill arbiter.
// Miss requests wait in a small buffer per bank and go out on the L2 request
// port in turn, with the bank and the bank's entry as the ID. Fill beats enter
// a two-entry skid and leave on the fill bus toward the bank in their ID, but
// only against a fill credit of that bank.
module tfu_fill_arbiter
  import tfu_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // miss requests from the stops
  input  logic [BANKS-1:0]                miss_valid,
  input  logic [BANKS-1:0][MISS_BITS-1:0] miss_data,
  output logic [BANKS-1:0]                miss_credit,

  // L2 request pins
  output logic                            l2_request_valid,
  input  logic                            l2_request_ready,
  output logic [39:0]                     l2_request_data,

  // L2 fill pins
  input  logic                            l2_fill_valid,
  output logic                            l2_fill_ready,
  input  logic [255:0]                    l2_fill_data,
  input  logic [5:0]                      l2_fill_id,

  // fill bus
  output logic [BANKS-1:0]                fill_valid,
  output logic [2:0]                      fill_entry,
  output logic [255:0]                    fill_data,
  input  logic [BANKS-1:0]                fill_credit
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int MISS_POINTER_BITS = $clog2(MISS_BUFFER);
  localparam int MISS_COUNT_BITS = $clog2(MISS_BUFFER + 1);
  localparam int FILL_COUNT_BITS = $clog2(FILL_CREDITS + 1);

  logic reset_n;

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // miss requests

  logic [MISS_BITS-1:0]         miss_entries [BANKS][MISS_BUFFER];
  logic [MISS_POINTER_BITS-1:0] miss_write_pointer [BANKS];
  logic [MISS_POINTER_BITS-1:0] miss_read_pointer [BANKS];
  logic [MISS_COUNT_BITS-1:0]   miss_count [BANKS];
  logic [BANKS-1:0]             miss_waiting;
  logic [BANKS-1:0]             miss_grant;
  logic [BANK_BITS-1:0]         miss_first;
  logic [BANK_BITS-1:0]         miss_bank;
  logic                         request_load;
  logic                         request_moved;
  logic [BANKS-1:0]             miss_pop;
  logic [MISS_COUNT_BITS-1:0]   miss_count_kept [BANKS];
  logic [MISS_COUNT_BITS-1:0]   miss_count_popped [BANKS];
  logic [39:0]                  request_next;
  logic                         request_clk;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      miss_waiting[b] = miss_count[b] != 0;
    end
  end

  // round robin over the banks
  always_comb begin
    miss_grant = '0;
    miss_bank = miss_first;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (miss_waiting[BANK_BITS'(miss_first + BANK_BITS'(k))]) begin
        miss_grant = '0;
        miss_grant[BANK_BITS'(miss_first + BANK_BITS'(k))] = 1'b1;
        miss_bank = BANK_BITS'(miss_first + BANK_BITS'(k));
      end
    end
  end

  always_comb begin
    request_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (miss_grant[b]) begin
        request_next = {BANK_BITS'(b), miss_entries[b][miss_read_pointer[b]]};
      end
    end
  end

  assign request_load = ~l2_request_valid | l2_request_ready;
  assign request_moved = request_load & (|miss_waiting);

  // A granted bank always has a miss waiting, so its pop needs the load alone.
  assign miss_pop = miss_grant & {BANKS{request_load}};

  // Both next counts are formed before l2_request_ready settles, which then
  // only picks one.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      miss_count_kept[b] = miss_count[b] + MISS_COUNT_BITS'(miss_valid[b]);
      miss_count_popped[b] = miss_count_kept[b] - 1'b1;
    end
  end

  // request register and buffer pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l2_request_valid <= 1'b0;
      miss_first <= '0;
      miss_credit <= '0;
      for (int b = 0; b < BANKS; b++) begin
        miss_write_pointer[b] <= '0;
        miss_read_pointer[b] <= '0;
        miss_count[b] <= '0;
      end
    end else begin
      if (request_load) begin
        l2_request_valid <= |miss_waiting;
      end
      if (request_moved) begin
        miss_first <= miss_bank + 1'b1;
      end
      miss_credit <= miss_pop;
      for (int b = 0; b < BANKS; b++) begin
        if (miss_valid[b]) begin
          miss_write_pointer[b] <= miss_write_pointer[b] + 1'b1;
        end
        if (miss_pop[b]) begin
          miss_read_pointer[b] <= miss_read_pointer[b] + 1'b1;
        end
        miss_count[b] <= miss_pop[b] ? miss_count_popped[b] : miss_count_kept[b];
      end
    end
  end

  // The gate keeps l2_request_ready a few gates short of the data flops.
  tfu_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_moved),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    l2_request_data <= request_next;
  end

  // miss entries, each behind its own clock gate
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < MISS_BUFFER; e++) begin : g_entry
      logic entry_clk;

      tfu_clock_gate u_gate (
        .clk       (clk),
        .enable    (miss_valid[b] & (miss_write_pointer[b] == MISS_POINTER_BITS'(e))),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [MISS_BITS-1:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= miss_data[b];
      end

      assign miss_entries[b][e] = stored;
    end
  end

  // fill beats

  logic                       head_valid;
  logic [5:0]                 head_id;
  logic [255:0]               head_data;
  logic                       second_valid;
  logic [5:0]                 second_id;
  logic [255:0]               second_data;
  logic                       fill_accept;
  logic                       send;
  logic                       head_free;
  logic                       head_valid_next;
  logic                       head_load;
  logic                       second_load;
  logic                       head_clk;
  logic                       second_clk;
  logic                       second_valid_next;
  logic [BANKS-1:0]           returned;
  logic [FILL_COUNT_BITS-1:0] fill_count [BANKS];
  logic [FILL_COUNT_BITS-1:0] fill_count_next [BANKS];
  logic [BANKS-1:0]           fill_ok;
  logic [BANKS-1:0]           sent;

  // The skid keeps its oldest beat in a fixed head register, so the bank of
  // the head and the bus data come straight from flops.
  assign fill_accept = l2_fill_valid & l2_fill_ready;
  assign send = head_valid & fill_ok[head_id[5:3]];
  assign head_free = ~head_valid | send;
  assign head_valid_next = head_free ? (second_valid | fill_accept) : 1'b1;
  assign second_valid_next = head_free ? (second_valid & fill_accept) : (second_valid | fill_accept);

  always_comb begin
    sent = '0;
    sent[head_id[5:3]] = send;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      l2_fill_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      l2_fill_ready <= ~(head_valid_next & second_valid_next);
    end
  end

  assign head_load = head_free & (second_valid | fill_accept);
  assign second_load = fill_accept & ~(head_free & ~second_valid);

  tfu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  tfu_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (second_valid) begin
      head_id <= second_id;
      head_data <= second_data;
    end else begin
      head_id <= l2_fill_id;
      head_data <= l2_fill_data;
    end
  end

  always_ff @(posedge second_clk) begin
    second_id <= l2_fill_id;
    second_data <= l2_fill_data;
  end

  // fill credits, returns registered on arrival
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_count_next[b] = fill_count[b] - FILL_COUNT_BITS'(sent[b]) + FILL_COUNT_BITS'(returned[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= '0;
      fill_ok <= '0;
      for (int b = 0; b < BANKS; b++) begin
        fill_count[b] <= FILL_COUNT_BITS'(FILL_CREDITS);
      end
    end else begin
      returned <= fill_credit;
      for (int b = 0; b < BANKS; b++) begin
        fill_count[b] <= fill_count_next[b];
        fill_ok[b] <= fill_count_next[b] != 0;
      end
    end
  end

  // fill bus register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= sent;
    end
  end

  // The bus data follows the skid head every cycle, so send drives only the
  // valid bits.
  always_ff @(posedge clk) begin
    fill_entry <= head_id[2:0];
    fill_data <= head_data;
  end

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
    if (!reset_n)
      reset_applied <= 1'b1;
    reset_seen <= reset_applied;
  end

  // checks
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    miss_buffer_not_overrun: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      miss_valid[b] |-> (miss_count[b] < MISS_COUNT_BITS'(MISS_BUFFER)) | miss_pop[b]);
    fill_credit_in_range: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      fill_count[b] <= FILL_COUNT_BITS'(FILL_CREDITS));
  end

endmodule
