// Reset synchronizer and registered reset fan-out to the top logic and the engines.
module csu_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  output logic       top_rst_n,
  output logic [7:0] engine_rst_n,
  output logic       port_enable
);

  logic rst_sync_n;
  logic engines_released;
  logic engines_running;

  // SYNCHRONIZER
  csu_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  // FAN-OUT
  // One register per engine, because each drives its own long wire to an engine's west edge.
  always_ff @(posedge clk) begin
    top_rst_n    <= rst_sync_n;
    engine_rst_n <= {8{rst_sync_n}};
  end

  // ENGINES OUT OF RESET
  // The engines register their reset once more at the boundary, so they leave reset one cycle after
  // the top logic. engines_running rises one cycle after that, when every engine is clocked out of reset.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      engines_released <= 1'b0;
      engines_running  <= 1'b0;
    end else begin
      engines_released <= 1'b1;
      engines_running  <= engines_released;
    end
  end

  // PORT ENABLE
  // in_ready and out_valid are registers, so their enable falls with the synchronizer output, one
  // cycle ahead of top_rst_n. Both ports are then low in every cycle in which the top logic is in reset.
  assign port_enable = rst_sync_n && engines_running;

endmodule
