// 64x256 SRAM wrapper

module scd_ram_64x256 (
  input  logic           clk,
  input  logic           test_enable,
  input  logic           select,
  input  logic           write,
  input  logic     [5:0] address,
  input  logic   [255:0] write_data,
  output logic   [255:0] read_data
);

  logic macro_clk;

  scd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (select)
  );

endmodule
