// Core side of the configuration transfer.
// Enables and the hit reuse distance are applied as soon as a transfer is
// taken. A new hash or an invalidation first closes the ports and waits for
// the unit to drain, then invalidates the banks, and switches the hash and
// reopens in the first cycle of their sweep. After a core reset the ports stay
// closed until a full configuration has arrived and the banks are idle.
module tfu_config
  import tfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,

  // handshake with the register block
  input  logic                  config_request,
  input  logic [18:0]           config_data,
  output logic                  config_acknowledge,
  output logic                  config_wanted,

  // quiet reports, each registered once here
  input  logic                  demand_credits_full,
  input  logic [1:0]            demand_ports_idle,
  input  logic                  predictor_idle,
  input  logic [BANKS-1:0]      banks_idle,
  input  logic [COLUMNS-1:0]    return_stops_idle,
  input  logic [1:0]            return_ports_idle,

  // settings in effect
  output logic                  demand_open,
  output logic                  predictor_open,
  output logic                  prefetch_enable,
  output logic [7:0]            fold_mask,
  output logic [REUSE_BITS-1:0] hit_reuse,
  output logic [3:0]            surface_base,
  output logic                  invalidate
);

  typedef enum logic [2:0] {
    WAIT_CONFIG,
    SETTLE,
    OPEN,
    DRAIN,
    SWEEP,
    ACKNOWLEDGE
  } state_t;

  // Long enough for an invalidate to reach the banks and for their idle to
  // come back through the stops, with margin.
  localparam int QUIET_CYCLES = 15;

  logic       reset_n;
  state_t     state;
  logic       request;
  logic       request_dropped;
  logic       quiet_now;
  logic [3:0] quiet_count;
  logic       quiet;
  logic       ports_open;
  logic       demand_enable;
  logic [1:0] hash;
  logic [1:0] new_hash;
  logic       take;

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // Crossing from fabric_clk, the request level. The data it qualifies is
  // held by the register block until the acknowledge returns.
  tfu_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (request)
  );

  // groups of tag bits folded into the bank, by hash
  function automatic logic [7:0] fold_of(input logic [1:0] select);
    case (select)
      2'd0: fold_of = 8'h00;
      2'd1: fold_of = 8'h01;
      2'd2: fold_of = 8'h03;
      default: fold_of = 8'hff;
    endcase
  endfunction

  // quiet for QUIET_CYCLES cycles in a row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_now <= 1'b0;
    end else begin
      quiet_now <= demand_credits_full & (&demand_ports_idle) & predictor_idle & (&banks_idle) & (&return_stops_idle) & (&return_ports_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= '0;
    end else if (~quiet_now | (state == OPEN) | invalidate) begin
      quiet_count <= '0;
    end else if (~quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign quiet = quiet_count == 4'(QUIET_CYCLES);

  // a transfer is taken
  assign take = request & ~config_acknowledge & ((state == WAIT_CONFIG) | (state == OPEN));

  // settings
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      demand_enable <= 1'b0;
      prefetch_enable <= 1'b0;
      hit_reuse <= '0;
      surface_base <= '0;
      hash <= '0;
      fold_mask <= '0;
      new_hash <= '0;
    end else begin
      if (take) begin
        demand_enable <= config_data[0];
        prefetch_enable <= config_data[1];
        new_hash <= config_data[3:2];
        hit_reuse <= config_data[13:4];
        surface_base <= config_data[17:14];
      end
      if (take & (state == WAIT_CONFIG)) begin
        hash <= config_data[3:2];
        fold_mask <= fold_of(config_data[3:2]);
      end
      if ((state == SWEEP) & quiet) begin
        hash <= new_hash;
        fold_mask <= fold_of(new_hash);
      end
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAIT_CONFIG;
      config_acknowledge <= 1'b0;
      request_dropped <= 1'b0;
      invalidate <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      invalidate <= 1'b0;
      if (take) begin
        request_dropped <= 1'b0;
      end else if (~request) begin
        request_dropped <= 1'b1;
      end
      case (state)
        WAIT_CONFIG: begin
          if (take) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (quiet & request_dropped) begin
            state <= WAIT_CONFIG;
          end else if (quiet) begin
            ports_open <= 1'b1;
            config_acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        OPEN: begin
          if (take & ((config_data[3:2] != hash) | config_data[18])) begin
            ports_open <= 1'b0;
            state <= DRAIN;
          end else if (take) begin
            config_acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        DRAIN: begin
          if (quiet) begin
            invalidate <= 1'b1;
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (quiet & request_dropped) begin
            ports_open <= 1'b1;
            state <= OPEN;
          end else if (quiet) begin
            ports_open <= 1'b1;
            config_acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (~request) begin
            config_acknowledge <= 1'b0;
            state <= OPEN;
          end
        end
        default: begin
          state <= WAIT_CONFIG;
        end
      endcase
    end
  end

  // The wanted flag crosses to fabric_clk, so it comes from its own flop.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_wanted <= 1'b1;
    end else begin
      config_wanted <= (state == WAIT_CONFIG) | (state == SETTLE);
    end
  end

  // The ports open in the same cycle for both kinds of traffic.
  assign demand_open = ports_open & demand_enable;
  assign predictor_open = ports_open;

endmodule
