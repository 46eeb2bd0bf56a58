// Step range and product origin of the result unit's decision schedule.
module result_sequence_checks (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] state,
  input  logic [3:0] step
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] DECIDE = 3'd1;
  localparam logic [2:0] SEND   = 3'd4;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // PRODUCT ORIGIN
  // Each flag follows one multiplier register and is set when the operands of its product
  // were issued in IDLE, which issues those of step 0, or in DECIDE.
  logic issue_known;
  logic factor_known;
  logic part_known;
  logic right_known;
  logic left_known;

  assign issue_known = (state == IDLE) || (state == DECIDE);

  always_ff @(posedge clk) begin
    factor_known <= issue_known;
    part_known   <= factor_known;
    right_known  <= part_known;
    if (step == 4'd2 || step == 4'd4 || step == 4'd7 || step == 4'd9)
      left_known <= part_known;
  end

  // STEP RANGE
  always_comb begin
    if (reset_seen && !rst) begin
      assert (state <= SEND);
      if (state == DECIDE)
        assert (step >= 4'd1 && step <= 4'd11);
      else
        assert (step == 4'd0 || step == 4'd1 || step == 4'd12);
    end
  end

  // COMPARES
  // The compares at steps 4, 6, 8 and 10 read the left and right products. The checks on
  // the earlier registers of the pipeline carry the induction.
  always_comb begin
    if (reset_seen && !rst && state == DECIDE) begin
      assert (factor_known);
      if (step >= 4'd2)
        assert (part_known);
      if (step >= 4'd3)
        assert (right_known && left_known);
    end
  end

endmodule

bind `TARGET result_sequence_checks u_sequence_checks (
  .clk   (clk),
  .rst   (rst),
  .state (state),
  .step  (step)
);
