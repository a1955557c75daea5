// Lane control

module scd_lane_control #(
  parameter int ENGINE = 0,
  parameter int ENGINES = 6
) (
  input  logic        clk,
  input  logic        reset,

  // Input registers of this lane and the west lane
  input  logic        in_det_valid,
  input  logic        in_det_start,
  input  logic        in_ldpc_valid,
  input  logic        in_ldpc_start,
  input  logic        west_valid,
  input  logic        west_start,

  // Chains along the engines
  input  logic [19:0] cmd_in,
  output logic [19:0] cmd_out,
  input  logic  [2:0] err_in,
  output logic  [2:0] err_out,
  input  logic [16:0] read_in,
  output logic [16:0] read_out,

  // Events of the output stage
  input  logic        bm_saturation,
  input  logic        ext_saturation,

  // Window control
  output logic        window_start,
  output logic        bit_valid,
  output logic        bit_first,
  output logic        bit_last,
  output logic        window_context,
  output logic  [4:0] slot,
  output logic  [4:0] count,
  output logic        use_apri,
  output logic  [3:0] hlim,
  output logic  [4:0] xlim,
  output logic        fwd_seed_use,
  output logic        bwd_seed_use,
  output logic        commit,
  output logic        flush,

  // Scheduler state copy
  output logic [15:0] status,
  output logic  [1:0] push_result
);

  localparam int DELAY = ENGINES - 1 - ENGINE;
  localparam bit CHECK_WEST = ENGINE != 0;
  localparam int COUNTERS = 5;

  localparam logic [2:0] PUSH = 3'd1;
  localparam logic [2:0] ARM = 3'd2;
  localparam logic [2:0] CONFIG = 3'd3;
  localparam logic [2:0] FLUSH = 3'd4;
  localparam logic [2:0] CLEAR = 3'd5;
  localparam logic [2:0] READ = 3'd6;

  // A window is committed in cycle T0 + 152, and it moves to the backward
  // slot at the end of cycle T0 + 128, when bit 127 is in the input registers.
  localparam logic [4:0] COMMIT_WAIT = 5'd22;

  logic        command_out_valid;
  logic [18:0] command_pass;
  logic        stage_valid [DELAY+1];
  logic [11:0] stage_body [DELAY+1];
  logic  [2:0] stage_kind;
  logic  [2:0] stage_engine;
  logic  [8:0] payload;
  logic        apply_push;
  logic        apply_arm;
  logic        apply_config;
  logic        apply_flush;
  logic        own_clear;
  logic        own_read;
  logic  [2:0] counter_select;

  logic        in_window;
  logic  [6:0] window_bit;
  logic        window_end;
  logic        valid_start;
  logic        next_bit;
  logic        last_bit;

  logic        checking;
  logic        arm_taken;
  logic        accept;
  logic        start_apri;

  logic        error_inside;
  logic        error_long;
  logic        error_lost;
  logic        error_step;
  logic        error_apri;
  logic        ldpc_mismatch;
  logic        own_error;
  logic  [1:0] error_tag;
  logic        reported;
  logic  [1:0] tag_count;

  logic        filling_live;
  logic  [1:0] filling_tag;
  logic        filling_kill;
  logic        filling_keep;
  logic        accept_keep;
  logic        backward_live;
  logic  [1:0] backward_tag;
  logic  [4:0] backward_wait;
  logic        backward_kill;

  logic [COUNTERS-1:0] counter_event;
  logic [15:0] counter_value [COUNTERS];
  logic [15:0] read_value;
  logic        read_valid;
  logic [15:0] read_data;

  // Tell whether a window lies at or after a given tag
  //
  // At most two windows of a lane are in flight, so the tags are compared
  // modulo 4 and a distance of 0 or 1 means at or after.
  function automatic logic at_or_after(input logic [1:0] window_tag, input logic [1:0] first_tag);
    logic [1:0] distance;
    distance = window_tag - first_tag;
    at_or_after = distance <= 2'd1;
  endfunction

  // Pass the command east
  always_ff @(posedge clk) begin
    if (reset) begin
      command_out_valid <= 1'b0;
    end else begin
      command_out_valid <= cmd_in[19];
    end
  end

  always_ff @(posedge clk) begin
    command_pass <= cmd_in[18:0];
  end

  assign cmd_out = {command_out_valid, command_pass};

  // Delay the command towards the common apply cycle
  //
  // Stage 0 is cmd_in and stage 1 the cmd_out register. Only the fields that
  // an engine applies are delayed further.
  assign stage_valid[0] = cmd_in[19];
  assign stage_body[0] = {cmd_in[18:16], cmd_in[8:0]};

  if (DELAY >= 1) begin : g_stage_out
    assign stage_valid[1] = command_out_valid;
    assign stage_body[1] = {command_pass[18:16], command_pass[8:0]};
  end

  for (genvar stage = 2; stage <= DELAY; stage++) begin : g_delay
    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      stage_body[stage] <= stage_body[stage-1];
    end
  end

  // Decode the command into the apply register
  assign stage_kind = stage_body[DELAY][11:9];
  assign stage_engine = stage_body[DELAY][2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_push <= 1'b0;
      apply_arm <= 1'b0;
      apply_config <= 1'b0;
      apply_flush <= 1'b0;
      own_clear <= 1'b0;
      own_read <= 1'b0;
    end else begin
      apply_push <= stage_valid[DELAY] && (stage_kind == PUSH);
      apply_arm <= stage_valid[DELAY] && (stage_kind == ARM);
      apply_config <= stage_valid[DELAY] && (stage_kind == CONFIG);
      apply_flush <= stage_valid[DELAY] && (stage_kind == FLUSH);
      own_clear <= stage_valid[DELAY] && (stage_kind == CLEAR) && (stage_engine == 3'(ENGINE));
      own_read <= stage_valid[DELAY] && (stage_kind == READ) && (stage_engine == 3'(ENGINE));
    end
  end

  always_ff @(posedge clk) begin
    payload <= stage_body[DELAY][8:0];
  end

  assign counter_select = payload[5:3];

  // Follow the window framing of this lane
  //
  // The framing is followed in every state, so that an arm in the middle of
  // a window raises no false error. A start inside a window is not a start.
  assign valid_start = in_det_valid && in_det_start;
  assign next_bit = in_det_valid && !in_det_start;
  assign last_bit = in_window && (window_bit == 7'd127);
  assign window_start = valid_start && !in_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_window <= 1'b0;
      window_bit <= 7'd0;
      window_end <= 1'b0;
    end else if (window_start) begin
      in_window <= 1'b1;
      window_bit <= 7'd1;
      window_end <= 1'b0;
    end else if (in_window && next_bit && !last_bit) begin
      window_bit <= window_bit + 7'd1;
    end else begin
      in_window <= 1'b0;
      window_end <= last_bit && next_bit;
    end
  end

  // Scheduler state copy
  scd_pass_state #(
    .ENGINE  (ENGINE),
    .ENGINES (ENGINES)
  ) u_pass_state (
    .clk             (clk),
    .reset           (reset),
    .window_start    (window_start),
    .lane_idle       (!in_det_valid),
    .config_load     (apply_config),
    .config_hlim     (payload[3:0]),
    .config_xlim     (payload[8:4]),
    .arm             (apply_arm),
    .push            (apply_push),
    .push_descriptor (payload[7:0]),
    .flush           (apply_flush),
    .checking        (checking),
    .arm_taken       (arm_taken),
    .accept          (accept),
    .start_apri      (start_apri),
    .window_context  (window_context),
    .slot            (slot),
    .count           (count),
    .use_apri        (use_apri),
    .hlim            (hlim),
    .xlim            (xlim),
    .fwd_seed_use    (fwd_seed_use),
    .bwd_seed_use    (bwd_seed_use),
    .status          (status),
    .push_result     (push_result)
  );

  // Check the framing
  assign error_inside = in_window && !next_bit;
  assign error_long = window_end && next_bit;
  assign error_lost = !in_window && !window_end && next_bit;
  assign error_step = CHECK_WEST && ((in_det_valid != west_valid) || (valid_start != west_start));
  assign ldpc_mismatch = (in_ldpc_valid != in_det_valid) || ((in_ldpc_valid && in_ldpc_start) != valid_start);
  assign error_apri = ldpc_mismatch && ((filling_live && use_apri) || (accept && start_apri));

  assign own_error = checking && !reported && (error_inside || error_long || error_lost || error_step || error_apri);

  // Give the error to the earliest window it belongs to
  always_comb begin
    if (in_window && filling_live) begin
      error_tag = filling_tag;
    end else if (error_long && backward_live) begin
      error_tag = backward_tag;
    end else begin
      error_tag = tag_count;
    end
  end

  // Report one error until the next arm
  always_ff @(posedge clk) begin
    if (reset || arm_taken) begin
      reported <= 1'b0;
    end else if (own_error) begin
      reported <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_out <= 3'd0;
    end else if (own_error) begin
      err_out <= {1'b1, error_tag};
    end else begin
      err_out <= err_in;
    end
  end

  // Number the accepted windows
  //
  // The count restarts at a flush, so that lanes whose copies parted before
  // the flush agree again on the tags of later windows.
  always_ff @(posedge clk) begin
    if (reset || apply_flush) begin
      tag_count <= 2'd0;
    end else if (accept) begin
      tag_count <= tag_count + 2'd1;
    end
  end

  // Discard windows at or after a flush or an own error
  //
  // An own error while a window fills always belongs to that window, and one
  // belongs to the finished window only when it is a long window. The own
  // error therefore needs no tag compare, which keeps this path short.
  assign filling_kill = (apply_flush && at_or_after(filling_tag, payload[1:0])) || own_error;
  assign backward_kill = (apply_flush && at_or_after(backward_tag, payload[1:0])) || (own_error && error_long);

  // Keep a window while its bits arrive
  //
  // A window accepted after an own error is still taken by the state copy,
  // which must match the other lanes, but it is never live here.
  assign accept_keep = accept && !reported && !own_error;
  assign filling_keep = filling_live && next_bit && !filling_kill;

  always_ff @(posedge clk) begin
    if (reset) begin
      filling_live <= 1'b0;
      filling_tag <= 2'd0;
    end else if (accept) begin
      filling_live <= accept_keep;
      filling_tag <= tag_count;
    end else begin
      filling_live <= filling_keep && !last_bit;
    end
  end

  // Mark the bits for the second lane register
  always_ff @(posedge clk) begin
    if (reset) begin
      bit_valid <= 1'b0;
      bit_first <= 1'b0;
      bit_last <= 1'b0;
    end else begin
      bit_valid <= accept_keep || filling_keep;
      bit_first <= accept_keep;
      bit_last <= filling_keep && last_bit;
    end
  end

  // Hold a finished window until its commit
  always_ff @(posedge clk) begin
    if (reset) begin
      backward_live <= 1'b0;
      backward_tag <= 2'd0;
      backward_wait <= 5'd0;
    end else if (filling_keep && last_bit) begin
      backward_live <= 1'b1;
      backward_tag <= filling_tag;
      backward_wait <= COMMIT_WAIT;
    end else if (backward_live) begin
      backward_live <= !backward_kill && (backward_wait != 5'd0);
      backward_wait <= backward_wait - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit <= 1'b0;
      flush <= 1'b0;
    end else begin
      commit <= backward_live && (backward_wait == 5'd0) && !backward_kill;
      flush <= apply_flush;
    end
  end

  // Status counters
  assign counter_event = {window_start && !accept, own_error, ext_saturation, bm_saturation, commit};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [15:0] value;

    // Clear wins over a count in the same cycle
    always_ff @(posedge clk) begin
      if (reset || (own_clear && (counter_select == 3'(index)))) begin
        value <= 16'd0;
      end else if (counter_event[index] && (value != 16'hFFFF)) begin
        value <= value + 16'd1;
      end
    end

    assign counter_value[index] = value;
  end

  // Answer a counter read
  always_comb begin
    case (counter_select)
      3'd0: read_value = counter_value[0];
      3'd1: read_value = counter_value[1];
      3'd2: read_value = counter_value[2];
      3'd3: read_value = counter_value[3];
      3'd4: read_value = counter_value[4];
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= own_read || read_in[16];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= own_read ? read_value : read_in[15:0];
  end

  assign read_out = {read_valid, read_data};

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

  // Check the window slots
  always_ff @(posedge clk) begin
    assert (!reset_seen || reset !== 1'b0 || !filling_live || in_window)
      else $error("live window outside the lane framing");
    assert (!reset_seen || reset !== 1'b0 || !(accept && filling_live))
      else $error("window accepted while another fills");
    assert (!reset_seen || reset !== 1'b0 || !(filling_keep && last_bit && backward_live))
      else $error("backward slot still busy at a window end");
  end
`endif

endmodule
