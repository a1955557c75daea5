// 128x64 SRAM wrapper

module scd_ram_128x64 (
  input  logic           clk,
  input  logic           test_enable,
  input  logic           select,
  input  logic           write,
  input  logic     [6:0] address,
  input  logic    [63:0] write_data,
  output logic    [63:0] read_data
);

  logic macro_clk;

  scd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (select)
  );

endmodule
