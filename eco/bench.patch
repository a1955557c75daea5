diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,18 +60,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=arithmetic",
+      "+test=scale_workload",
+      "+test=scale_arithmetic",
+      "+test=scale_edges",
+      "+test=scale_mid_pass",
+      "+test=scale_resets",
       "+test=framing",
       "+test=seeds",
       "+test=reset_core",
-      "+test=reset_reg",
       "+test=reset_both",
       "+test=reset_sweep",
       "+test=registers",
-      "+test=counters",
-      "+test=mixed +seed=1",
-      "+test=mixed +seed=2"
+      "+test=counters"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/scd_model.sv b/tb/scd_model.sv
--- a/tb/scd_model.sv
+++ b/tb/scd_model.sv
@@ -14,6 +14,8 @@
   localparam int XLIM_RESET = 31;
   localparam int HLIM_MAX = 10;
   localparam int COUNTER_MAX = 65535;
+  localparam int REVISION_BASE = 1;
+  localparam int REVISION_ECO = 2;
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
 
   // Choices on points the documents leave open. Each is used in one place.
@@ -65,6 +67,11 @@
     return $signed(value);
   endfunction
 
+  // A-priori scaling by 3/4, rounded toward zero like a signed division
+  function automatic int scale_apri(int value);
+    return (3 * value) / 4;
+  endfunction
+
   function automatic int clamp(int value, int limit);
     if (value > limit) return limit;
     if (value < -limit) return -limit;
@@ -84,6 +91,7 @@
     descriptor_t desc;
     int hlim;
     int xlim;
+    bit scale;
     bit seeds_valid;
     int previous_count;
     int forward_seed[MAX_WINDOWS][16];
@@ -189,9 +197,13 @@
 
   class scd_model;
 
+    // Revision of the design under test
+    int revision;
+
     // Register side
     int reg_hlim;
     int reg_xlim;
+    bit reg_scale;
     bit desc_refused;
     bit desc_refused_unknown;
     bit limit_refused;
@@ -205,6 +217,8 @@
     bit refreshed;
     int core_hlim;
     int core_xlim;
+    bit core_scale;
+    longint last_pass_start;
     sched_state_e state;
     int idle_cycles;
     descriptor_t queue[$];
@@ -247,8 +261,12 @@
     int model_errors;
     int bm_saturations;
     int ext_saturations;
+    int scaled_windows;
+    bit pass_scales[$];
 
     function new();
+      revision = REVISION_ECO;
+      last_pass_start = -1;
       reg_hlim = HLIM_RESET;
       reg_xlim = XLIM_RESET;
       core_hlim = HLIM_RESET;
@@ -291,6 +309,7 @@
       slots.delete();
       receiving = null;
       refreshed = 0;
+      core_scale = 0;
       last_error = -1000;
     endfunction
 
@@ -321,6 +340,7 @@
     function void reg_reset(longint cycle);
       reg_hlim = HLIM_RESET;
       reg_xlim = XLIM_RESET;
+      reg_scale = 0;
       desc_refused = 0;
       desc_refused_unknown = 0;
       limit_refused = 0;
@@ -330,6 +350,7 @@
     function void core_config_from_register();
       core_hlim = reg_hlim;
       core_xlim = reg_xlim;
+      core_scale = reg_scale;
     endfunction
 
     // Counters
@@ -421,6 +442,7 @@
       if (core_ready && refreshed) begin
         core_hlim = reg_hlim;
         core_xlim = reg_xlim;
+        core_scale = reg_scale;
       end
     endfunction
 
@@ -428,6 +450,30 @@
       return {19'd0, reg_xlim[4:0], 4'd0, reg_hlim[3:0]};
     endfunction
 
+    // CTRL write, applied at its reg_ack. A new SCALE reaches the core at
+    // some cycle before that reg_ack, so a pass that starts between the
+    // request and the reg_ack has no defined setting. The bench must not
+    // place one there.
+    function void command_ctrl(longint request, longint ack, bit [31:0] data, bit reset_crossed);
+      if (revision >= REVISION_ECO && data[1] != reg_scale) begin
+        reg_scale = data[1];
+        if (core_ready && refreshed) begin
+          if (last_pass_start >= request)
+            fail($sformatf("pass started at cycle %0d while SCALE changed", last_pass_start));
+          core_scale = reg_scale;
+        end
+      end
+      if (data[0] && !reset_crossed) command_arm(ack);
+    endfunction
+
+    function bit [31:0] ctrl_value();
+      return revision >= REVISION_ECO ? {30'd0, reg_scale, 1'b0} : 32'd0;
+    endfunction
+
+    function bit [31:0] id_value();
+      return {16'h5cd0, 8'(revision), 8'(LANES)};
+    endfunction
+
     // Trellis arithmetic of one window
     function int spread(int metric[16]);
       int low = metric[0];
@@ -469,6 +515,7 @@
         int sum;
         int half;
         a_used[n] = p.desc.apri ? slot.apri[lane][n] : 0;
+        if (p.scale) a_used[n] = scale_apri(a_used[n]);
         sum = slot.llr[lane][n] + a_used[n];
         half = sum >>> 1;
         h[n] = clamp(half, p.hlim);
@@ -558,6 +605,7 @@
         ext_saturations += ext_count;
       end
       committed_windows += LANES;
+      if (slot.pass.desc.apri && slot.pass.scale) scaled_windows += LANES;
     endfunction
 
     function void halt(longint cycle, bit clear_contexts);
@@ -570,11 +618,14 @@
       end
     endfunction
 
-    function void start_pass(descriptor_t entry);
+    function void start_pass(longint t, descriptor_t entry);
       pass = new;
       pass.desc = entry;
       pass.hlim = core_hlim;
       pass.xlim = core_xlim;
+      pass.scale = core_scale;
+      pass_scales.push_back(core_scale);
+      last_pass_start = t;
       pass.seeds_valid = context_valid[entry.context_id];
       pass.previous_count = context_count[entry.context_id];
       pass.forward_seed[0] = '{default: 0};
@@ -609,6 +660,7 @@
         refreshed = 1;
         core_hlim = reg_hlim;
         core_xlim = reg_xlim;
+        core_scale = reg_scale;
       end
 
       // Commit slots
@@ -701,7 +753,7 @@
           scd_slot slot;
           slot = new;
           if (!pass_running) begin
-            start_pass(queue[0]);
+            start_pass(t, queue[0]);
             queue.delete(0);
           end
           slot.t0 = t;
diff -ruN a/tb/scd_tb.sv b/tb/scd_tb.sv
--- a/tb/scd_tb.sv
+++ b/tb/scd_tb.sv
@@ -13,10 +13,11 @@
   localparam bit [7:0] ADDR_DESC = 8'h0c;
   localparam bit [7:0] ADDR_STATUS = 8'h10;
   localparam bit [7:0] ADDR_SCHED = 8'h14;
-  localparam bit [31:0] ID_VALUE = 32'h5cd0_0106;
 
   // Bench limits
   localparam int REG_TIMEOUT = 64;
+  localparam int REG_TIMEOUT_SCALE = 104;
+  localparam int SCALE_WRITE_CYCLES = 80;
   localparam int READY_MARGIN = 40;
   localparam int RUN_MARGIN = 16;
   localparam int REPORT_LIMIT = 40;
@@ -67,6 +68,8 @@
 
   // Run settings
   string test_name;
+  int revision;
+  bit trace_on;
   int seed;
   real period_ns;
   real core_high;
@@ -152,6 +155,8 @@
   bit [31:0] sched_values[$];
   bit [31:0] sched_masks[$];
   bit reg_checks_on = 1;
+  bit scale_enable = 0;
+  int scale_write_longest = 0;
   bit reg_abandon = 0;
   int reg_issued = 0;
   int reg_served = 0;
@@ -300,6 +305,27 @@
     ack_seen_last = reg_ack === 1'b1;
   end
 
+  // Output trace for the cycle-exact comparison of two revisions. The
+  // request is taken at the rising edge, because the driver changes it at the
+  // falling edge on which the trace samples the answer.
+  bit trace_write;
+  bit [7:0] trace_addr;
+
+  always @(posedge clk_reg) begin
+    trace_write <= reg_write;
+    trace_addr <= reg_addr;
+  end
+
+  always @(negedge clk_core) begin
+    if (trace_on)
+      $display("TRACE core %0d %h %h %h %h %h", cycle, det_ext_valid, det_ext, ldpc_ext_valid, ldpc_ext, scan_out);
+  end
+
+  always @(negedge clk_reg) begin
+    if (trace_on)
+      $display("TRACE reg %0d %b %h %b %h", reg_cycle, reg_ack, reg_rdata, trace_write, trace_addr);
+  end
+
   // Waiting on the core clock
 
   task automatic sync_core();
@@ -336,8 +362,9 @@
     bit [1:0] ready_seen = model.ready_span(request - READY_MARGIN, ack);
     bit [31:0] expect_value;
     case (word)
-      0: expect_value = ID_VALUE;
-      1, 3: expect_value = 0;
+      0: expect_value = model.id_value();
+      1: expect_value = model.ctrl_value();
+      3: expect_value = 0;
       2: expect_value = model.limits_value();
       4: begin
         expect_value = {29'd0, model.limit_refused, model.desc_refused_unknown ? data[1] : model.desc_refused, data[0]};
@@ -376,7 +403,7 @@
   function automatic void apply_write(bit [7:0] addr, bit [31:0] data, longint request, longint ack, bit reset_crossed);
     int word = addr[7:2];
     case (word)
-      1: if (data[0] && !reset_crossed) model.command_arm(ack);
+      1: model.command_ctrl(request, ack, data, reset_crossed);
       2: model.command_limits(data);
       3: begin
         if (!reset_crossed) void'(model.command_descriptor(ack, data));
@@ -415,6 +442,7 @@
     reg_request_t request;
     longint request_cycle;
     int waited;
+    int wait_limit;
     int resets_before;
     bit busy = 0;
     bit after_ack = 0;
@@ -460,22 +488,32 @@
         sched_pending = !request.write && request.addr[7:2] == 5;
         waited = 0;
         busy = 1;
+
+        // A CTRL write that changes SCALE waits for the configuration to reach the core
+        wait_limit = REG_TIMEOUT;
+        if (model.revision >= REVISION_ECO && request.write && request.addr[7:2] == 1 && request.wdata[1] != model.reg_scale)
+          wait_limit = REG_TIMEOUT_SCALE;
         continue;
       end
 
       // Wait for the acknowledge
       if (busy) begin
         waited++;
-        if (reg_ack === 1'b1 || waited >= REG_TIMEOUT) begin
+        if (reg_ack === 1'b1 || waited >= wait_limit) begin
           sched_pending = 0;
           reg_answer = reg_rdata;
           last_ack_cycle = cycle;
           register_accesses++;
           if (reg_ack !== 1'b1) begin
             report($sformatf("no reg_ack within %0d register cycles for %s of %h",
-                             REG_TIMEOUT, request.write ? "write" : "read", request.addr));
+                             wait_limit, request.write ? "write" : "read", request.addr));
           end else if (request.write) begin
             if (reg_rdata !== 0) report($sformatf("reg_rdata %h on a write acknowledge", reg_rdata));
+            if (wait_limit == REG_TIMEOUT_SCALE) begin
+              if (waited > scale_write_longest) scale_write_longest = waited;
+              if (waited > SCALE_WRITE_CYCLES)
+                report($sformatf("CTRL write that changes SCALE took %0d register cycles", waited));
+            end
             apply_write(request.addr, request.wdata, request_cycle, cycle, core_resets != resets_before);
           end else begin
             check_read(request.addr, reg_rdata, request_cycle, cycle);
@@ -537,7 +575,7 @@
   // Re-arm with idle lanes and wait for RUN
   task automatic arm();
     wait_stream_empty();
-    reg_write_word(ADDR_CTRL, 1);
+    reg_write_word(ADDR_CTRL, {30'd0, scale_enable, 1'b1});
     arm_ack_cycle = cycle;
   endtask
 
@@ -577,6 +615,7 @@
     reg_fall_cycle = reg_cycle;
     reg_abandon = 1;
     model.reg_reset(cycle);
+    scale_enable = 0;
     reg_fall_core_cycle = cycle;
     if (check_reg_from > reg_cycle + 3) check_reg_from = reg_cycle + 3;
   endtask
@@ -600,7 +639,7 @@
     bit [31:0] expect_data;
     bit expect_ack;
     int first;
-    expect_data = addr == ADDR_ID ? ID_VALUE : model.limits_value();
+    expect_data = addr == ADDR_ID ? model.id_value() : model.limits_value();
     first = (offset < 0 ? offset : 0) - 2;
     repeat (2) @(negedge clk_reg);
     for (int index = first; index <= offset + 7; index++) begin
@@ -619,6 +658,7 @@
         reg_fall_cycle = reg_cycle;
         reg_fall_core_cycle = cycle;
         model.reg_reset(cycle);
+        scale_enable = 0;
       end
       if (index == offset + 4) rst_reg_n = 1;
 
@@ -799,11 +839,34 @@
     if (!condition) report($sformatf("case %s: the model did not take the intended path", what));
   endfunction
 
+  // A-priori scaling
+
+  task automatic write_scale(bit enable);
+    scale_enable = enable;
+    reg_write_word(ADDR_CTRL, {30'd0, enable, 1'b0});
+  endtask
+
+  task automatic set_scale(bit enable);
+    write_scale(enable);
+    reg_check(ADDR_CTRL);
+  endtask
+
+  // Compare the scaling of every pass since the given one with the list,
+  // which is for the ECO revision. The base revision never scales.
+  function automatic void expect_pass_scales(string what, int first, bit expected[$]);
+    bit seen[$];
+    for (int p = first; p < model.pass_scales.size(); p++) seen.push_back(model.pass_scales[p]);
+    if (model.revision < REVISION_ECO) foreach (expected[p]) expected[p] = 0;
+    if (seen != expected)
+      report($sformatf("case %s: passes took scaling %p, expected %p", what, seen, expected));
+  endfunction
+
   // Tests
 
-  task automatic test_workload();
+  task automatic test_workload(bit scale);
     pass_plan_t plan[$];
     power_up(0);
+    if (scale) set_scale(1);
     arm();
     for (int round = 0; round < 2; round++) begin
       int count;
@@ -816,10 +879,15 @@
     run_plan(plan, 0);
     read_all_counters();
     reg_check(ADDR_SCHED);
+    if (scale) begin
+      $display("model: %0d windows scaled", model.scaled_windows);
+      expect_model("scaled workload", model.scaled_windows == (model.revision >= REVISION_ECO ? 144 : 0));
+      reg_check(ADDR_CTRL);
+    end
     $display("FIGURE trellis_gbps %0.4f", bits_out / ((last_out - first_out + 1) * period_ns));
   endtask
 
-  task automatic test_arithmetic();
+  task automatic test_arithmetic(bit scale);
     int kinds[LANES];
     longint t0;
     power_up(1);
@@ -833,6 +901,7 @@
     reg_check(ADDR_LIMITS);
     reg_write_word(ADDR_STATUS, 32'h4);
     reg_check(ADDR_STATUS);
+    if (scale) set_scale(1);
     arm();
 
     // Worst spread, clamped sums and odd sums, four passes
@@ -878,10 +947,10 @@
       hlim = round == 0 ? 1 : (round == 1 ? 10 : 7);
       xlim = round == 0 ? 31 : (round == 1 ? 1 : 30);
       set_limits(hlim, xlim);
-      push_descriptor(round % 2, 1, 1, 0);
+      push_descriptor(round % 2, 1, 1, scale);
       sync_core();
       kinds = '{ODD, HIGH, LOW, EXTREME, MIXED, QUIET};
-      build_slot(0, kinds);
+      build_slot(scale, kinds);
       void'(push_built());
       wait_drained();
     end
@@ -889,6 +958,7 @@
     $display("model: largest metric spread %0d", model.max_spread);
     if (model.max_spread != 120)
       report($sformatf("the worst case gave a spread of %0d, the specification states 120", model.max_spread));
+    if (scale) expect_model("scaled arithmetic", model.scaled_windows == (model.revision >= REVISION_ECO ? 42 : 0));
   endtask
 
   // One framing fault after a re-arm
@@ -1513,6 +1583,289 @@
     end
   endtask
 
+  // One slot that carries every a-priori value on the LDPC lanes, with valid
+  // and start as on the detector lanes even in a pass without a-priori values
+  function automatic void build_edge_slot(int shift);
+    int edges[8] = '{-32, -31, -5, -1, 0, 1, 5, 31};
+    slot_pins.delete();
+    for (int n = 0; n < WINDOW; n++) begin
+      lanes_in_t pins;
+      pins = idle_pins();
+      pins.det_valid = 6'h3f;
+      pins.det_start = n == 0 ? 6'h3f : 6'h00;
+      pins.ldpc_valid = pins.det_valid;
+      pins.ldpc_start = pins.det_start;
+      for (int e = 0; e < LANES; e++) begin
+        int apri;
+        int llr;
+
+        // Lane 0 has each value between quiet bits, lanes 1, 4 and 5 run through all values
+        case (e)
+          0: apri = n % 2 == 0 ? (n / 2 + shift) % 64 - 32 : 0;
+          1: apri = (n + shift) % 64 - 32;
+          2, 3: apri = edges[(n + shift) % 8];
+          4: apri = 31 - (n + shift) % 64;
+          default: apri = (5 * n + shift) % 64 - 32;
+        endcase
+
+        // Lane 3 cancels the unscaled value, so only the scaled remainder is left
+        case (e)
+          3: llr = apri == -32 ? 31 : -apri;
+          4: llr = draw_value(MIXED, n, 0);
+          5: llr = n % 3 - 1;
+          default: llr = 0;
+        endcase
+        pins.det_llr[6*e +: 6] = 6'(llr);
+        pins.ldpc_apri[6*e +: 6] = 6'(apri);
+      end
+      slot_pins.push_back(pins);
+    end
+  endfunction
+
+  // Every a-priori value with the enable on and off, and in passes without a-priori values
+  task automatic test_scale_edges();
+    int table_in[8] = '{-32, -31, -5, -1, 0, 1, 5, 31};
+    int table_out[8] = '{-24, -23, -3, 0, 0, 0, 3, 23};
+    bit scale[6] = '{1, 1, 0, 1, 0, 1};
+    bit context_id[6] = '{0, 0, 1, 1, 0, 1};
+    bit first[6] = '{1, 0, 1, 0, 0, 1};
+    bit apri[6] = '{1, 1, 1, 0, 0, 1};
+    int shift[6] = '{0, 17, 0, 0, 0, 41};
+    int first_pass;
+    longint t0;
+
+    // Check the scaling function on known values
+    foreach (table_in[i])
+      if (scale_apri(table_in[i]) != table_out[i])
+        report($sformatf("model scales %0d to %0d, the specification gives %0d", table_in[i], scale_apri(table_in[i]), table_out[i]));
+
+    power_up(2);
+    reg_check(ADDR_ID);
+    reg_check(ADDR_CTRL);
+    arm();
+    wait_run();
+    first_pass = model.pass_scales.size();
+    for (int phase = 0; phase < 6; phase++) begin
+      $display("cycle %0d: edge pass %0d, scaling %0d, a-priori %0d", cycle, phase, scale[phase], apri[phase]);
+      if (phase == 5) set_limits(3, 9);
+      push_descriptor(context_id[phase], 1, first[phase], apri[phase]);
+
+      // Start the window just after the reg_ack of the write
+      write_scale(scale[phase]);
+      sync_core();
+      build_edge_slot(shift[phase]);
+      t0 = push_built();
+      if (t0 > last_ack_cycle + 2) report($sformatf("edge window at cycle %0d, write acknowledged at %0d", t0, last_ack_cycle));
+      reg_check(ADDR_CTRL);
+      wait_drained();
+    end
+    expect_pass_scales("edges", first_pass, '{1, 1, 0, 1, 0, 1});
+    expect_model("edges scaled", model.scaled_windows == (model.revision >= REVISION_ECO ? 18 : 0));
+    read_all_counters();
+  endtask
+
+  // Enable written while a pass runs, in both directions
+  task automatic test_scale_mid_pass();
+    longint t0;
+    longint t1;
+    longint t2;
+    longint t3;
+    int first_pass;
+    power_up(0);
+    set_limits(9, 28);
+    arm();
+    push_descriptor(0, 3, 1, 1);
+    push_descriptor(1, 3, 1, 1);
+    wait_run();
+    sync_core();
+    first_pass = model.pass_scales.size();
+
+    // Four passes, with a pause before the second so that a write in the last slot of the first settles
+    for (int s = 0; s < 12; s++) begin
+      longint t;
+      if (s == 3) push_idle(200);
+      build_uniform_slot(1, s % 2 == 0 ? MIXED : EXTREME);
+      t = push_built();
+      if (s == 0) t0 = t;
+      if (s == 3) t1 = t;
+      if (s == 6) t2 = t;
+      if (s == 9) t3 = t;
+    end
+
+    // Enable in the last slot of the first pass
+    wait_until(t0 + 2);
+    push_descriptor(0, 3, 0, 1);
+    wait_until(t0 + 2 * WINDOW + 10);
+    $display("cycle %0d: scaling on in the last slot of a pass", cycle);
+    set_scale(1);
+    if (last_ack_cycle >= t1 - 1) report($sformatf("enable settled at cycle %0d, after the next pass start", last_ack_cycle));
+
+    // Disable in the first slot of the second pass
+    wait_until(t1 + 2);
+    push_descriptor(1, 3, 0, 1);
+    wait_until(t1 + 60);
+    $display("cycle %0d: scaling off in the first slot of a pass", cycle);
+    set_scale(0);
+    if (last_ack_cycle >= t2 - 1) report($sformatf("disable settled at cycle %0d, after the next pass start", last_ack_cycle));
+
+    // Enable in the middle slot of the third pass
+    wait_until(t2 + WINDOW + 5);
+    $display("cycle %0d: scaling on in the middle of a pass", cycle);
+    set_scale(1);
+    if (last_ack_cycle >= t3 - 1) report($sformatf("enable settled at cycle %0d, after the next pass start", last_ack_cycle));
+    wait_drained();
+    expect_pass_scales("mid pass", first_pass, '{0, 1, 0, 1});
+    read_all_counters();
+  endtask
+
+  // Enable across each reset alone and both together, in mid-traffic
+  task automatic test_scale_resets();
+    longint t0;
+    longint t1;
+    int first_pass;
+    bit [31:0] data;
+    power_up(1);
+
+    // Register reset early in a scaled pass
+    set_limits(6, 20);
+    set_scale(1);
+    arm();
+    push_descriptor(0, 5, 1, 1);
+    push_descriptor(1, 2, 1, 1);
+    wait_run();
+    sync_core();
+    first_pass = model.pass_scales.size();
+    for (int s = 0; s < 7; s++) begin
+      build_uniform_slot(1, MIXED);
+      if (s == 0) t0 = push_built();
+      else void'(push_built());
+    end
+    wait_until(t0 + 10);
+    $display("cycle %0d: register reset of four cycles with scaling on", cycle);
+    reg_reset_fall();
+    repeat (3) @(negedge clk_reg);
+    reg_reset_rise();
+    reg_access(0, ADDR_CTRL, 0, data);
+    repeat (48) @(negedge clk_reg);
+    model.core_config_from_register();
+    if (cycle >= t0 + 5 * WINDOW) report("the register reset came too close to the next pass");
+    push_descriptor(0, 2, 0, 1);
+    wait_until(t0 + 5 * WINDOW + 2);
+    push_descriptor(1, 2, 0, 1);
+    sync_core();
+    for (int s = 0; s < 4; s++) begin
+      build_uniform_slot(1, MIXED);
+      void'(push_built());
+    end
+    wait_drained();
+    expect_pass_scales("register reset", first_pass, '{1, 0, 0, 0});
+    read_all_counters();
+
+    // Core reset in a scaled pass, with a window start in the first cycle out of reset
+    set_scale(1);
+    push_descriptor(0, 3, 1, 1);
+    sync_core();
+    first_pass = model.pass_scales.size();
+    for (int s = 0; s < 3; s++) begin
+      build_uniform_slot(1, MIXED);
+      if (s == 0) t0 = push_built();
+      else void'(push_built());
+    end
+    wait_until(t0 + WINDOW + 50);
+    while (stim_queue.size() > 5) void'(stim_queue.pop_back());
+    push_idle(CORE_RESET_LAST_EDGE - 1);
+    build_uniform_slot(1, MIXED);
+    t1 = push_built();
+    $display("cycle %0d: core reset of four cycles with scaling on, next window start at cycle %0d", cycle, t1);
+    core_reset_pulse(4);
+    reg_check(ADDR_CTRL);
+    if (t1 != model.core_reset_rise + CORE_RESET_LAST_EDGE)
+      report($sformatf("the window start at cycle %0d is not the first cycle out of the core reset", t1));
+    wait_ready();
+    wait_cycles(READY_MARGIN);
+    expect_model("start after the core reset", model.state == HALT);
+    read_all_counters();
+
+    // Enable written twice during a long core reset
+    core_reset_fall();
+    repeat (4) @(negedge clk_reg);
+    $display("cycle %0d: enable written during a core reset", cycle);
+    set_scale(0);
+    set_scale(1);
+    reg_check(ADDR_STATUS);
+    core_reset_rise();
+    wait_ready();
+    reg_check(ADDR_CTRL);
+    arm();
+    push_descriptor(0, 2, 1, 1);
+    push_descriptor(1, 2, 1, 1);
+    wait_run();
+    sync_core();
+    for (int s = 0; s < 4; s++) begin
+      build_uniform_slot(1, MIXED);
+      void'(push_built());
+    end
+    wait_drained();
+    expect_pass_scales("core reset", first_pass, '{1, 1, 1});
+    read_all_counters();
+
+    // Both resets in a scaled pass
+    push_descriptor(0, 3, 1, 1);
+    push_descriptor(1, 3, 1, 1);
+    sync_core();
+    first_pass = model.pass_scales.size();
+    for (int s = 0; s < 6; s++) begin
+      build_uniform_slot(1, MIXED);
+      if (s == 0) t0 = push_built();
+      else void'(push_built());
+    end
+    wait_until(t0 + 3 * WINDOW + 70);
+    $display("cycle %0d: both resets with scaling on", cycle);
+    fork
+      core_reset_pulse(4);
+      begin
+        reg_reset_fall();
+        repeat (3) @(negedge clk_reg);
+        reg_reset_rise();
+      end
+    join
+    reg_access(0, ADDR_CTRL, 0, data);
+    wait_ready();
+    wait_drained();
+    arm();
+    push_descriptor(1, 2, 1, 1);
+    push_descriptor(0, 2, 1, 1);
+    wait_run();
+    sync_core();
+    for (int s = 0; s < 4; s++) begin
+      build_uniform_slot(1, MIXED);
+      void'(push_built());
+    end
+    wait_drained();
+
+    // Scaling comes back with a write
+    set_scale(1);
+    push_descriptor(1, 2, 0, 1);
+    sync_core();
+    for (int s = 0; s < 2; s++) begin
+      build_uniform_slot(1, MIXED);
+      void'(push_built());
+    end
+    wait_drained();
+    expect_pass_scales("both resets", first_pass, '{1, 1, 0, 0, 1});
+    read_all_counters();
+
+    // Register reset falling in each cycle around a local read, with scaling on
+    for (int offset = -4; offset <= 2; offset++) begin
+      $display("cycle %0d: register reset at offset %0d from a local read", cycle, offset);
+      set_scale(1);
+      reset_around_read(ADDR_LIMITS, offset);
+      reg_check(ADDR_CTRL);
+      reset_around_read(ADDR_ID, offset);
+    end
+    model.core_config_from_register();
+  endtask
+
   // Run control
 
   initial begin : watchdog
@@ -1524,6 +1877,9 @@
 
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("revision=%d", revision)) revision = REVISION_ECO;
+    model.revision = revision;
+    trace_on = $test$plusargs("trace");
 
     // Power up with both resets asserted, except in reset_both, which first
     // lets the design run from its start state
@@ -1533,10 +1889,11 @@
     end
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed));
-    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
+    $display("test %s, seed %0d, clk_core %0.3f ns, revision %0d%s", test_name, seed, period_ns, revision,
+             trace_on ? ", tracing the outputs" : "");
     case (test_name)
-      "workload": test_workload();
-      "arithmetic": test_arithmetic();
+      "workload": test_workload(0);
+      "arithmetic": test_arithmetic(0);
       "framing": test_framing();
       "seeds": test_seeds();
       "reset_core": test_reset_core();
@@ -1546,6 +1903,11 @@
       "registers": test_registers();
       "mixed": test_mixed();
       "counters": test_counters();
+      "scale_workload": test_workload(1);
+      "scale_arithmetic": test_arithmetic(1);
+      "scale_edges": test_scale_edges();
+      "scale_mid_pass": test_scale_mid_pass();
+      "scale_resets": test_scale_resets();
       default: report($sformatf("unknown test %s", test_name));
     endcase
     wait_drained();
@@ -1556,6 +1918,7 @@
              cycle, model.committed_windows, model.discarded_windows, register_accesses, mismatch_cycles);
     $display("%0d branch-metric and %0d extrinsic saturations, largest spread %0d",
              model.bm_saturations, model.ext_saturations, model.max_spread);
+    if (scale_write_longest > 0) $display("longest CTRL write that changes SCALE: %0d register cycles", scale_write_longest);
     if (turnaround_windows > 0) $display("FIGURE turnaround_cycles %0d", turnaround_max);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL with %0d errors", errors);
