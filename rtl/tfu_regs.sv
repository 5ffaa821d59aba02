// AHB-Lite register block on fabric_clk.
// The configuration registers live here and go to the core as a whole by a
// request and acknowledge handshake, after every write to them and after a
// fabric reset. Counter reads fetch a snapshot from the core by a second
// handshake, with wait states. While the core is in reset, counter reads
// return 0 at once, writes only update the registers, and the core asks for a
// full transfer when it comes out.
module tfu_regs (
  input  logic        clk,
  input  logic        fabric_rst_n,

  // AHB-Lite, whose address bits 1:0, htrans[0] and upper write data are not needed
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // from the core domain, unsynchronized
  input  logic        core_rst_n,
  input  logic        config_acknowledge,
  input  logic        config_wanted,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_value,

  // to the core domain, held while the request is high
  output logic        config_request,
  output logic [18:0] config_data,
  output logic        snapshot_request,
  output logic [2:0]  snapshot_index
);

  // word addresses
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] HIT_REUSE = 6'h01;
  localparam logic [5:0] SURFACE = 6'h02;
  localparam logic [5:0] COMMAND = 6'h03;
  localparam logic [5:0] STATUS = 6'h04;

  logic        core_running;
  logic        core_in_reset;
  logic        acknowledge;
  logic        wanted;
  logic        snapshot_done;
  logic [3:0]  control;
  logic [9:0]  hit_reuse;
  logic [3:0]  surface_base;
  logic        zero_read;
  logic        invalidate_pending;
  logic        send_pending;
  logic        busy;
  logic        start;
  logic        phase_valid;
  logic        phase_write;
  logic [5:0]  phase_address;
  logic        ready_q;
  logic        taken;
  logic        write_now;
  logic        config_write;
  logic [3:0]  control_next;
  logic [9:0]  hit_reuse_next;
  logic [3:0]  surface_base_next;
  logic        counter_address;
  logic        snapshot_wait;
  logic [31:0] read_value;

  // Crossings from core_clk, three levels and the core's reset. The snapshot
  // value is held by the core while its acknowledge is high.
  tfu_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign core_in_reset = ~core_running;

  tfu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk),
    .d   (config_acknowledge),
    .q   (acknowledge)
  );

  tfu_sync #(.WIDTH(1)) u_wanted_sync (
    .clk (clk),
    .d   (config_wanted),
    .q   (wanted)
  );

  tfu_sync #(.WIDTH(1)) u_snapshot_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_done)
  );

  // AHB phases
  assign taken = fabric_rst_n & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign write_now = fabric_rst_n & ready_q & phase_valid & phase_write;
  assign config_write = write_now & (phase_address <= COMMAND);
  assign counter_address = (ahb_haddr[7:5] == 3'b001) & (ahb_haddr[4:2] != 3'b111);

  // registers after a write completing now
  always_comb begin
    control_next = control;
    hit_reuse_next = hit_reuse;
    surface_base_next = surface_base;
    if (write_now & (phase_address == CTRL)) begin
      control_next = ahb_hwdata[3:0];
    end
    if (write_now & (phase_address == HIT_REUSE)) begin
      hit_reuse_next = ahb_hwdata[9:0];
    end
    if (write_now & (phase_address == SURFACE)) begin
      surface_base_next = ahb_hwdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      control <= 4'h3;
      hit_reuse <= 10'h010;
      surface_base <= 4'h0;
    end else begin
      control <= control_next;
      hit_reuse <= hit_reuse_next;
      surface_base <= surface_base_next;
    end
  end

  // configuration transfer
  assign busy = config_request | acknowledge | ((send_pending | wanted) & ~core_in_reset);
  assign start = ~config_request & ~acknowledge & (send_pending | wanted) & ~core_in_reset;

  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      config_request <= 1'b0;
      send_pending <= 1'b1;
      invalidate_pending <= 1'b0;
    end else if (core_in_reset) begin
      config_request <= 1'b0;
      send_pending <= 1'b0;
      invalidate_pending <= 1'b0;
    end else begin
      if (start) begin
        config_request <= 1'b1;
      end else if (acknowledge) begin
        config_request <= 1'b0;
      end
      if (config_write) begin
        send_pending <= 1'b1;
      end else if (start) begin
        send_pending <= 1'b0;
      end
      if (write_now & (phase_address == COMMAND) & ahb_hwdata[0]) begin
        invalidate_pending <= 1'b1;
      end else if (start) begin
        invalidate_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      config_data <= {invalidate_pending, surface_base, hit_reuse, control};
    end
  end

  // read data of a register, as it will be after this cycle
  always_comb begin
    case (ahb_haddr[7:2])
      CTRL: read_value = {28'h0, control_next};
      HIT_REUSE: read_value = {22'h0, hit_reuse_next};
      SURFACE: read_value = {28'h0, surface_base_next};
      STATUS: read_value = {29'h0, zero_read, busy | (config_write & ~core_in_reset), core_in_reset};
      default: read_value = 32'h0;
    endcase
  end

  // data phase and wait states
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      ready_q <= 1'b1;
      snapshot_wait <= 1'b0;
      snapshot_request <= 1'b0;
      zero_read <= 1'b0;
    end else if (ready_q) begin
      if (taken & ahb_hwrite & (ahb_haddr[7:2] <= COMMAND) & (busy | config_write)) begin
        ready_q <= 1'b0;
      end else if (taken & ~ahb_hwrite & counter_address & ~core_in_reset) begin
        ready_q <= 1'b0;
        snapshot_wait <= 1'b1;
        snapshot_index <= ahb_haddr[4:2];
      end else if (taken & ~ahb_hwrite & counter_address) begin
        zero_read <= 1'b1;
      end
    end else if (snapshot_wait & core_in_reset) begin
      snapshot_request <= 1'b0;
      snapshot_wait <= 1'b0;
      zero_read <= 1'b1;
      ready_q <= 1'b1;
    end else if (snapshot_wait & snapshot_request & snapshot_done) begin
      snapshot_request <= 1'b0;
      snapshot_wait <= 1'b0;
      zero_read <= 1'b0;
      ready_q <= 1'b1;
    end else if (snapshot_wait & ~snapshot_request & ~snapshot_done) begin
      snapshot_request <= 1'b1;
    end else if (~snapshot_wait & ~busy) begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      phase_valid <= taken;
      phase_write <= ahb_hwrite;
      phase_address <= ahb_haddr[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= '0;
    end else if (ready_q & taken & ~ahb_hwrite & ~(counter_address & ~core_in_reset)) begin
      ahb_hrdata <= read_value;
    end else if (snapshot_wait & core_in_reset) begin
      ahb_hrdata <= '0;
    end else if (snapshot_wait & snapshot_request & snapshot_done) begin
      ahb_hrdata <= snapshot_value;
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = 1'b0;

endmodule
