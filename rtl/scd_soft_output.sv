// Soft output

module scd_soft_output (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid_in,
  input  logic       [127:0] alpha,
  input  logic       [127:0] beta,
  input  logic signed  [4:0] metric,
  input  logic signed  [5:0] llr,
  input  logic signed  [5:0] apri,
  input  logic         [4:0] limit,
  output logic               valid_out,
  output logic signed  [5:0] ldpc_ext,
  output logic signed  [5:0] det_ext,
  output logic               saturated
);

  function automatic logic signed [8:0] maximum(input logic signed [8:0] first, input logic signed [8:0] second);
    return (first > second) ? first : second;
  endfunction

  logic        [3:1] valid_stage;
  logic signed [4:0] metric_stage [1:3];
  logic signed [5:0] llr_stage [1:3];
  logic signed [5:0] apri_stage [1:3];
  logic        [4:0] limit_stage [1:3];

  // Delay the valid bit
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      valid_out <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[2:1], valid_in};
      valid_out <= valid_stage[3];
    end
  end

  // Carry the bit's inputs beside the datapath
  always_ff @(posedge clk) begin
    metric_stage[1] <= metric;
    llr_stage[1] <= llr;
    apri_stage[1] <= apri;
    limit_stage[1] <= limit;
    for (int stage = 2; stage <= 3; stage++) begin
      metric_stage[stage] <= metric_stage[stage-1];
      llr_stage[stage] <= llr_stage[stage-1];
      apri_stage[stage] <= apri_stage[stage-1];
      limit_stage[stage] <= limit_stage[stage-1];
    end
  end

  // Re-reference and sum per state
  //
  // Both vectors are taken relative to state 0001, which has two
  // predecessors. The 8-bit differences are exact because the spread stays
  // under 128.
  logic signed [8:0] state_sum [16];
  logic signed [8:0] state_sum_q [16];

  for (genvar state = 0; state < 16; state++) begin : g_sum
    logic signed [7:0] alpha_relative;
    logic signed [7:0] beta_relative;

    assign alpha_relative = alpha[8*state +: 8] - alpha[15:8];
    assign beta_relative = beta[8*state +: 8] - beta[15:8];
    assign state_sum[state] = 9'(alpha_relative) + 9'(beta_relative);
  end

  always_ff @(posedge clk) begin
    state_sum_q <= state_sum;
  end

  // Reduce odd and even states to pairs
  logic signed [8:0] odd_pair [2];
  logic signed [8:0] even_pair [2];
  logic signed [8:0] odd_pair_q [2];
  logic signed [8:0] even_pair_q [2];

  for (genvar half = 0; half < 2; half++) begin : g_tree
    logic signed [8:0] odd_first;
    logic signed [8:0] odd_second;
    logic signed [8:0] even_first;
    logic signed [8:0] even_second;

    assign odd_first = maximum(state_sum_q[8*half+1], state_sum_q[8*half+3]);
    assign odd_second = maximum(state_sum_q[8*half+5], state_sum_q[8*half+7]);
    assign even_first = maximum(state_sum_q[8*half], state_sum_q[8*half+2]);
    assign even_second = maximum(state_sum_q[8*half+4], state_sum_q[8*half+6]);
    assign odd_pair[half] = maximum(odd_first, odd_second);
    assign even_pair[half] = maximum(even_first, even_second);
  end

  always_ff @(posedge clk) begin
    odd_pair_q <= odd_pair;
    even_pair_q <= even_pair;
  end

  // Take the posterior
  logic signed [8:0] odd_best;
  logic signed [8:0] even_best;
  logic signed [9:0] posterior;
  logic signed [9:0] posterior_q;

  assign odd_best = maximum(odd_pair_q[0], odd_pair_q[1]);
  assign even_best = maximum(even_pair_q[0], even_pair_q[1]);
  assign posterior = 10'(odd_best) - 10'(even_best);

  always_ff @(posedge clk) begin
    posterior_q <= posterior;
  end

  // Form and clamp the extrinsics
  logic signed [10:0] extrinsic;
  logic signed [11:0] ldpc_sum;
  logic signed [11:0] det_sum;
  logic signed [11:0] upper;
  logic signed [11:0] lower;
  logic               ldpc_clamped;
  logic               det_clamped;
  logic signed  [5:0] ldpc_value;
  logic signed  [5:0] det_value;

  assign extrinsic = 11'(posterior_q) - 11'(metric_stage[3]) * 11'sd2;
  assign ldpc_sum = 12'(extrinsic) + 12'(llr_stage[3]);
  assign det_sum = 12'(extrinsic) + 12'(apri_stage[3]);
  assign upper = signed'({7'b0, limit_stage[3]});
  assign lower = -upper;

  always_comb begin
    ldpc_clamped = 1'b1;
    if (ldpc_sum > upper) begin
      ldpc_value = 6'(upper);
    end else if (ldpc_sum < lower) begin
      ldpc_value = 6'(lower);
    end else begin
      ldpc_value = 6'(ldpc_sum);
      ldpc_clamped = 1'b0;
    end
  end

  always_comb begin
    det_clamped = 1'b1;
    if (det_sum > upper) begin
      det_value = 6'(upper);
    end else if (det_sum < lower) begin
      det_value = 6'(lower);
    end else begin
      det_value = 6'(det_sum);
      det_clamped = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ldpc_ext <= ldpc_value;
    det_ext <= det_value;
    saturated <= ldpc_clamped | det_clamped;
  end

endmodule
