diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -7,6 +7,7 @@
     "rtl/scd_ram_128x64.sv",
     "rtl/scd_ram_256x32.sv",
     "rtl/scd_ram_64x256.sv",
+    "rtl/scd_apriori_scale.sv",
     "rtl/scd_branch_clamp.sv",
     "rtl/scd_branch_metric.sv",
     "rtl/scd_forward_recursion.sv",
diff -ruN a/rtl/scd_apriori_scale.sv b/rtl/scd_apriori_scale.sv
--- a/rtl/scd_apriori_scale.sv
+++ b/rtl/scd_apriori_scale.sv
@@ -0,0 +1,21 @@
+// A-priori scaling
+
+module scd_apriori_scale (
+  input  logic signed [5:0] apri,
+  output logic signed [5:0] scaled
+);
+
+  logic signed [7:0] triple;
+  logic signed [7:0] biased;
+
+  // Triple the value
+  assign triple = (8'(apri) <<< 1) + 8'(apri);
+
+  // Divide by four, rounding toward zero
+  //
+  // The shift alone rounds toward minus infinity, so a negative value is
+  // raised by 3 first. The quotient lies in [-24, 23].
+  assign biased = triple + (triple[7] ? 8'sd3 : 8'sd0);
+  assign scaled = 6'(biased >>> 2);
+
+endmodule
diff -ruN a/rtl/scd_engine.sv b/rtl/scd_engine.sv
--- a/rtl/scd_engine.sv
+++ b/rtl/scd_engine.sv
@@ -89,6 +89,7 @@
   logic [4:0] window_slot;
   logic [4:0] window_count;
   logic       window_use_apri;
+  logic       window_scale;
   logic [3:0] window_hlim;
   logic [4:0] window_xlim;
   logic       fwd_seed_use;
@@ -126,6 +127,7 @@
     .slot           (window_slot),
     .count          (window_count),
     .use_apri       (window_use_apri),
+    .scale          (window_scale),
     .hlim           (window_hlim),
     .xlim           (window_xlim),
     .fwd_seed_use   (fwd_seed_use),
@@ -141,6 +143,8 @@
   // Second lane registers
   logic signed [5:0] llr_second;
   logic signed [5:0] apri_second;
+  logic signed [5:0] apri_scaled;
+  (* keep *) logic signed [5:0] apri_effective;
   logic signed [5:0] apri_node;
 
   always_ff @(posedge clk) begin
@@ -148,12 +152,23 @@
     apri_second <= ldpc_apri_in;
   end
 
+  // Scale the a-priori value by 3/4
+  scd_apriori_scale u_apriori_scale (
+    .apri   (apri_second),
+    .scaled (apri_scaled)
+  );
+
+  // Choose the scaled value in a pass with the scaling enabled
+  //
+  // The kept net stands in the patched layout where the second a-priori
+  // register fed the node, so the logic after it stays as routed.
+  assign apri_effective = window_scale ? apri_scaled : apri_second;
+
   // A-priori node
   //
-  // The a-priori scaling of the functional ECO goes in front of this node.
   // Everything downstream, the buffered copy included, takes the value from
   // here, so the node is zero in a pass without a-priori values.
-  assign apri_node = window_use_apri ? apri_second : 6'sd0;
+  assign apri_node = window_use_apri ? apri_effective : 6'sd0;
 
   // Window sequencing
   logic       phase;
diff -ruN a/rtl/scd_lane_control.sv b/rtl/scd_lane_control.sv
--- a/rtl/scd_lane_control.sv
+++ b/rtl/scd_lane_control.sv
@@ -36,6 +36,7 @@
   output logic  [4:0] slot,
   output logic  [4:0] count,
   output logic        use_apri,
+  output logic        scale,
   output logic  [3:0] hlim,
   output logic  [4:0] xlim,
   output logic        fwd_seed_use,
@@ -67,9 +68,11 @@
   logic [18:0] command_pass;
   logic        stage_valid [DELAY+1];
   logic [11:0] stage_body [DELAY+1];
+  logic        stage_scale [DELAY+1];
   logic  [2:0] stage_kind;
   logic  [2:0] stage_engine;
   logic  [8:0] payload;
+  logic        payload_scale;
   logic        apply_push;
   logic        apply_arm;
   logic        apply_config;
@@ -145,13 +148,16 @@
   // Delay the command towards the common apply cycle
   //
   // Stage 0 is cmd_in and stage 1 the cmd_out register. Only the fields that
-  // an engine applies are delayed further.
+  // an engine applies are delayed further. The scaling enable in payload bit 9
+  // is delayed in stages of its own, so that the body keeps its width.
   assign stage_valid[0] = cmd_in[19];
   assign stage_body[0] = {cmd_in[18:16], cmd_in[8:0]};
+  assign stage_scale[0] = cmd_in[9];
 
   if (DELAY >= 1) begin : g_stage_out
     assign stage_valid[1] = command_out_valid;
     assign stage_body[1] = {command_pass[18:16], command_pass[8:0]};
+    assign stage_scale[1] = command_pass[9];
   end
 
   for (genvar stage = 2; stage <= DELAY; stage++) begin : g_delay
@@ -165,6 +171,7 @@
 
     always_ff @(posedge clk) begin
       stage_body[stage] <= stage_body[stage-1];
+      stage_scale[stage] <= stage_scale[stage-1];
     end
   end
 
@@ -192,6 +199,7 @@
 
   always_ff @(posedge clk) begin
     payload <= stage_body[DELAY][8:0];
+    payload_scale <= stage_scale[DELAY];
   end
 
   assign counter_select = payload[5:3];
@@ -234,6 +242,7 @@
     .config_load     (apply_config),
     .config_hlim     (payload[3:0]),
     .config_xlim     (payload[8:4]),
+    .config_scale    (payload_scale),
     .arm             (apply_arm),
     .push            (apply_push),
     .push_descriptor (payload[7:0]),
@@ -246,6 +255,7 @@
     .slot            (slot),
     .count           (count),
     .use_apri        (use_apri),
+    .scale           (scale),
     .hlim            (hlim),
     .xlim            (xlim),
     .fwd_seed_use    (fwd_seed_use),
diff -ruN a/rtl/scd_pass_state.sv b/rtl/scd_pass_state.sv
--- a/rtl/scd_pass_state.sv
+++ b/rtl/scd_pass_state.sv
@@ -15,6 +15,7 @@
   input  logic        config_load,
   input  logic  [3:0] config_hlim,
   input  logic  [4:0] config_xlim,
+  input  logic        config_scale,
   input  logic        arm,
   input  logic        push,
   input  logic  [7:0] push_descriptor,
@@ -31,6 +32,7 @@
   output logic  [4:0] slot,
   output logic  [4:0] count,
   output logic        use_apri,
+  output logic        scale,
   output logic  [3:0] hlim,
   output logic  [4:0] xlim,
   output logic        fwd_seed_use,
@@ -49,6 +51,7 @@
   logic       config_loaded;
   logic [3:0] pending_hlim;
   logic [4:0] pending_xlim;
+  logic       pending_scale;
 
   logic [1:0] queue_level;
   logic [1:0] level_after_pop;
@@ -148,10 +151,12 @@
       config_loaded <= 1'b0;
       pending_hlim <= 4'd10;
       pending_xlim <= 5'd31;
+      pending_scale <= 1'b0;
     end else if (config_load) begin
       config_loaded <= 1'b1;
       pending_hlim <= config_hlim;
       pending_xlim <= config_xlim;
+      pending_scale <= config_scale;
     end
   end
 
@@ -203,6 +208,7 @@
       window_context <= 1'b0;
       count <= 5'd0;
       use_apri <= 1'b0;
+      scale <= 1'b0;
       hlim <= 4'd10;
       xlim <= 5'd31;
       pass_seeds <= 1'b0;
@@ -211,6 +217,7 @@
       window_context <= head_context;
       count <= head_count;
       use_apri <= head_apri;
+      scale <= pending_scale;
       hlim <= pending_hlim;
       xlim <= pending_xlim;
       pass_seeds <= begin_seeds;
diff -ruN a/rtl/scd_regport.sv b/rtl/scd_regport.sv
--- a/rtl/scd_regport.sv
+++ b/rtl/scd_regport.sv
@@ -32,7 +32,7 @@
   localparam logic [3:0] HLIM_RESET = 4'd10;
   localparam logic [4:0] XLIM_RESET = 5'd31;
   localparam logic [3:0] HLIM_MAX = 4'd10;
-  localparam logic [31:0] ID_VALUE = {16'h5CD0, 8'd1, 8'(ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'h5CD0, 8'd2, 8'(ENGINES)};
 
   typedef enum logic [1:0] {
     IDLE,
@@ -47,6 +47,7 @@
   logic        ready_rise;
   logic  [3:0] hlim;
   logic  [4:0] xlim;
+  logic        scale;
   logic        desc_refused;
   logic        limit_refused;
   logic        refresh_pending;
@@ -78,6 +79,7 @@
   logic        firmware_request;
   logic        refresh_due;
   logic        link_ready;
+  logic        request_turn;
   logic        serve;
   logic        start_refresh;
   logic        start_firmware;
@@ -86,6 +88,8 @@
   logic        complete_transfer;
   logic        refresh_done;
   logic        store_limits;
+  logic        store_scale;
+  logic        scale_change;
   logic        desc_refused_set;
   logic        desc_refused_clear;
   logic        limit_refused_set;
@@ -146,7 +150,7 @@
       firmware_payload = '0;
     end else if (is_limits) begin
       firmware_kind = KIND_CONFIG;
-      firmware_payload = {7'd0, reg_wdata[12:8], reg_wdata[3:0]};
+      firmware_payload = {6'd0, scale, reg_wdata[12:8], reg_wdata[3:0]};
     end else if (is_desc) begin
       firmware_kind = KIND_PUSH;
       firmware_payload = {8'd0, reg_wdata[12:8], reg_wdata[2:0]};
@@ -162,6 +166,8 @@
     local_data = '0;
     if (is_id) begin
       local_data = ID_VALUE;
+    end else if (is_ctrl) begin
+      local_data = {30'd0, scale, 1'b0};
     end else if (is_limits) begin
       local_data = {19'd0, xlim, 4'd0, hlim};
     end else if (is_status) begin
@@ -173,11 +179,15 @@
   //
   // A pending refresh goes ahead of every firmware request. A transfer starts
   // only once the acknowledge of the previous one has been seen low, which
-  // also covers an acknowledge left over from before a reset.
+  // also covers an acknowledge left over from before a reset. A CTRL write
+  // that changes the scaling enable while the core is ready stores the new
+  // value and waits for the refresh that carries it, then is served as usual.
   assign firmware_request = reg_req && !answer_valid;
   assign refresh_due = refresh_pending || ready_rise;
   assign link_ready = ready_sync && !acknowledge_sync;
-  assign serve = phase == IDLE && firmware_request && !(refresh_due && ready_sync);
+  assign request_turn = phase == IDLE && firmware_request && !(refresh_due && ready_sync);
+  assign scale_change = request_turn && ready_sync && reg_write && is_ctrl && (reg_wdata[1] != scale);
+  assign serve = request_turn && !scale_change;
   assign start_refresh = phase == IDLE && refresh_due && link_ready;
   assign start_firmware = serve && needs_core && link_ready;
   assign complete_local = serve && !(needs_core && ready_sync);
@@ -187,6 +197,7 @@
 
   // Collect the register updates
   assign store_limits = (complete_local || start_firmware) && reg_write && is_limits && limits_allowed;
+  assign store_scale = scale_change || ((complete_local || start_firmware) && reg_write && is_ctrl);
   assign limit_refused_set = complete_local && reg_write && is_limits && !limits_allowed;
   assign limit_refused_clear = complete_local && reg_write && is_status && reg_wdata[2];
   assign desc_refused_clear = complete_local && reg_write && is_status && reg_wdata[1];
@@ -205,6 +216,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      scale <= 1'b0;
+    end else if (store_scale) begin
+      scale <= reg_wdata[1];
+    end
+  end
+
   // Update the sticky status
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -221,7 +240,7 @@
     if (reset) begin
       refresh_pending <= 1'b1;
     end else begin
-      refresh_pending <= ready_rise || (refresh_pending && !refresh_done);
+      refresh_pending <= ready_rise || scale_change || (refresh_pending && !refresh_done);
     end
   end
 
@@ -269,7 +288,7 @@
   always_ff @(posedge clk) begin
     if (start_refresh) begin
       request_kind <= KIND_CONFIG;
-      request_payload <= {7'd0, xlim, hlim};
+      request_payload <= {6'd0, scale, xlim, hlim};
     end else if (start_firmware) begin
       request_kind <= firmware_kind;
       request_payload <= firmware_payload;
