// Data SRAM wrapper, a way in two 256x64 halves that are always accessed together
module tfu_data_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // texels 0 and 1
  fakeram_256x64 u_low (
    .rd_out  (read_data[63:0]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[63:0]),
    .clk     (clk),
    .ce_in   (enable)
  );

  // texels 2 and 3
  fakeram_256x64 u_high (
    .rd_out  (read_data[127:64]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[127:64]),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
