// Edge store control

module scd_edge_store_control #(
  parameter bit HOLD_FORWARD = 1'b0
) (
  input  logic         clk,
  input  logic         reset,

  // Own seed reads
  input  logic         forward_read,
  input  logic         forward_use,
  input  logic   [5:0] forward_address,
  input  logic         backward_read,
  input  logic         backward_use,
  input  logic   [5:0] backward_address,
  input  logic         backward_read_soon,

  // Received seeds
  input  logic         forward_pending,
  input  logic   [5:0] forward_target,
  input  logic [127:0] forward_metrics,
  output logic         forward_written,
  input  logic         backward_pending,
  input  logic   [5:0] backward_target,
  input  logic [127:0] backward_metrics,
  output logic         backward_written,

  // Store macro
  output logic         store_select,
  output logic         store_write,
  output logic   [5:0] store_address,
  output logic [255:0] store_write_data,
  input  logic [255:0] store_read_data,

  // Seed registers
  output logic [127:0] forward_seed,
  output logic [127:0] backward_seed
);

  logic       own_forward_access;
  logic       own_backward_access;
  logic       forward_load;
  logic       forward_load_use;
  logic       backward_load;
  logic       backward_load_use;
  logic [5:0] last_forward_address;
  logic       forward_ready;
  logic       backward_ready;
  logic       update_start;
  logic       update_data;
  logic       update_write;
  logic       update_deferred;
  logic       update_backward;
  logic [5:0] update_address;
  logic       write_now;

  assign own_forward_access = forward_read && forward_use;
  assign own_backward_access = backward_read && backward_use;

  // Hold a forward seed until this lane has read the word it replaces
  //
  // The forward seed that engine 0 receives targets the next slot. The seed
  // of the previous pass in that word is still needed until this lane's
  // window of that slot has read it, which can be later than the arrival
  // when there is a gap between slots.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_forward_address <= '0;
    end else if (forward_read) begin
      last_forward_address <= forward_address;
    end
  end

  if (HOLD_FORWARD) begin : g_hold
    assign forward_ready = forward_pending && forward_target == last_forward_address;
  end else begin : g_pass
    assign forward_ready = forward_pending;
  end

  assign backward_ready = backward_pending;

  // Start a read-modify-write between own reads
  //
  // The write goes two cycles after the read. A forward read can appear in
  // that cycle without notice, so the write then waits one cycle more.
  // Backward reads are known three cycles ahead and are kept clear.
  assign update_start = (forward_ready || backward_ready)
                     && !update_data
                     && !update_write
                     && !update_deferred
                     && !forward_read
                     && !backward_read
                     && !backward_read_soon;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_data <= 1'b0;
      update_write <= 1'b0;
      update_deferred <= 1'b0;
    end else begin
      update_data <= update_start;
      update_write <= update_data;
      update_deferred <= update_write && forward_read;
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      update_backward <= !forward_ready;
      update_address <= forward_ready ? forward_target : backward_target;
    end
  end

  assign write_now = (update_write && !forward_read) || update_deferred;
  assign forward_written = write_now && !update_backward;
  assign backward_written = write_now && update_backward;

  // Drive the macro
  always_comb begin
    store_select = 1'b0;
    store_write = 1'b0;
    store_address = forward_address;
    if (own_forward_access) begin
      store_select = 1'b1;
    end else if (own_backward_access) begin
      store_select = 1'b1;
      store_address = backward_address;
    end else if (update_start) begin
      store_select = 1'b1;
      store_address = forward_ready ? forward_target : backward_target;
    end else if (write_now) begin
      store_select = 1'b1;
      store_write = 1'b1;
      store_address = update_address;
    end
  end

  // Merge the received half with the half kept from the read
  assign store_write_data[255:128] = update_backward ? backward_metrics : forward_seed;
  assign store_write_data[127:0] = update_backward ? forward_seed : forward_metrics;

  // Load the seed registers from the read data
  //
  // The forward seed register also keeps the untouched half of a word being
  // updated. It is free then, because an own forward read is used in the
  // cycle after its data arrives and never overlaps an update.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_load <= 1'b0;
      backward_load <= 1'b0;
    end else begin
      forward_load <= forward_read;
      backward_load <= backward_read;
    end
  end

  always_ff @(posedge clk) begin
    forward_load_use <= forward_use;
    backward_load_use <= backward_use;
  end

  always_ff @(posedge clk) begin
    if (forward_load) begin
      forward_seed <= forward_load_use ? store_read_data[127:0] : '0;
    end else if (update_data) begin
      forward_seed <= update_backward ? store_read_data[127:0] : store_read_data[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (backward_load) begin
      backward_seed <= backward_load_use ? store_read_data[255:128] : '0;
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

  // Check one access per cycle
  always_ff @(posedge clk) begin
    if (reset_seen && reset === 1'b0) begin
      assert ($countones({forward_read, backward_read, update_start, write_now}) <= 1)
        else $error("edge store has more than one access in a cycle");
      assert (!(update_deferred && (forward_read || backward_read)))
        else $error("deferred edge store write met an own read");
      assert (!(forward_load && update_data))
        else $error("seed register loaded twice in a cycle");
    end
  end
`endif

endmodule
