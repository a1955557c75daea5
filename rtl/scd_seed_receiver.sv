// Seed link receiver

module scd_seed_receiver (
  input  logic         clk,
  input  logic         reset,
  input  logic  [16:0] link_in,
  input  logic         discard,
  input  logic         written,
  output logic         pending,
  output logic   [5:0] target,
  output logic [127:0] metrics
);

  logic       link_valid;
  logic [3:0] beat;
  logic       dropping;

  assign link_valid = link_in[16];

  // Count the beats of a message
  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
    end else if (beat == 4'd8) begin
      beat <= '0;
    end else if (link_valid || beat != 4'd0) begin
      beat <= beat + 4'd1;
    end
  end

  // Take the target word from beat 0
  always_ff @(posedge clk) begin
    if (link_valid && beat == 4'd0) begin
      target <= link_in[5:0];
    end
  end

  // Shift in the metrics, least significant beat first
  always_ff @(posedge clk) begin
    if (beat != 4'd0) begin
      metrics <= {link_in[15:0], metrics[127:16]};
    end
  end

  // Mark a complete message for the edge store
  //
  // A discard drops a held message and every message that meets it, whole,
  // because its beats cannot be cut short. The drop ends with the last beat
  // of that message, so the next one is kept once the discard has ended.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (discard || written) begin
        pending <= 1'b0;
      end else if (beat == 4'd8) begin
        pending <= !dropping;
      end

      if (beat == 4'd8) begin
        dropping <= 1'b0;
      end else if (discard && (link_valid || beat != 4'd0)) begin
        dropping <= 1'b1;
      end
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

  // Check the message framing
  always_ff @(posedge clk) begin
    if (reset_seen && reset === 1'b0) begin
      assert (beat == 4'd0 || link_valid)
        else $error("seed message shorter than nine beats");
      assert (!(link_valid && beat == 4'd0 && pending && !written))
        else $error("seed message arrived before the previous one was written");
    end
  end
`endif

endmodule
