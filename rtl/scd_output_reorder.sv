// Output reorder buffer

module scd_output_reorder (
  input  logic              clk,
  input  logic              reset,

  // Results in reverse order
  input  logic              next_valid,
  input  logic        [6:0] next_index,
  input  logic              next_bank,
  input  logic              next_shift,
  input  logic              result_valid,
  input  logic              result_odd,
  input  logic              result_bank,
  input  logic              result_committed,
  input  logic signed [5:0] result_ldpc,
  input  logic signed [5:0] result_det,
  input  logic              result_bm_saturated,
  input  logic              result_ext_saturated,

  // Buffer macro
  output logic              buffer_select,
  output logic              buffer_write,
  output logic        [7:0] buffer_address,
  output logic       [31:0] buffer_write_data,
  input  logic       [31:0] buffer_read_data,

  // Output registers
  output logic signed [5:0] det_ext,
  output logic              det_ext_valid,
  output logic signed [5:0] ldpc_ext,
  output logic              ldpc_ext_valid,
  output logic              bm_saturation,
  output logic              ext_saturation
);

  logic [13:0] result_entry;
  logic [13:0] odd_entry;
  logic [27:0] pair;
  logic        write_plain;
  logic        write_shifted;
  logic  [6:0] write_address;
  logic        window_done;
  logic        read_request;
  logic  [6:0] read_address;
  logic        read_pending;
  logic [27:0] read_word;
  logic        out_active;
  logic  [6:0] out_index;
  logic        out_committed;
  logic        out_bank;
  logic [13:0] out_entry;
  logic        out_valid;
  logic        out_bm_saturated;
  logic        out_ext_saturated;

  assign result_entry = {result_bm_saturated, result_ext_saturated, result_ldpc, result_det};

  // Pair each odd bit with the even bit below it
  always_ff @(posedge clk) begin
    if (result_valid && result_odd) begin
      odd_entry <= result_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !result_odd) begin
      pair <= {odd_entry, result_entry};
    end
  end

  // Decide the writes one cycle ahead
  //
  // Every pair but the first is written. Bits 0 and 1 leave too soon to pass
  // through the macro and are sent from the pair register. A window that
  // starts an odd number of cycles after the previous one writes from the
  // pair register one cycle later, so that its writes stay off the cycles in
  // which the previous window is read.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_plain <= 1'b0;
      write_shifted <= 1'b0;
      window_done <= 1'b0;
    end else begin
      write_plain <= next_valid && !next_shift && !next_index[0] && next_index != 7'd0;
      write_shifted <= next_valid && next_shift && next_index[0] && next_index != 7'd127;
      window_done <= next_valid && next_index == 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {next_bank, next_shift ? next_index[6:1] + 6'd1 : next_index[6:1]};
  end

  // Track the window being sent
  always_ff @(posedge clk) begin
    if (reset) begin
      out_active <= 1'b0;
      out_index <= '0;
      out_committed <= 1'b0;
    end else if (window_done) begin
      out_active <= 1'b1;
      out_index <= '0;
      out_committed <= result_committed;
    end else if (out_active) begin
      out_active <= out_index != 7'd127;
      out_index <= out_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_done) begin
      out_bank <= result_bank;
    end
  end

  // Read each pair one cycle ahead of its first bit
  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
    end else if (window_done) begin
      read_request <= result_committed;
    end else begin
      read_request <= out_active && out_committed && out_index[0] && out_index <= 7'd123;
    end
  end

  always_ff @(posedge clk) begin
    if (window_done) begin
      read_address <= {result_bank, 6'd1};
    end else begin
      read_address <= {out_bank, out_index[6:1] + 6'd2};
    end
  end

  // Drive the macro
  always_comb begin
    if (write_shifted) begin
      buffer_address = {1'b0, write_address};
      buffer_write_data = {4'd0, pair};
    end else if (write_plain) begin
      buffer_address = {1'b0, write_address};
      buffer_write_data = {4'd0, odd_entry, result_entry};
    end else begin
      buffer_address = {1'b0, read_address};
      buffer_write_data = {4'd0, odd_entry, result_entry};
    end
  end

  assign buffer_select = write_plain || write_shifted || read_request;
  assign buffer_write = write_plain || write_shifted;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_word <= buffer_read_data[27:0];
    end
  end

  // Register the outputs
  always_comb begin
    case ({out_index[6:1] == 6'd0, out_index[0]})
      2'b10:   out_entry = pair[13:0];
      2'b11:   out_entry = pair[27:14];
      2'b01:   out_entry = read_word[27:14];
      default: out_entry = read_word[13:0];
    endcase
  end

  assign out_valid = out_active && out_committed;

  always_ff @(posedge clk) begin
    if (reset) begin
      det_ext_valid <= 1'b0;
      ldpc_ext_valid <= 1'b0;
      det_ext <= '0;
      ldpc_ext <= '0;
      out_bm_saturated <= 1'b0;
      out_ext_saturated <= 1'b0;
    end else begin
      det_ext_valid <= out_valid;
      ldpc_ext_valid <= out_valid;
      det_ext <= out_valid ? out_entry[5:0] : 6'd0;
      ldpc_ext <= out_valid ? out_entry[11:6] : 6'd0;
      out_bm_saturated <= out_valid && out_entry[13];
      out_ext_saturated <= out_valid && out_entry[12];
    end
  end

  // Count saturations as the bits leave
  assign bm_saturation = out_bm_saturated;
  assign ext_saturation = out_ext_saturated;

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
      assert ($countones({write_plain, write_shifted, read_request}) <= 1)
        else $error("output buffer has more than one access in a cycle");
    end
  end
`endif

endmodule
