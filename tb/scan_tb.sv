module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import scan_chain_pkg::*;

  localparam int PERIOD_PS = 10000;      // shift mode

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_last;
  logic [63:0]  out_data;
  logic         scan_en = 1'b1;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  balaton_csu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_last   (in_last),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always begin
    #((PERIOD_PS / 2) * 1ps) clk = 1'b1;
    #((PERIOD_PS / 2) * 1ps) clk = 1'b0;
  end

  // CHAIN TABLES
  // Per chain and flop, from scan_in on: the state (~QN), D and CLK pins,
  // and in the package the inversions on the way in and out, as the layout
  // stitched them.
  scan_chain_pins pins ();

  int errors = 0;
  int cycle = 0;

  task automatic error(string reason);
    errors++;
    if (errors <= 20)
      $display("SCAN ERROR %s", reason);
  endtask

  // Known pattern of a chain and position, different for every chain.
  function automatic logic pattern(int seed, int chain, int index);
    logic [31:0] hash = 32'(seed) * 32'h9e37_79b9 ^ 32'(chain) * 32'h85eb_ca6b ^ 32'(index) * 32'hc2b2_ae35;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    hash = hash ^ (hash >> 13);
    return hash[7];
  endfunction

  // Inputs change 1 ps after the rising edge, and outputs are read at the
  // falling edge.
  task automatic shift_edge();
    @(posedge clk);
    cycle++;
    #1ps;
  endtask

  // LOAD
  // Flop k of a chain takes the bit shifted in LONGEST - 1 - k edges before
  // the last one.
  task automatic load();
    int index;
    for (int step = 0; step < LONGEST; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = LONGEST - 1 - step;
        scan_in[chain] = (index < CHAIN_LENGTH[chain]) ? pattern(2, chain, index) ^ IN_PARITY[chain][index] : 1'b0;
      end
      shift_edge();
    end
  endtask

  // CAPTURE
  // scan_en falls after the last load edge, and the loaded state is checked.
  // Then one edge with scan_en low. A flop whose clock pin rises takes its D pin,
  // one behind a closed clock gate keeps its loaded state, and a flop with an
  // unknown D or clock has no expected value.
  logic [LONGEST-1:0] expected [CHAINS];
  int compared = 0;
  int unknown = 0;
  int changed = 0;
  int gated = 0;

  task automatic capture();
    logic [LONGEST-1:0] data [CHAINS];
    logic [LONGEST-1:0] clock [CHAINS];
    scan_en = 1'b0;
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++)
        if (pins.state[chain][index] !== pattern(2, chain, index))
          error($sformatf("load: chain %0d flop %0d holds %b, %b was shifted in", chain, index, pins.state[chain][index], pattern(2, chain, index)));
    #1ns;
    for (int chain = 0; chain < CHAINS; chain++)
      data[chain] = pins.data[chain];
    shift_edge();
    scan_en = 1'b1;
    #1ns;
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock[chain] = pins.clock[chain];
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
        if (clock[chain][index] === 1'b1)
          expected[chain][index] = data[chain][index];
        else if (clock[chain][index] === 1'b0) begin
          expected[chain][index] = pattern(2, chain, index);
          gated++;
        end else
          expected[chain][index] = 1'bx;
        if ($isunknown(expected[chain][index]))
          unknown++;
        else if (expected[chain][index] !== pattern(2, chain, index))
          changed++;
        if (!$isunknown(expected[chain][index]) && pins.state[chain][index] !== expected[chain][index])
          error($sformatf("capture: chain %0d flop %0d holds %b, expected %b", chain, index, pins.state[chain][index], expected[chain][index]));
      end
    end
  endtask

  // UNLOAD
  // After u shifts, scan_out shows the captured state of flop length - 1 - u.
  task automatic unload();
    int index;
    for (int step = 0; step < LONGEST; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = CHAIN_LENGTH[chain] - 1 - step;
        if (index < 0 || $isunknown(expected[chain][index]))
          continue;
        compared++;
        if (scan_out[chain] !== (expected[chain][index] ^ OUT_PARITY[chain][index]))
          error($sformatf("unload: chain %0d gives %b for flop %0d, expected %b", chain, scan_out[chain], index, expected[chain][index] ^ OUT_PARITY[chain][index]));
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'b0;
      shift_edge();
    end
  endtask

  initial begin
    automatic int flops = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      flops += CHAIN_LENGTH[chain];
    $display("%0d chains, %0d scan flops, the longest chain %0d", CHAINS, flops, LONGEST);
    if (CHAINS != 18)
      error($sformatf("%0d chains in the tables, the unit has 18", CHAINS));

    #1ps;
    load();
    capture();
    unload();

    $display("capture: %0d flops changed state, %0d kept it behind a closed gate, %0d had no expected value", changed, gated, unknown);
    $display("unload: %0d bits compared", compared);
    if (compared < flops / 2)
      error($sformatf("only %0d of %0d captured bits could be compared", compared, flops));
    if (changed == 0)
      error("the capture changed no flop");
    if (errors > 0) begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS after %0d cycles", cycle);
    $finish;
  end

endmodule
