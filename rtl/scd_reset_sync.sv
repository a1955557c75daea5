// Reset synchronizer

module scd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic arst_n;
  logic sync_first;
  logic sync_second;
  logic hold_first;
  logic hold_second;

  // Hold the asynchronous reset off in scan mode
  assign arst_n = reset_n | scan_mode;

  // Synchronize the release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Retime the assertion as well
  //
  // These two flops have no reset, so the domain sees reset asserted on a
  // clock edge too and never directly from the pin.
  always_ff @(posedge clk) begin
    hold_first <= sync_second;
    hold_second <= hold_first;
  end

  assign reset = ~hold_second;

endmodule
