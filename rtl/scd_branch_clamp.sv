// Branch metric clamp

module scd_branch_clamp (
  input  logic signed [6:0] sum,
  input  logic        [3:0] limit,
  output logic signed [4:0] metric,
  output logic              saturated
);

  logic signed [5:0] half;
  logic signed [5:0] upper;
  logic signed [5:0] lower;
  logic              above;
  logic              below;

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
