// Credits per engine, round-robin choice of the engine and the registered word bus.
module csu_distributor
  import csu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_job,
  input  logic        word_sop,
  input  logic        word_eop,
  input  logic        word_cfg_header,
  input  logic [63:0] word_data,
  output logic        word_ready,
  input  logic [7:0]  dist_credit,
  output logic [7:0]  dist_valid,
  output logic        dist_sop,
  output logic        dist_eop,
  output logic [63:0] dist_data
);

  localparam int ENGINES = 8;

  // CREDITS
  logic [4:0] credit [ENGINES];
  logic [7:0] credit_return;            // dist_credit registered at the top side
  logic [7:0] has_credit;
  logic [7:0] credits_full;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      has_credit[engine]   = credit[engine] != 5'd0;
      credits_full[engine] = credit[engine] == 5'(SLOTS);
    end
  end

  // ROUND-ROBIN CHOICE
  logic [2:0] search_start;             // engine after the previous choice
  logic [2:0] chosen;
  logic       chosen_found;
  logic [7:0] chosen_onehot;

  always_comb begin
    chosen       = search_start;
    chosen_found = 1'b0;
    for (int offset = ENGINES - 1; offset >= 0; offset--) begin
      if (has_credit[search_start + 3'(offset)]) begin
        chosen       = search_start + 3'(offset);
        chosen_found = 1'b1;
      end
    end
  end

  assign chosen_onehot = 8'd1 << chosen;

  // HANDSHAKE
  // A configuration header waits here until every engine holds all its credits, so that no engine
  // holds a cluster while its tables are written.
  logic hold_job;
  logic hold_config;
  logic word_take;
  logic job_start;

  assign hold_job    = word_valid && word_job && word_sop && !chosen_found;
  assign hold_config = word_valid && word_cfg_header && !(&credits_full);
  assign word_ready  = !hold_job && !hold_config;
  assign word_take   = word_valid && word_ready;
  assign job_start   = word_take && word_job && word_sop;

  // CREDIT COUNTERS AND BUS REGISTERS
  logic [7:0] job_engine;               // one-hot, engine of the job in progress

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < ENGINES; engine++)
        credit[engine] <= 5'(SLOTS);
      search_start <= '0;
      dist_valid   <= '0;
      dist_sop     <= 1'b0;
      dist_eop     <= 1'b0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++)
        credit[engine] <= credit[engine] - 5'(job_start && chosen == 3'(engine)) + 5'(credit_return[engine]);
      if (job_start)
        search_start <= chosen + 3'd1;
      if (word_take && word_job)
        dist_valid <= word_sop ? chosen_onehot : job_engine;
      else
        dist_valid <= '0;
      dist_sop <= word_take && word_job && word_sop;
      dist_eop <= word_take && word_job && word_eop;
    end
  end

  // No reset here. The engines leave reset after the top logic, so credit_return holds 0 at release,
  // and job_engine is set by the first word of every job.
  always_ff @(posedge clk) begin
    credit_return <= dist_credit;
    if (job_start)
      job_engine <= chosen_onehot;
    if (word_take)
      dist_data <= word_data;
  end

endmodule
