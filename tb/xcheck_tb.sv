module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int PERIOD_PS   = 943;
  localparam int RESET_EDGES = 8;        // minimum reset of the interface note
  localparam int READY_LIMIT = 64;       // edges after rst_n rises until in_ready must be high
  localparam int DRAIN_LIMIT = 20000;
  localparam int RUN_LIMIT   = 200000;

  // PACKETS AND RECORDS
  localparam logic [3:0] TYPE_NULL    = 4'd0;
  localparam logic [3:0] TYPE_CLUSTER = 4'd1;
  localparam logic [3:0] TYPE_CONFIG  = 4'd2;
  localparam logic [3:0] TYPE_BAD     = 4'd9;
  localparam logic [1:0] TARGET_TEMPLATE = 2'd0;
  localparam logic [1:0] TARGET_NORM     = 2'd1;
  localparam logic [1:0] TARGET_REGS     = 2'd2;
  localparam logic [2:0] ST_UNCONFIGURED = 3'd2;
  localparam logic [2:0] ST_MALFORMED    = 3'd4;
  localparam int MARGIN    = 3000;
  localparam int THRESHOLD = 4000;
  localparam int LOOSE_THRESHOLD = 28'hfff_ffff;   // passes every fit, so that hit records are sent too

  // DUT
  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic         in_last;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic         out_last;
  logic [63:0]  out_data;
  logic         scan_en;
  logic [17:0]  scan_in;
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
    #((PERIOD_PS - PERIOD_PS / 2) * 1ps) clk = 1'b1;
    #((PERIOD_PS / 2) * 1ps) clk = 1'b0;
  end

  // RUN STATE
  int          cycle = 0;
  int          low_edges = 0;
  bit          reset_acted = 1'b0;
  bit          in_reset = 1'b0;
  bit          reset_pending = 1'b0;
  int          reset_after = 0;          // records seen before the reset in mid-traffic
  bit          beat_taken = 1'b0;
  bit          dropping = 1'b0;          // the unit drops beats up to the first in_last after reset
  bit          at_start = 1'b1;
  int          records_due = 0;
  int          records_seen = 0;
  int          status_seen [8];          // records by status
  bit          expect_unconfigured = 1'b1;
  bit          record_open = 1'b0;
  int          words_left = 0;
  logic [63:0] record_header = '0;
  int          checked = 0;
  bit          trace = $test$plusargs("trace");
  logic        seen_in_ready = 1'b0;
  logic        seen_out_valid = 1'b0;
  logic        seen_out_last = 1'b0;
  logic [63:0] seen_out_data = '0;
  logic [31:0] lfsr = 32'h1d87_2b41;
  logic [31:0] pixel_seed = 32'h0bad_5eed;

  task automatic fail(string reason);
    $display("XCHECK FAIL cycle %0d: %s", cycle, reason);
    $fatal(1, "XCHECK FAIL %s", reason);
  endtask

  // UNKNOWN OUTPUTS
  // Outputs are sampled at the falling edge, where a zero-delay netlist has
  // settled. The checks hold from the eighth low edge of the first reset on.
  always @(negedge clk) begin
    seen_in_ready  = in_ready;
    seen_out_valid = out_valid;
    seen_out_last  = out_last;
    seen_out_data  = out_data;
    if (reset_acted) begin
      if ($isunknown(in_ready))
        fail($sformatf("in_ready is %b", in_ready));
      if ($isunknown(out_valid))
        fail($sformatf("out_valid is %b", out_valid));
      if ($isunknown(out_last))
        fail($sformatf("out_last is %b", out_last));
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail($sformatf("out_data is %h while out_valid is high", out_data));
      checked++;
    end
    if (in_reset && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b and out_valid %b after %0d edges of reset", in_ready, out_valid, low_edges));
  end

  // RECORDS
  task automatic take_word(logic [63:0] word, logic last);
    if (trace)
      $display("cycle %0d: word %h last %b", cycle, word, last);
    if (!record_open) begin
      record_open   = 1'b1;
      record_header = word;
      words_left    = int'(word[15:11]);
      records_seen++;
      status_seen[word[18:16]]++;
      if (expect_unconfigured && word[18:16] != ST_UNCONFIGURED && word[18:16] != ST_MALFORMED)
        fail($sformatf("record of tag %0d has status %0d before configuration", word[63:48], word[18:16]));
      if (!expect_unconfigured && word[18:16] == ST_UNCONFIGURED)
        fail($sformatf("record of tag %0d is unconfigured after a configuration", word[63:48]));
    end
    words_left--;
    if (last !== (words_left == 0))
      fail($sformatf("out_last %b with %0d words left of the record with header %h", last, words_left, record_header));
    if (last)
      record_open = 1'b0;
  endtask

  // INPUT FRAMING
  // Counts the records due from the beats taken, with the drop after reset.
  task automatic take_beat();
    logic [3:0] kind;
    if (dropping) begin
      dropping = !in_last;
      at_start = 1'b1;
      return;
    end
    if (at_start) begin
      kind = in_data[63:60];
      if (kind == TYPE_CLUSTER || kind == TYPE_BAD)
        records_due++;
    end
    at_start = in_last;
  endtask

  // EVERY RISING EDGE
  // Inputs change 1 ps after the edge. out_ready follows an LFSR from the
  // start, reset included.
  task automatic tick();
    @(posedge clk);
    cycle++;
    if (cycle > RUN_LIMIT)
      fail("watchdog");
    if (rst_n === 1'b0) begin
      low_edges++;
      if (low_edges >= RESET_EDGES) begin
        reset_acted = 1'b1;
        in_reset    = 1'b1;
        dropping    = 1'b1;
        at_start    = 1'b1;
        record_open = 1'b0;
      end
    end else begin
      low_edges = 0;
      in_reset  = 1'b0;
    end
    if (in_valid && seen_in_ready === 1'b1) begin
      beat_taken = 1'b1;
      take_beat();
    end
    if (reset_acted && seen_out_valid === 1'b1 && out_ready)
      take_word(seen_out_data, seen_out_last);
    #1ps;
    out_ready = lfsr[0] | lfsr[1];
    lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
    if (reset_pending && records_seen >= reset_after) begin
      reset_pending = 1'b0;
      $display("reset in mid-traffic at cycle %0d, %0d records out", cycle, records_seen);
      apply_reset(316);
    end
  endtask

  // RESET
  // rst_n falls and rises at an offset inside the cycle, since it is
  // asynchronous at the pin. The records still due are forgiven.
  task automatic apply_reset(int offset_ps);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    repeat (RESET_EDGES)
      tick();
    #(offset_ps * 1ps);
    rst_n               = 1'b1;
    records_due         = 0;
    records_seen        = 0;
    status_seen         = '{default: 0};
    expect_unconfigured = 1'b1;
  endtask

  // Idle inputs carry X, which the unit must never let through.
  task automatic send_beat(logic [127:0] data, logic last);
    int waited = 0;
    in_valid   = 1'b1;
    in_data    = data;
    in_last    = last;
    beat_taken = 1'b0;
    while (!beat_taken) begin
      tick();
      waited++;
      if (waited > DRAIN_LIMIT)
        fail("beat not taken");
    end
    in_valid = 1'b0;
    in_data  = 'x;
    in_last  = 1'bx;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      tick();
  endtask

  task automatic drain(string where);
    int waited = 0;
    while (records_seen < records_due || record_open) begin
      tick();
      waited++;
      if (waited > DRAIN_LIMIT)
        fail($sformatf("%s: %0d of %0d records after %0d cycles", where, records_seen, records_due, DRAIN_LIMIT));
    end
    $display("%s at cycle %0d: %0d records, %0d hits, %0d flagged, %0d unconfigured, %0d zero charge, %0d malformed",
             where, cycle, records_seen, status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4]);
  endtask

  // PACKETS
  function automatic logic [127:0] cluster_header(int module_id, int rows, int cols, logic [7:0] angle_x, logic [7:0] angle_y);
    logic [127:0] beat = '0;
    beat[63:60] = TYPE_CLUSTER;
    beat[59:50] = 10'(module_id);
    beat[49:41] = 9'(module_id * 3);
    beat[40:31] = 10'(module_id * 5);
    beat[30:23] = angle_x;
    beat[22:15] = angle_y;
    beat[14:11] = 4'(rows);
    beat[10:6]  = 5'(cols);
    return beat;
  endfunction

  function automatic logic [127:0] config_header(logic [1:0] target, int start, int count);
    logic [127:0] beat = '0;
    beat[63:60] = TYPE_CONFIG;
    beat[59:58] = target;
    beat[57:50] = 8'(start);
    beat[49:41] = 9'(count);
    return beat;
  endfunction

  task automatic send_null();
    send_beat(128'h0, 1'b1);
  endtask

  task automatic send_malformed();
    logic [127:0] beat = '0;
    beat[63:60] = TYPE_BAD;
    send_beat(beat, 1'b1);
  endtask

  // Two blobs of charge, or none when zero is set.
  task automatic send_cluster(int module_id, int rows, int cols, bit zero);
    logic [127:0] beat;
    int row_a, col_a, row_b, col_b, charge;
    row_a = int'(pixel_seed[2:0]) % rows;
    col_a = int'(pixel_seed[7:4]) % cols;
    row_b = int'(pixel_seed[10:8]) % rows;
    col_b = int'(pixel_seed[15:12]) % cols;
    pixel_seed = pixel_seed * 32'd1664525 + 32'd1013904223;
    send_beat(cluster_header(module_id, rows, cols, pixel_seed[31:24], pixel_seed[23:16]), 1'b0);
    for (int row = 0; row < rows; row++) begin
      beat = '0;
      for (int col = 0; col < 16; col++) begin
        charge = 0;
        if (!zero && col < cols) begin
          charge += (140 - 50 * ((row > row_a ? row - row_a : row_a - row) + (col > col_a ? col - col_a : col_a - col)));
          if (charge < 0)
            charge = 0;
          charge += ((col > col_b ? col - col_b : col_b - col) < 2 && row == row_b) ? 90 : 0;
          if (charge > 255)
            charge = 255;
        end
        beat[8*col +: 8] = 8'(charge);
      end
      send_beat(beat, row == rows - 1);
    end
  endtask

  // A triangle of 16 samples peaked at the hit, narrower for small bins.
  function automatic int template_sample(int axis, int bin, int shift, int sample);
    int distance = 4 * (sample - 8) - shift;
    int slope = 10 + 2 * (bin % 4) + 3 * axis;
    int value;
    if (distance < 0)
      distance = -distance;
    value = 200 - slope * distance;
    return (value > 0) ? value : 0;
  endfunction

  task automatic send_words(logic [1:0] target, int count, logic [63:0] words [$]);
    send_beat(config_header(target, 0, count), 1'b0);
    for (int beat = 0; beat < (count + 1) / 2; beat++)
      send_beat({(2 * beat + 1 < count) ? words[2 * beat + 1] : 64'h0, words[2 * beat]}, beat == (count + 1) / 2 - 1);
  endtask

  // Templates, norms, thresholds and the control word last.
  task automatic configure();
    logic [63:0] words [$];
    logic [63:0] word;
    int norm;
    for (int address = 0; address < 256; address++) begin
      word = '0;
      for (int sample = 0; sample < 8; sample++)
        word[8*sample +: 8] = 8'(template_sample(address[7], address[6:3], address[2:1], 8 * address[0] + sample));
      words.push_back(word);
    end
    send_words(TARGET_TEMPLATE, 256, words);
    words.delete();
    for (int address = 0; address < 128; address++) begin
      norm = 0;
      for (int sample = 0; sample < 16; sample++)
        norm += template_sample(address[6], address[5:2], address[1:0], sample) ** 2;
      words.push_back(64'(norm));
    end
    send_words(TARGET_NORM, 128, words);
    words.delete();
    for (int address = 0; address < 32; address++)
      words.push_back(64'((address % 4 == 3) ? THRESHOLD : LOOSE_THRESHOLD));
    words.push_back(64'(MARGIN));
    send_words(TARGET_REGS, 33, words);
  endtask

  task automatic send_traffic(int clusters);
    for (int index = 0; index < clusters; index++)
      send_cluster(index, 1 + index % 8, 1 + (index * 7) % 16, index % 5 == 4);
  endtask

  // MAIN SEQUENCE
  initial begin
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_last   = 1'bx;
    in_data   = 'x;
    out_ready = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 'x;

    // First reset, from the all-X start
    apply_reset(0);

    // Before any configuration
    send_null();
    send_traffic(6);
    send_malformed();
    drain("unconfigured");
    if (status_seen[ST_UNCONFIGURED] != 6)
      fail($sformatf("%0d unconfigured records for 6 clusters", status_seen[ST_UNCONFIGURED]));

    // After a configuration
    configure();
    expect_unconfigured = 1'b0;
    send_traffic(12);
    drain("configured");

    // Reset of the unit alone while clusters stream in and records leave.
    // The builder goes on with its packets, and the unit resynchronizes at
    // the first in_last.
    reset_after   = records_seen + 2;
    reset_pending = 1'b1;
    send_traffic(20);
    if (reset_pending)
      fail("the reset in mid-traffic never came");
    drain("after reset");
    if (status_seen[ST_UNCONFIGURED] != records_seen)
      fail($sformatf("%0d of %0d records after reset are unconfigured", status_seen[ST_UNCONFIGURED], records_seen));

    // The builder then sends a null packet and reconfigures.
    send_null();
    configure();
    expect_unconfigured = 1'b0;
    send_traffic(8);
    drain("reconfigured");

    idle(50);
    $display("XCHECK PASS: %0d cycles checked of %0d", checked, cycle);
    $finish;
  end

endmodule
