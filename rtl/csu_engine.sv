// Splitting engine partition: ingest, projection, search, result and their memories.
module csu_engine
  import csu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              dist_valid,
  input  logic              dist_sop,
  input  logic              dist_eop,
  input  logic [WORD_W-1:0] dist_data,
  output logic              dist_credit,
  input  logic              cfg_valid,
  input  logic [1:0]        cfg_sel,
  input  logic [7:0]        cfg_addr,
  output logic              res_valid,
  output logic              res_last,
  output logic [WORD_W-1:0] res_data,
  input  logic              res_ready,
  input  logic              scan_en,
  input  logic [1:0]        scan_in,          // chains are stitched after placement
  output logic [1:0]        scan_out
);

  // INPUT REGISTERS
  logic              rst_n_q;
  logic              dist_valid_q;
  logic              dist_sop_q;
  logic              dist_eop_q;
  logic [WORD_W-1:0] dist_data_q;
  logic              cfg_valid_q;
  logic [1:0]        cfg_sel_q;
  logic [7:0]        cfg_addr_q;
  logic              res_ready_q;
  logic              rst;

  always_ff @(posedge clk) begin
    rst_n_q      <= rst_n;
    dist_valid_q <= dist_valid;
    dist_sop_q   <= dist_sop;
    dist_eop_q   <= dist_eop;
    dist_data_q  <= dist_data;
    cfg_valid_q  <= cfg_valid;
    cfg_sel_q    <= cfg_sel;
    cfg_addr_q   <= cfg_addr;
    res_ready_q  <= res_ready;
  end

  assign rst      = !rst_n_q;
  assign scan_out = '0;

  // CONFIGURATION WRITES
  logic template_write;
  logic norm_write;
  logic regs_write;
  logic flag_clear;

  assign template_write = cfg_valid_q && (cfg_sel_q == SEL_TEMPLATE) && !rst;
  assign norm_write     = cfg_valid_q && (cfg_sel_q == SEL_NORM) && !cfg_addr_q[7] && !rst;
  assign regs_write     = cfg_valid_q && (cfg_sel_q == SEL_REGS);
  assign flag_clear     = cfg_valid_q && (cfg_sel_q == SEL_CLEAR);

  // ENGINE REGISTERS
  logic                regs_clock_enable;
  logic                regs_clk;
  logic [4:0]          threshold_index;
  logic [THRESH_W-1:0] threshold;
  logic [MARGIN_W-1:0] margin;
  logic                configured;

  csu_clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  csu_engine_regs u_regs (
    .clk             (regs_clk),
    .rst             (rst),
    .clock_enable    (regs_clock_enable),
    .write           (regs_write),
    .clear           (flag_clear),
    .address         (cfg_addr_q),
    .data            (dist_data_q[THRESH_W-1:0]),
    .threshold_index (threshold_index),
    .threshold       (threshold),
    .margin          (margin),
    .configured      (configured)
  );

  // INGEST
  logic                          ingest_write;
  logic [7:0]                    ingest_address;
  logic [4:0]                    job_tail;
  logic [3:0]                    job_slot;
  logic [1:0]                    job_angle_x;
  logic [1:0]                    job_angle_y;
  logic [2:0]                    job_rows_m1;
  logic [3:0]                    job_cols_m1;
  logic                          job_malformed;
  logic                          job_configured;
  logic [3:0]                    record_slot;
  logic [HW_TAG_HI:HW_COL_LO]    record_fields;
  logic                          record_sent;

  csu_ingest u_ingest (
    .clk                   (clk),
    .rst                   (rst),
    .word_valid            (dist_valid_q),
    .word_sop              (dist_sop_q),
    .word_eop              (dist_eop_q),
    .word_data             (dist_data_q),
    .configured            (configured),
    .map_write             (ingest_write),
    .map_address           (ingest_address),
    .job_tail              (job_tail),
    .projection_slot       (job_slot),
    .projection_angle_x    (job_angle_x),
    .projection_angle_y    (job_angle_y),
    .projection_rows_m1    (job_rows_m1),
    .projection_cols_m1    (job_cols_m1),
    .projection_malformed  (job_malformed),
    .projection_configured (job_configured),
    .record_slot           (record_slot),
    .record_fields         (record_fields),
    .record_sent           (record_sent),
    .credit                (dist_credit)
  );

  // MAP BUFFER
  // Ingest writes always win because the word bus cannot be stopped. The result unit reads
  // next, as its job is the oldest in the engine.
  logic              projection_request;
  logic [7:0]        projection_address;
  logic              projection_grant;
  logic              result_request;
  logic [7:0]        result_address;
  logic              result_grant;
  logic [7:0]        map_address;
  logic [WORD_W-1:0] map_data;

  assign result_grant     = result_request && !ingest_write;
  assign projection_grant = projection_request && !ingest_write && !result_request;

  always_comb begin
    if (ingest_write)
      map_address = ingest_address;
    else if (result_request)
      map_address = result_address;
    else
      map_address = projection_address;
  end

  csu_sram_256x64 u_map (
    .clk        (clk),
    .enable     (ingest_write || result_grant || projection_grant),
    .write      (ingest_write),
    .address    (map_address),
    .write_data (dist_data_q),
    .read_data  (map_data)
  );

  // PROJECTION
  logic                   projection_clock_enable;
  logic                   projection_clk;
  logic                   held_valid;
  logic                   held_search;
  logic                   held_malformed;
  logic                   held_configured;
  logic [3:0]             held_slot;
  logic [4:0]             held_len_x;
  logic [3:0]             held_len_y;
  logic [1:0]             held_angle_x;
  logic [1:0]             held_angle_y;
  logic [16*PROF_X_W-1:0] held_profile_x;
  logic [8*PROF_Y_W-1:0]  held_profile_y;
  logic [ENERGY_W-1:0]    held_energy_x;
  logic [ENERGY_W-1:0]    held_energy_y;
  logic                   job_take;

  csu_clock_gate u_projection_gate (
    .clk         (clk),
    .enable      (projection_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (projection_clk)
  );

  csu_projection u_projection (
    .clk             (projection_clk),
    .rst             (rst),
    .clock_enable    (projection_clock_enable),
    .job_tail        (job_tail),
    .job_slot        (job_slot),
    .job_angle_x     (job_angle_x),
    .job_angle_y     (job_angle_y),
    .job_rows_m1     (job_rows_m1),
    .job_cols_m1     (job_cols_m1),
    .job_malformed   (job_malformed),
    .job_configured  (job_configured),
    .map_request     (projection_request),
    .map_address     (projection_address),
    .map_grant       (projection_grant),
    .map_data        (map_data),
    .held_valid      (held_valid),
    .held_search     (held_search),
    .held_malformed  (held_malformed),
    .held_configured (held_configured),
    .held_slot       (held_slot),
    .held_len_x      (held_len_x),
    .held_len_y      (held_len_y),
    .held_angle_x    (held_angle_x),
    .held_angle_y    (held_angle_y),
    .held_profile_x  (held_profile_x),
    .held_profile_y  (held_profile_y),
    .held_energy_x   (held_energy_x),
    .held_energy_y   (held_energy_y),
    .held_release    (job_take)
  );

  // SEARCH STAGE
  // The held cluster stays until the result unit has taken the decision, so the tracker
  // inputs are stable from start to done and its outputs until the capture.
  logic search_start;
  logic search_issued;
  logic search_finished;
  logic search_done;
  logic search_pending;
  logic job_ready;

  assign search_pending = held_valid && held_search && !search_issued;
  assign job_ready      = held_valid && (!held_search || search_finished || search_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      search_start    <= 1'b0;
      search_issued   <= 1'b0;
      search_finished <= 1'b0;
    end else begin
      search_start <= search_pending;
      if (job_take)
        search_issued <= 1'b0;
      else if (search_pending)
        search_issued <= 1'b1;
      if (job_take)
        search_finished <= 1'b0;
      else if (search_done)
        search_finished <= 1'b1;
    end
  end

  // TEMPLATE AND NORM MEMORIES
  // Configuration reaches these only while the engine holds no job, so the write port is
  // muxed in ahead of the tracker's reads.
  logic                 tmpl_read;
  logic [6:0]           tmpl_index;
  logic [WORD_W-1:0]    tmpl_data_a;
  logic [WORD_W-1:0]    tmpl_data_b;
  logic [WORD_W-1:0]    norm_data;

  csu_sram_256x64 u_tmpl_a (
    .clk        (clk),
    .enable     (template_write || tmpl_read),
    .write      (template_write),
    .address    (template_write ? cfg_addr_q : {tmpl_index, 1'b0}),
    .write_data (dist_data_q),
    .read_data  (tmpl_data_a)
  );

  csu_sram_256x64 u_tmpl_b (
    .clk        (clk),
    .enable     (template_write || tmpl_read),
    .write      (template_write),
    .address    (template_write ? cfg_addr_q : {tmpl_index, 1'b1}),
    .write_data (dist_data_q),
    .read_data  (tmpl_data_b)
  );

  csu_sram_128x64 u_norm (
    .clk        (clk),
    .enable     (norm_write || tmpl_read),
    .write      (norm_write),
    .address    (norm_write ? cfg_addr_q[6:0] : tmpl_index),
    .write_data (dist_data_q),
    .read_data  (norm_data)
  );

  // SEARCH CORE
  logic [3:0]              bin_x;
  logic [3:0]              bin_y;
  logic [CYCLES_W-1:0]     search_cycles;
  logic                    x_single_valid;
  logic [POS_X_W-1:0]      x_single_pos;
  logic [WIDE_W-1:0]       x_single_num_m;
  logic [NUM_WEXP_W-1:0]   x_single_num_e;
  logic [WIDE_W-1:0]       x_single_det_m;
  logic [DET_WEXP_W-1:0]   x_single_det_e;
  logic [MANT_W-1:0]       x_single_a_m;
  logic [AMP_EXP_W-1:0]    x_single_a_e;
  logic                    x_pair_valid;
  logic [POS_X_W-1:0]      x_pair_pos1;
  logic [POS_X_W-1:0]      x_pair_pos2;
  logic [WIDE_W-1:0]       x_pair_num_m;
  logic [NUM_WEXP_W-1:0]   x_pair_num_e;
  logic [WIDE_W-1:0]       x_pair_det_m;
  logic [DET_WEXP_W-1:0]   x_pair_det_e;
  logic [MANT_W-1:0]       x_pair_a1_m;
  logic [AMP_EXP_W-1:0]    x_pair_a1_e;
  logic [MANT_W-1:0]       x_pair_a2_m;
  logic [AMP_EXP_W-1:0]    x_pair_a2_e;
  logic                    y_single_valid;
  logic [POS_Y_W-1:0]      y_single_pos;
  logic [WIDE_W-1:0]       y_single_num_m;
  logic [NUM_WEXP_W-1:0]   y_single_num_e;
  logic [WIDE_W-1:0]       y_single_det_m;
  logic [DET_WEXP_W-1:0]   y_single_det_e;
  logic                    y_pair_valid;
  logic [POS_Y_W-1:0]      y_pair_pos1;
  logic [POS_Y_W-1:0]      y_pair_pos2;
  logic [WIDE_W-1:0]       y_pair_num_m;
  logic [NUM_WEXP_W-1:0]   y_pair_num_e;
  logic [WIDE_W-1:0]       y_pair_det_m;
  logic [DET_WEXP_W-1:0]   y_pair_det_e;
  logic [MANT_W-1:0]       y_pair_a1_m;
  logic [AMP_EXP_W-1:0]    y_pair_a1_e;
  logic [MANT_W-1:0]       y_pair_a2_m;
  logic [AMP_EXP_W-1:0]    y_pair_a2_e;

  csu_tracker u_tracker (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (search_start),
    .len_x          (held_len_x),
    .len_y          (held_len_y),
    .angle_x        (held_angle_x),
    .angle_y        (held_angle_y),
    .margin         (margin),
    .profile_x      (held_profile_x),
    .profile_y      (held_profile_y),
    .busy           (),
    .tmpl_read      (tmpl_read),
    .tmpl_index     (tmpl_index),
    .tmpl_data_a    (tmpl_data_a),
    .tmpl_data_b    (tmpl_data_b),
    .norm_data      (norm_data),
    .done           (search_done),
    .bin_x          (bin_x),
    .bin_y          (bin_y),
    .cycles         (search_cycles),
    .x_single_valid (x_single_valid),
    .x_single_pos   (x_single_pos),
    .x_single_num_m (x_single_num_m),
    .x_single_num_e (x_single_num_e),
    .x_single_det_m (x_single_det_m),
    .x_single_det_e (x_single_det_e),
    .x_single_a_m   (x_single_a_m),
    .x_single_a_e   (x_single_a_e),
    .x_pair_valid   (x_pair_valid),
    .x_pair_pos1    (x_pair_pos1),
    .x_pair_pos2    (x_pair_pos2),
    .x_pair_num_m   (x_pair_num_m),
    .x_pair_num_e   (x_pair_num_e),
    .x_pair_det_m   (x_pair_det_m),
    .x_pair_det_e   (x_pair_det_e),
    .x_pair_a1_m    (x_pair_a1_m),
    .x_pair_a1_e    (x_pair_a1_e),
    .x_pair_a2_m    (x_pair_a2_m),
    .x_pair_a2_e    (x_pair_a2_e),
    .y_single_valid (y_single_valid),
    .y_single_pos   (y_single_pos),
    .y_single_num_m (y_single_num_m),
    .y_single_num_e (y_single_num_e),
    .y_single_det_m (y_single_det_m),
    .y_single_det_e (y_single_det_e),
    .y_single_a_m   (),
    .y_single_a_e   (),
    .y_pair_valid   (y_pair_valid),
    .y_pair_pos1    (y_pair_pos1),
    .y_pair_pos2    (y_pair_pos2),
    .y_pair_num_m   (y_pair_num_m),
    .y_pair_num_e   (y_pair_num_e),
    .y_pair_det_m   (y_pair_det_m),
    .y_pair_det_e   (y_pair_det_e),
    .y_pair_a1_m    (y_pair_a1_m),
    .y_pair_a1_e    (y_pair_a1_e),
    .y_pair_a2_m    (y_pair_a2_m),
    .y_pair_a2_e    (y_pair_a2_e)
  );

  // RESULT
  csu_result u_result (
    .clk             (clk),
    .rst             (rst),
    .job_ready       (job_ready),
    .held_search     (held_search),
    .held_slot       (held_slot),
    .held_malformed  (held_malformed),
    .held_configured (held_configured),
    .held_len_x      (held_len_x),
    .held_len_y      (held_len_y),
    .held_energy_x   (held_energy_x),
    .held_energy_y   (held_energy_y),
    .job_take        (job_take),
    .bin_x           (bin_x),
    .bin_y           (bin_y),
    .cycles          (search_cycles),
    .x_single_valid  (x_single_valid),
    .x_single_pos    (x_single_pos),
    .x_single_num_m  (x_single_num_m),
    .x_single_num_e  (x_single_num_e),
    .x_single_det_m  (x_single_det_m),
    .x_single_det_e  (x_single_det_e),
    .x_single_a_m    (x_single_a_m),
    .x_single_a_e    (x_single_a_e),
    .x_pair_valid    (x_pair_valid),
    .x_pair_pos1     (x_pair_pos1),
    .x_pair_pos2     (x_pair_pos2),
    .x_pair_num_m    (x_pair_num_m),
    .x_pair_num_e    (x_pair_num_e),
    .x_pair_det_m    (x_pair_det_m),
    .x_pair_det_e    (x_pair_det_e),
    .x_pair_a1_m     (x_pair_a1_m),
    .x_pair_a1_e     (x_pair_a1_e),
    .x_pair_a2_m     (x_pair_a2_m),
    .x_pair_a2_e     (x_pair_a2_e),
    .y_single_valid  (y_single_valid),
    .y_single_pos    (y_single_pos),
    .y_single_num_m  (y_single_num_m),
    .y_single_num_e  (y_single_num_e),
    .y_single_det_m  (y_single_det_m),
    .y_single_det_e  (y_single_det_e),
    .y_pair_valid    (y_pair_valid),
    .y_pair_pos1     (y_pair_pos1),
    .y_pair_pos2     (y_pair_pos2),
    .y_pair_num_m    (y_pair_num_m),
    .y_pair_num_e    (y_pair_num_e),
    .y_pair_det_m    (y_pair_det_m),
    .y_pair_det_e    (y_pair_det_e),
    .y_pair_a1_m     (y_pair_a1_m),
    .y_pair_a1_e     (y_pair_a1_e),
    .y_pair_a2_m     (y_pair_a2_m),
    .y_pair_a2_e     (y_pair_a2_e),
    .threshold_index (threshold_index),
    .threshold       (threshold),
    .margin          (margin),
    .record_slot     (record_slot),
    .record_fields   (record_fields),
    .map_request     (result_request),
    .map_address     (result_address),
    .map_grant       (result_grant),
    .map_data        (map_data),
    .res_ready       (res_ready_q),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .record_sent     (record_sent)
  );

endmodule
