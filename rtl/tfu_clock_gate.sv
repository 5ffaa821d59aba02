// Clock gate on the kit cell
module tfu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset so that synchronous resets reach the flops behind it.
  logic enable_or_reset;
  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_cell (
    .GCLK (gated_clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
