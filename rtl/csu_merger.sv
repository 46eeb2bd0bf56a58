// Skid buffers per engine, record arbitration, output FIFO and the output buffer at the pins.
module csu_merger
  import csu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic [7:0]       res_valid,
  input  logic [7:0]       res_last,
  input  logic [7:0][63:0] res_data,
  output logic [7:0]       res_ready,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_last,
  output logic [63:0]      out_data
);

  localparam int ENGINES    = 8;
  localparam int SKID_DEPTH = 4;                       // three lose nothing, the fourth keeps the full rate
  localparam int FIFO_DEPTH = 4;

  // SKID BUFFERS
  // The entries are the top-side registers of the record buses and are written from the pins.
  logic [WORD_W:0] skid_word [ENGINES][SKID_DEPTH];     // {last, data}
  logic [1:0]      skid_write_pointer [ENGINES];
  logic [1:0]      skid_read_pointer [ENGINES];
  logic [2:0]      skid_count [ENGINES];
  logic [2:0]      skid_count_next [ENGINES];
  logic [7:0]      skid_nonempty;
  logic [7:0]      skid_pop;
  logic [7:0]      ready_next;
  logic [7:0]      ready_late;                          // res_ready one cycle later
  logic [WORD_W:0] skid_head [ENGINES];

  // An engine can put a word on the pins two cycles after it saw res_ready high, so ready is kept only
  // while the entries have room for every word that the last two cycles of ready still allow.
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      skid_nonempty[engine]   = skid_count[engine] != 3'd0;
      skid_count_next[engine] = skid_count[engine] + 3'(res_valid[engine]) - 3'(skid_pop[engine]);
      ready_next[engine]      = 4'(skid_count_next[engine]) + 4'(res_ready[engine]) + 4'(ready_late[engine]) <= 4'(SKID_DEPTH - 1);
    end
  end

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++)
      skid_head[engine] = skid_word[engine][skid_read_pointer[engine]];
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (res_valid[engine])
        skid_word[engine][skid_write_pointer[engine]] <= {res_last[engine], res_data[engine]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        skid_write_pointer[engine] <= '0;
        skid_read_pointer[engine]  <= '0;
        skid_count[engine]         <= '0;
      end
      res_ready  <= '0;
      ready_late <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (res_valid[engine])
          skid_write_pointer[engine] <= skid_write_pointer[engine] == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_write_pointer[engine] + 2'd1;
        if (skid_pop[engine])
          skid_read_pointer[engine] <= skid_read_pointer[engine] == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_read_pointer[engine] + 2'd1;
        skid_count[engine] <= skid_count_next[engine];
      end
      res_ready  <= ready_next;
      ready_late <= res_ready;
    end
  end

  // RECORD ARBITRATION
  // An engine is chosen in one cycle and its record moves from the next, so the head of a skid
  // buffer never passes the arbiter and the FIFO write in the same cycle.
  logic              locked;
  logic [2:0]        current;
  logic [2:0]        candidate;
  logic              candidate_found;
  logic [WORD_W:0]   head_word;
  logic              fifo_full;
  logic              move;

  always_comb begin
    candidate       = current;
    candidate_found = 1'b0;
    for (int offset = ENGINES; offset >= 1; offset--) begin
      if (skid_nonempty[current + 3'(offset)]) begin
        candidate       = current + 3'(offset);
        candidate_found = 1'b1;
      end
    end
  end

  assign head_word = skid_head[current];
  assign move      = locked && skid_nonempty[current] && !fifo_full;
  assign skid_pop  = move ? 8'd1 << current : 8'd0;

  // Engine 7 after reset, so that the first search starts at engine 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked  <= 1'b0;
      current <= 3'd7;
    end else if (!locked) begin
      if (candidate_found) begin
        locked  <= 1'b1;
        current <= candidate;
      end
    end else if (move && head_word[WORD_W]) begin
      locked <= 1'b0;
    end
  end

  // OUTPUT FIFO
  logic [WORD_W:0] fifo_word [FIFO_DEPTH];
  logic [1:0]      fifo_write_pointer;
  logic [1:0]      fifo_read_pointer;
  logic [2:0]      fifo_count;
  logic            fifo_read;
  logic [WORD_W:0] fifo_head;
  logic            spare_valid;

  assign fifo_full = fifo_count == 3'(FIFO_DEPTH);
  assign fifo_read = fifo_count != 3'd0 && !spare_valid;
  assign fifo_head = fifo_word[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (move)
      fifo_word[fifo_write_pointer] <= head_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
    end else begin
      if (move)
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      if (fifo_read)
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      fifo_count <= fifo_count + 3'(move) - 3'(fifo_read);
    end
  end

  // OUTPUT BUFFER
  // out_ready is not registered. It steers the main and spare entries directly, so a word taken at
  // this edge is replaced at the same edge and the pins are driven from registers alone.
  logic [WORD_W:0] spare_word;
  logic            main_load;
  logic            spare_load;

  assign main_load  = (!out_valid || out_ready) && (spare_valid || fifo_read);
  assign spare_load = fifo_read && out_valid && !out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= port_enable && (spare_valid || fifo_read || (out_valid && !out_ready));
      spare_valid <= out_valid && !out_ready && (spare_valid || fifo_read);
      if (main_load)
        out_last <= spare_valid ? spare_word[WORD_W] : fifo_head[WORD_W];
    end
  end

  always_ff @(posedge clk) begin
    if (main_load)
      out_data <= spare_valid ? spare_word[WORD_W-1:0] : fifo_head[WORD_W-1:0];
    if (spare_load)
      spare_word <= fifo_head;
  end

endmodule
