// The projection unit behind its clock gate, against a copy whose gate is always open.
`ifndef PROJECTION
`define PROJECTION csu_projection
`endif

module projection_gate_miter
  import csu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [4:0]        job_tail,
  input  logic [1:0]        job_angle_x,
  input  logic [1:0]        job_angle_y,
  input  logic [2:0]        job_rows_m1,
  input  logic [3:0]        job_cols_m1,
  input  logic              job_malformed,
  input  logic              job_configured,
  input  logic              map_grant,
  input  logic [WORD_W-1:0] map_data,
  input  logic              held_release
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] READ   = 2'd1;
  localparam logic [1:0] ENERGY = 2'd2;
  localparam logic [1:0] HAND   = 2'd3;

  // BOTH COPIES
  logic                   original_clk;
  logic                   original_clock_enable;
  logic [3:0]             original_job_slot;
  logic                   original_map_request;
  logic [7:0]             original_map_address;
  logic                   original_held_valid;
  logic                   original_held_search;
  logic                   original_held_malformed;
  logic                   original_held_configured;
  logic [3:0]             original_held_slot;
  logic [4:0]             original_held_len_x;
  logic [3:0]             original_held_len_y;
  logic [1:0]             original_held_angle_x;
  logic [1:0]             original_held_angle_y;
  logic [16*PROF_X_W-1:0] original_held_profile_x;
  logic [8*PROF_Y_W-1:0]  original_held_profile_y;
  logic [ENERGY_W-1:0]    original_held_energy_x;
  logic [ENERGY_W-1:0]    original_held_energy_y;

  logic                   mutant_clk;
  logic                   mutant_clock_enable;
  logic [3:0]             mutant_job_slot;
  logic                   mutant_map_request;
  logic [7:0]             mutant_map_address;
  logic                   mutant_held_valid;
  logic                   mutant_held_search;
  logic                   mutant_held_malformed;
  logic                   mutant_held_configured;
  logic [3:0]             mutant_held_slot;
  logic [4:0]             mutant_held_len_x;
  logic [3:0]             mutant_held_len_y;
  logic [1:0]             mutant_held_angle_x;
  logic [1:0]             mutant_held_angle_y;
  logic [16*PROF_X_W-1:0] mutant_held_profile_x;
  logic [8*PROF_Y_W-1:0]  mutant_held_profile_y;
  logic [ENERGY_W-1:0]    mutant_held_energy_x;
  logic [ENERGY_W-1:0]    mutant_held_energy_y;

  csu_clock_gate u_original_gate (
    .clk         (clk),
    .enable      (original_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (original_clk)
  );

  `PROJECTION u_original (
    .clk             (original_clk),
    .clock_enable    (original_clock_enable),
    .job_slot        (original_job_slot),
    .map_request     (original_map_request),
    .map_address     (original_map_address),
    .held_valid      (original_held_valid),
    .held_search     (original_held_search),
    .held_malformed  (original_held_malformed),
    .held_configured (original_held_configured),
    .held_slot       (original_held_slot),
    .held_len_x      (original_held_len_x),
    .held_len_y      (original_held_len_y),
    .held_angle_x    (original_held_angle_x),
    .held_angle_y    (original_held_angle_y),
    .held_profile_x  (original_held_profile_x),
    .held_profile_y  (original_held_profile_y),
    .held_energy_x   (original_held_energy_x),
    .held_energy_y   (original_held_energy_y),
    .*
  );

  csu_clock_gate u_mutant_gate (
    .clk         (clk),
    .enable      (mutant_clock_enable),
    .test_enable (1'b1),
    .gated_clk   (mutant_clk)
  );

  `PROJECTION u_mutant (
    .clk             (mutant_clk),
    .clock_enable    (mutant_clock_enable),
    .job_slot        (mutant_job_slot),
    .map_request     (mutant_map_request),
    .map_address     (mutant_map_address),
    .held_valid      (mutant_held_valid),
    .held_search     (mutant_held_search),
    .held_malformed  (mutant_held_malformed),
    .held_configured (mutant_held_configured),
    .held_slot       (mutant_held_slot),
    .held_len_x      (mutant_held_len_x),
    .held_len_y      (mutant_held_len_y),
    .held_angle_x    (mutant_held_angle_x),
    .held_angle_y    (mutant_held_angle_y),
    .held_profile_x  (mutant_held_profile_x),
    .held_profile_y  (mutant_held_profile_y),
    .held_energy_x   (mutant_held_energy_x),
    .held_energy_y   (mutant_held_energy_y),
    .*
  );

  // ENGINE
  // The engine grants only a map read that the projection requests, and releases only a
  // held cluster.
  always_comb begin
    assume (!map_grant || original_map_request);
    assume (!held_release || original_held_valid);
  end

  // OUTPUTS
  // Without a grant the macro is not enabled and ignores its address, so the address is
  // compared only while the projection requests.
  always_comb begin
    assert (mutant_clock_enable == original_clock_enable);
    assert (mutant_job_slot == original_job_slot);
    assert (mutant_map_request == original_map_request);
    if (original_map_request)
      assert (mutant_map_address == original_map_address);
    assert (mutant_held_valid == original_held_valid);
    assert (mutant_held_search == original_held_search);
    assert (mutant_held_malformed == original_held_malformed);
    assert (mutant_held_configured == original_held_configured);
    assert (mutant_held_slot == original_held_slot);
    assert (mutant_held_len_x == original_held_len_x);
    assert (mutant_held_len_y == original_held_len_y);
    assert (mutant_held_angle_x == original_held_angle_x);
    assert (mutant_held_angle_y == original_held_angle_y);
    assert (mutant_held_profile_x == original_held_profile_x);
    assert (mutant_held_profile_y == original_held_profile_y);
    assert (mutant_held_energy_x == original_held_energy_x);
    assert (mutant_held_energy_y == original_held_energy_y);
  end

  // READ PIPELINE AND ENERGY COUNT
  // Every read granted in READ returns before the unit leaves READ.
  always_comb begin
    if (u_original.state == IDLE || u_original.state == READ)
      assert (u_original.energy_count == '0);
    if (u_original.state == ENERGY)
      assert (u_original.energy_count <= 5'd25);
    assert (u_original.operand_valid == (u_original.state == ENERGY && u_original.energy_count >= 5'd1
                                         && u_original.energy_count <= 5'd24));
    assert (u_original.square_valid == (u_original.state == ENERGY && u_original.energy_count >= 5'd2
                                        && u_original.energy_count <= 5'd25));
    if (u_original.state == READ) begin
      assert (u_original.issue_count <= u_original.words_total);
      assert (u_original.issue_count == 5'(u_original.data_count)
                                        + 5'(u_original.word_ready) + 5'(u_original.read_returned));
    end else begin
      assert (!u_original.read_returned && !u_original.word_ready);
    end
  end

  // REGISTERS
  // While the gate of the original is shut, the open copy reloads some registers. Each of
  // them is loaded again, in both, before it is read.
  always_comb begin
    assert (u_mutant.state == u_original.state);
    assert (u_mutant.head == u_original.head);
    assert (u_mutant.read_returned == u_original.read_returned);
    assert (u_mutant.word_ready == u_original.word_ready);
    assert (u_mutant.first_half_sum == u_original.first_half_sum);
    assert (u_mutant.operand_valid == u_original.operand_valid);
    assert (u_mutant.square_valid == u_original.square_valid);
    for (int c = 0; c < 16; c++)
      assert (u_mutant.column_sum[c] == u_original.column_sum[c]);
    if (u_original.state != IDLE) begin
      assert (u_mutant.issue_count == u_original.issue_count);
      assert (u_mutant.data_count == u_original.data_count);
      assert (u_mutant.rows_m1 == u_original.rows_m1);
      assert (u_mutant.cols_m1 == u_original.cols_m1);
      assert (u_mutant.nonzero == u_original.nonzero);
      assert (u_mutant.energy_x == u_original.energy_x);
      assert (u_mutant.energy_y == u_original.energy_y);
      for (int r = 0; r < 8; r++)
        assert (u_mutant.row_sum[r] == u_original.row_sum[r]);
    end
    if (u_original.state != HAND)
      assert (u_mutant.energy_count == u_original.energy_count);
    if (u_original.word_ready)
      assert (u_mutant.map_word == u_original.map_word);
    if (u_original.operand_valid) begin
      assert (u_mutant.square_operand == u_original.square_operand);
      assert (u_mutant.operand_is_row == u_original.operand_is_row);
    end
    if (u_original.square_valid) begin
      assert (u_mutant.square == u_original.square);
      assert (u_mutant.square_is_row == u_original.square_is_row);
    end
  end

endmodule
