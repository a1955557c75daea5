// Branch metric

module scd_branch_metric (
  input  logic signed [5:0] llr,
  input  logic signed [5:0] apri,
  input  logic              use_apri,
  input  logic        [3:0] limit,
  output logic signed [4:0] metric,
  output logic              saturated
);

  logic signed [6:0] apri_term;
  logic signed [6:0] sum;
  logic signed [5:0] half;
  logic signed [5:0] upper;
  logic signed [5:0] lower;
  logic              above;
  logic              below;

  // Add the a-priori value when the pass uses it
  assign apri_term = use_apri ? 7'(apri) : 7'sd0;
  assign sum = 7'(llr) + apri_term;

  // Halve, rounding toward minus infinity
  assign half = sum[6:1];

  // Clamp to the limit
  assign upper = signed'({2'b00, limit});
  assign lower = -upper;
  assign above = half > upper;
  assign below = half < lower;

  always_comb begin
    if (above) begin
      metric = 5'(upper);
    end else if (below) begin
      metric = 5'(lower);
    end else begin
      metric = 5'(half);
    end
  end

  assign saturated = above | below;

endmodule
