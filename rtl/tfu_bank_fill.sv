// Fill buffer and data SRAM write sequencer
module tfu_bank_fill
  import tfu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    fill_valid,
  input  logic [2:0]                              fill_entry,
  input  logic [255:0]                            fill_data,
  output logic                                    fill_credit,

  // miss entry state
  input  logic [MISS_ENTRIES-1:0]                 entry_accept,
  input  logic [MISS_ENTRIES-1:0]                 entry_way,
  input  logic [MISS_ENTRIES-1:0]                 entry_beat,
  input  logic [MISS_ENTRIES-1:0][TILE_BITS-1:0]  entry_tile,

  // data SRAM writes
  output logic [1:0]                              write_way,
  output logic [7:0]                              write_address,
  output logic [127:0]                            write_data,
  output logic                                    beat_written,
  output logic [2:0]                              beat_entry,

  output logic                                    empty
);

  localparam int DEPTH = FILL_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return (int'(pointer) == DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  logic [255:0]            beats [DEPTH];
  logic [2:0]              beat_entries [DEPTH];
  logic [DEPTH-1:0]        valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    second_word;

  // Head beat
  logic         head_valid;
  logic [2:0]   head_entry;
  logic         head_accept;
  logic         head_drop;
  logic         head_done;

  assign head_valid = valid[read_pointer];
  assign head_entry = beat_entries[read_pointer];
  assign head_accept = head_valid & entry_accept[head_entry];
  assign head_drop = head_valid & ~entry_accept[head_entry];
  assign head_done = head_drop | (head_accept & second_word);

  // Write commands are issued a cycle ahead into registers, so that the
  // data SRAM enables and the B2 way check start from flops. A legal beat
  // always finds its entry marked by then, because the miss request leaves
  // only after the filling mark.
  logic [1:0]              command_way;
  logic [7:0]              command_address;
  logic [POINTER_BITS-1:0] command_slot;
  logic                    command_half;
  logic [255:0]            command_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_way <= '0;
    else
      command_way <= {head_accept & entry_way[head_entry], head_accept & ~entry_way[head_entry]};
  end

  always_ff @(posedge clk) begin
    command_address <= {entry_tile[head_entry][8:3], entry_beat[head_entry], second_word};
    command_slot <= read_pointer;
    command_half <= second_word;
  end

  // Quad {beat, half} takes texels 2*half and 2*half+1 of both rows in the beat
  assign command_beat = beats[command_slot];
  assign write_way = command_way;
  assign write_address = command_address;
  assign write_data = command_half ? {command_beat[255:192], command_beat[127:64]}
                                   : {command_beat[191:128], command_beat[63:0]};
  assign beat_written = head_accept & second_word;
  assign beat_entry = head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      second_word <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (head_done && int'(read_pointer) == i)
          valid[i] <= 1'b0;
        if (fill_valid && int'(write_pointer) == i)
          valid[i] <= 1'b1;
      end
      if (fill_valid)
        write_pointer <= next(write_pointer);
      if (head_done)
        read_pointer <= next(read_pointer);
      if (head_accept)
        second_word <= ~second_word;
      fill_credit <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill_valid && int'(write_pointer) == i)
        beat_entries[i] <= fill_entry;
    end
  end

  // Gated beats
  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    logic         gated_clk;
    logic [255:0] stored;

    tfu_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_valid && int'(write_pointer) == i),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= fill_data;

    assign beats[i] = stored;
  end

  assign empty = ~|valid;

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

  // Fill credits keep the buffer from overflowing
  write_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fill_valid |-> !valid[write_pointer]);

endmodule
