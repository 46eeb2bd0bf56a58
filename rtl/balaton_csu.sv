// Top of the splitting unit: ingress, distribution, configuration, merging and eight engines.
module balaton_csu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [63:0]  out_data,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // RESET
  logic       top_rst_n;
  logic [7:0] engine_rst_n;
  logic       port_enable;

  csu_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .top_rst_n       (top_rst_n),
    .engine_rst_n    (engine_rst_n),
    .port_enable     (port_enable)
  );

  // INGRESS
  logic        word_valid;
  logic        word_job;
  logic        word_sop;
  logic        word_eop;
  logic        word_cfg_header;
  logic        word_cfg_clear;
  logic [63:0] word_data;
  logic        word_ready;

  csu_ingress u_ingress (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .port_enable     (port_enable),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_last         (in_last),
    .in_data         (in_data),
    .word_valid      (word_valid),
    .word_job        (word_job),
    .word_sop        (word_sop),
    .word_eop        (word_eop),
    .word_cfg_header (word_cfg_header),
    .word_cfg_clear  (word_cfg_clear),
    .word_data       (word_data),
    .word_ready      (word_ready)
  );

  // WORD BUS
  logic [7:0]  dist_valid;
  logic        dist_sop;
  logic        dist_eop;
  logic [63:0] dist_data;
  logic [7:0]  dist_credit;
  logic        cfg_valid;
  logic [1:0]  cfg_sel;
  logic [7:0]  cfg_addr;

  csu_distributor u_distributor (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .word_valid      (word_valid),
    .word_job        (word_job),
    .word_sop        (word_sop),
    .word_eop        (word_eop),
    .word_cfg_header (word_cfg_header),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .dist_credit     (dist_credit),
    .dist_valid      (dist_valid),
    .dist_sop        (dist_sop),
    .dist_eop        (dist_eop),
    .dist_data       (dist_data)
  );

  csu_config_decoder u_config_decoder (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_job        (word_job),
    .word_cfg_header (word_cfg_header),
    .word_cfg_clear  (word_cfg_clear),
    .word_data       (word_data),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel),
    .cfg_addr        (cfg_addr)
  );

  // RECORD BUSES
  logic [7:0]       res_valid;
  logic [7:0]       res_last;
  logic [7:0][63:0] res_data;
  logic [7:0]       res_ready;

  csu_merger u_merger (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .port_enable (port_enable),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .out_data    (out_data)
  );

  // ENGINES
  csu_engine u_engine0 (
    .clk         (clk),
    .rst_n       (engine_rst_n[0]),
    .dist_valid  (dist_valid[0]),
    .dist_sop    (dist_sop),
    .dist_eop    (dist_eop),
    .dist_data   (dist_data),
    .dist_credit (dist_credit[0]),
    .cfg_valid   (cfg_valid),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .res_valid   (res_valid[0]),
    .res_last    (res_last[0]),
    .res_data    (res_data[0]),
    .res_ready   (res_ready[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  csu_engine u_engine1 (
    .clk         (clk),
    .rst_n       (engine_rst_n[1]),
    .dist_valid  (dist_valid[1]),
    .dist_sop    (dist_sop),
    .dist_eop    (dist_eop),
    .dist_data   (dist_data),
    .dist_credit (dist_credit[1]),
    .cfg_valid   (cfg_valid),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .res_valid   (res_valid[1]),
    .res_last    (res_last[1]),
    .res_data    (res_data[1]),
    .res_ready   (res_ready[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  csu_engine u_engine2 (
    .clk         (clk),
    .rst_n       (engine_rst_n[2]),
    .dist_valid  (dist_valid[2]),
    .dist_sop    (dist_sop),
    .dist_eop    (dist_eop),
    .dist_data   (dist_data),
    .dist_credit (dist_credit[2]),
    .cfg_valid   (cfg_valid),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .res_valid   (res_valid[2]),
    .res_last    (res_last[2]),
    .res_data    (res_data[2]),
    .res_ready   (res_ready[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  csu_engine u_engine3 (
    .clk         (clk),
    .rst_n       (engine_rst_n[3]),
    .dist_valid  (dist_valid[3]),
    .dist_sop    (dist_sop),
    .dist_eop    (dist_eop),
    .dist_data   (dist_data),
    .dist_credit (dist_credit[3]),
    .cfg_valid   (cfg_valid),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .res_valid   (res_valid[3]),
    .res_last    (res_last[3]),
    .res_data    (res_data[3]),
    .res_ready   (res_ready[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  csu_engine u_engine4 (
    .clk         (clk),
    .rst_n       (engine_rst_n[4]),
    .dist_valid  (dist_valid[4]),
    .dist_sop    (dist_sop),
    .dist_eop    (dist_eop),
    .dist_data   (dist_data),
    .dist_credit (dist_credit[4]),
    .cfg_valid   (cfg_valid),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .res_valid   (res_valid[4]),
    .res_last    (res_last[4]),
    .res_data    (res_data[4]),
    .res_ready   (res_ready[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  csu_engine u_engine5 (
    .clk         (clk),
    .rst_n       (engine_rst_n[5]),
    .dist_valid  (dist_valid[5]),
    .dist_sop    (dist_sop),
    .dist_eop    (dist_eop),
    .dist_data   (dist_data),
    .dist_credit (dist_credit[5]),
    .cfg_valid   (cfg_valid),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .res_valid   (res_valid[5]),
    .res_last    (res_last[5]),
    .res_data    (res_data[5]),
    .res_ready   (res_ready[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  csu_engine u_engine6 (
    .clk         (clk),
    .rst_n       (engine_rst_n[6]),
    .dist_valid  (dist_valid[6]),
    .dist_sop    (dist_sop),
    .dist_eop    (dist_eop),
    .dist_data   (dist_data),
    .dist_credit (dist_credit[6]),
    .cfg_valid   (cfg_valid),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .res_valid   (res_valid[6]),
    .res_last    (res_last[6]),
    .res_data    (res_data[6]),
    .res_ready   (res_ready[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  csu_engine u_engine7 (
    .clk         (clk),
    .rst_n       (engine_rst_n[7]),
    .dist_valid  (dist_valid[7]),
    .dist_sop    (dist_sop),
    .dist_eop    (dist_eop),
    .dist_data   (dist_data),
    .dist_credit (dist_credit[7]),
    .cfg_valid   (cfg_valid),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .res_valid   (res_valid[7]),
    .res_last    (res_last[7]),
    .res_data    (res_data[7]),
    .res_ready   (res_ready[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // TOP SCAN CHAINS
  // Chains 16 and 17 are stitched through the top registers after placement and are open until then.
  assign scan_out[17:16] = 2'b00;

endmodule
