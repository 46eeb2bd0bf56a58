// Divisor of the amplitude division against the determinant taken at the capture.
module result_divisor_checks (
  input  logic              clk,
  input  logic [2:0]        state,
  input  logic [1:0]        divide_step,
  input  logic              capture,
  input  logic [31:0]       capture_det_m,
  input  logic [3:0]        capture_det_e,
  input  logic [31:0]       divisor,
  input  logic signed [6:0] divisor_exp
);

  localparam logic [2:0] DIVIDE  = 3'd3;
  localparam logic [1:0] DIV_DET = 2'd0;

  logic captured = 1'b0;

  // CAPTURED DETERMINANT
  logic [31:0] det_m;
  logic [3:0]  det_e;
  logic [5:0]  zeros;          // leading zeros of det_m, 0 for a zero det_m
  logic [6:0]  shifts;         // shifts taken since the capture

  always_ff @(posedge clk) begin
    if (capture) begin
      captured <= 1'b1;
      det_m    <= capture_det_m;
      det_e    <= capture_det_e;
    end
  end

  always_comb begin
    zeros = '0;
    for (int b = 0; b < 32; b++) begin
      if (det_m[b])
        zeros = 6'(31 - b);
    end
  end

  assign shifts = 7'(divisor_exp + signed'(7'(det_e)));

  // The divisor is the determinant shifted up by the shifts counted in its exponent, never
  // past bit 31, and fully normalized once the division has left DIV_DET.
  always_comb begin
    if (captured) begin
      assert (shifts <= 7'(zeros));
      assert (divisor == det_m << shifts);
      if (state == DIVIDE && divide_step != DIV_DET)
        assert (shifts == 7'(zeros));
    end
  end

endmodule

bind `TARGET result_divisor_checks u_divisor_checks (
  .clk           (clk),
  .state         (state),
  .divide_step   (divide_step),
  .capture       (capture),
  .capture_det_m (capture_det_m),
  .capture_det_e (capture_det_e),
  .divisor       (divisor),
  .divisor_exp   (divisor_exp)
);
