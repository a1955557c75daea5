// Sausalito-SCD reference model

package scd_model_pkg;

  localparam int LANES = 6;
  localparam int WINDOW = 128;
  localparam int MAX_WINDOWS = 192;
  localparam int TURNAROUND = 266;
  localparam int COMMIT_DELAY = 152;
  localparam int IDLE_TO_RUN = 256;
  localparam int FLUSH_REACH = 24;
  localparam int READY_DELAY = 32;
  localparam int HLIM_RESET = 10;
  localparam int XLIM_RESET = 31;
  localparam int HLIM_MAX = 10;
  localparam int COUNTER_MAX = 65535;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Choices on points the documents leave open. Each is used in one place.
  // A HALT entered through a late descriptor keeps the context seed validity,
  // so the lost pass can be queued again. Only a flush or a reset clears it.
  localparam bit LATE_HALT_CLEARS_CONTEXTS = 1'b0;
  // Flops of the core take their reset value at this rising edge after the
  // pin falls. The output cycle before it is accepted either way.
  localparam int CORE_RESET_FIRST_EDGE = 3;
  // Last clk_core edge at which the domain is still in reset, counted from the
  // cycle in which the pin rises.
  localparam int CORE_RESET_LAST_EDGE = 4;
  // Latest cycle, after the event, at which a counter has taken it in.
  localparam int COMMIT_COUNT_LATE = TURNAROUND + WINDOW + 16;
  localparam int EVENT_COUNT_LATE = 30;

  typedef enum int {HALT = 0, WAIT_IDLE = 1, RUN = 2} sched_state_e;

  localparam int K_WINDOWS = 0;
  localparam int K_BM_SAT = 1;
  localparam int K_EXT_SAT = 2;
  localparam int K_FRAMING = 3;
  localparam int K_DROPPED = 4;

  typedef struct {
    bit context_id;
    int count;
    bit first;
    bit apri;
  } descriptor_t;

  typedef struct {
    longint early;
    longint late;
    int amount;
  } count_event_t;

  // Per-cycle pin values of the input interfaces
  typedef struct {
    bit [5:0] det_valid;
    bit [5:0] det_start;
    bit [35:0] det_llr;
    bit [5:0] ldpc_valid;
    bit [5:0] ldpc_start;
    bit [35:0] ldpc_apri;
  } lanes_in_t;

  function automatic int signed6(bit [5:0] value);
    return $signed(value);
  endfunction

  function automatic int clamp(int value, int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic bit allowed(int state, int bit_value);
    if (state == 0 && bit_value == 0) return 0;
    if (state == 15 && bit_value == 1) return 0;
    if (state == 5 && bit_value == 0) return 0;
    if (state == 10 && bit_value == 1) return 0;
    return 1;
  endfunction

  // One pass, with the settings and seeds taken at its first window start
  class scd_pass;
    descriptor_t desc;
    int hlim;
    int xlim;
    bit seeds_valid;
    int previous_count;
    int forward_seed[MAX_WINDOWS][16];
    int backward_seed[MAX_WINDOWS][16];
    int slots_started;
  endclass

  // One slot of a pass, six windows that start in the same cycle
  class scd_slot;
    longint t0;
    scd_pass pass;
    int slot;
    bit discarded;
    int llr[LANES][WINDOW];
    int apri[LANES][WINDOW];
  endclass

  // Expected soft values of one committed window on one lane
  class scd_output_window;
    longint start;
    int ldpc_ext[WINDOW];
    int det_ext[WINDOW];
  endclass

  // Expected outputs of one lane. The lanes are separate objects, reached
  // only through their methods, because a queue inside an indexed array
  // element was updated in the wrong element by one simulator.
  class scd_lane_outputs;
    scd_output_window windows[$];
    longint committed_t0[$];

    function void add(scd_output_window window, longint t0);
      windows.push_back(window);
      committed_t0.push_back(t0);
    endfunction

    function void clear();
      windows.delete();
      committed_t0.delete();
    endfunction

    function bit pending();
      return windows.size() > 0;
    endfunction

    function bit value(longint t, output bit [5:0] ldpc, output bit [5:0] det);
      int i;
      ldpc = 0;
      det = 0;
      while (windows.size() > 0 && windows[0].start + WINDOW <= t) windows.delete(0);
      if (windows.size() == 0 || windows[0].start > t) return 0;
      i = int'(t - windows[0].start);
      ldpc = windows[0].ldpc_ext[i][5:0];
      det = windows[0].det_ext[i][5:0];
      return 1;
    endfunction

    function bit next_t0(output longint t0);
      if (committed_t0.size() == 0) return 0;
      t0 = committed_t0[0];
      committed_t0.delete(0);
      return 1;
    endfunction
  endclass

  // One counter as a list of counted events with their earliest and latest cycle
  class scd_counter;
    count_event_t events[$];
    longint cleared_ack;

    function void add(longint early, longint late, int amount);
      count_event_t entry;
      entry.early = early;
      entry.late = late;
      entry.amount = amount;
      events.push_back(entry);
    endfunction

    function void reset(longint cycle);
      events.delete();
      cleared_ack = cycle;
    endfunction

    function void range(longint request, longint ack, output int low, output int high);
      longint sum_low = 0;
      longint sum_high = 0;
      foreach (events[i]) begin
        if (events[i].late <= request && events[i].early > cleared_ack) sum_low += events[i].amount;
        if (events[i].early <= ack) sum_high += events[i].amount;
      end
      low = sum_low > COUNTER_MAX ? COUNTER_MAX : int'(sum_low);
      high = sum_high > COUNTER_MAX ? COUNTER_MAX : int'(sum_high);
    endfunction

    function void clear(longint request, longint ack);
      count_event_t kept[$];
      foreach (events[i])
        if (events[i].late > request) kept.push_back(events[i]);
      events = kept;
      cleared_ack = ack;
    endfunction
  endclass

  class scd_model;

    // Register side
    int reg_hlim;
    int reg_xlim;
    bit desc_refused;
    bit desc_refused_unknown;
    bit limit_refused;

    // Core side
    bit core_in_reset;
    longint core_reset_fall;
    longint core_reset_rise;
    longint ready_cycle;
    bit core_ready;
    bit refreshed;
    int core_hlim;
    int core_xlim;
    sched_state_e state;
    int idle_cycles;
    descriptor_t queue[$];
    scd_pass pass;
    bit pass_running;
    bit context_valid[2];
    int context_count[2];
    int alpha_final[2][MAX_WINDOWS][16];
    int beta_final[2][MAX_WINDOWS][16];

    // Framing
    int position[LANES];
    bit lane_apri[LANES];
    bit [LANES-1:0] error_counted;
    longint last_error;

    // Slots waiting for commit and the one receiving bits
    scd_slot slots[$];
    scd_slot receiving;

    // Expected outputs
    scd_lane_outputs outputs[LANES];
    longint pass_tail_end;
    longint output_dont_care;
    longint output_kill;

    // Counters as event lists
    scd_counter counters[LANES][5];

    // Ready level as the register side may see it
    longint ready_changes[$];
    bit ready_levels[$];
    longint view_low_first[$];
    longint view_low_last[$];

    // Statistics
    int committed_windows;
    int discarded_windows;
    int max_spread;
    int model_errors;
    int bm_saturations;
    int ext_saturations;

    function new();
      reg_hlim = HLIM_RESET;
      reg_xlim = XLIM_RESET;
      core_hlim = HLIM_RESET;
      core_xlim = XLIM_RESET;
      core_in_reset = 1;
      core_reset_fall = -100;
      core_reset_rise = NEVER;
      ready_cycle = NEVER;
      output_dont_care = -1;
      output_kill = NEVER;
      last_error = -1000;
      for (int e = 0; e < LANES; e++) begin
        outputs[e] = new;
        for (int k = 0; k < 5; k++) counters[e][k] = new;
      end
      reset_core_state(0);
      ready_changes.push_back(0);
      ready_levels.push_back(0);
    endfunction

    function void fail(string text);
      model_errors++;
      $display("ERROR: model: %s", text);
    endfunction

    function void reset_core_state(longint cycle);
      state = HALT;
      idle_cycles = 0;
      queue.delete();
      pass = null;
      pass_running = 0;
      context_valid[0] = 0;
      context_valid[1] = 0;
      for (int e = 0; e < LANES; e++) begin
        position[e] = -1;
        lane_apri[e] = 0;
        error_counted[e] = 0;
        for (int k = 0; k < 5; k++) counters[e][k].reset(cycle);
      end
      slots.delete();
      receiving = null;
      refreshed = 0;
      last_error = -1000;
    endfunction

    function void set_ready(longint cycle, bit level);
      if (core_ready != level) begin
        core_ready = level;
        ready_changes.push_back(cycle);
        ready_levels.push_back(level);
      end
    endfunction

    // Reset pins, as driven in the given clk_core cycle

    function void core_reset_pin(longint cycle, bit level);
      if (!level) begin
        core_reset_fall = cycle;
        core_reset_rise = NEVER;
        ready_cycle = NEVER;
        output_dont_care = cycle + CORE_RESET_FIRST_EDGE - 1;
        output_kill = cycle + CORE_RESET_FIRST_EDGE;
        set_ready(cycle, 0);
      end else begin
        core_reset_rise = cycle;
        ready_cycle = cycle + CORE_RESET_LAST_EDGE + READY_DELAY;
      end
    endfunction

    function void reg_reset(longint cycle);
      reg_hlim = HLIM_RESET;
      reg_xlim = XLIM_RESET;
      desc_refused = 0;
      desc_refused_unknown = 0;
      limit_refused = 0;
    endfunction

    // The register side's reset configuration reaches the core
    function void core_config_from_register();
      core_hlim = reg_hlim;
      core_xlim = reg_xlim;
    endfunction

    // Counters

    function void count(int lane, int k, longint early, longint late, int amount);
      if (amount != 0) counters[lane][k].add(early, late, amount);
    endfunction

    function void counter_range(int lane, int k, longint request, longint ack, output int low, output int high);
      counters[lane][k].range(request, ack, low, high);
    endfunction

    function void counter_clear(int lane, int k, longint request, longint ack);
      counters[lane][k].clear(request, ack);
    endfunction

    // Ready level over a span of core cycles, as bits {seen 1, seen 0}
    function bit [1:0] ready_span(longint first, longint last);
      bit [1:0] seen = 0;
      bit level = 0;
      longint latest = -1;
      foreach (ready_changes[i]) begin
        if (ready_changes[i] <= first && ready_changes[i] >= latest) begin
          latest = ready_changes[i];
          level = ready_levels[i];
        end
      end
      seen[level] = 1;
      foreach (ready_changes[i])
        if (ready_changes[i] > first && ready_changes[i] <= last) seen[ready_levels[i]] = 1;
      foreach (view_low_first[i])
        if (view_low_first[i] <= last && view_low_last[i] >= first) seen[0] = 1;
      return seen;
    endfunction

    // SCHED value and the bits that are defined. During the last slot of a
    // pass PASS, SLOT and CONTEXT are not compared.
    function void sched_value(longint t, output bit [31:0] value, output bit [31:0] mask);
      value = 0;
      value[1:0] = state;
      value[4:3] = queue.size();
      if (pass_running) begin
        value[2] = 1;
        value[9:5] = pass.slots_started;
        value[10] = pass.desc.context_id;
        mask = 32'h0000_07ff;
      end else if (t < pass_tail_end && state != HALT) begin
        mask = 32'h0000_001b;
      end else begin
        mask = 32'h0000_001f;
      end
    endfunction

    // Spans in which the register side may see the core as not ready
    function void note_register_reset(longint first, longint last);
      view_low_first.push_back(first);
      view_low_last.push_back(last);
    endfunction

    // Register commands, applied at reg_ack
    function void command_arm(longint cycle);
      if (!core_ready || !refreshed || state != HALT) return;
      state = WAIT_IDLE;
      idle_cycles = 0;
      for (int e = 0; e < LANES; e++) error_counted[e] = 0;
    endfunction

    function bit command_descriptor(longint cycle, bit [31:0] data);
      descriptor_t entry;
      if (!core_ready || !refreshed || state == HALT || queue.size() >= 2) begin
        desc_refused = 1;
        return 0;
      end
      entry.context_id = data[0];
      entry.first = data[1];
      entry.apri = data[2];
      entry.count = int'(data[12:8]) + 1;
      queue.push_back(entry);
      return 1;
    endfunction

    function void command_limits(bit [31:0] data);
      if (data[3:0] > HLIM_MAX) begin
        limit_refused = 1;
        return;
      end
      reg_hlim = data[3:0];
      reg_xlim = data[12:8];
      if (core_ready && refreshed) begin
        core_hlim = reg_hlim;
        core_xlim = reg_xlim;
      end
    endfunction

    function bit [31:0] limits_value();
      return {19'd0, reg_xlim[4:0], 4'd0, reg_hlim[3:0]};
    endfunction

    // Trellis arithmetic of one window
    function int spread(int metric[16]);
      int low = metric[0];
      int high = metric[0];
      for (int s = 1; s < 16; s++) begin
        if (metric[s] < low) low = metric[s];
        if (metric[s] > high) high = metric[s];
      end
      return high - low;
    endfunction

    function void check_spread(int metric[16], string what, int step, longint t0, int lane);
      int value = spread(metric);
      if (value > max_spread) max_spread = value;
      if (value >= 128)
        fail($sformatf("%s spread %0d at step %0d of the window at cycle %0d, lane %0d", what, value, step, t0, lane));
    endfunction

    function void decode_window(scd_slot slot, int lane, scd_output_window result,
                                output int bm_count, output int ext_count);
      int w;
      int h[WINDOW];
      int a_used[WINDOW];
      int alpha[WINDOW][16];
      int previous[16];
      int beta[16];
      int next_beta[16];
      bit use_forward;
      bit use_backward;
      scd_pass p = slot.pass;
      int context_id = p.desc.context_id;

      w = 6 * slot.slot + lane;
      bm_count = 0;
      ext_count = 0;

      // Form the branch metrics
      for (int n = 0; n < WINDOW; n++) begin
        int sum;
        int half;
        a_used[n] = p.desc.apri ? slot.apri[lane][n] : 0;
        sum = slot.llr[lane][n] + a_used[n];
        half = sum >>> 1;
        h[n] = clamp(half, p.hlim);
        if (h[n] != half) bm_count++;
      end

      // Pick the seeds
      use_forward = !p.desc.first && p.seeds_valid && w >= 1 && w < 6 * p.previous_count;
      use_backward = !p.desc.first && p.seeds_valid && (w + 1) < 6 * p.previous_count && (w + 1) < 6 * p.desc.count;
      for (int s = 0; s < 16; s++) begin
        previous[s] = use_forward ? p.forward_seed[w][s] : 0;
        beta[s] = use_backward ? p.backward_seed[w][s] : 0;
      end
      check_spread(previous, "forward seed", -1, slot.t0, lane);
      check_spread(beta, "backward seed", WINDOW, slot.t0, lane);

      // Run the forward recursion
      for (int n = 0; n < WINDOW; n++) begin
        for (int t = 0; t < 16; t++) begin
          int p0 = t >> 1;
          int p1 = (t >> 1) | 8;
          int b = t & 1;
          int best;
          if (!allowed(p0, b)) best = previous[p1];
          else if (!allowed(p1, b)) best = previous[p0];
          else best = previous[p0] > previous[p1] ? previous[p0] : previous[p1];
          alpha[n][t] = best + (b ? h[n] : -h[n]);
        end
        previous = alpha[n];
        check_spread(previous, "forward", n, slot.t0, lane);
      end
      alpha_final[context_id][w] = alpha[WINDOW - 1];

      // Run the backward recursion with the soft output
      for (int n = WINDOW - 1; n >= 0; n--) begin
        int best_odd = -100000;
        int best_even = -100000;
        int posterior;
        int extrinsic;
        int ldpc_value;
        int det_value;
        for (int s = 0; s < 16; s++) begin
          int total = (alpha[n][s] - alpha[n][1]) + (beta[s] - beta[1]);
          if (s & 1) begin
            if (total > best_odd) best_odd = total;
          end else begin
            if (total > best_even) best_even = total;
          end
        end
        posterior = best_odd - best_even;
        extrinsic = posterior - 2 * h[n];
        ldpc_value = clamp(extrinsic + slot.llr[lane][n], p.xlim);
        det_value = clamp(extrinsic + a_used[n], p.xlim);
        if (ldpc_value != extrinsic + slot.llr[lane][n] || det_value != extrinsic + a_used[n]) ext_count++;
        result.ldpc_ext[n] = ldpc_value;
        result.det_ext[n] = det_value;

        for (int s = 0; s < 16; s++) begin
          int best = -100000;
          for (int b = 0; b < 2; b++) begin
            if (allowed(s, b)) begin
              int candidate = beta[((s << 1) | b) & 15] + (b ? h[n] : -h[n]);
              if (candidate > best) best = candidate;
            end
          end
          next_beta[s] = best;
        end
        beta = next_beta;
        check_spread(beta, "backward", n - 1, slot.t0, lane);
      end
      beta_final[context_id][w] = beta;
    endfunction

    function void commit(scd_slot slot);
      for (int e = 0; e < LANES; e++) begin
        scd_output_window result;
        int bm_count;
        int ext_count;
        result = new;
        decode_window(slot, e, result, bm_count, ext_count);
        result.start = slot.t0 + TURNAROUND;
        outputs[e].add(result, slot.t0);
        count(e, K_WINDOWS, slot.t0 + COMMIT_DELAY, slot.t0 + COMMIT_COUNT_LATE, 1);
        count(e, K_BM_SAT, slot.t0 + COMMIT_DELAY, slot.t0 + COMMIT_COUNT_LATE, bm_count);
        count(e, K_EXT_SAT, slot.t0 + COMMIT_DELAY, slot.t0 + COMMIT_COUNT_LATE, ext_count);
        bm_saturations += bm_count;
        ext_saturations += ext_count;
      end
      committed_windows += LANES;
    endfunction

    function void halt(longint cycle, bit clear_contexts);
      state = HALT;
      queue.delete();
      pass_running = 0;
      if (clear_contexts) begin
        context_valid[0] = 0;
        context_valid[1] = 0;
      end
    endfunction

    function void start_pass(descriptor_t entry);
      pass = new;
      pass.desc = entry;
      pass.hlim = core_hlim;
      pass.xlim = core_xlim;
      pass.seeds_valid = context_valid[entry.context_id];
      pass.previous_count = context_count[entry.context_id];
      pass.forward_seed[0] = '{default: 0};
      for (int w = 1; w < MAX_WINDOWS; w++) pass.forward_seed[w] = alpha_final[entry.context_id][w - 1];
      for (int w = 0; w < MAX_WINDOWS - 1; w++) pass.backward_seed[w] = beta_final[entry.context_id][w + 1];
      pass.backward_seed[MAX_WINDOWS - 1] = '{default: 0};
      pass.slots_started = 0;
      pass_running = 1;
    endfunction

    // One clk_core cycle, with the pin values of that cycle
    function void cycle_step(longint t, lanes_in_t pins);
      bit [5:0] starts;
      bit [5:0] errors;
      bit [5:0] new_errors;
      longint belong;
      bit flushing;
      bit start_apri;
      int new_position[LANES];

      // Apply a reset or its release
      if (t >= core_reset_fall + CORE_RESET_FIRST_EDGE - 1 && t < core_reset_rise + CORE_RESET_LAST_EDGE) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          reset_core_state(t);
        end
        return;
      end
      core_in_reset = 0;
      if (t == ready_cycle) begin
        set_ready(t, 1);
        refreshed = 1;
        core_hlim = reg_hlim;
        core_xlim = reg_xlim;
      end

      // Commit slots
      while (slots.size() > 0 && slots[0].t0 + COMMIT_DELAY <= t) begin
        scd_slot slot;
        slot = slots[0];
        slots.delete(0);
        if (!slot.discarded) commit(slot);
        else discarded_windows += LANES;
      end

      starts = pins.det_valid & pins.det_start;

      // Settings a start in this cycle would take
      start_apri = 0;
      if (state == RUN) begin
        if (pass_running) start_apri = pass.desc.apri;
        else if (queue.size() > 0) start_apri = queue[0].apri;
      end

      // Check framing on every lane
      errors = 0;
      belong = NEVER;
      flushing = t <= last_error + FLUSH_REACH;
      for (int e = 0; e < LANES; e++) begin
        bit valid = pins.det_valid[e];
        bit start = starts[e];
        bit own;
        bit step;
        bit ldpc;
        longint window_t0;
        if (position[e] >= 0 && position[e] < WINDOW - 1) begin
          own = !valid || start;
          new_position[e] = start ? 0 : position[e] + 1;
          window_t0 = t - (position[e] + 1);
        end else if (position[e] == WINDOW - 1) begin
          own = valid && !start;
          new_position[e] = start ? 0 : -1;
          window_t0 = t - WINDOW;
        end else begin
          own = valid && !start;
          new_position[e] = start ? 0 : -1;
          window_t0 = t + 1;
        end
        step = e > 0 && (valid != pins.det_valid[e - 1] || start != starts[e - 1]);
        if (start) lane_apri[e] = start_apri;
        ldpc = new_position[e] >= 0 && lane_apri[e] &&
               (pins.ldpc_valid[e] != valid || pins.ldpc_start[e] != pins.det_start[e]);
        if (step && !own) window_t0 = new_position[e] >= 0 ? t - new_position[e] : t + 1;
        if (ldpc && !own && !step) window_t0 = t - new_position[e];
        if ((own || step || ldpc) && (state != HALT || flushing)) begin
          errors[e] = 1;
          if (window_t0 < belong) belong = window_t0;
        end
        position[e] = new_position[e];
        if (new_position[e] < 0) lane_apri[e] = 0;
      end

      // Count and act on errors
      new_errors = 0;
      for (int e = 0; e < LANES; e++) begin
        if (errors[e] && !error_counted[e]) begin
          new_errors[e] = 1;
          error_counted[e] = 1;
          count(e, K_FRAMING, t, flushing ? NEVER : t + EVENT_COUNT_LATE, 1);
        end
      end
      if (errors != 0 && !flushing) begin
        last_error = t;
        foreach (slots[i])
          if (slots[i].t0 >= belong) slots[i].discarded = 1;
        if (receiving != null && receiving.t0 >= belong) receiving = null;
        halt(t, 1);
        flushing = 1;
      end

      // Take window starts
      if (starts != 0) begin
        if (flushing) begin
          for (int e = 0; e < LANES; e++)
            if (starts[e]) count(e, K_DROPPED, t, NEVER, 1);
        end else if (state != RUN) begin
          for (int e = 0; e < LANES; e++)
            if (starts[e]) count(e, K_DROPPED, t, t + EVENT_COUNT_LATE, 1);
        end else if (!pass_running && queue.size() == 0) begin
          for (int e = 0; e < LANES; e++)
            if (starts[e]) count(e, K_DROPPED, t, t + EVENT_COUNT_LATE, 1);
          halt(t, LATE_HALT_CLEARS_CONTEXTS);
        end else begin
          scd_slot slot;
          slot = new;
          if (!pass_running) begin
            start_pass(queue[0]);
            queue.delete(0);
          end
          slot.t0 = t;
          slot.pass = pass;
          slot.slot = pass.slots_started;
          pass.slots_started++;
          if (pass.slots_started == pass.desc.count) begin
            pass_running = 0;
            pass_tail_end = t + WINDOW;
            context_valid[pass.desc.context_id] = 1;
            context_count[pass.desc.context_id] = pass.desc.count;
          end
          slots.push_back(slot);
          receiving = slot;
        end
      end

      // Collect the bits of the slot in progress
      if (receiving != null) begin
        int index = int'(t - receiving.t0);
        if (index < WINDOW) begin
          for (int e = 0; e < LANES; e++) begin
            receiving.llr[e][index] = signed6(pins.det_llr[6 * e +: 6]);
            receiving.apri[e][index] = signed6(pins.ldpc_apri[6 * e +: 6]);
          end
        end else begin
          receiving = null;
        end
      end

      // Wait for the idle period
      if (state == WAIT_IDLE) begin
        if (pins.det_valid != 0) idle_cycles = 0;
        else idle_cycles++;
        if (idle_cycles >= IDLE_TO_RUN) state = RUN;
      end
    endfunction

    // Expected outputs in cycle t. Returns 0 when the cycle is not compared.
    function bit expected(longint t, output bit [5:0] valid, output bit [35:0] ldpc, output bit [35:0] det);
      valid = 0;
      ldpc = 0;
      det = 0;
      if (t == output_dont_care) return 0;
      if (t >= output_kill) begin
        for (int e = 0; e < LANES; e++) outputs[e].clear();
        output_kill = NEVER;
      end
      for (int e = 0; e < LANES; e++) begin
        bit [5:0] ldpc_value;
        bit [5:0] det_value;
        valid[e] = outputs[e].value(t, ldpc_value, det_value);
        ldpc[6 * e +: 6] = ldpc_value;
        det[6 * e +: 6] = det_value;
      end
      return 1;
    endfunction

    function bit outputs_pending();
      if (slots.size() > 0) return 1;
      for (int e = 0; e < LANES; e++)
        if (outputs[e].pending()) return 1;
      return 0;
    endfunction

  endclass

endpackage
