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

  // Add the a-priori value when the pass uses it
  assign apri_term = use_apri ? 7'(apri) : 7'sd0;
  assign sum = 7'(llr) + apri_term;

  // Halve and clamp
  scd_branch_clamp u_clamp (
    .sum       (sum),
    .limit     (limit),
    .metric    (metric),
    .saturated (saturated)
  );

endmodule
