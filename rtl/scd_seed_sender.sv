// Seed link sender

module scd_seed_sender (
  input  logic         clk,
  input  logic         reset,
  input  logic         load,
  input  logic [127:0] load_metrics,
  input  logic         start,
  input  logic   [5:0] target,
  output logic [127:0] metrics,
  output logic  [16:0] link_out
);

  logic [3:0] beat;

  // Count the beats of a message
  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
    end else if (start) begin
      beat <= 4'd1;
    end else if (beat == 4'd8) begin
      beat <= '0;
    end else if (beat != 4'd0) begin
      beat <= beat + 4'd1;
    end
  end

  // Hold the metrics and shift them out
  always_ff @(posedge clk) begin
    if (load) begin
      metrics <= load_metrics;
    end else if (beat != 4'd0) begin
      metrics <= {16'd0, metrics[127:16]};
    end
  end

  // Drive the link register
  always_ff @(posedge clk) begin
    if (reset) begin
      link_out <= '0;
    end else if (start) begin
      link_out <= {1'b1, 10'd0, target};
    end else if (beat != 4'd0) begin
      link_out <= {1'b1, metrics[15:0]};
    end else begin
      link_out <= '0;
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

  // Check that messages do not overlap
  always_ff @(posedge clk) begin
    if (reset_seen && reset === 1'b0) begin
      assert (!(start && beat != 4'd0))
        else $error("seed message started while one is being sent");
      assert (!(load && beat != 4'd0))
        else $error("seed metrics loaded while a message is being sent");
    end
  end
`endif

endmodule
