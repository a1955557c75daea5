// Sausalito-SCD top-level testbench

`timescale 1ns/1ps

module scd_tb;

  import scd_model_pkg::*;

  // Register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h04;
  localparam bit [7:0] ADDR_LIMITS = 8'h08;
  localparam bit [7:0] ADDR_DESC = 8'h0c;
  localparam bit [7:0] ADDR_STATUS = 8'h10;
  localparam bit [7:0] ADDR_SCHED = 8'h14;
  localparam bit [31:0] ID_VALUE = 32'h5cd0_0106;

  // Bench limits
  localparam int REG_TIMEOUT = 64;
  localparam int READY_MARGIN = 40;
  localparam int RUN_MARGIN = 16;
  localparam int REPORT_LIMIT = 40;
  localparam real REG_PERIOD = 6.666;

  // LLR patterns of a slot
  localparam int MIXED = 0;
  localparam int WORST = 1;
  localparam int HIGH = 2;
  localparam int LOW = 3;
  localparam int ODD = 4;
  localparam int EXTREME = 5;
  localparam int QUIET = 6;

  // Framing faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_SHORT = 1;
  localparam int FAULT_LONG = 2;
  localparam int FAULT_GAPPED = 3;
  localparam int FAULT_STEP_START = 4;
  localparam int FAULT_STEP_MIDDLE = 5;
  localparam int FAULT_LOST_START = 6;
  localparam int FAULT_RESTART = 7;
  localparam int FAULT_LDPC_VALID = 8;
  localparam int FAULT_LDPC_START = 9;
  localparam int FAULT_LATE = 10;
  localparam int FAULT_WAIT_IDLE = 11;
  localparam int FAULT_LONG_LANE = 12;

  typedef struct {
    bit context_id;
    int count;
    bit first;
    bit apri;
    int gap_before;
    int slot_gap;
    int long_gap_slot;
    int limits;
    int kind;
  } pass_plan_t;

  typedef struct {
    bit write;
    bit [7:0] addr;
    bit [31:0] wdata;
    bit keep;
  } reg_request_t;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real core_high;
  real core_low;
  real reg_offset;

  // Pins
  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic [35:0] det_llr = 0;
  logic [5:0] det_valid = 0;
  logic [5:0] det_start = 0;
  logic [35:0] ldpc_apri = 0;
  logic [5:0] ldpc_valid = 0;
  logic [5:0] ldpc_start = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [11:0] scan_in = 0;
  wire [35:0] det_ext;
  wire [5:0] det_ext_valid;
  wire [35:0] ldpc_ext;
  wire [5:0] ldpc_ext_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [11:0] scan_out;

  scd dut (
    .det_llr(det_llr),
    .det_valid(det_valid),
    .det_start(det_start),
    .det_ext(det_ext),
    .det_ext_valid(det_ext_valid),
    .ldpc_apri(ldpc_apri),
    .ldpc_valid(ldpc_valid),
    .ldpc_start(ldpc_start),
    .ldpc_ext(ldpc_ext),
    .ldpc_ext_valid(ldpc_ext_valid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scd_model model = new;

  // Bench state
  longint cycle = 0;
  longint reg_cycle = 0;
  longint check_core_from = 64'h7fff_ffff_ffff_ffff;
  longint check_reg_from = 64'h7fff_ffff_ffff_ffff;
  bit reg_in_reset = 0;
  longint reg_fall_cycle = 0;
  longint reg_fall_core_cycle = 0;
  int errors = 0;
  int reports = 0;
  int mismatch_cycles = 0;
  lanes_in_t stim_queue[$];
  lanes_in_t slot_pins[$];
  bit ldpc_noise = 1;
  longint arm_ack_cycle = 0;
  longint last_request_cycle = 0;
  longint last_ack_cycle = 0;
  int core_resets = 0;
  int register_accesses = 0;
  bit ack_seen_last = 0;
  bit sched_pending = 0;
  bit [31:0] sched_values[$];
  bit [31:0] sched_masks[$];
  bit reg_checks_on = 1;
  bit reg_abandon = 0;
  int reg_issued = 0;
  int reg_served = 0;
  bit [31:0] reg_answer;
  reg_request_t reg_requests[$];

  // Figures
  longint first_out = -1;
  longint last_out = -1;
  longint bits_out = 0;
  int turnaround_max = 0;
  int turnaround_windows = 0;
  int output_index[LANES];

  function automatic void report(string text);
    errors++;
    if (reports < REPORT_LIMIT) $display("ERROR: %s", text);
    reports++;
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    core_high = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low) clk_core = 1;
      #(core_high) clk_core = 0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reg_offset = 1.237 + 0.001 * (seed % 97);
    #(reg_offset);
    forever begin
      clk_reg = 1;
      #(REG_PERIOD / 2.0) clk_reg = 0;
      #(REG_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // Idle pins carry random values wherever they are not read
  function automatic lanes_in_t idle_pins();
    lanes_in_t pins;
    pins.det_valid = 0;
    pins.det_start = 6'($urandom);
    pins.det_llr = {4'($urandom), $urandom};
    pins.ldpc_valid = ldpc_noise ? 6'($urandom) : 6'd0;
    pins.ldpc_start = ldpc_noise ? 6'($urandom) : 6'd0;
    pins.ldpc_apri = {4'($urandom), $urandom};
    return pins;
  endfunction

  // Core side, once a cycle at the falling edge
  always @(negedge clk_core) begin : core_side
    int turnaround;
    longint window_t0;
    bit [5:0] expect_valid;
    bit [35:0] expect_ldpc;
    bit [35:0] expect_det;
    lanes_in_t pins;

    // Compare every output
    if (cycle >= check_core_from) begin
      if (model.expected(cycle, expect_valid, expect_ldpc, expect_det)) begin
        if (det_ext_valid !== expect_valid || ldpc_ext_valid !== expect_valid ||
            det_ext !== expect_det || ldpc_ext !== expect_ldpc) begin
          mismatch_cycles++;
          for (int e = 0; e < LANES; e++) begin
            if (det_ext_valid[e] !== expect_valid[e] || ldpc_ext_valid[e] !== expect_valid[e] ||
                det_ext[6*e +: 6] !== expect_det[6*e +: 6] || ldpc_ext[6*e +: 6] !== expect_ldpc[6*e +: 6])
              report($sformatf("cycle %0d lane %0d: expected valid %0d ldpc %0d det %0d, got valid %b/%b ldpc %0d det %0d",
                               cycle, e, expect_valid[e], $signed(expect_ldpc[6*e +: 6]), $signed(expect_det[6*e +: 6]),
                               ldpc_ext_valid[e], det_ext_valid[e], $signed(ldpc_ext[6*e +: 6]), $signed(det_ext[6*e +: 6])));
          end
        end
      end
      if (scan_out !== 12'd0) report($sformatf("cycle %0d: scan_out %h with scan_mode low", cycle, scan_out));
    end

    // Measure throughput and turnaround
    if (cycle >= check_core_from && det_ext_valid !== 6'bx) begin
      if (det_ext_valid != 0) begin
        if (first_out < 0) first_out = cycle;
        last_out = cycle;
        bits_out += $countones(det_ext_valid);
      end
      for (int e = 0; e < LANES; e++) begin
        if (det_ext_valid[e] === 1'b1) begin
          if (output_index[e] == 0) begin
            if (model.outputs[e].next_t0(window_t0)) begin
              turnaround = int'(cycle - window_t0);
              if (turnaround > turnaround_max) turnaround_max = turnaround;
              turnaround_windows++;
            end
          end
          output_index[e] = (output_index[e] + 1) % WINDOW;
        end else begin
          output_index[e] = 0;
        end
      end
    end

    // Drive this cycle's inputs
    if (stim_queue.size() > 0) begin
      pins = stim_queue[0];
      stim_queue.delete(0);
    end else begin
      pins = idle_pins();
    end
    det_valid = pins.det_valid;
    det_start = pins.det_start;
    det_llr = pins.det_llr;
    ldpc_valid = pins.ldpc_valid;
    ldpc_start = pins.ldpc_start;
    ldpc_apri = pins.ldpc_apri;
    model.cycle_step(cycle, pins);

    // Sample SCHED for a pending read
    if (sched_pending) begin
      bit [31:0] value;
      bit [31:0] mask;
      model.sched_value(cycle, value, mask);
      sched_values.push_back(value);
      sched_masks.push_back(mask);
    end
  end

  // Register port protocol, at the falling edge of clk_reg
  always @(negedge clk_reg) begin : reg_protocol
    if (reg_cycle >= check_reg_from && reg_checks_on) begin
      if (reg_ack === 1'b1 && ack_seen_last)
        report($sformatf("register cycle %0d: reg_ack high for two cycles", reg_cycle));
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        report($sformatf("register cycle %0d: reg_ack unknown", reg_cycle));
      if (reg_in_reset && reg_cycle >= reg_fall_cycle + 3 && reg_ack !== 1'b0)
        report($sformatf("register cycle %0d: reg_ack during the register reset", reg_cycle));
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
        report($sformatf("register cycle %0d: reg_rdata %h without reg_ack", reg_cycle, reg_rdata));
    end
    ack_seen_last = reg_ack === 1'b1;
  end

  // Waiting on the core clock

  task automatic sync_core();
    @(posedge clk_core);
    #0.01;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) sync_core();
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) sync_core();
  endtask

  task automatic wait_stream_empty();
    while (stim_queue.size() > 0) sync_core();
  endtask

  task automatic wait_drained();
    wait_stream_empty();
    while (model.outputs_pending()) sync_core();
    wait_cycles(8);
  endtask

  function automatic longint stream_end();
    return cycle + stim_queue.size();
  endfunction

  // Register accesses

  function automatic void check_read(bit [7:0] addr, bit [31:0] data, longint request, longint ack);
    int word = addr[7:2];
    bit [1:0] ready_seen = model.ready_span(request - READY_MARGIN, ack);
    bit [31:0] expect_value;
    case (word)
      0: expect_value = ID_VALUE;
      1, 3: expect_value = 0;
      2: expect_value = model.limits_value();
      4: begin
        expect_value = {29'd0, model.limit_refused, model.desc_refused_unknown ? data[1] : model.desc_refused, data[0]};
        if (!ready_seen[data[0]])
          report($sformatf("STATUS.READY read %0d at cycle %0d, the core's ready level was %0d", data[0], ack, !data[0]));
      end
      5: begin
        bit matched = 0;
        foreach (sched_values[i])
          if ((data & sched_masks[i]) == (sched_values[i] & sched_masks[i])) matched = 1;
        if (ready_seen[0] && data == 0) matched = 1;
        if (!matched) begin
          report($sformatf("SCHED read %h at cycle %0d, expected %h (mask %h)", data, ack,
                           sched_values.size() > 0 ? sched_values[$] : 0, sched_masks.size() > 0 ? sched_masks[$] : 0));
        end
        return;
      end
      default: begin
        if (word >= 16 && (word - 16) % 8 < 5) begin
          int lane = (word - 16) / 8;
          int k = (word - 16) % 8;
          int low;
          int high;
          model.counter_range(lane, k, request, ack, low, high);
          if (!(data >= low && data <= high) && !(ready_seen[0] && data == 0))
            report($sformatf("counter %0d of lane %0d read %0d at cycle %0d, expected %0d to %0d", k, lane, data, ack, low, high));
          return;
        end
        expect_value = 0;
      end
    endcase
    if (data !== expect_value)
      report($sformatf("read of %h gave %h at cycle %0d, expected %h", addr, data, ack, expect_value));
  endfunction

  function automatic void apply_write(bit [7:0] addr, bit [31:0] data, longint request, longint ack, bit reset_crossed);
    int word = addr[7:2];
    case (word)
      1: if (data[0] && !reset_crossed) model.command_arm(ack);
      2: model.command_limits(data);
      3: begin
        if (!reset_crossed) void'(model.command_descriptor(ack, data));
        else model.desc_refused_unknown = 1;
      end
      4: begin
        if (data[1]) model.desc_refused = 0;
        if (data[1]) model.desc_refused_unknown = 0;
        if (data[2]) model.limit_refused = 0;
      end
      default: begin
        if (word >= 16 && (word - 16) % 8 < 5 && model.core_ready)
          model.counter_clear((word - 16) / 8, (word - 16) % 8, request, ack);
      end
    endcase
  endfunction

  // Register requests are served by one driver process, so that the protocol
  // code is not copied into every caller.
  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit keep = 0);
    reg_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.keep = keep;
    reg_requests.push_back(request);
    reg_issued++;
    ticket = reg_issued;
    wait (reg_served >= ticket);
    rdata = reg_answer;
  endtask

  initial begin : register_driver
    reg_request_t request;
    longint request_cycle;
    int waited;
    int resets_before;
    bit busy = 0;
    bit after_ack = 0;
    forever begin
      @(negedge clk_reg);

      // Abandon a request cut by a register reset
      if (reg_abandon) begin
        reg_abandon = 0;
        if (busy) reg_served++;
        busy = 0;
        after_ack = 0;
        reg_req = 0;
        sched_pending = 0;
        continue;
      end

      // Drop the request after its acknowledge unless the next one follows at once
      if (after_ack) begin
        after_ack = 0;
        if (!(request.keep && reg_requests.size() > 0)) begin
          reg_req = 0;
          reg_write = $urandom;
          reg_addr = $urandom;
          reg_wdata = $urandom;
          continue;
        end
      end

      // Present the next request
      if (!busy && reg_requests.size() > 0 && !reg_in_reset) begin
        request = reg_requests[0];
        reg_requests.delete(0);
        reg_req = 1;
        reg_write = request.write;
        reg_addr = request.addr;
        reg_wdata = request.wdata;
        request_cycle = cycle;
        last_request_cycle = cycle;
        resets_before = core_resets;
        sched_values.delete();
        sched_masks.delete();
        sched_pending = !request.write && request.addr[7:2] == 5;
        waited = 0;
        busy = 1;
        continue;
      end

      // Wait for the acknowledge
      if (busy) begin
        waited++;
        if (reg_ack === 1'b1 || waited >= REG_TIMEOUT) begin
          sched_pending = 0;
          reg_answer = reg_rdata;
          last_ack_cycle = cycle;
          register_accesses++;
          if (reg_ack !== 1'b1) begin
            report($sformatf("no reg_ack within %0d register cycles for %s of %h",
                             REG_TIMEOUT, request.write ? "write" : "read", request.addr));
          end else if (request.write) begin
            if (reg_rdata !== 0) report($sformatf("reg_rdata %h on a write acknowledge", reg_rdata));
            apply_write(request.addr, request.wdata, request_cycle, cycle, core_resets != resets_before);
          end else begin
            check_read(request.addr, reg_rdata, request_cycle, cycle);
          end
          busy = 0;
          after_ack = 1;
          reg_served++;
        end
      end
    end
  end

  task automatic reg_write_word(bit [7:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_read_word(bit [7:0] addr, output bit [31:0] data);
    reg_access(0, addr, 0, data);
  endtask

  task automatic reg_check(bit [7:0] addr);
    bit [31:0] unused;
    reg_access(0, addr, 0, unused);
  endtask

  function automatic bit [7:0] counter_address(int lane, int k);
    return 8'h40 + 8'(32 * lane) + 8'(4 * k);
  endfunction

  task automatic read_all_counters();
    for (int e = 0; e < LANES; e++)
      for (int k = 0; k < 5; k++) reg_check(counter_address(e, k));
  endtask

  task automatic clear_all_counters();
    for (int e = 0; e < LANES; e++)
      for (int k = 0; k < 5; k++) reg_write_word(counter_address(e, k), $urandom);
  endtask

  task automatic wait_ready();
    bit [31:0] status;
    int polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0]) report("STATUS.READY never rose");
  endtask

  task automatic set_limits(int hlim, int xlim);
    reg_write_word(ADDR_LIMITS, {19'd0, 5'(xlim), 4'd0, 4'(hlim)});
  endtask

  task automatic push_descriptor(bit context_id, int count, bit first, bit apri);
    reg_write_word(ADDR_DESC, {19'd0, 5'(count - 1), 5'd0, apri, first, context_id});
  endtask

  // Re-arm with idle lanes and wait for RUN
  task automatic arm();
    wait_stream_empty();
    reg_write_word(ADDR_CTRL, 1);
    arm_ack_cycle = cycle;
  endtask

  task automatic wait_run();
    wait_until(arm_ack_cycle + IDLE_TO_RUN + RUN_MARGIN);
    if (model.state != RUN) report($sformatf("model not in RUN at cycle %0d", cycle));
  endtask

  // Resets

  task automatic core_reset_fall();
    @(negedge clk_core);
    rst_core_n = 0;
    model.core_reset_pin(cycle, 0);
    if (check_core_from > cycle + CORE_RESET_FIRST_EDGE) check_core_from = cycle + CORE_RESET_FIRST_EDGE;
    core_resets++;
    for (int e = 0; e < LANES; e++) output_index[e] = 0;
  endtask

  task automatic core_reset_rise();
    @(negedge clk_core);
    rst_core_n = 1;
    model.core_reset_pin(cycle, 1);
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_fall();
    repeat (length) @(negedge clk_core);
    rst_core_n = 1;
    model.core_reset_pin(cycle, 1);
  endtask

  task automatic reg_reset_fall();
    @(negedge clk_reg);
    rst_reg_n = 0;
    reg_in_reset = 1;
    reg_fall_cycle = reg_cycle;
    reg_abandon = 1;
    model.reg_reset(cycle);
    reg_fall_core_cycle = cycle;
    if (check_reg_from > reg_cycle + 3) check_reg_from = reg_cycle + 3;
  endtask

  // Releases the register reset at a falling edge. The domain leaves reset
  // after the fourth rising edge, so a request driven at the fourth falling
  // edge after this one is present at the first edge out of reset.
  task automatic reg_reset_rise();
    @(negedge clk_reg);
    rst_reg_n = 1;
    repeat (3) @(negedge clk_reg);
    #0.01;
    reg_in_reset = 0;
    model.note_register_reset(reg_fall_core_cycle, cycle + READY_MARGIN);
  endtask

  // Local read with a shortest register reset whose pin falls at the given
  // falling edge of clk_reg, counted from the one that raises reg_req. The
  // register driver must be idle while this runs.
  task automatic reset_around_read(bit [7:0] addr, int offset);
    bit [31:0] expect_data;
    bit expect_ack;
    int first;
    expect_data = addr == ADDR_ID ? ID_VALUE : model.limits_value();
    first = (offset < 0 ? offset : 0) - 2;
    repeat (2) @(negedge clk_reg);
    for (int index = first; index <= offset + 7; index++) begin
      @(negedge clk_reg);

      // Compare this cycle
      expect_ack = offset >= 0 && index == 1;
      if (reg_ack !== expect_ack || reg_rdata !== (expect_ack ? expect_data : 32'd0))
        report($sformatf("read of %h with the register reset at offset %0d: cycle %0d gave reg_ack %b reg_rdata %h, expected %b %h",
                         addr, offset, index, reg_ack, reg_rdata, expect_ack, expect_ack ? expect_data : 32'd0));

      // Drive the reset pin
      if (index == offset) begin
        rst_reg_n = 0;
        reg_in_reset = 1;
        reg_fall_cycle = reg_cycle;
        reg_fall_core_cycle = cycle;
        model.reg_reset(cycle);
      end
      if (index == offset + 4) rst_reg_n = 1;

      // Drive the request
      if (index == 0) begin
        reg_req = 1;
        reg_write = 0;
        reg_addr = addr;
        reg_wdata = $urandom;
      end
      if (index == 1) reg_req = 0;
    end
    #0.01;
    reg_in_reset = 0;
    model.note_register_reset(reg_fall_core_cycle, cycle + READY_MARGIN);
  endtask

  // Both domains from a random start
  task automatic power_up(int order);
    repeat (8) @(negedge clk_reg);
    fork
      core_reset_fall();
      reg_reset_fall();
    join
    repeat (6) @(negedge clk_reg);
    case (order)
      1: begin
        reg_reset_rise();
        repeat (3) @(negedge clk_reg);
        core_reset_rise();
      end
      2: begin
        core_reset_rise();
        repeat (7) @(negedge clk_reg);
        reg_reset_rise();
      end
      default: fork
        core_reset_rise();
        reg_reset_rise();
      join
    endcase
    wait_ready();
  endtask

  // Stream

  function automatic int draw_value(int kind, int index, int bit_value);
    case (kind)
      WORST: return bit_value ? 31 : -32;
      HIGH: return 31;
      LOW: return -32;
      ODD: return $urandom_range(0, 18) - 9;
      EXTREME: return $urandom_range(0, 1) ? 31 : -32;
      QUIET: return $urandom_range(0, 6) - 3;
      default: begin
        int choice = $urandom_range(0, 9);
        if (choice < 6) return $urandom_range(0, 24) - 12;
        if (choice < 9) return $urandom_range(0, 63) - 32;
        return $urandom_range(0, 1) ? 31 : -32;
      end
    endcase
  endfunction

  // One slot into slot_pins, with per-lane patterns
  function automatic void build_slot(bit apri_pass, int kinds[LANES]);
    int pattern[8] = '{0, 1, 0, 0, 1, 1, 1, 1};
    slot_pins.delete();
    for (int n = 0; n < WINDOW; n++) begin
      lanes_in_t pins;
      pins = idle_pins();
      pins.det_valid = 6'h3f;
      pins.det_start = n == 0 ? 6'h3f : 6'h00;
      for (int e = 0; e < LANES; e++) begin
        int bit_value;
        int llr;
        int apri;
        bit_value = pattern[(n + (e == 5 ? 4 : 0)) % 8];
        llr = draw_value(kinds[e], n, bit_value);
        apri = draw_value(kinds[e], n, bit_value);
        if (kinds[e] == ODD) apri = ((llr + apri) % 2 == 0) ? apri + (apri < 31 ? 1 : -1) : apri;
        pins.det_llr[6*e +: 6] = 6'(llr);
        if (apri_pass) pins.ldpc_apri[6*e +: 6] = 6'(apri);
      end
      if (apri_pass) begin
        pins.ldpc_valid = pins.det_valid;
        pins.ldpc_start = pins.det_start;
      end
      slot_pins.push_back(pins);
    end
  endfunction

  function automatic void build_uniform_slot(bit apri_pass, int kind);
    int kinds[LANES];
    foreach (kinds[e]) kinds[e] = kind;
    build_slot(apri_pass, kinds);
  endfunction

  function automatic longint push_built();
    longint t0 = stream_end();
    foreach (slot_pins[i]) stim_queue.push_back(slot_pins[i]);
    return t0;
  endfunction

  function automatic void push_idle(int count);
    repeat (count) stim_queue.push_back(idle_pins());
  endfunction

  // Passes from a plan: descriptors two ahead, limits written during a pass
  task automatic run_plan(pass_plan_t plan[$], bit reads);
    longint first_start[$];
    longint deadline;
    if (plan.size() > 0) push_descriptor(plan[0].context_id, plan[0].count, plan[0].first, plan[0].apri);
    if (plan.size() > 1) push_descriptor(plan[1].context_id, plan[1].count, plan[1].first, plan[1].apri);
    wait_run();
    sync_core();
    foreach (plan[p]) begin
      push_idle(plan[p].gap_before);
      for (int s = 0; s < plan[p].count; s++) begin
        longint t0;
        if (s > 0) push_idle(s == plan[p].long_gap_slot ? 255 : plan[p].slot_gap);
        build_uniform_slot(plan[p].apri, plan[p].kind);
        t0 = push_built();
        if (s == 0) first_start.push_back(t0);
      end
    end
    $display("cycle %0d: %0d passes queued, last slot ends at cycle %0d", cycle, plan.size(), stream_end());
    foreach (plan[p]) begin
      deadline = p + 1 < plan.size() ? first_start[p + 1] : 64'h7fff_ffff_ffff_ffff;
      wait_until(first_start[p] + 2);
      if (p + 2 < plan.size()) begin
        push_descriptor(plan[p + 2].context_id, plan[p + 2].count, plan[p + 2].first, plan[p + 2].apri);
        if (last_ack_cycle >= first_start[p + 2] - 1)
          report($sformatf("descriptor of pass %0d acknowledged at cycle %0d, after its first window start", p + 2, last_ack_cycle));
      end
      if (plan[p].limits >= 0) begin
        reg_write_word(ADDR_LIMITS, plan[p].limits);
        if (last_ack_cycle >= deadline - 1)
          report($sformatf("limits of pass %0d acknowledged at cycle %0d, after the next pass start", p + 1, last_ack_cycle));
      end
      if (reads) begin
        int budget;
        int choice;
        budget = 3;
        while (budget > 0 && cycle + 160 < deadline) begin
          choice = $urandom_range(0, 3);
          if (choice == 0) reg_check(ADDR_SCHED);
          else if (choice == 1) reg_check(counter_address($urandom_range(0, 5), $urandom_range(0, 4)));
          else if (choice == 2) reg_check(ADDR_STATUS);
          else reg_check(ADDR_LIMITS);
          budget--;
        end
      end
    end
    wait_drained();
  endtask

  function automatic pass_plan_t plan_entry(bit context_id, int count, bit first, bit apri);
    pass_plan_t entry;
    entry.context_id = context_id;
    entry.count = count;
    entry.first = first;
    entry.apri = apri;
    entry.gap_before = 0;
    entry.slot_gap = 0;
    entry.long_gap_slot = -1;
    entry.limits = -1;
    entry.kind = MIXED;
    return entry;
  endfunction

  function automatic bit [31:0] limits_word(int hlim, int xlim);
    return {19'd0, 5'(xlim), 4'd0, 4'(hlim)};
  endfunction

  // Check that a case drives the model along the path it was written for

  function automatic void expect_model(string what, bit condition);
    if (!condition) report($sformatf("case %s: the model did not take the intended path", what));
  endfunction

  // Tests

  task automatic test_workload();
    pass_plan_t plan[$];
    power_up(0);
    arm();
    for (int round = 0; round < 2; round++) begin
      int count;
      count = round == 0 ? 2 : 4;
      for (int p = 0; p < 3; p++) begin
        plan.push_back(plan_entry(0, count, p == 0, p > 0));
        plan.push_back(plan_entry(1, count, p == 0, p > 0));
      end
    end
    run_plan(plan, 0);
    read_all_counters();
    reg_check(ADDR_SCHED);
    $display("FIGURE trellis_gbps %0.4f", bits_out / ((last_out - first_out + 1) * period_ns));
  endtask

  task automatic test_arithmetic();
    int kinds[LANES];
    longint t0;
    power_up(1);

    // Refused limits leave the register as it was
    set_limits(10, 31);
    reg_write_word(ADDR_LIMITS, limits_word(11, 7));
    reg_check(ADDR_LIMITS);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_LIMITS, 32'hffff_ffff);
    reg_check(ADDR_LIMITS);
    reg_write_word(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS);
    arm();

    // Worst spread, clamped sums and odd sums, four passes
    push_descriptor(0, 2, 1, 0);
    push_descriptor(1, 2, 1, 0);
    wait_run();
    sync_core();
    kinds = '{WORST, HIGH, LOW, ODD, EXTREME, WORST};
    build_slot(0, kinds);
    t0 = push_built();
    kinds = '{WORST, ODD, EXTREME, MIXED, QUIET, WORST};
    build_slot(0, kinds);
    void'(push_built());
    kinds = '{HIGH, LOW, ODD, EXTREME, MIXED, WORST};
    build_slot(0, kinds);
    void'(push_built());
    build_slot(0, kinds);
    void'(push_built());
    kinds = '{HIGH, LOW, ODD, EXTREME, MIXED, QUIET};
    build_slot(1, kinds);
    void'(push_built());
    build_slot(1, kinds);
    void'(push_built());
    kinds = '{LOW, HIGH, ODD, WORST, EXTREME, MIXED};
    build_slot(1, kinds);
    void'(push_built());
    build_slot(1, kinds);
    void'(push_built());
    wait_until(t0 + 2);
    push_descriptor(0, 2, 0, 1);
    set_limits(10, 5);
    wait_until(t0 + 258);
    push_descriptor(1, 2, 0, 1);
    set_limits(0, 31);
    wait_until(t0 + 514);
    set_limits(3, 0);
    wait_drained();

    // Limit edges on fresh codewords
    for (int round = 0; round < 3; round++) begin
      int hlim;
      int xlim;
      hlim = round == 0 ? 1 : (round == 1 ? 10 : 7);
      xlim = round == 0 ? 31 : (round == 1 ? 1 : 30);
      set_limits(hlim, xlim);
      push_descriptor(round % 2, 1, 1, 0);
      sync_core();
      kinds = '{ODD, HIGH, LOW, EXTREME, MIXED, QUIET};
      build_slot(0, kinds);
      void'(push_built());
      wait_drained();
    end
    read_all_counters();
    $display("model: largest metric spread %0d", model.max_spread);
    if (model.max_spread != 120)
      report($sformatf("the worst case gave a spread of %0d, the specification states 120", model.max_spread));
  endtask

  // One framing fault after a re-arm
  task automatic framing_case(int fault);
    longint t0;
    longint t1;
    int committed_before;
    bit [5:0] expect_lanes;
    int expect_windows;
    int kinds[LANES];
    bit apri = fault == FAULT_LDPC_VALID || fault == FAULT_LDPC_START;
    foreach (kinds[e]) kinds[e] = MIXED;
    arm();
    committed_before = model.committed_windows;
    $display("cycle %0d: framing case %0d", cycle, fault);

    // Windows in WAIT_IDLE are dropped
    if (fault == FAULT_WAIT_IDLE) begin
      push_descriptor(0, 2, 0, 0);
      sync_core();
      build_uniform_slot(0, MIXED);
      void'(push_built());
      wait_stream_empty();
      arm_ack_cycle = cycle;
      wait_run();
      sync_core();
      build_uniform_slot(0, MIXED);
      void'(push_built());
      build_uniform_slot(0, MIXED);
      void'(push_built());
      wait_drained();
      expect_model("wait_idle", model.committed_windows == committed_before + 12 && model.error_counted == 0);
      reg_check(ADDR_SCHED);
      read_all_counters();
      return;
    end

    // Passes ahead of the fault
    if (apri) begin
      push_descriptor(0, 2, 1, 0);
      push_descriptor(1, 2, 1, 0);
    end else begin
      push_descriptor(0, fault == FAULT_LATE ? 1 : 3, 1, 0);
    end
    wait_run();
    sync_core();
    if (apri) begin
      for (int s = 0; s < 4; s++) begin
        build_uniform_slot(0, MIXED);
        t0 = push_built();
        if (s == 0) t1 = t0;
      end
    end
    build_uniform_slot(apri, MIXED);
    t0 = push_built();
    if (fault == FAULT_LOST_START) push_idle(10);
    if (apri) begin
      wait_until(t1 + 2);
      push_descriptor(0, 2, 0, 1);
    end

    // Faulty slot
    build_uniform_slot(apri, MIXED);
    case (fault)
      FAULT_SHORT: for (int n = 100; n < WINDOW; n++) slot_pins[n].det_valid = 0;
      FAULT_LONG: begin
        lanes_in_t extra;
        extra = idle_pins();
        extra.det_valid = 6'h3f;
        extra.det_start = 0;
        slot_pins.push_back(extra);
      end
      // Lane 4 alone runs long, so the flush carries the tag that engine 4 gave
      // the error rather than the one from engine 0.
      FAULT_LONG_LANE: begin
        lanes_in_t extra;
        extra = idle_pins();
        extra.det_valid = 6'h10;
        extra.det_start = 0;
        slot_pins.push_back(extra);
      end
      FAULT_GAPPED: begin
        for (int n = 0; n < 3; n++) slot_pins.insert(50, idle_pins());
      end
      FAULT_STEP_START: begin
        slot_pins.push_back(idle_pins());
        for (int n = WINDOW; n > 0; n--) begin
          slot_pins[n].det_valid[3] = slot_pins[n - 1].det_valid[3];
          slot_pins[n].det_start[3] = slot_pins[n - 1].det_start[3];
          slot_pins[n].det_llr[18 +: 6] = slot_pins[n - 1].det_llr[18 +: 6];
        end
        slot_pins[0].det_valid[3] = 0;
      end
      FAULT_STEP_MIDDLE: slot_pins[60].det_valid[4] = 0;
      FAULT_LOST_START: slot_pins[0].det_start = 0;
      FAULT_RESTART: slot_pins[64].det_start = 6'h3f;
      FAULT_LDPC_VALID: slot_pins[70].ldpc_valid[2] = 0;
      FAULT_LDPC_START: slot_pins[50].ldpc_start[5] = 1;
      default: ;
    endcase
    t1 = push_built();

    // Later windows arrive while the block halts
    push_idle(fault == FAULT_SHORT || fault == FAULT_LONG || fault == FAULT_LONG_LANE || fault == FAULT_STEP_START ? 48 : 0);
    build_uniform_slot(apri, MIXED);
    void'(push_built());
    wait_drained();

    // Intended path through the model
    case (fault)
      FAULT_STEP_START: expect_lanes = 6'b011000;
      FAULT_STEP_MIDDLE: expect_lanes = 6'b110000;
      FAULT_LONG_LANE: expect_lanes = 6'b110000;
      FAULT_LDPC_VALID: expect_lanes = 6'b000100;
      FAULT_LDPC_START: expect_lanes = 6'b100000;
      FAULT_LATE: expect_lanes = 6'b000000;
      default: expect_lanes = 6'b111111;
    endcase
    expect_windows = apri ? 30 : 6;
    expect_model($sformatf("fault %0d lanes", fault), model.error_counted == expect_lanes);
    expect_model($sformatf("fault %0d windows", fault), model.committed_windows == committed_before + expect_windows);
    expect_model($sformatf("fault %0d halt", fault), model.state == HALT);

    // Halted block refuses descriptors
    reg_check(ADDR_SCHED);
    push_descriptor(0, 1, 1, 0);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_STATUS, 32'h6);
    read_all_counters();
  endtask

  // Lost start after a committed slot whose pass has more slots
  //
  // The distance sweeps the flush across the forward seed that engine 5
  // sends to engine 0 for the next slot. The codewords that follow start on
  // the other context, and their second passes read the seeds of the first.
  task automatic held_seed_case(int distance);
    pass_plan_t plan[$];
    int committed_before;
    arm();
    push_descriptor(0, 4, 1, 0);
    wait_run();
    sync_core();
    committed_before = model.committed_windows;
    build_uniform_slot(0, MIXED);
    void'(push_built());
    push_idle(distance - WINDOW);
    build_uniform_slot(0, MIXED);
    slot_pins[0].det_start = 0;
    void'(push_built());
    wait_drained();
    expect_model($sformatf("held seed %0d windows", distance), model.committed_windows == committed_before + 6);
    expect_model($sformatf("held seed %0d halt", distance), model.state == HALT);

    // Two codewords after the re-arm
    arm();
    plan.push_back(plan_entry(1, 2, 1, 0));
    plan.push_back(plan_entry(0, 4, 1, 0));
    plan.push_back(plan_entry(1, 2, 0, 0));
    plan.push_back(plan_entry(0, 4, 0, 0));
    run_plan(plan, 0);

    // Halt on an empty queue for the next case
    build_uniform_slot(0, MIXED);
    void'(push_built());
    wait_drained();
    expect_model($sformatf("held seed %0d empty queue", distance), model.state == HALT);
  endtask

  task automatic test_framing();
    int faults[$] = '{FAULT_WAIT_IDLE, FAULT_LATE, FAULT_SHORT, FAULT_LONG, FAULT_LONG_LANE, FAULT_GAPPED, FAULT_STEP_START,
                      FAULT_STEP_MIDDLE, FAULT_LOST_START, FAULT_RESTART, FAULT_LDPC_VALID, FAULT_LDPC_START};
    pass_plan_t plan[$];
    power_up(2);
    for (int distance = WINDOW + 1; distance <= WINDOW + 32; distance++) held_seed_case(distance);
    foreach (faults[i]) framing_case(faults[i]);

    // Flushed contexts give uniform seeds to a later pass
    arm();
    plan.push_back(plan_entry(0, 2, 0, 1));
    plan.push_back(plan_entry(1, 2, 0, 0));
    run_plan(plan, 1);
    read_all_counters();
  endtask

  task automatic test_seeds();
    pass_plan_t plan[$];
    pass_plan_t entry;
    power_up(0);
    arm();
    entry = plan_entry(0, 3, 1, 0);
    entry.slot_gap = 40;
    plan.push_back(entry);
    entry = plan_entry(1, 2, 1, 0);
    entry.slot_gap = 255;
    plan.push_back(entry);
    entry = plan_entry(0, 3, 0, 1);
    entry.long_gap_slot = 1;
    entry.limits = limits_word(7, 25);
    plan.push_back(entry);
    entry = plan_entry(1, 4, 0, 1);
    entry.limits = limits_word(10, 12);
    entry.gap_before = 17;
    plan.push_back(entry);
    entry = plan_entry(0, 2, 0, 0);
    entry.limits = limits_word(4, 31);
    plan.push_back(entry);
    entry = plan_entry(1, 3, 0, 1);
    entry.limits = limits_word(10, 31);
    entry.slot_gap = 3;
    plan.push_back(entry);
    entry = plan_entry(0, 4, 0, 1);
    plan.push_back(entry);
    entry = plan_entry(1, 2, 1, 1);
    plan.push_back(entry);
    entry = plan_entry(0, 4, 0, 0);
    entry.gap_before = 255;
    plan.push_back(entry);
    entry = plan_entry(1, 2, 0, 1);
    plan.push_back(entry);
    run_plan(plan, 1);

    // One codeword alone, with the long gap its seeds need
    plan.delete();
    entry = plan_entry(0, 2, 0, 1);
    plan.push_back(entry);
    entry = plan_entry(0, 2, 0, 1);
    entry.gap_before = 300;
    plan.push_back(entry);
    run_plan(plan, 0);
    read_all_counters();
  endtask

  task automatic test_reset_core();
    pass_plan_t plan[$];
    longint t0;
    longint t1;
    power_up(0);
    set_limits(8, 29);
    arm();
    push_descriptor(0, 3, 1, 0);
    push_descriptor(1, 3, 1, 0);
    wait_run();
    sync_core();
    for (int s = 0; s < 12; s++) begin
      build_uniform_slot(s >= 6, MIXED);
      if (s == 0) t0 = push_built();
      else void'(push_built());
    end
    wait_until(t0 + 2);
    push_descriptor(0, 3, 0, 1);
    wait_until(t0 + 386);
    push_descriptor(1, 3, 0, 1);

    // Shortest core reset in the second slot of the third pass
    wait_until(t0 + 7 * 128 + 50);
    $display("cycle %0d: core reset of four cycles", cycle);
    core_reset_pulse(4);
    wait_cycles(CORE_RESET_LAST_EDGE + 1);
    reg_check(ADDR_SCHED);
    push_descriptor(0, 1, 1, 0);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_STATUS, 32'h2);
    wait_ready();
    read_all_counters();
    wait_drained();
    reg_check(ADDR_SCHED);

    // Long core reset with a limits write, a refused descriptor and an ignored arm inside
    core_reset_fall();
    repeat (4) @(negedge clk_reg);
    set_limits(5, 17);
    push_descriptor(0, 2, 1, 0);
    reg_write_word(ADDR_CTRL, 1);
    reg_check(ADDR_LIMITS);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_STATUS, 32'h2);
    core_reset_rise();
    wait_ready();
    reg_check(ADDR_SCHED);

    // Recovery uses the limits written during the reset
    arm();
    plan.push_back(plan_entry(0, 2, 1, 0));
    plan.push_back(plan_entry(1, 2, 1, 0));
    plan.push_back(plan_entry(0, 2, 0, 1));
    run_plan(plan, 1);
    expect_model("limits after reset", model.core_hlim == 5 && model.core_xlim == 17);
    read_all_counters();

    // Core reset in a window, with the stream cut and a window start soon after
    push_descriptor(0, 2, 1, 0);
    sync_core();
    build_uniform_slot(0, MIXED);
    t0 = push_built();
    build_uniform_slot(0, MIXED);
    void'(push_built());
    wait_until(t0 + 60);
    expect_model("reset in a window", model.state == RUN && model.pass_running);

    // Keep the window's bits until the core is in reset, then start a window
    // six cycles after it leaves reset
    while (stim_queue.size() > 5) void'(stim_queue.pop_back());
    push_idle(CORE_RESET_LAST_EDGE + 5);
    build_uniform_slot(0, MIXED);
    t1 = push_built();
    $display("cycle %0d: core reset of four cycles in a window, next window start at cycle %0d", cycle, t1);
    core_reset_pulse(4);
    if (t1 != model.core_reset_rise + CORE_RESET_LAST_EDGE + 6)
      report($sformatf("the window start at cycle %0d is not six cycles after the core reset", t1));
    wait_ready();
    wait_cycles(READY_MARGIN);
    expect_model("start after reset", model.state == HALT);
    read_all_counters();
    reg_check(ADDR_SCHED);
  endtask

  task automatic test_reset_reg();
    longint t0;
    bit [31:0] unused;
    power_up(1);
    set_limits(6, 20);
    arm();
    push_descriptor(0, 5, 1, 0);
    push_descriptor(1, 2, 1, 0);
    wait_run();
    sync_core();
    for (int s = 0; s < 7; s++) begin
      build_uniform_slot(0, MIXED);
      if (s == 0) t0 = push_built();
      else void'(push_built());
    end

    // Shortest register reset early in the first pass
    wait_until(t0 + 10);
    $display("cycle %0d: register reset of four cycles", cycle);
    reg_reset_fall();
    repeat (3) @(negedge clk_reg);
    reg_reset_rise();
    reg_access(0, ADDR_LIMITS, 0, unused);
    repeat (48) @(negedge clk_reg);
    model.core_config_from_register();
    if (cycle >= t0 + 5 * 128) report("the register reset came too close to the next pass");
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SCHED);
    push_descriptor(0, 2, 0, 1);
    wait_until(t0 + 5 * 128 + 2);
    push_descriptor(1, 2, 0, 1);
    sync_core();
    for (int s = 0; s < 4; s++) begin
      build_uniform_slot(1, MIXED);
      void'(push_built());
    end
    wait_drained();
    read_all_counters();
    reg_check(ADDR_SCHED);

    // Register reset falling in each cycle around a local read
    for (int offset = -4; offset <= 2; offset++) begin
      $display("cycle %0d: register reset at offset %0d from a local read", cycle, offset);
      set_limits(offset + 5, offset + 20);
      reset_around_read(ADDR_LIMITS, offset);
      reg_check(ADDR_LIMITS);
      reset_around_read(ADDR_ID, offset);
      reg_check(ADDR_STATUS);
    end
    model.core_config_from_register();
  endtask

  task automatic test_reset_both();
    pass_plan_t plan[$];
    longint t0;
    bit [31:0] unused;
    power_up(0);
    set_limits(9, 30);
    arm();
    push_descriptor(0, 3, 1, 0);
    push_descriptor(1, 3, 1, 0);
    wait_run();
    sync_core();
    for (int s = 0; s < 6; s++) begin
      build_uniform_slot(0, MIXED);
      if (s == 0) t0 = push_built();
      else void'(push_built());
    end

    // Both resets at once, each at its own minimum
    wait_until(t0 + 3 * 128 + 70);
    $display("cycle %0d: both resets", cycle);
    fork
      core_reset_pulse(4);
      begin
        reg_reset_fall();
        repeat (3) @(negedge clk_reg);
        reg_reset_rise();
      end
    join
    reg_access(0, ADDR_LIMITS, 0, unused);
    reg_check(ADDR_SCHED);
    wait_ready();
    wait_drained();
    read_all_counters();

    // Recovery with reset limits
    arm();
    plan.push_back(plan_entry(1, 2, 1, 0));
    plan.push_back(plan_entry(0, 2, 1, 0));
    plan.push_back(plan_entry(1, 2, 0, 1));
    run_plan(plan, 1);
    expect_model("reset limits", model.core_hlim == HLIM_RESET && model.core_xlim == XLIM_RESET);
    read_all_counters();
  endtask

  // Resets at every offset of a register transfer
  task automatic test_reset_sweep();
    longint span;
    int offsets;
    bit [31:0] unused;
    pass_plan_t plan[$];
    power_up(2);

    // Length of a transfer that needs the core
    set_limits(10, 31);
    span = last_ack_cycle - last_request_cycle;
    offsets = int'(span) + 24;
    $display("cycle %0d: limits write took %0d core cycles, sweeping %0d offsets", cycle, span, offsets);

    // Core reset across a transfer
    for (int d = 0; d < offsets; d++) begin
      int choice;
      choice = d % 4;
      fork
        begin
          case (choice)
            0: set_limits(1 + d % 10, d % 32);
            1: reg_check(ADDR_SCHED);
            2: reg_check(counter_address(d % 6, 4));
            default: push_descriptor(0, 1, 1, 0);
          endcase
        end
        begin
          @(posedge reg_req);
          repeat (d) @(negedge clk_core);
          core_reset_pulse(4);
        end
      join
      wait_ready();
      reg_write_word(ADDR_STATUS, 32'h6);
      reg_check(ADDR_LIMITS);
      reg_check(ADDR_SCHED);
    end
    reg_check(ADDR_STATUS);

    // Recovery after the core sweep
    arm();
    plan.push_back(plan_entry(0, 1, 1, 0));
    run_plan(plan, 0);

    // Register reset across a transfer
    for (int d = 0; d < 12; d++) begin
      bit [31:0] limits;
      limits = limits_word(1 + d % 9, 3 + d);
      fork
        begin
          if (d % 2 == 0) reg_access(1, ADDR_LIMITS, limits, unused);
          else reg_access(0, ADDR_SCHED, 0, unused);
        end
        begin
          @(posedge reg_req);
          repeat (d) @(negedge clk_reg);
          reg_checks_on = 0;
          reg_reset_fall();
        end
      join
      repeat (3) @(negedge clk_reg);
      reg_reset_rise();
      reg_checks_on = 1;
      reg_check(ADDR_LIMITS);
      repeat (48) @(negedge clk_reg);
      model.core_config_from_register();
      reg_check(ADDR_SCHED);
      reg_check(ADDR_STATUS);
    end

    // Recovery after the register sweep
    arm();
    plan.delete();
    plan.push_back(plan_entry(1, 1, 1, 0));
    run_plan(plan, 0);
    expect_model("sweep limits", model.core_hlim == HLIM_RESET && model.core_xlim == XLIM_RESET);
    read_all_counters();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    longint t0;
    power_up(1);

    // Identity and read-only words
    reg_check(ADDR_ID);
    reg_check(8'h01);
    reg_check(8'h03);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_DESC);
    reg_write_word(ADDR_ID, 32'h1234_5678);
    reg_check(ADDR_ID);
    reg_write_word(ADDR_SCHED, 32'hffff_ffff);
    reg_check(ADDR_SCHED);

    // Limits and their refusal
    reg_write_word(ADDR_LIMITS, 32'hffff_e0f3);
    reg_check(ADDR_LIMITS);
    reg_write_word(ADDR_LIMITS, limits_word(0, 0));
    reg_check(ADDR_LIMITS);
    reg_write_word(ADDR_LIMITS, limits_word(12, 3));
    reg_check(ADDR_LIMITS);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS);
    set_limits(10, 31);

    // Descriptors in HALT are refused
    push_descriptor(0, 4, 1, 0);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SCHED);
    reg_write_word(ADDR_STATUS, 32'h2);
    reg_check(ADDR_STATUS);

    // Arm, arm again, fill the queue and overfill it
    reg_write_word(ADDR_CTRL, 32'h3);
    arm_ack_cycle = cycle;
    reg_check(ADDR_SCHED);
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_check(ADDR_SCHED);
    reg_check(ADDR_CTRL);
    push_descriptor(1, 3, 1, 0);
    reg_check(ADDR_SCHED);
    push_descriptor(0, 2, 1, 0);
    reg_check(ADDR_SCHED);
    push_descriptor(1, 2, 0, 1);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SCHED);

    // Back-to-back requests
    reg_access(0, ADDR_ID, 0, data, 1);
    reg_access(0, ADDR_LIMITS, 0, data, 1);
    reg_access(1, ADDR_STATUS, 32'h2, data, 1);
    reg_access(0, ADDR_STATUS, 0, data, 1);
    reg_access(0, ADDR_SCHED, 0, data);

    // Unmapped words
    for (int word = 6; word < 64; word++) begin
      if (word >= 16 && (word - 16) % 8 < 5) continue;
      if (word % 3 == 0) reg_write_word(8'(4 * word), $urandom);
      reg_check(8'(4 * word + word % 4));
    end
    wait_run();
    reg_check(ADDR_SCHED);

    // Traffic, with reads of the running pass and a limits change that waits for the next pass
    sync_core();
    for (int s = 0; s < 5; s++) begin
      build_uniform_slot(0, EXTREME);
      if (s == 0) t0 = push_built();
      else void'(push_built());
    end
    wait_until(t0 + 140);
    reg_check(ADDR_SCHED);
    set_limits(2, 9);
    push_descriptor(1, 3, 0, 1);
    reg_check(ADDR_SCHED);
    wait_until(t0 + 3 * 128 + 20);
    reg_check(ADDR_SCHED);
    sync_core();
    for (int s = 0; s < 3; s++) begin
      build_uniform_slot(1, MIXED);
      void'(push_built());
    end
    reg_check(ADDR_SCHED);
    for (int e = 0; e < LANES; e++) reg_check(counter_address(e, 0));
    wait_drained();

    // Counters read, cleared and read again
    read_all_counters();
    clear_all_counters();
    read_all_counters();
    reg_check(ADDR_SCHED);

    // Clear while counting
    set_limits(10, 31);
    push_descriptor(0, 2, 1, 0);
    sync_core();
    for (int s = 0; s < 2; s++) begin
      build_uniform_slot(0, EXTREME);
      if (s == 0) t0 = push_built();
      else void'(push_built());
    end
    wait_until(t0 + 150);
    for (int e = 0; e < LANES; e++) reg_write_word(counter_address(e, 2), 0);
    for (int e = 0; e < LANES; e++) reg_check(counter_address(e, 2));
    wait_drained();
    read_all_counters();

    // Late descriptor ends in HALT
    sync_core();
    build_uniform_slot(0, MIXED);
    void'(push_built());
    wait_drained();
    reg_check(ADDR_SCHED);
    read_all_counters();
  endtask

  // Saturating counters and the largest window count
  task automatic test_counters();
    pass_plan_t plan[$];
    pass_plan_t entry;
    power_up(0);
    set_limits(0, 0);
    arm();
    for (int p = 0; p < 16; p++) begin
      entry = plan_entry(p % 2, 32, p < 2, p >= 2);
      entry.kind = EXTREME;
      plan.push_back(entry);
    end
    run_plan(plan, 1);
    read_all_counters();
    for (int e = 0; e < LANES; e++) reg_write_word(counter_address(e, 1), 0);
    read_all_counters();
  endtask

  // Random codeword pairs with a fault between rounds
  task automatic test_mixed();
    int faults[$] = '{FAULT_SHORT, FAULT_LONG, FAULT_GAPPED, FAULT_STEP_MIDDLE, FAULT_LOST_START, FAULT_RESTART, FAULT_LATE};
    power_up($urandom_range(0, 2));
    for (int round = 0; round < 2; round++) begin
      pass_plan_t plan[$];
      int count_a;
      int count_b;
      int passes;
      count_a = $urandom_range(2, 4);
      count_b = $urandom_range(2, 4);
      passes = $urandom_range(2, 3);
      ldpc_noise = $urandom_range(0, 1);
      arm();
      for (int p = 0; p < passes; p++) begin
        for (int c = 0; c < 2; c++) begin
          pass_plan_t entry;
          entry = plan_entry(c, c == 0 ? count_a : count_b, p == 0, p > 0 && $urandom_range(0, 3) != 0);
          entry.slot_gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 255) : 0;
          entry.gap_before = $urandom_range(0, 3) == 0 ? $urandom_range(1, 255) : 0;
          if ($urandom_range(0, 2) == 0) entry.limits = limits_word($urandom_range(0, 10), $urandom_range(0, 31));
          entry.kind = $urandom_range(0, 4) == 0 ? EXTREME : MIXED;
          plan.push_back(entry);
        end
      end
      run_plan(plan, 1);
      read_all_counters();
      if (round == 0) framing_case(faults[$urandom_range(0, faults.size() - 1)]);
    end
  endtask

  // Run control

  initial begin : watchdog
    #(200_000);
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // Power up with both resets asserted, except in reset_both, which first
    // lets the design run from its start state
    if (test_name == "reset_both") begin
      rst_core_n = 1;
      rst_reg_n = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "arithmetic": test_arithmetic();
      "framing": test_framing();
      "seeds": test_seeds();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "mixed": test_mixed();
      "counters": test_counters();
      default: report($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();

    // Verdict
    errors += model.model_errors;
    $display("%0d cycles, %0d windows committed, %0d discarded, %0d register accesses, %0d mismatching cycles",
             cycle, model.committed_windows, model.discarded_windows, register_accesses, mismatch_cycles);
    $display("%0d branch-metric and %0d extrinsic saturations, largest spread %0d",
             model.bm_saturations, model.ext_saturations, model.max_spread);
    if (turnaround_windows > 0) $display("FIGURE turnaround_cycles %0d", turnaround_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
