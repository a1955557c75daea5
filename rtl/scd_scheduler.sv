// Window scheduler

module scd_scheduler #(
  parameter int ENGINES = 6
) (
  input  logic        clk,
  input  logic        reset,

  // Register port crossing
  input  logic        request,
  input  logic  [2:0] request_kind,
  input  logic [15:0] request_payload,
  output logic        acknowledge,
  output logic [16:0] response,
  output logic        ready,

  // Engine 0
  output logic [19:0] command,
  input  logic  [2:0] error,
  input  logic [16:0] read_answer,
  input  logic [15:0] status,
  input  logic  [1:0] push_result
);

  localparam logic [2:0] KIND_PUSH = 3'd1;
  localparam logic [2:0] KIND_CONFIG = 3'd3;
  localparam logic [2:0] KIND_FLUSH = 3'd4;
  localparam logic [2:0] KIND_READ = 3'd6;
  localparam logic [2:0] SCHEDULER_ENGINE = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT,
    RESPOND
  } phase_t;

  phase_t      phase;
  logic        request_sync;
  logic        accept;
  logic  [4:0] ready_count;
  logic  [2:0] held_kind;
  logic [15:0] held_payload;
  logic        local_read;
  logic        unconfigured;
  logic        flush_due;
  logic  [3:0] wait_count;
  logic        answer_due;
  logic [16:0] answer;

  // Synchronize the request
  scd_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Raise ready 32 cycles after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      ready_count <= ready_count + 5'd1;
      ready <= ready_count == 5'd31;
    end
  end

  // Capture the held command
  assign accept = phase == IDLE && request_sync;

  always_ff @(posedge clk) begin
    if (accept) begin
      held_kind <= request_kind;
      held_payload <= request_payload;
    end
  end

  // Decode the captured command
  //
  // Until a configuration has arrived, answer every other command at once as
  // refused, without applying it. Such a request was raised before the
  // register side saw a core reset, and the refresh that follows must be the
  // first command the engines apply.
  assign local_read = held_kind == KIND_READ && held_payload[2:0] == SCHEDULER_ENGINE;
  assign unconfigured = !status[11] && held_kind != KIND_CONFIG;
  assign flush_due = error[2];

  // Drive the command register
  always_ff @(posedge clk) begin
    if (reset) begin
      command <= '0;
    end else if (flush_due) begin
      command <= {1'b1, KIND_FLUSH, 14'd0, error[1:0]};
    end else if (phase == SEND && !local_read && !unconfigured) begin
      command <= {1'b1, held_kind, held_payload};
    end else begin
      command <= '0;
    end
  end

  // Wait for the result
  always_comb begin
    case (held_kind)
      KIND_PUSH: answer_due = push_result[1];
      KIND_READ: answer_due = read_answer[16];
      default: answer_due = wait_count == 4'(ENGINES);
    endcase
  end

  always_comb begin
    case (held_kind)
      KIND_PUSH: answer = {push_result[0], 16'd0};
      KIND_READ: answer = {1'b0, read_answer[15:0]};
      default: answer = '0;
    endcase
  end

  // Step the command phases
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      wait_count <= '0;
      acknowledge <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= SEND;
          end
        end
        SEND: begin
          if (local_read || unconfigured) begin
            phase <= RESPOND;
            acknowledge <= 1'b1;
          end else if (!flush_due) begin
            phase <= WAIT;
            wait_count <= '0;
          end
        end
        WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (answer_due) begin
            phase <= RESPOND;
            acknowledge <= 1'b1;
          end
        end
        RESPOND: begin
          if (!request_sync) begin
            phase <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the answer for the register side
  //
  // No reset here: after a core reset the register side may still capture
  // this word for a cycle or two, so it must not change under it.
  always_ff @(posedge clk) begin
    if (phase == SEND && unconfigured) begin
      response <= {1'b1, 16'd0};
    end else if (phase == SEND && local_read) begin
      response <= {6'd0, status[10:0]};
    end else if (phase == WAIT && answer_due) begin
      response <= answer;
    end
  end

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

  // Check the engine answers
  always_ff @(posedge clk) begin
    if (reset_seen && reset === 1'b0) begin
      assert (!push_result[1] || (phase == WAIT && held_kind == KIND_PUSH && wait_count == 4'(ENGINES + 1)))
        else $error("push result outside its cycle");
      assert (!read_answer[16] || (phase == WAIT && held_kind == KIND_READ && wait_count == 4'(ENGINES + 1) + 4'(held_payload[2:0])))
        else $error("read answer outside its cycle");
      assert (!(phase == SEND && held_kind == KIND_READ) || local_read || held_payload[2:0] < 3'(ENGINES))
        else $error("read for an engine that does not exist");
    end
  end
`endif

endmodule
