// Input buffer control

module scd_input_buffer_control (
  input  logic              clk,
  input  logic              reset,

  // Bits in input order
  input  logic signed [5:0] llr,
  input  logic signed [5:0] apri,
  input  logic              shift,
  input  logic              input_valid,
  input  logic        [6:0] input_index,
  input  logic              input_bank,

  // Bits in reverse order
  input  logic              issue_valid,
  input  logic        [6:0] issue_index,
  input  logic              issue_bank,
  input  logic              select_valid,
  input  logic        [6:0] select_index,
  output logic signed [5:0] reverse_llr,
  output logic signed [5:0] reverse_apri,

  // Buffer macro
  output logic              buffer_select,
  output logic              buffer_write,
  output logic        [7:0] buffer_address,
  output logic       [31:0] buffer_write_data,
  input  logic       [31:0] buffer_read_data
);

  logic [11:0] delay_first;
  logic [11:0] delay_second;
  logic [11:0] delay_third;
  logic        pair_ready_third;
  logic        pair_ready_fourth;
  logic  [6:0] pair_address_third;
  logic  [6:0] pair_address_fourth;
  logic        last_ready_third;
  logic [23:0] last_pair;
  logic        write_plain;
  logic        write_shifted;
  logic        read_request;
  logic  [6:0] read_address;
  logic        read_pending;
  logic [23:0] read_word;
  logic [11:0] reverse_entry;

  // Delay the bits for pairing
  always_ff @(posedge clk) begin
    delay_first <= {llr, apri};
    delay_second <= delay_first;
    delay_third <= delay_second;
  end

  // Decide the writes one cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_ready_third <= 1'b0;
      pair_ready_fourth <= 1'b0;
      last_ready_third <= 1'b0;
    end else begin
      pair_ready_third <= input_valid && input_index[0] && input_index != 7'd127;
      pair_ready_fourth <= pair_ready_third;
      last_ready_third <= input_valid && input_index == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    pair_address_third <= {input_bank, input_index[6:1]};
    pair_address_fourth <= pair_address_third;
  end

  // Keep the newest pair beside the buffer
  //
  // Bits 126 and 127 are needed before their word could be written and read
  // back, so they are taken from this register instead.
  always_ff @(posedge clk) begin
    if (last_ready_third) begin
      last_pair <= {delay_first, delay_second};
    end
  end

  // Write a pair after its odd bit
  //
  // A window that starts an odd number of cycles after the previous one
  // writes one cycle later, so that its writes stay off the cycles in which
  // the previous window is read back.
  assign write_plain = pair_ready_third && !shift;
  assign write_shifted = pair_ready_fourth && shift;

  // Read the pair below each even bit, decided at the odd bit above it
  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
    end else begin
      read_request <= issue_valid && issue_index[0] && issue_index >= 7'd3;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {issue_bank, issue_index[6:1] - 6'd1};
  end

  // Drive the macro
  always_comb begin
    if (write_shifted) begin
      buffer_address = {1'b0, pair_address_fourth};
      buffer_write_data = {8'd0, delay_second, delay_third};
    end else if (write_plain) begin
      buffer_address = {1'b0, pair_address_third};
      buffer_write_data = {8'd0, delay_first, delay_second};
    end else begin
      buffer_address = {1'b0, read_address};
      buffer_write_data = {8'd0, delay_first, delay_second};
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
      read_word <= buffer_read_data[23:0];
    end
  end

  // Select each bit in reverse order
  always_comb begin
    case ({select_index == 7'd127, select_index == 7'd126, select_index[0]})
      3'b101:  reverse_entry = last_pair[23:12];
      3'b010:  reverse_entry = last_pair[11:0];
      3'b001:  reverse_entry = read_word[23:12];
      default: reverse_entry = read_word[11:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      reverse_llr <= reverse_entry[11:6];
      reverse_apri <= reverse_entry[5:0];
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
      assert ($countones({write_plain, write_shifted, read_request}) <= 1)
        else $error("input buffer has more than one access in a cycle");
    end
  end
`endif

endmodule
