// Register port

module scd_regport #(
  parameter int ENGINES = 6
) (
  input  logic        clk,
  input  logic        reset,

  // Firmware side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic  [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core crossing
  output logic        request,
  output logic  [2:0] request_kind,
  output logic [15:0] request_payload,
  input  logic        acknowledge,
  input  logic [16:0] response,
  input  logic        ready
);

  localparam logic [2:0] KIND_PUSH = 3'd1;
  localparam logic [2:0] KIND_ARM = 3'd2;
  localparam logic [2:0] KIND_CONFIG = 3'd3;
  localparam logic [2:0] KIND_CLEAR = 3'd5;
  localparam logic [2:0] KIND_READ = 3'd6;
  localparam logic [2:0] SCHEDULER_ENGINE = 3'd7;
  localparam logic [3:0] HLIM_RESET = 4'd10;
  localparam logic [4:0] XLIM_RESET = 5'd31;
  localparam logic [3:0] HLIM_MAX = 4'd10;
  localparam logic [31:0] ID_VALUE = {16'h5CD0, 8'd1, 8'(ENGINES)};

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } phase_t;

  phase_t      phase;
  logic        acknowledge_sync;
  logic        ready_sync;
  logic        ready_previous;
  logic        ready_rise;
  logic  [3:0] hlim;
  logic  [4:0] xlim;
  logic        desc_refused;
  logic        limit_refused;
  logic        refresh_pending;
  logic        transfer_firmware;
  logic        transfer_read;
  logic        transfer_push;
  logic [16:0] response_held;
  logic        answer_valid;
  logic [31:0] answer_data;

  logic  [5:0] word;
  logic        is_id;
  logic        is_ctrl;
  logic        is_limits;
  logic        is_desc;
  logic        is_status;
  logic        is_sched;
  logic  [2:0] counter_engine;
  logic  [2:0] counter_index;
  logic        is_counter;
  logic        limits_allowed;
  logic        core_read;
  logic        core_write;
  logic        needs_core;
  logic  [2:0] firmware_kind;
  logic [15:0] firmware_payload;
  logic [31:0] local_data;

  logic        firmware_request;
  logic        refresh_due;
  logic        link_ready;
  logic        serve;
  logic        start_refresh;
  logic        start_firmware;
  logic        complete_local;
  logic        abandon;
  logic        complete_transfer;
  logic        refresh_done;
  logic        store_limits;
  logic        desc_refused_set;
  logic        desc_refused_clear;
  logic        limit_refused_set;
  logic        limit_refused_clear;

  // Synchronize the core levels
  //
  // These two synchronizers stay out of the register reset, so the port sees
  // the real state of the core in the first cycle after its own reset.
  scd_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  scd_sync2 #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (ready),
    .sync_out (ready_sync)
  );

  always_ff @(posedge clk) begin
    ready_previous <= ready_sync;
  end

  assign ready_rise = ready_sync && !ready_previous;

  // Decode the address
  assign word = reg_addr[7:2];
  assign is_id = word == 6'h00;
  assign is_ctrl = word == 6'h01;
  assign is_limits = word == 6'h02;
  assign is_desc = word == 6'h03;
  assign is_status = word == 6'h04;
  assign is_sched = word == 6'h05;
  assign counter_engine = reg_addr[7:5] - 3'd2;
  assign counter_index = reg_addr[4:2];
  assign is_counter = reg_addr[7:6] != 2'b00 && counter_index < 3'd5 && counter_engine < 3'(ENGINES);

  // Sort requests by whether they need the core
  assign limits_allowed = reg_wdata[3:0] <= HLIM_MAX;
  assign core_read = !reg_write && (is_sched || is_counter);
  assign core_write = reg_write && ((is_ctrl && reg_wdata[0]) || (is_limits && limits_allowed) || is_desc || is_counter);
  assign needs_core = core_read || core_write;

  // Form the core command
  always_comb begin
    firmware_kind = KIND_READ;
    firmware_payload = {10'd0, counter_index, counter_engine};
    if (is_ctrl) begin
      firmware_kind = KIND_ARM;
      firmware_payload = '0;
    end else if (is_limits) begin
      firmware_kind = KIND_CONFIG;
      firmware_payload = {7'd0, reg_wdata[12:8], reg_wdata[3:0]};
    end else if (is_desc) begin
      firmware_kind = KIND_PUSH;
      firmware_payload = {8'd0, reg_wdata[12:8], reg_wdata[2:0]};
    end else if (is_sched) begin
      firmware_payload = {13'd0, SCHEDULER_ENGINE};
    end else if (reg_write) begin
      firmware_kind = KIND_CLEAR;
    end
  end

  // Read the local registers
  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_limits) begin
      local_data = {19'd0, xlim, 4'd0, hlim};
    end else if (is_status) begin
      local_data = {29'd0, limit_refused, desc_refused, ready_sync};
    end
  end

  // Choose the next step
  //
  // A pending refresh goes ahead of every firmware request. A transfer starts
  // only once the acknowledge of the previous one has been seen low, which
  // also covers an acknowledge left over from before a reset.
  assign firmware_request = reg_req && !answer_valid;
  assign refresh_due = refresh_pending || ready_rise;
  assign link_ready = ready_sync && !acknowledge_sync;
  assign serve = phase == IDLE && firmware_request && !(refresh_due && ready_sync);
  assign start_refresh = phase == IDLE && refresh_due && link_ready;
  assign start_firmware = serve && needs_core && link_ready;
  assign complete_local = serve && !(needs_core && ready_sync);
  assign abandon = phase == REQUEST && !ready_sync;
  assign complete_transfer = phase == RELEASE && !acknowledge_sync;
  assign refresh_done = complete_transfer && !transfer_firmware;

  // Collect the register updates
  assign store_limits = (complete_local || start_firmware) && reg_write && is_limits && limits_allowed;
  assign limit_refused_set = complete_local && reg_write && is_limits && !limits_allowed;
  assign limit_refused_clear = complete_local && reg_write && is_status && reg_wdata[2];
  assign desc_refused_clear = complete_local && reg_write && is_status && reg_wdata[1];
  assign desc_refused_set = (complete_local && reg_write && is_desc)
    || (abandon && transfer_firmware && transfer_push)
    || (complete_transfer && transfer_firmware && transfer_push && response_held[16]);

  // Update the configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      hlim <= HLIM_RESET;
      xlim <= XLIM_RESET;
    end else if (store_limits) begin
      hlim <= reg_wdata[3:0];
      xlim <= reg_wdata[12:8];
    end
  end

  // Update the sticky status
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_refused <= 1'b0;
      limit_refused <= 1'b0;
    end else begin
      desc_refused <= desc_refused_set || (desc_refused && !desc_refused_clear);
      limit_refused <= limit_refused_set || (limit_refused && !limit_refused_clear);
    end
  end

  // Track the configuration refresh
  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_pending <= 1'b1;
    end else begin
      refresh_pending <= ready_rise || (refresh_pending && !refresh_done);
    end
  end

  // Step the transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      request <= 1'b0;
      transfer_firmware <= 1'b0;
      transfer_read <= 1'b0;
      transfer_push <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_refresh || start_firmware) begin
            phase <= REQUEST;
            request <= 1'b1;
            transfer_firmware <= start_firmware;
            transfer_read <= !reg_write;
            transfer_push <= reg_write && is_desc;
          end
        end
        REQUEST: begin
          if (abandon) begin
            phase <= IDLE;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            phase <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (complete_transfer) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the command for the core
  //
  // No reset here: the core may still capture this word for a cycle or two
  // after a register reset, so it must not change under it.
  always_ff @(posedge clk) begin
    if (start_refresh) begin
      request_kind <= KIND_CONFIG;
      request_payload <= {7'd0, xlim, hlim};
    end else if (start_firmware) begin
      request_kind <= firmware_kind;
      request_payload <= firmware_payload;
    end
  end

  // Capture the core response
  always_ff @(posedge clk) begin
    if (phase == REQUEST && acknowledge_sync) begin
      response_held <= response;
    end
  end

  // Answer the firmware
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      answer_data <= '0;
    end else begin
      answer_valid <= 1'b0;
      answer_data <= '0;
      if (complete_local) begin
        answer_valid <= 1'b1;
        answer_data <= reg_write ? 32'd0 : local_data;
      end else if (abandon && transfer_firmware) begin
        answer_valid <= 1'b1;
      end else if (complete_transfer && transfer_firmware) begin
        answer_valid <= 1'b1;
        answer_data <= transfer_read ? {16'd0, response_held[15:0]} : 32'd0;
      end
    end
  end

  // Mask the answer in reset
  //
  // An answer registered on the edge that asserts reset would otherwise
  // reach the pins in the first cycle of the reset.
  assign reg_ack = answer_valid && !reset;
  assign reg_rdata = reset ? 32'd0 : answer_data;

endmodule
