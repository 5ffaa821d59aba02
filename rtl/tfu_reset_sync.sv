// Reset synchronizer, asserted asynchronously and released on the clock
module tfu_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stages;

  // The kit's asynchronous-reset flops are used here and nowhere else.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= '0;
    end else begin
      stages <= STAGES'({stages, 1'b1});
    end
  end

  // scan test takes the pin
  assign reset_out_n = test_mode ? reset_in_n : stages[STAGES-1];

endmodule
