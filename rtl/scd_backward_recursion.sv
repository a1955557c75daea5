// Backward recursion

module scd_backward_recursion (
  input  logic               clk,
  input  logic               step,
  input  logic               from_seed,
  input  logic       [127:0] seed,
  input  logic signed  [4:0] metric,
  output logic       [127:0] metrics
);

  function automatic logic within_spread(input logic [7:0] value, input logic [7:0] reference);
    logic signed [7:0] difference;
    difference = value - reference;
    return difference >= -8'sd120 && difference <= 8'sd120;
  endfunction

  logic [127:0] previous;
  logic [127:0] metrics_next;
  logic   [7:0] branch_one;
  logic   [7:0] branch_zero;

  // Pick the starting vector
  assign previous = from_seed ? seed : metrics;

  // Branch metrics of the appended bit
  assign branch_one = 8'(metric);
  assign branch_zero = -branch_one;

  // Add, compare and select per state
  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam int ZERO = (state << 1) & 15;
    localparam int ONE = ((state << 1) | 1) & 15;

    if (state == 0 || state == 5) begin : g_one_only
      assign metrics_next[8*state +: 8] = previous[8*ONE +: 8] + branch_one;
    end else if (state == 10 || state == 15) begin : g_zero_only
      assign metrics_next[8*state +: 8] = previous[8*ZERO +: 8] + branch_zero;
    end else begin : g_compare
      logic [7:0] sum_zero;
      logic [7:0] sum_one;
      logic [7:0] difference;

      assign sum_zero = previous[8*ZERO +: 8] + branch_zero;
      assign sum_one = previous[8*ONE +: 8] + branch_one;
      assign difference = sum_zero - sum_one;
      assign metrics_next[8*state +: 8] = difference[7] ? sum_one : sum_zero;
    end
  end

  // Advance one trellis step
  always_ff @(posedge clk) begin
    if (step) begin
      metrics <= metrics_next;
    end
  end

  // Check the metric spread
  always_ff @(posedge clk) begin
    for (int state = 0; state < 16; state++) begin
      assert (!step || from_seed || $isunknown(metrics) || within_spread(metrics[8*state +: 8], metrics[15:8]))
        else $error("backward metric spread over 120 at state %0d", state);
    end
  end

endmodule
