// Map-buffer writes, job queue and credit return of one engine.
module csu_ingest
  import csu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // WORD BUS
  input  logic                    word_valid,
  input  logic                    word_sop,
  input  logic                    word_eop,
  input  logic [WORD_W-1:0]       word_data,
  input  logic                    configured,

  // MAP WRITES
  output logic                    map_write,
  output logic [7:0]              map_address,     // {slot, row, half}

  // QUEUE TO PROJECTION
  output logic [4:0]              job_tail,        // jobs received in full, counted modulo 32
  input  logic [3:0]              projection_slot,
  output logic [1:0]              projection_angle_x,
  output logic [1:0]              projection_angle_y,
  output logic [2:0]              projection_rows_m1,
  output logic [3:0]              projection_cols_m1,
  output logic                    projection_malformed,
  output logic                    projection_configured,

  // QUEUE TO RESULT
  input  logic [3:0]              record_slot,
  output logic [HW_TAG_HI:HW_COL_LO] record_fields, // tag, module and origin

  // CREDITS
  input  logic                    record_sent,
  output logic                    credit
);

  // Slots are taken in arrival order and records leave in the same order, so the slot of a new
  // job is the queue tail. The distributor's credits keep the tail off slots still in use.
  logic [HW_TAG_HI:HW_COLS_LO] queue_header [SLOTS];
  logic [SLOTS-1:0]            queue_malformed;
  logic [SLOTS-1:0]            queue_configured;

  logic       in_job;
  logic [4:0] words;                     // map words of the open job, stops at 17
  logic [2:0] job_rows_m1;
  logic       job_malformed_bit;
  logic [4:0] words_expected;
  logic       header;
  logic       job_end;
  logic       count_wrong;
  logic [3:0] tail_slot;

  assign tail_slot = job_tail[3:0];
  assign header    = word_valid && word_sop;
  assign job_end   = word_valid && word_eop && (in_job || word_sop);

  // WORD COUNT
  assign words_expected = {1'b0, job_rows_m1, 1'b0} + 5'd2;
  assign count_wrong    = words + 5'd1 != words_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_job <= 1'b0;
      words  <= '0;
    end else if (header) begin
      in_job <= !word_eop;
      words  <= '0;
    end else if (job_end) begin
      in_job <= 1'b0;
    end else if (word_valid && in_job && (words != 5'd17)) begin
      words <= words + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      job_rows_m1       <= word_data[HW_ROWS_HI:HW_ROWS_LO];
      job_malformed_bit <= word_data[HW_MALFORMED];
    end
  end

  // MAP WRITES
  // Surplus words of a late end wrap inside the job's own slot, which a malformed job never
  // reads back.
  assign map_write   = word_valid && in_job && !word_sop;
  assign map_address = {tail_slot, words[3:0]};

  // JOB QUEUE
  always_ff @(posedge clk) begin
    if (header) begin
      queue_header[tail_slot]     <= word_data[HW_TAG_HI:HW_COLS_LO];
      queue_configured[tail_slot] <= configured;
    end
  end

  always_ff @(posedge clk) begin
    if (job_end) begin
      if (word_sop)
        queue_malformed[tail_slot] <= 1'b1;
      else
        queue_malformed[tail_slot] <= job_malformed_bit || count_wrong;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      job_tail <= '0;
    else if (job_end)
      job_tail <= job_tail + 5'd1;
  end

  // READ PORTS
  assign projection_angle_x = queue_header[projection_slot][HW_ANGX_HI:HW_ANGX_LO];
  assign projection_angle_y = queue_header[projection_slot][HW_ANGY_HI:HW_ANGY_LO];
  assign projection_rows_m1 = queue_header[projection_slot][HW_ROWS_HI:HW_ROWS_LO];
  assign projection_cols_m1 = queue_header[projection_slot][HW_COLS_HI:HW_COLS_LO];
  assign projection_malformed  = queue_malformed[projection_slot];
  assign projection_configured = queue_configured[projection_slot];

  assign record_fields = queue_header[record_slot][HW_TAG_HI:HW_COL_LO];

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst)
      credit <= 1'b0;
    else
      credit <= record_sent;
  end

endmodule
