// Scheduler state copy

module scd_pass_state #(
  parameter int ENGINE = 0,
  parameter int ENGINES = 6
) (
  input  logic        clk,
  input  logic        reset,

  // Lane events
  input  logic        window_start,
  input  logic        lane_idle,

  // Applied commands
  input  logic        config_load,
  input  logic  [3:0] config_hlim,
  input  logic  [4:0] config_xlim,
  input  logic        arm,
  input  logic        push,
  input  logic  [7:0] push_descriptor,
  input  logic        flush,

  // Decisions of this cycle
  output logic        checking,
  output logic        arm_taken,
  output logic        accept,
  output logic        start_apri,

  // Settings of the newest accepted window
  output logic        window_context,
  output logic  [4:0] slot,
  output logic  [4:0] count,
  output logic        use_apri,
  output logic  [3:0] hlim,
  output logic  [4:0] xlim,
  output logic        fwd_seed_use,
  output logic        bwd_seed_use,

  output logic [15:0] status,
  output logic  [1:0] push_result
);

  localparam logic [1:0] HALT = 2'd0;
  localparam logic [1:0] WAIT_IDLE = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic [1:0] state;
  logic [7:0] idle_cycles;
  logic       config_loaded;
  logic [3:0] pending_hlim;
  logic [4:0] pending_xlim;

  logic [1:0] queue_level;
  logic [1:0] level_after_pop;
  logic [7:0] queue_head;
  logic [7:0] queue_tail;
  logic       head_context;
  logic       head_first;
  logic       head_apri;
  logic [4:0] head_count;

  logic       pass_running;
  logic [4:0] next_slot;
  logic       pass_seeds;
  logic [4:0] pass_previous_count;

  logic [1:0] context_valid;
  logic [4:0] context_count [2];

  logic       running;
  logic       join_pass;
  logic       begin_pass;
  logic       empty_drop;
  logic       push_taken;
  logic       begin_seeds;
  logic [1:0] begin_seed_use;
  logic [1:0] join_seed_use;

  // Descriptor fields, laid out as in the PUSH payload
  assign head_context = queue_head[0];
  assign head_first = queue_head[1];
  assign head_apri = queue_head[2];
  assign head_count = queue_head[7:3];

  // Decide what a window start does
  assign checking = (state == WAIT_IDLE) || (state == RUN);
  assign running = (state == RUN) && !flush;
  assign join_pass = window_start && running && pass_running;
  assign begin_pass = window_start && running && !pass_running && (queue_level != 2'd0);
  assign empty_drop = window_start && running && !pass_running && (queue_level == 2'd0);
  assign accept = join_pass || begin_pass;
  assign start_apri = pass_running ? use_apri : head_apri;

  // Judge room in the queue after this cycle's pop
  //
  // A push in the cycle of an empty-queue drop is refused, so the queue is
  // still empty when HALT is entered.
  assign level_after_pop = queue_level - 2'(begin_pass);
  assign push_taken = push && (state != HALT) && !empty_drop && (level_after_pop != 2'd2);

  assign arm_taken = arm && (state == HALT) && config_loaded;

  // Apply the seed rules to window ENGINES * slot + ENGINE
  function automatic logic [1:0] seed_rules(
    input logic [4:0] window_slot,
    input logic [4:0] previous_count,
    input logic [4:0] pass_count
  );
    logic [8:0] window;
    logic [8:0] previous_windows;
    logic [8:0] pass_windows;
    window = 9'(ENGINES) * 9'(window_slot) + 9'(ENGINE);
    previous_windows = 9'(ENGINES) * (9'(previous_count) + 9'd1);
    pass_windows = 9'(ENGINES) * (9'(pass_count) + 9'd1);
    seed_rules[1] = (window >= 9'd1) && (window < previous_windows);
    seed_rules[0] = (window + 9'd1 < previous_windows) && (window + 9'd1 < pass_windows);
  endfunction

  assign begin_seeds = !head_first && context_valid[head_context];
  assign begin_seed_use = begin_seeds ? seed_rules(5'd0, context_count[head_context], head_count) : 2'b00;
  assign join_seed_use = pass_seeds ? seed_rules(next_slot, pass_previous_count, count) : 2'b00;

  // Scheduler state
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      state <= HALT;
    end else if (arm_taken) begin
      state <= WAIT_IDLE;
    end else if ((state == WAIT_IDLE) && lane_idle && (idle_cycles == 8'd255)) begin
      state <= RUN;
    end else if (empty_drop) begin
      state <= HALT;
    end
  end

  // Count idle cycles after an arm
  always_ff @(posedge clk) begin
    if (reset || arm_taken || !lane_idle) begin
      idle_cycles <= 8'd0;
    end else if (state == WAIT_IDLE) begin
      idle_cycles <= idle_cycles + 8'd1;
    end
  end

  // Pending configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      config_loaded <= 1'b0;
      pending_hlim <= 4'd10;
      pending_xlim <= 5'd31;
    end else if (config_load) begin
      config_loaded <= 1'b1;
      pending_hlim <= config_hlim;
      pending_xlim <= config_xlim;
    end
  end

  // Descriptor queue
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      queue_level <= 2'd0;
    end else begin
      queue_level <= level_after_pop + 2'(push_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 8'd0;
      queue_tail <= 8'd0;
    end else begin
      if (begin_pass) begin
        queue_head <= queue_tail;
      end
      if (push_taken && (level_after_pop == 2'd0)) begin
        queue_head <= push_descriptor;
      end
      if (push_taken && (level_after_pop == 2'd1)) begin
        queue_tail <= push_descriptor;
      end
    end
  end

  // Slots of the running pass
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      pass_running <= 1'b0;
      next_slot <= 5'd0;
    end else if (begin_pass) begin
      pass_running <= head_count != 5'd0;
      next_slot <= 5'(head_count != 5'd0);
    end else if (join_pass && (next_slot == count)) begin
      pass_running <= 1'b0;
      next_slot <= 5'd0;
    end else if (join_pass) begin
      next_slot <= next_slot + 5'd1;
    end
  end

  // Take the head descriptor and configuration at a pass start
  always_ff @(posedge clk) begin
    if (reset) begin
      window_context <= 1'b0;
      count <= 5'd0;
      use_apri <= 1'b0;
      hlim <= 4'd10;
      xlim <= 5'd31;
      pass_seeds <= 1'b0;
      pass_previous_count <= 5'd0;
    end else if (begin_pass) begin
      window_context <= head_context;
      count <= head_count;
      use_apri <= head_apri;
      hlim <= pending_hlim;
      xlim <= pending_xlim;
      pass_seeds <= begin_seeds;
      pass_previous_count <= context_count[head_context];
    end
  end

  // Window settings
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 5'd0;
      fwd_seed_use <= 1'b0;
      bwd_seed_use <= 1'b0;
    end else if (begin_pass) begin
      slot <= 5'd0;
      fwd_seed_use <= begin_seed_use[1];
      bwd_seed_use <= begin_seed_use[0];
    end else if (join_pass) begin
      slot <= next_slot;
      fwd_seed_use <= join_seed_use[1];
      bwd_seed_use <= join_seed_use[0];
    end
  end

  // Context table
  //
  // The entry is rewritten at the pass start, after its old value has given
  // the pass its seeds, and a flush clears only the valid bits.
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      context_valid <= 2'b00;
    end else if (begin_pass) begin
      context_valid[head_context] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_count[0] <= 5'd0;
      context_count[1] <= 5'd0;
    end else if (begin_pass) begin
      context_count[head_context] <= head_count;
    end
  end

  // Answer a push
  always_ff @(posedge clk) begin
    if (reset) begin
      push_result <= 2'b00;
    end else begin
      push_result <= {push, push && !push_taken};
    end
  end

  assign status = {4'd0, config_loaded, pass_running && window_context, next_slot, queue_level, pass_running, state};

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

  // Check the state encoding
  always_ff @(posedge clk) begin
    assert (!reset_seen || reset !== 1'b0 || (state != 2'd3))
      else $error("scheduler state out of range");
    assert (!reset_seen || reset !== 1'b0 || (queue_level <= 2'd2))
      else $error("descriptor queue over two entries");
  end
`endif

endmodule
