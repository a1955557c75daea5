// Sausalito-SCD top

module scd #(
  parameter int ENGINES = 6
) (
  // Detector lanes
  input  logic [6*ENGINES-1:0] det_llr,
  input  logic   [ENGINES-1:0] det_valid,
  input  logic   [ENGINES-1:0] det_start,
  output logic [6*ENGINES-1:0] det_ext,
  output logic   [ENGINES-1:0] det_ext_valid,

  // LDPC lanes
  input  logic [6*ENGINES-1:0] ldpc_apri,
  input  logic   [ENGINES-1:0] ldpc_valid,
  input  logic   [ENGINES-1:0] ldpc_start,
  output logic [6*ENGINES-1:0] ldpc_ext,
  output logic   [ENGINES-1:0] ldpc_ext_valid,

  // Register port
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic           [7:0] reg_addr,
  input  logic          [31:0] reg_wdata,
  output logic                 reg_ack,
  output logic          [31:0] reg_rdata,

  // Clocks and resets
  input  logic                 clk_core,
  input  logic                 clk_reg,
  input  logic                 rst_core_n,
  input  logic                 rst_reg_n,

  // Test
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic          [11:0] scan_in,
  output logic          [11:0] scan_out
);

  logic                        core_reset;
  logic                        reg_reset;

  logic                        port_request;
  logic                  [2:0] port_kind;
  logic                 [15:0] port_payload;
  logic                        core_acknowledge;
  logic                 [16:0] core_response;
  logic                        core_ready;

  logic                 [19:0] scheduler_command;
  logic   [ENGINES-1:0]        lane_valid;
  logic   [ENGINES-1:0]        lane_start;
  logic   [ENGINES-1:0] [19:0] cmd_out;
  logic   [ENGINES-1:0]  [2:0] err_out;
  logic   [ENGINES-1:0] [16:0] read_out;
  logic   [ENGINES-1:0] [16:0] fwd_seed_out;
  logic   [ENGINES-1:0] [16:0] fwd_wrap_out;
  logic   [ENGINES-1:0] [16:0] bwd_seed_out;
  logic   [ENGINES-1:0] [16:0] bwd_wrap_out;
  logic   [ENGINES-1:0] [15:0] status;
  logic   [ENGINES-1:0]  [1:0] push_result;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Reset synchronizers
  scd_reset_sync u_core_reset (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  scd_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .reset_n   (rst_reg_n),
    .scan_mode (scan_mode),
    .reset     (reg_reset)
  );

  // Register port
  scd_regport #(
    .ENGINES (ENGINES)
  ) u_regport (
    .clk             (clk_reg),
    .reset           (reg_reset),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (port_request),
    .request_kind    (port_kind),
    .request_payload (port_payload),
    .acknowledge     (core_acknowledge),
    .response        (core_response),
    .ready           (core_ready)
  );

  // Scheduler
  scd_scheduler #(
    .ENGINES (ENGINES)
  ) u_scheduler (
    .clk             (clk_core),
    .reset           (core_reset),
    .request         (port_request),
    .request_kind    (port_kind),
    .request_payload (port_payload),
    .acknowledge     (core_acknowledge),
    .response        (core_response),
    .ready           (core_ready),
    .command         (scheduler_command),
    .error           (err_out[0]),
    .read_answer     (read_out[0]),
    .status          (status[0]),
    .push_result     (push_result[0])
  );

  // Engines in lane order, west to east
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic        west_valid;
    logic        west_start;
    logic [19:0] cmd_in;
    logic  [2:0] err_in;
    logic [16:0] read_in;
    logic [16:0] fwd_seed_in;
    logic [16:0] fwd_wrap_in;
    logic [16:0] bwd_seed_in;
    logic [16:0] bwd_wrap_in;

    // Lane step check and command chain
    if (e == 0) begin : g_west
      assign west_valid = lane_valid[e];
      assign west_start = lane_start[e];
      assign cmd_in = scheduler_command;
    end else begin : g_west
      assign west_valid = lane_valid[e-1];
      assign west_start = lane_start[e-1];
      assign cmd_in = cmd_out[e-1];
    end

    // Error and read chains
    if (e == ENGINES - 1) begin : g_east
      assign err_in = '0;
      assign read_in = '0;
    end else begin : g_east
      assign err_in = err_out[e+1];
      assign read_in = read_out[e+1];
    end

    // Forward seeds east, wrap back west
    if (e == 0) begin : g_fwd_seed
      assign fwd_seed_in = fwd_wrap_out[1];
    end else begin : g_fwd_seed
      assign fwd_seed_in = fwd_seed_out[e-1];
    end

    if (e == ENGINES - 2) begin : g_fwd_wrap
      assign fwd_wrap_in = fwd_seed_out[ENGINES-1];
    end else if (e >= 1 && e <= ENGINES - 3) begin : g_fwd_wrap
      assign fwd_wrap_in = fwd_wrap_out[e+1];
    end else begin : g_fwd_wrap
      assign fwd_wrap_in = '0;
    end

    // Backward seeds west, wrap back east
    if (e == ENGINES - 1) begin : g_bwd_seed
      assign bwd_seed_in = bwd_wrap_out[ENGINES-2];
    end else begin : g_bwd_seed
      assign bwd_seed_in = bwd_seed_out[e+1];
    end

    if (e == 1) begin : g_bwd_wrap
      assign bwd_wrap_in = bwd_seed_out[0];
    end else if (e >= 2 && e <= ENGINES - 2) begin : g_bwd_wrap
      assign bwd_wrap_in = bwd_wrap_out[e-1];
    end else begin : g_bwd_wrap
      assign bwd_wrap_in = '0;
    end

    scd_engine #(
      .ENGINE  (e),
      .ENGINES (ENGINES)
    ) u_engine (
      .clk              (clk_core),
      .reset            (core_reset),
      .test_enable      (scan_en),
      .det_llr          (det_llr[6*e +: 6]),
      .det_valid        (det_valid[e]),
      .det_start        (det_start[e]),
      .ldpc_apri        (ldpc_apri[6*e +: 6]),
      .ldpc_valid       (ldpc_valid[e]),
      .ldpc_start       (ldpc_start[e]),
      .west_valid       (west_valid),
      .west_start       (west_start),
      .lane_valid       (lane_valid[e]),
      .lane_start       (lane_start[e]),
      .window_start_out (),
      .det_ext          (det_ext[6*e +: 6]),
      .det_ext_valid    (det_ext_valid[e]),
      .ldpc_ext         (ldpc_ext[6*e +: 6]),
      .ldpc_ext_valid   (ldpc_ext_valid[e]),
      .cmd_in           (cmd_in),
      .cmd_out          (cmd_out[e]),
      .err_in           (err_in),
      .err_out          (err_out[e]),
      .read_in          (read_in),
      .read_out         (read_out[e]),
      .fwd_seed_in      (fwd_seed_in),
      .fwd_seed_out     (fwd_seed_out[e]),
      .fwd_wrap_in      (fwd_wrap_in),
      .fwd_wrap_out     (fwd_wrap_out[e]),
      .bwd_seed_in      (bwd_seed_in),
      .bwd_seed_out     (bwd_seed_out[e]),
      .bwd_wrap_in      (bwd_wrap_in),
      .bwd_wrap_out     (bwd_wrap_out[e]),
      .status           (status[e]),
      .push_result      (push_result[e])
    );
  end

endmodule
