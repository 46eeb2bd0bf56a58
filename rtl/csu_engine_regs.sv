// Residual thresholds, control word and configured flag of one engine.
module csu_engine_regs
  import csu_pkg::*;
(
  input  logic                clk,              // gated by clock_enable
  input  logic                rst,
  output logic                clock_enable,

  // CONFIGURATION WRITES
  input  logic                write,
  input  logic                clear,
  input  logic [7:0]          address,
  input  logic [THRESH_W-1:0] data,

  // READ PORTS
  input  logic [4:0]          threshold_index,  // {axis, bin}
  output logic [THRESH_W-1:0] threshold,
  output logic [MARGIN_W-1:0] margin,
  output logic                configured
);

  logic [THRESH_W-1:0] thresholds [32];
  logic                threshold_write;
  logic                control_write;
  logic [THRESH_W-1:0] load_value;

  // WRITE DECODE
  assign threshold_write = write && (address[7:5] == 3'd0);
  assign control_write   = write && (address == 8'(REG_CONTROL));

  assign clock_enable = rst || write || clear;

  // Reset loads zero through the write path, so no register needs a reset mux of its own.
  assign load_value = rst ? '0 : data;

  // THRESHOLDS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (rst || (threshold_write && (address[4:0] == 5'(i))))
        thresholds[i] <= load_value;
    end
  end

  // CONTROL WORD AND FLAG
  always_ff @(posedge clk) begin
    if (rst || control_write)
      margin <= load_value[MARGIN_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      configured <= 1'b0;
    else if (control_write)
      configured <= 1'b1;
    else if (clear)
      configured <= 1'b0;
  end

  assign threshold = thresholds[threshold_index];

endmodule
