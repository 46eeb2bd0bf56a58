module csu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int STIM_DEPTH    = 1 << 18;
  localparam int EXP_DEPTH     = 1 << 18;
  localparam int LANES         = csu_pkg::LANES;
  localparam int CYCLE_BOUND   = 160 * 8 / LANES;
  localparam int STALL_LIMIT   = 20000 * 8 / LANES;  // cycles with out_ready high that a beat may wait
  localparam int END_DRAIN     = 40000 * 8 / LANES;
  localparam int QUIET_CYCLES  = 200;
  localparam int BASE_BUDGET   = 100000 * 8 / LANES + END_DRAIN + QUIET_CYCLES;
  localparam int BEAT_BUDGET   = 64 * 8 / LANES;
  localparam int RESET_ACT     = 6;                  // rst_n low edges after which the unit must be in reset
  localparam int READY_HOLDOFF = 6;                  // edges after rst_n rises with in_ready low
  localparam int HOLD_SETTLE   = 8;                  // edges after a reset before words must hold again

  // STIMULUS OPS AND EXPECTED KINDS
  localparam logic [3:0] OP_BEAT    = 4'd0;
  localparam logic [3:0] OP_IDLE    = 4'd1;
  localparam logic [3:0] OP_RESET   = 4'd2;
  localparam logic [3:0] OP_DRAIN   = 4'd3;
  localparam logic [3:0] OP_READY   = 4'd4;
  localparam logic [3:0] OP_MARK    = 4'd5;
  localparam logic [3:0] OP_END     = 4'd15;
  localparam logic [3:0] KIND_WORD  = 4'd0;
  localparam logic [3:0] KIND_LAST  = 4'd1;
  localparam logic [3:0] KIND_EPOCH = 4'd2;
  localparam logic [3:0] KIND_END   = 4'd15;

  localparam logic [63:0] CYCLES_MASK = 64'h0000_0000_0000_07fc;

  // DUT
  logic         clk;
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

  // CLOCK
  real period_ns;
  int  period_ps;

  // CASE FILES
  string        case_name;
  logic [135:0] stimulus [STIM_DEPTH];
  logic [71:0]  expected [EXP_DEPTH];

  // EXPECTED RECORDS
  int record_first [$];                  // index into expected of the header word
  int record_length [$];
  int record_epoch [$];
  int record_tag [$];
  bit record_done [$];
  int tag_index [int];                   // epoch * 65536 + tag
  bit skip_first_reset = 1'b0;
  bit assertions_live = 1'b0;
  int cycle_limit = 0;

  // RUN STATE
  int          cycle = 0;
  int          epoch = 0;
  int          resets_done = 0;
  int          low_edges = 0;
  int          edges_since_reset = 0;
  int          holdoff = 0;
  bit          reset_acted = 1'b0;
  bit          out_quiet = 1'b0;
  bit          beat_taken = 1'b0;
  bit          ready_at_edge = 1'b0;
  bit          dropping = 1'b0;
  bit          at_start = 1'b1;
  bit          packet_is_config = 1'b0;
  int          beats_left = 0;
  int          tags_issued = 0;
  int          drain_bound = 0;            // DRAIN waits for tags below this
  int          drain_outstanding = 0;
  bit          draining = 1'b0;

  // OUTPUT PATTERN
  logic [3:0]  ready_mode = 4'd0;
  int          ready_low_left = 0;
  logic [31:0] lfsr = 32'h1;

  // RECEIVED RECORD
  bit          record_open = 1'b0;
  int          open_index = 0;
  int          open_position = 0;
  logic [2:0]  open_status = 3'd0;
  int          max_cycles = 0;

  // WORKLOAD WINDOW
  bit          window_open = 1'b0;
  bit          window_used = 1'b0;
  int          window_headers = 0;
  int          window_first = 0;
  int          window_last = 0;

  // SAMPLED OUTPUTS
  logic        seen_in_ready = 1'b0;
  logic        seen_out_valid = 1'b0;
  logic        seen_out_last = 1'b0;
  logic [63:0] seen_out_data = '0;
  bit          held_valid = 1'b0;
  logic        held_last = 1'b0;
  logic [63:0] held_data = '0;

  task automatic fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "BENCH FAIL %s", reason);
  endtask

  function automatic string describe(logic [63:0] word, int position, logic [2:0] status);
    if (position == 0)
      return $sformatf("tag %0d module %0d origin_row %0d origin_col %0d status %0d length %0d cycles %0d x_split %0d y_split %0d",
                       word[63:48], word[47:38], word[37:29], word[28:19], word[18:16], word[15:11], word[10:2], word[1], word[0]);
    if (status == csu_pkg::ST_HITS)
      return $sformatf("hit x %0d y %0d amplitude 0x%04h", word[63:51], word[50:39], word[38:23]);
    return $sformatf("map word, columns %0d to %0d of row %0d", (position - 1) % 2 * 8, (position - 1) % 2 * 8 + 7, (position - 1) / 2);
  endfunction

  // LOAD AND INDEX THE CASE
  task automatic load_case();
    int     records;
    int     resets;
    int     markers;
    bit     open;
    int     first;
    int     key;
    longint budget;
    logic [3:0] op;
    logic [3:0] kind;

    if (!$value$plusargs("test=%s", case_name))
      fail("no +test=NAME given");
    foreach (stimulus[i])
      stimulus[i] = '1;
    foreach (expected[i])
      expected[i] = '1;
    $readmemh({"tests/cases/", case_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", case_name, ".exp.hex"}, expected);
    if (stimulus[0] === '1)
      fail($sformatf("tests/cases/%s.stim.hex is missing or empty", case_name));
    if (expected[0] === '1)
      fail($sformatf("tests/cases/%s.exp.hex is missing or empty", case_name));

    // Count resets and size the watchdog
    resets = 0;
    budget = 64'(BASE_BUDGET);
    for (int line = 0; line < STIM_DEPTH; line++) begin
      op = stimulus[line][135:132];
      if (op == OP_END)
        break;
      case (op)
        OP_BEAT:  budget += 64'(BEAT_BUDGET);
        OP_IDLE:  budget += 64'(stimulus[line][31:0]);
        OP_RESET: begin
          resets++;
          budget += 64'(stimulus[line][31:0]) + 1;
          if (stimulus[line][31:0] == 0)
            fail($sformatf("stimulus line %0d: RESET of 0 cycles", line + 1));
        end
        OP_DRAIN: budget += 64'(stimulus[line][31:0]);
        OP_READY: begin
          if (stimulus[line][3:0] > 4'd3)
            fail($sformatf("stimulus line %0d: unknown out_ready pattern %0d", line + 1, stimulus[line][3:0]));
          if (stimulus[line][3:0] == 4'd2)
            budget += 64'(stimulus[line][63:32]);
        end
        OP_MARK:  ;
        default:  fail($sformatf("stimulus line %0d: unknown op %0d", line + 1, op));
      endcase
    end
    cycle_limit = (budget > 64'd2000000000) ? 2000000000 : int'(budget);

    // Index the expected records by epoch and tag
    records = 0;
    markers = 0;
    open = 1'b0;
    first = 0;
    for (int line = 0; line < EXP_DEPTH; line++) begin
      kind = expected[line][71:68];
      if (kind == KIND_END)
        break;
      if (kind == KIND_EPOCH) begin
        if (open)
          fail($sformatf("expected line %0d: EPOCH inside a record", line + 1));
        markers++;
        continue;
      end
      if (kind != KIND_WORD && kind != KIND_LAST)
        fail($sformatf("expected line %0d: unknown kind %0d", line + 1, kind));
      if (!open) begin
        open = 1'b1;
        first = line;
      end
      if (kind == KIND_LAST) begin
        open = 1'b0;
        if (int'(expected[first][15:11]) != line - first + 1)
          fail($sformatf("expected line %0d: length field %0d on a record of %0d words", first + 1, expected[first][15:11], line - first + 1));
        key = markers * 65536 + int'(expected[first][63:48]);
        if (tag_index.exists(key))
          fail($sformatf("expected line %0d: tag %0d appears twice in one epoch", first + 1, expected[first][63:48]));
        tag_index[key] = records;
        record_first.push_back(first);
        record_length.push_back(line - first + 1);
        record_epoch.push_back(markers);
        record_tag.push_back(int'(expected[first][63:48]));
        record_done.push_back(1'b0);
        records++;
      end
    end
    if (open)
      fail("expected file ends inside a record");

    // The initial reset may or may not have its own EPOCH line.
    if (markers == resets - 1 && stimulus[0][135:132] == OP_RESET)
      skip_first_reset = 1'b1;
    else if (markers != resets)
      fail($sformatf("stimulus has %0d resets but the expected file has %0d EPOCH lines", resets, markers));

    $display("case %s: %0d records in %0d epochs, %0d resets, LANES %0d", case_name, records, markers + 1, resets, LANES);
  endtask

  // OUTPUT SAMPLING AND INTERFACE ASSERTIONS
  // Outputs are sampled at the falling edge, where they are settled, so the
  // checks do not race a zero-delay netlist at the rising edge.
  always @(negedge clk) begin
    seen_in_ready  = in_ready;
    seen_out_valid = out_valid;
    seen_out_last  = out_last;
    seen_out_data  = out_data;

    if (reset_acted) begin
      assert (!$isunknown({seen_in_ready, seen_out_valid, seen_out_last}))
        else fail($sformatf("X or Z after reset: in_ready %b out_valid %b out_last %b", seen_in_ready, seen_out_valid, seen_out_last));
      assert (!(seen_out_valid === 1'b1 && $isunknown(seen_out_data)))
        else fail($sformatf("X or Z on out_data while out_valid is high: %h", seen_out_data));
    end

    assert (!(holdoff != 0 && seen_in_ready === 1'b1))
      else fail($sformatf("in_ready high during reset or within %0d cycles after rst_n rises (cycle %0d)", READY_HOLDOFF, cycle));

    assert (!(out_quiet && seen_out_valid === 1'b1))
      else fail($sformatf("out_valid high between a reset and the first beat after it (cycle %0d, out_data %h)", cycle, seen_out_data));

    if (held_valid && edges_since_reset >= HOLD_SETTLE)
      assert (seen_out_valid === 1'b1 && seen_out_data === held_data && seen_out_last === held_last)
        else fail($sformatf("word changed while out_ready was low (cycle %0d): out_valid %b out_last %b->%b out_data %h->%h",
                            cycle, seen_out_valid, held_last, seen_out_last, held_data, seen_out_data));

    held_valid = reset_acted && seen_out_valid === 1'b1 && !out_ready;
    held_last  = seen_out_last;
    held_data  = seen_out_data;
  end

  // RECORD CHECKING
  task automatic take_word(logic [63:0] word, logic last);
    int         key;
    int         index;
    int         position;
    int         cycles;
    int         other;
    logic [71:0] reference;
    logic [63:0] mask;

    if (!record_open) begin
      key = epoch * 65536 + int'(word[63:48]);
      if (!tag_index.exists(key))
        fail($sformatf("record with unknown tag in epoch %0d at cycle %0d: %h (%s)", epoch, cycle, word, describe(word, 0, 3'd0)));
      index = tag_index[key];
      if (record_done[index])
        fail($sformatf("duplicate record in epoch %0d at cycle %0d: %h (%s)", epoch, cycle, word, describe(word, 0, 3'd0)));
      record_open   = 1'b1;
      open_index    = index;
      open_position = 0;
      open_status   = word[18:16];

      cycles = int'(word[10:2]);
      if (open_status == csu_pkg::ST_HITS || open_status == csu_pkg::ST_FLAGGED) begin
        if (cycles < 1 || cycles > CYCLE_BOUND)
          fail($sformatf("tag %0d: cycles %0d outside 1 to %0d (%s)", word[63:48], cycles, CYCLE_BOUND, describe(word, 0, 3'd0)));
        if (cycles > max_cycles)
          max_cycles = cycles;
      end else if (cycles != 0)
        fail($sformatf("tag %0d: cycles %0d in a record that was not searched (%s)", word[63:48], cycles, describe(word, 0, 3'd0)));
    end

    index     = open_index;
    position  = open_position;
    reference = expected[record_first[index] + position];
    mask      = (position == 0) ? ~CYCLES_MASK : '1;

    if ((word & mask) !== (reference[63:0] & mask)) begin
      // A header of another expected record here means two records interleave.
      key = epoch * 65536 + int'(word[63:48]);
      if (position != 0 && tag_index.exists(key)) begin
        other = tag_index[key];
        if (!record_done[other] && (word & ~CYCLES_MASK) === (expected[record_first[other]][63:0] & ~CYCLES_MASK))
          fail($sformatf("record of tag %0d starts at word %0d of the record of tag %0d (cycle %0d)",
                         word[63:48], position, expected[record_first[index]][63:48], cycle));
      end
      fail($sformatf("tag %0d word %0d at cycle %0d: expected %h (%s), received %h (%s)",
                     expected[record_first[index]][63:48], position, cycle,
                     reference[63:0], describe(reference[63:0], position, open_status),
                     word, describe(word, position, open_status)));
    end

    if (last !== (reference[71:68] == KIND_LAST))
      fail($sformatf("tag %0d word %0d at cycle %0d: out_last %b, the record has %0d words",
                     expected[record_first[index]][63:48], position, cycle, last, record_length[index]));

    open_position++;
    if (last) begin
      record_done[index] = 1'b1;
      if (draining && record_tag[index] < drain_bound)
        drain_outstanding--;
      record_open = 1'b0;
    end
  endtask

  // INPUT FRAMING
  // Tags count the packets that give a record, so a DRAIN in mid-epoch waits
  // for the tags below that count. The framing rules follow the packet
  // table and the malformed-packet rules.
  task automatic track_packet();
    logic [3:0] kind;
    int         rows;
    int         cols;
    int         count;

    if (dropping) begin
      if (in_last) begin
        dropping = 1'b0;
        at_start = 1'b1;
      end
      return;
    end

    if (!at_start) begin
      beats_left--;
      if (in_last) begin
        if (beats_left > 0 && packet_is_config)
          tags_issued++;
        at_start = 1'b1;
      end else if (beats_left == 0) begin
        if (packet_is_config)
          tags_issued++;
        dropping = 1'b1;
      end
      return;
    end

    // Header beat
    kind  = in_data[63:60];
    rows  = int'(in_data[14:11]);
    cols  = int'(in_data[10:6]);
    count = int'(in_data[49:41]);
    packet_is_config = 1'b0;
    if (kind == csu_pkg::TYPE_CLUSTER && window_open) begin
      if (window_headers == 0)
        window_first = cycle;
      window_last = cycle;
      window_headers++;
    end

    if (kind == csu_pkg::TYPE_NULL && in_last)
      return;
    if (kind == csu_pkg::TYPE_CLUSTER && rows >= 1 && rows <= 8 && cols >= 1 && cols <= 16) begin
      tags_issued++;
      if (!in_last) begin
        at_start   = 1'b0;
        beats_left = rows;
      end
      return;
    end
    if (kind == csu_pkg::TYPE_CONFIG && in_data[59:58] != 2'd3 && count != 0) begin
      if (in_last)
        tags_issued++;
      else begin
        at_start         = 1'b0;
        beats_left       = (count + 1) / 2;
        packet_is_config = 1'b1;
      end
      return;
    end

    // Malformed header
    tags_issued++;
    if (!in_last)
      dropping = 1'b1;
  endtask

  // OUT_READY PATTERN
  task automatic advance_ready();
    case (ready_mode)
      4'd0: out_ready = 1'b1;
      4'd1: out_ready = !ready_at_edge;
      4'd2: begin
        if (ready_low_left > 0) begin
          out_ready = 1'b0;
          ready_low_left--;
        end else
          out_ready = 1'b1;
      end
      default: begin
        out_ready = lfsr[0];
        lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    endcase
  endtask

  // EVERY RISING EDGE
  // Inputs change one picosecond after the edge, so no simulator can let a
  // register at that edge see the new value.
  task automatic tick();
    @(posedge clk);
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: case not finished after %0d cycles", cycle));
    ready_at_edge = out_ready;

    if (!rst_n) begin
      low_edges++;
      edges_since_reset = 0;
      if (low_edges >= RESET_ACT) begin
        reset_acted = 1'b1;
        out_quiet   = 1'b1;
        holdoff     = READY_HOLDOFF;
        dropping    = 1'b1;
      end
    end else begin
      low_edges = 0;
      if (edges_since_reset < HOLD_SETTLE)
        edges_since_reset++;
      if (holdoff > 0)
        holdoff--;
    end

    if (in_valid && seen_in_ready === 1'b1) begin
      beat_taken = 1'b1;
      out_quiet  = 1'b0;
      track_packet();
    end

    if (reset_acted && seen_out_valid === 1'b1 && out_ready)
      take_word(seen_out_data, seen_out_last);

    #1ps;
    advance_ready();
  endtask

  // STIMULUS OPS
  task automatic send_beat(int line, logic last, logic [127:0] data);
    int waited;
    in_valid   = 1'b1;
    in_last    = last;
    in_data    = data;
    beat_taken = 1'b0;
    waited     = 0;
    while (!beat_taken) begin
      tick();
      if (ready_at_edge)
        waited++;
      if (!beat_taken && waited > STALL_LIMIT)
        fail($sformatf("beat of stimulus line %0d not taken after %0d cycles with out_ready high", line + 1, STALL_LIMIT));
    end
    in_valid = 1'b0;
  endtask

  task automatic apply_reset(int unsigned cycles, int unsigned offset_ps, bit counted);
    in_valid = 1'b0;
    if (offset_ps >= period_ps)
      fail($sformatf("reset offset of %0d ps is not below the period", offset_ps));
    if (cycle > 0 && offset_ps > 1)
      #((offset_ps - 1) * 1ps);
    rst_n = 1'b0;
    repeat (cycles)
      tick();
    if (offset_ps > 1)
      #((offset_ps - 1) * 1ps);
    rst_n = 1'b1;

    // Records not received by now are forgiven, and a partial one ends here.
    record_open = 1'b0;
    tags_issued = 0;
    if (counted) begin
      resets_done++;
      if (!(skip_first_reset && resets_done == 1))
        epoch++;
    end
  endtask

  // A DRAIN with no beat after it in its epoch waits for every record.
  function automatic bit beats_ahead(int line);
    for (int next = line + 1; next < STIM_DEPTH; next++)
      case (stimulus[next][135:132])
        OP_BEAT:           return 1'b1;
        OP_RESET, OP_END:  return 1'b0;
        default:           ;
      endcase
    return 1'b0;
  endfunction

  task automatic drain(int unsigned limit, int bound, string where);
    int unsigned waited;
    int          shown;
    in_valid          = 1'b0;
    drain_bound       = bound;
    drain_outstanding = 0;
    foreach (record_first[r])
      if (record_epoch[r] == epoch && !record_done[r] && record_tag[r] < bound)
        drain_outstanding++;
    draining = 1'b1;
    waited   = 0;
    while (drain_outstanding > 0) begin
      if (waited >= limit) begin
        shown = 0;
        foreach (record_first[r])
          if (record_epoch[r] == epoch && !record_done[r] && record_tag[r] < bound && shown < 8) begin
            $display("missing: %h (%s)", expected[record_first[r]][63:0], describe(expected[record_first[r]][63:0], 0, 3'd0));
            shown++;
          end
        fail($sformatf("%s: %0d records of epoch %0d missing after %0d cycles", where, drain_outstanding, epoch, limit));
      end
      tick();
      waited++;
    end
    draining = 1'b0;
  endtask

  task automatic set_ready(logic [3:0] mode, logic [31:0] argument);
    ready_mode = mode;
    if (mode == 4'd2)
      ready_low_left = int'(argument);
    if (mode == 4'd3)
      lfsr = (argument == 0) ? 32'hace1_2468 : argument;  // a zero seed would lock the LFSR
    advance_ready();
  endtask

  task automatic mark(bit finish);
    if (!finish) begin
      window_open    = 1'b1;
      window_used    = 1'b1;
      window_headers = 0;
    end else
      window_open = 1'b0;
  endtask

  task automatic finish_case();
    real interval;
    int  received;
    drain(END_DRAIN, 1 << 16, "END");
    repeat (QUIET_CYCLES) begin
      tick();
      if (seen_out_valid === 1'b1 || record_open)
        fail($sformatf("extra word after every record arrived (cycle %0d): %h (%s)", cycle, seen_out_data, describe(seen_out_data, 0, 3'd0)));
    end

    received = 0;
    foreach (record_done[r])
      received += int'(record_done[r]);
    $display("%0d of %0d records received, the rest forgiven at resets", received, record_done.size());

    window_open = 1'b0;
    $display("FIGURE lanes %0d", LANES);
    if (window_used) begin
      if (window_headers < 2)
        fail($sformatf("workload window holds %0d cluster headers, at least 2 are needed", window_headers));
      interval = real'(window_last - window_first) / real'(window_headers - 1);
      $display("FIGURE cluster_interval %.2f", interval);
    end
    $display("FIGURE engine_cycles %0d", max_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin : driver
    logic [135:0] entry;
    bit           running;

    // The first reset starts at time 0, so no edge comes before it.
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_last   = 1'b0;
    in_data   = '0;
    out_ready = 1'b1;
    scan_en   = 1'b0;
    scan_in   = '0;
    clk       = 1'b0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2)
      fail($sformatf("period of %0d ps is too short", period_ps));
    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps / 2) * 1ps) clk = 1'b0;
      end
    join_none

    // The interface checks are immediate assertions, so a build that drops
    // assertions must fail instead of passing unchecked.
    assert (1'b0)
      else assertions_live = 1'b1;
    if (!assertions_live)
      fail("assertions are disabled in this build");

    load_case();

    // A case that does not open with a reset gets one of the minimum length.
    if (stimulus[0][135:132] != OP_RESET)
      apply_reset(8, 0, 1'b0);

    running = 1'b1;
    for (int line = 0; running && line < STIM_DEPTH; line++) begin
      entry = stimulus[line];
      case (entry[135:132])
        OP_BEAT:  send_beat(line, entry[128], entry[127:0]);
        OP_IDLE: begin
          in_valid = 1'b0;
          repeat (entry[31:0])
            tick();
        end
        OP_RESET: apply_reset(entry[31:0], entry[63:32], 1'b1);
        OP_DRAIN: drain(entry[31:0], beats_ahead(line) ? tags_issued : 1 << 16, $sformatf("DRAIN at stimulus line %0d", line + 1));
        OP_READY: set_ready(entry[3:0], entry[63:32]);
        OP_MARK:  mark(entry[0]);
        default:  running = 1'b0;
      endcase
    end
    in_valid = 1'b0;
    finish_case();
  end

endmodule
