// Decoder engine

module scd_engine #(
  parameter int ENGINE = 0,
  parameter int ENGINES = 6
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  // Detector and LDPC lanes
  input  logic signed [5:0] det_llr,
  input  logic              det_valid,
  input  logic              det_start,
  input  logic signed [5:0] ldpc_apri,
  input  logic              ldpc_valid,
  input  logic              ldpc_start,
  input  logic              west_valid,
  input  logic              west_start,
  output logic              lane_valid,
  output logic              lane_start,
  output logic              window_start_out,
  output logic signed [5:0] det_ext,
  output logic              det_ext_valid,
  output logic signed [5:0] ldpc_ext,
  output logic              ldpc_ext_valid,

  // Scheduler chains
  input  logic       [19:0] cmd_in,
  output logic       [19:0] cmd_out,
  input  logic        [2:0] err_in,
  output logic        [2:0] err_out,
  input  logic       [16:0] read_in,
  output logic       [16:0] read_out,

  // Seed links
  input  logic       [16:0] fwd_seed_in,
  output logic       [16:0] fwd_seed_out,
  input  logic       [16:0] fwd_wrap_in,
  output logic       [16:0] fwd_wrap_out,
  input  logic       [16:0] bwd_seed_in,
  output logic       [16:0] bwd_seed_out,
  input  logic       [16:0] bwd_wrap_in,
  output logic       [16:0] bwd_wrap_out,

  output logic       [15:0] status,
  output logic        [1:0] push_result
);

  localparam bit FIRST_ENGINE = ENGINE == 0;
  localparam bit LAST_ENGINE = ENGINE == ENGINES - 1;

  // Lane input registers
  logic signed [5:0] det_llr_in;
  logic              det_valid_in;
  logic              det_start_in;
  logic signed [5:0] ldpc_apri_in;
  logic              ldpc_valid_in;
  logic              ldpc_start_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      det_valid_in <= 1'b0;
      det_start_in <= 1'b0;
      ldpc_valid_in <= 1'b0;
      ldpc_start_in <= 1'b0;
    end else begin
      det_valid_in <= det_valid;
      det_start_in <= det_start;
      ldpc_valid_in <= ldpc_valid;
      ldpc_start_in <= ldpc_start;
    end
  end

  always_ff @(posedge clk) begin
    det_llr_in <= det_llr;
    ldpc_apri_in <= ldpc_apri;
  end

  assign lane_valid = det_valid_in;
  assign lane_start = det_valid_in && det_start_in;

  // Lane control
  logic       window_start;
  logic       bit_valid;
  logic       bit_first;
  logic       bit_last;
  logic       window_context;
  logic [4:0] window_slot;
  logic [4:0] window_count;
  logic       window_use_apri;
  logic [3:0] window_hlim;
  logic [4:0] window_xlim;
  logic       fwd_seed_use;
  logic       bwd_seed_use;
  logic       commit;
  logic       flush;
  logic       bm_saturation;
  logic       ext_saturation;

  scd_lane_control #(
    .ENGINE  (ENGINE),
    .ENGINES (ENGINES)
  ) u_lane_control (
    .clk            (clk),
    .reset          (reset),
    .in_det_valid   (det_valid_in),
    .in_det_start   (det_start_in),
    .in_ldpc_valid  (ldpc_valid_in),
    .in_ldpc_start  (ldpc_start_in),
    .west_valid     (west_valid),
    .west_start     (west_start),
    .cmd_in         (cmd_in),
    .cmd_out        (cmd_out),
    .err_in         (err_in),
    .err_out        (err_out),
    .read_in        (read_in),
    .read_out       (read_out),
    .bm_saturation  (bm_saturation),
    .ext_saturation (ext_saturation),
    .window_start   (window_start),
    .bit_valid      (bit_valid),
    .bit_first      (bit_first),
    .bit_last       (bit_last),
    .window_context (window_context),
    .slot           (window_slot),
    .count          (window_count),
    .use_apri       (window_use_apri),
    .hlim           (window_hlim),
    .xlim           (window_xlim),
    .fwd_seed_use   (fwd_seed_use),
    .bwd_seed_use   (bwd_seed_use),
    .commit         (commit),
    .flush          (flush),
    .status         (status),
    .push_result    (push_result)
  );

  assign window_start_out = window_start;

  // Second lane registers
  logic signed [5:0] llr_second;
  logic signed [5:0] apri_second;
  logic signed [5:0] apri_node;

  always_ff @(posedge clk) begin
    llr_second <= det_llr_in;
    apri_second <= ldpc_apri_in;
  end

  // A-priori node
  //
  // The a-priori scaling of the functional ECO goes in front of this node.
  // Everything downstream, the buffered copy included, takes the value from
  // here, so the node is zero in a pass without a-priori values.
  assign apri_node = window_use_apri ? apri_second : 6'sd0;

  // Window sequencing
  logic       phase;
  logic       last_phase;
  logic       window_shift;
  logic       bank;
  logic [6:0] next_index;
  logic [6:0] lane_index;

  assign lane_index = bit_first ? 7'd0 : next_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= '0;
    end else if (bit_valid) begin
      next_index <= lane_index + 7'd1;
    end
  end

  // Note which windows start an odd number of cycles after the last one
  //
  // The two buffers alternate write and read cycles between neighbouring
  // windows. Such a window shifts its buffer writes by one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      last_phase <= 1'b0;
      window_shift <= 1'b0;
      bank <= 1'b0;
    end else begin
      phase <= !phase;
      if (bit_first) begin
        window_shift <= phase == last_phase;
      end
      if (bit_last) begin
        last_phase <= phase;
        bank <= !bank;
      end
    end
  end

  // Forward branch metric
  //
  // The sum is registered before the clamp, so that the paths from the
  // second a-priori register keep the reserve that the ECO's scaling needs.
  logic signed [6:0] forward_sum_third;
  logic        [3:0] forward_limit_third;
  logic signed [4:0] forward_metric;
  logic signed [4:0] forward_metric_fourth;

  always_ff @(posedge clk) begin
    forward_sum_third <= 7'(llr_second) + 7'(apri_node);
    forward_limit_third <= window_hlim;
  end

  scd_branch_clamp u_forward_branch_metric (
    .sum       (forward_sum_third),
    .limit     (forward_limit_third),
    .metric    (forward_metric),
    .saturated ()
  );

  always_ff @(posedge clk) begin
    forward_metric_fourth <= forward_metric;
  end

  // Forward pipeline control
  logic       input_valid_third;
  logic       input_first_third;
  logic [6:0] input_index_third;
  logic       input_bank_third;
  logic       forward_step;
  logic       forward_from_seed;
  logic [6:0] forward_index;
  logic       forward_bank;
  logic       alpha_write;
  logic       alpha_last;
  logic [6:0] alpha_index;
  logic       alpha_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_third <= 1'b0;
      forward_step <= 1'b0;
      alpha_write <= 1'b0;
      alpha_last <= 1'b0;
    end else begin
      input_valid_third <= bit_valid;
      forward_step <= input_valid_third;
      alpha_write <= forward_step && forward_index != 7'd127;
      alpha_last <= forward_step && forward_index == 7'd127;
    end
  end

  // Reset the step index, since it addresses the input buffer while idle
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_index <= '0;
    end else begin
      forward_index <= input_index_third;
    end
  end

  always_ff @(posedge clk) begin
    input_first_third <= bit_first;
    input_index_third <= lane_index;
    input_bank_third <= bank;
    forward_from_seed <= input_first_third;
    forward_bank <= input_bank_third;
    alpha_index <= forward_index;
    alpha_bank <= forward_bank;
  end

  // Datapath clock gate
  //
  // The recursions and the soft-output unit run only while a window is in
  // flight. Reset opens the gate so that the soft-output valids clear.
  logic       datapath_clk;
  logic       datapath_enable;
  logic [7:1] token_valid;

  assign datapath_enable = reset || forward_step || (|token_valid[7:3]);

  scd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Forward recursion
  logic [127:0] forward_seed;
  logic [127:0] alpha;

  scd_forward_recursion u_forward_recursion (
    .clk       (datapath_clk),
    .step      (forward_step),
    .from_seed (forward_from_seed),
    .seed      (forward_seed),
    .metric    (forward_metric_fourth),
    .metrics   (alpha)
  );

  // Forward banks
  logic         bank_a_select;
  logic         bank_b_select;
  logic         bank_a_write;
  logic         bank_b_write;
  logic   [6:0] bank_a_address;
  logic   [6:0] bank_b_address;
  logic [127:0] bank_a_read_data;
  logic [127:0] bank_b_read_data;
  logic         alpha_read;
  logic   [6:0] alpha_read_index;
  logic         alpha_read_bank;

  assign bank_a_select = (alpha_write && !alpha_bank) || (alpha_read && !alpha_read_bank);
  assign bank_b_select = (alpha_write && alpha_bank) || (alpha_read && alpha_read_bank);
  assign bank_a_write = alpha_write && !alpha_bank;
  assign bank_b_write = alpha_write && alpha_bank;
  assign bank_a_address = bank_a_write ? alpha_index : alpha_read_index;
  assign bank_b_address = bank_b_write ? alpha_index : alpha_read_index;

  scd_ram_128x64 u_bank_a_low (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (bank_a_select),
    .write       (bank_a_write),
    .address     (bank_a_address),
    .write_data  (alpha[63:0]),
    .read_data   (bank_a_read_data[63:0])
  );

  scd_ram_128x64 u_bank_a_high (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (bank_a_select),
    .write       (bank_a_write),
    .address     (bank_a_address),
    .write_data  (alpha[127:64]),
    .read_data   (bank_a_read_data[127:64])
  );

  scd_ram_128x64 u_bank_b_low (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (bank_b_select),
    .write       (bank_b_write),
    .address     (bank_b_address),
    .write_data  (alpha[63:0]),
    .read_data   (bank_b_read_data[63:0])
  );

  scd_ram_128x64 u_bank_b_high (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (bank_b_select),
    .write       (bank_b_write),
    .address     (bank_b_address),
    .write_data  (alpha[127:64]),
    .read_data   (bank_b_read_data[127:64])
  );

  // Backward stage settings
  //
  // A window's backward pass outlasts its settings at lane control, so they
  // are copied here when its last bit is in. Per-bit values then travel with
  // each bit down the backward pipeline.
  logic       back_context;
  logic [4:0] back_slot;
  logic [4:0] back_count;
  logic [3:0] back_hlim;
  logic [4:0] back_xlim;
  logic       back_bank;
  logic       back_shift;
  logic       back_committed;

  always_ff @(posedge clk) begin
    if (bit_last) begin
      back_context <= window_context;
      back_slot <= window_slot;
      back_count <= window_count;
      back_hlim <= window_hlim;
      back_xlim <= window_xlim;
      back_bank <= bank;
      back_shift <= window_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      back_committed <= 1'b0;
    end else if (bit_last) begin
      back_committed <= 1'b0;
    end else if (commit) begin
      back_committed <= 1'b1;
    end
  end

  // Backward pipeline
  //
  // Stage 0 issues bit n from 127 down to 0. Stage 2 forms its branch
  // metric, stage 3 takes the backward step and starts the soft output, and
  // stage 7 has the extrinsics.
  logic       issue_valid;
  logic [6:0] issue_index;
  logic [6:0] token_index [1:7];
  logic [7:1] token_bank;
  logic [6:1] token_shift;
  logic [3:0] token_hlim [1:2];
  logic [4:0] token_xlim [1:3];
  logic [7:3] token_bm_saturated;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
    end else if (bit_last) begin
      issue_valid <= 1'b1;
      issue_index <= 7'd127;
    end else if (issue_valid) begin
      issue_valid <= issue_index != 7'd0;
      issue_index <= issue_index - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[6:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    token_index[1] <= issue_index;
    token_bank[1] <= back_bank;
    token_shift[1] <= back_shift;
    for (int stage = 2; stage < 8; stage++) begin
      token_index[stage] <= token_index[stage-1];
      token_bank[stage] <= token_bank[stage-1];
    end
    token_shift[6:2] <= token_shift[5:1];
    token_hlim[1] <= back_hlim;
    token_hlim[2] <= token_hlim[1];
    token_xlim[1] <= back_xlim;
    token_xlim[2] <= token_xlim[1];
    token_xlim[3] <= token_xlim[2];
  end

  // Read the forward metrics two cycles before their bit is used
  //
  // Bit 127 takes alpha from the forward seed sender, which captured it.
  always_ff @(posedge clk) begin
    if (reset) begin
      alpha_read <= 1'b0;
    end else begin
      alpha_read <= issue_valid && issue_index != 7'd127;
    end
  end

  assign alpha_read_index = token_index[1];
  assign alpha_read_bank = token_bank[1];

  logic         alpha_read_pending;
  logic         alpha_read_pending_bank;
  logic [127:0] alpha_stored;

  always_ff @(posedge clk) begin
    if (reset) begin
      alpha_read_pending <= 1'b0;
    end else begin
      alpha_read_pending <= alpha_read;
    end
  end

  always_ff @(posedge clk) begin
    alpha_read_pending_bank <= alpha_read_bank;
  end

  always_ff @(posedge clk) begin
    if (alpha_read_pending) begin
      alpha_stored <= alpha_read_pending_bank ? bank_b_read_data : bank_a_read_data;
    end
  end

  // Input buffer
  logic signed [5:0] reverse_llr;
  logic signed [5:0] reverse_apri;
  logic              input_buffer_select;
  logic              input_buffer_write;
  logic        [7:0] input_buffer_address;
  logic       [31:0] input_buffer_write_data;
  logic       [31:0] input_buffer_read_data;

  scd_input_buffer_control u_input_buffer_control (
    .clk                (clk),
    .reset              (reset),
    .llr                (llr_second),
    .apri               (apri_node),
    .shift              (window_shift),
    .input_valid        (bit_valid),
    .input_index        (lane_index),
    .input_bank         (bank),
    .issue_valid        (issue_valid),
    .issue_index        (issue_index),
    .issue_bank         (back_bank),
    .select_valid       (token_valid[1]),
    .select_index       (token_index[1]),
    .reverse_llr        (reverse_llr),
    .reverse_apri       (reverse_apri),
    .buffer_select      (input_buffer_select),
    .buffer_write       (input_buffer_write),
    .buffer_address     (input_buffer_address),
    .buffer_write_data  (input_buffer_write_data),
    .buffer_read_data   (input_buffer_read_data)
  );

  scd_ram_256x32 u_input_buffer (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (input_buffer_select),
    .write       (input_buffer_write),
    .address     (input_buffer_address),
    .write_data  (input_buffer_write_data),
    .read_data   (input_buffer_read_data)
  );

  // Backward branch metric
  logic signed [4:0] backward_metric_next;
  logic              backward_saturated_next;
  logic signed [4:0] backward_metric;
  logic signed [5:0] backward_llr;
  logic signed [5:0] backward_apri;

  scd_branch_metric u_backward_branch_metric (
    .llr       (reverse_llr),
    .apri      (reverse_apri),
    .use_apri  (1'b1),
    .limit     (token_hlim[2]),
    .metric    (backward_metric_next),
    .saturated (backward_saturated_next)
  );

  always_ff @(posedge clk) begin
    backward_metric <= backward_metric_next;
    backward_llr <= reverse_llr;
    backward_apri <= reverse_apri;
    token_bm_saturated[3] <= backward_saturated_next;
    token_bm_saturated[7:4] <= token_bm_saturated[6:3];
  end

  // Backward recursion
  logic         first_bit_back;
  logic [127:0] backward_seed;
  logic [127:0] beta;
  logic [127:0] forward_seed_held;

  // Decode the first reverse bit a stage early
  //
  // The select fans out to 384 muxes, and one of them sits in the backward
  // recursion's loop, so it must leave a register directly.
  logic first_bit_output;

  always_ff @(posedge clk) begin
    first_bit_back <= token_index[2] == 7'd127;
    first_bit_output <= token_index[2] == 7'd127;
  end

  scd_backward_recursion u_backward_recursion (
    .clk       (datapath_clk),
    .step      (token_valid[3]),
    .from_seed (first_bit_back),
    .seed      (backward_seed),
    .metric    (backward_metric),
    .metrics   (beta)
  );

  // Soft output
  logic         soft_valid;
  logic signed [5:0] soft_ldpc;
  logic signed [5:0] soft_det;
  logic         soft_saturated;

  scd_soft_output u_soft_output (
    .clk       (datapath_clk),
    .reset     (reset),
    .valid_in  (token_valid[3]),
    .alpha     (first_bit_output ? forward_seed_held : alpha_stored),
    .beta      (first_bit_output ? backward_seed : beta),
    .metric    (backward_metric),
    .llr       (backward_llr),
    .apri      (backward_apri),
    .limit     (token_xlim[3]),
    .valid_out (soft_valid),
    .ldpc_ext  (soft_ldpc),
    .det_ext   (soft_det),
    .saturated (soft_saturated)
  );

  // Output reorder buffer
  logic        output_buffer_select;
  logic        output_buffer_write;
  logic  [7:0] output_buffer_address;
  logic [31:0] output_buffer_write_data;
  logic [31:0] output_buffer_read_data;
  logic        tail_committed;
  logic        tail_context;
  logic  [4:0] tail_slot;

  scd_output_reorder u_output_reorder (
    .clk                  (clk),
    .reset                (reset),
    .next_valid           (token_valid[6]),
    .next_index           (token_index[6]),
    .next_bank            (token_bank[6]),
    .next_shift           (token_shift[6]),
    .result_valid         (soft_valid),
    .result_odd           (token_index[7][0]),
    .result_bank          (token_bank[7]),
    .result_committed     (tail_committed),
    .result_ldpc          (soft_ldpc),
    .result_det           (soft_det),
    .result_bm_saturated  (token_bm_saturated[7]),
    .result_ext_saturated (soft_saturated),
    .buffer_select        (output_buffer_select),
    .buffer_write         (output_buffer_write),
    .buffer_address       (output_buffer_address),
    .buffer_write_data    (output_buffer_write_data),
    .buffer_read_data     (output_buffer_read_data),
    .det_ext              (det_ext),
    .det_ext_valid        (det_ext_valid),
    .ldpc_ext             (ldpc_ext),
    .ldpc_ext_valid       (ldpc_ext_valid),
    .bm_saturation        (bm_saturation),
    .ext_saturation       (ext_saturation)
  );

  scd_ram_256x32 u_output_buffer (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (output_buffer_select),
    .write       (output_buffer_write),
    .address     (output_buffer_address),
    .write_data  (output_buffer_write_data),
    .read_data   (output_buffer_read_data)
  );

  // Keep the end of the backward stage
  //
  // Bit 0 enters the backward pipeline in the last cycle of these settings,
  // so the commit state and the seed target are kept for the backward seed
  // and the output.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_committed <= 1'b0;
    end else if (issue_valid && issue_index == 7'd0) begin
      tail_committed <= back_committed;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_index == 7'd0) begin
      tail_context <= back_context;
      tail_slot <= back_slot;
    end
  end

  // Forward seed sender
  //
  // Alpha 127 is in the forward register for one cycle only, so it is
  // captured for the link whether or not the window is later committed.
  logic       forward_capture;
  logic       forward_send;
  logic [4:0] forward_target_slot;

  assign forward_capture = alpha_last;

  if (LAST_ENGINE) begin : g_forward_wrap
    assign forward_send = commit && back_slot != back_count;
    assign forward_target_slot = back_slot + 5'd1;
  end else begin : g_forward_next
    assign forward_send = commit;
    assign forward_target_slot = back_slot;
  end

  scd_seed_sender u_forward_sender (
    .clk          (clk),
    .reset        (reset),
    .load         (forward_capture),
    .load_metrics (alpha),
    .start        (forward_send),
    .target       ({back_context, forward_target_slot}),
    .metrics      (forward_seed_held),
    .link_out     (fwd_seed_out)
  );

  // Backward seed sender
  logic       backward_capture;
  logic       backward_send;
  logic [4:0] backward_target_slot;

  assign backward_capture = token_valid[4] && token_index[4] == 7'd0 && tail_committed;

  if (FIRST_ENGINE) begin : g_backward_wrap
    assign backward_send = backward_capture && tail_slot != 5'd0;
    assign backward_target_slot = tail_slot - 5'd1;
  end else begin : g_backward_next
    assign backward_send = backward_capture;
    assign backward_target_slot = tail_slot;
  end

  scd_seed_sender u_backward_sender (
    .clk          (clk),
    .reset        (reset),
    .load         (backward_capture),
    .load_metrics (beta),
    .start        (backward_send),
    .target       ({tail_context, backward_target_slot}),
    .metrics      (),
    .link_out     (bwd_seed_out)
  );

  // Wrap links
  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_wrap_out <= '0;
      bwd_wrap_out <= '0;
    end else begin
      fwd_wrap_out <= fwd_wrap_in;
      bwd_wrap_out <= bwd_wrap_in;
    end
  end

  // Seed receivers
  logic         forward_pending;
  logic   [5:0] forward_target;
  logic [127:0] forward_received;
  logic         forward_written;
  logic         backward_pending;
  logic   [5:0] backward_target;
  logic [127:0] backward_received;
  logic         backward_written;

  // Drop the forward seeds of flushed passes
  //
  // Windows that ended before a flush still commit, so engine 5 can send
  // engine 0 a seed after the flush has passed it, for a slot that never
  // comes. Engine 0 discards from the flush to its next accepted window,
  // which follows the re-arm, so no seed of a later pass is lost.
  logic forward_discard;

  if (FIRST_ENGINE) begin : g_forward_discard
    logic flushed;

    always_ff @(posedge clk) begin
      if (reset) begin
        flushed <= 1'b0;
      end else if (flush) begin
        flushed <= 1'b1;
      end else if (bit_first) begin
        flushed <= 1'b0;
      end
    end

    assign forward_discard = flush || flushed;
  end else begin : g_forward_keep
    assign forward_discard = 1'b0;
  end

  scd_seed_receiver u_forward_receiver (
    .clk     (clk),
    .reset   (reset),
    .link_in (fwd_seed_in),
    .discard (forward_discard),
    .written (forward_written),
    .pending (forward_pending),
    .target  (forward_target),
    .metrics (forward_received)
  );

  scd_seed_receiver u_backward_receiver (
    .clk     (clk),
    .reset   (reset),
    .link_in (bwd_seed_in),
    .discard (1'b0),
    .written (backward_written),
    .pending (backward_pending),
    .target  (backward_target),
    .metrics (backward_received)
  );

  // Edge store
  logic         backward_read_soon;
  logic         edge_store_select;
  logic         edge_store_write;
  logic   [5:0] edge_store_address;
  logic [255:0] edge_store_write_data;
  logic [255:0] edge_store_read_data;

  assign backward_read_soon = bit_valid && (lane_index == 7'd124 || lane_index == 7'd125);

  scd_edge_store_control #(
    .HOLD_FORWARD (FIRST_ENGINE)
  ) u_edge_store_control (
    .clk                (clk),
    .reset              (reset),
    .forward_read       (bit_first),
    .forward_use        (fwd_seed_use),
    .forward_address    ({window_context, window_slot}),
    .backward_read      (bit_last),
    .backward_use       (bwd_seed_use),
    .backward_address   ({window_context, window_slot}),
    .backward_read_soon (backward_read_soon),
    .forward_pending    (forward_pending),
    .forward_target     (forward_target),
    .forward_metrics    (forward_received),
    .forward_written    (forward_written),
    .backward_pending   (backward_pending),
    .backward_target    (backward_target),
    .backward_metrics   (backward_received),
    .backward_written   (backward_written),
    .store_select       (edge_store_select),
    .store_write        (edge_store_write),
    .store_address      (edge_store_address),
    .store_write_data   (edge_store_write_data),
    .store_read_data    (edge_store_read_data),
    .forward_seed       (forward_seed),
    .backward_seed      (backward_seed)
  );

  scd_ram_64x256 u_edge_store (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (edge_store_select),
    .write       (edge_store_write),
    .address     (edge_store_address),
    .write_data  (edge_store_write_data),
    .read_data   (edge_store_read_data)
  );

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  //
  // Logic that runs from power-up without a reset holds unknown state, so
  // the checks below start once this domain's reset has been asserted.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the forward banks and the backward pipeline
  always_ff @(posedge clk) begin
    if (reset_seen && reset === 1'b0) begin
      assert (!(alpha_write && alpha_read && alpha_bank == alpha_read_bank))
        else $error("forward bank read by the backward pass while written");
      assert (!(bit_last && issue_valid && issue_index != 7'd0))
        else $error("window ended before the previous backward pass was issued");
      assert (soft_valid == token_valid[7])
        else $error("soft-output latency differs from the backward pipeline");
    end
  end
`endif

endmodule
