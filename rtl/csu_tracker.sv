// Search schedule, look-ahead compare and the one-hit and two-hit bests of both axes.
module csu_tracker
  import csu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,            // synchronous, active high, engine-internal
  input  logic                   scan_en,        // clock-gate test enable
  // CLUSTER (held stable by the engine from start until done)
  input  logic                   start,          // one-cycle pulse from a register
  input  logic [4:0]             len_x,          // columns, 1 to 16
  input  logic [3:0]             len_y,          // rows, 1 to 8
  input  logic [1:0]             angle_x,        // angle class, angle_x[7:6] of the header
  input  logic [1:0]             angle_y,
  input  logic [MARGIN_W-1:0]    margin,         // M from the control word
  input  logic [16*PROF_X_W-1:0] profile_x,      // column sample i at [PROF_X_W*i +: PROF_X_W]
  input  logic [8*PROF_Y_W-1:0]  profile_y,      // row sample i at [PROF_Y_W*i +: PROF_Y_W]
  output logic                   busy,           // high from the cycle after start up to and including done
  // TEMPLATE AND NORM READS
  output logic                   tmpl_read,      // read strobe for u_tmpl_a, u_tmpl_b and u_norm together
  output logic [6:0]             tmpl_index,     // {axis, bin[3:0], shift[1:0]}
  input  logic [63:0]            tmpl_data_a,    // samples 0 to 7 (sample j at [8j +: 8]), valid the cycle after tmpl_read
  input  logic [63:0]            tmpl_data_b,    // samples 8 to 15
  input  logic [63:0]            norm_data,      // N in [19:0], same cycle as the template data
  // RESULT (held from done until the next start)
  output logic                   done,           // one-cycle pulse: both axes final
  output logic [3:0]             bin_x,
  output logic [3:0]             bin_y,
  output logic [CYCLES_W-1:0]    cycles,         // cycles from start to done
  output logic                   x_single_valid, // S of the column axis is valid
  output logic [POS_X_W-1:0]     x_single_pos,
  output logic [WIDE_W-1:0]      x_single_num_m,
  output logic [NUM_WEXP_W-1:0]  x_single_num_e,
  output logic [WIDE_W-1:0]      x_single_det_m,
  output logic [DET_WEXP_W-1:0]  x_single_det_e,
  output logic [MANT_W-1:0]      x_single_a_m,
  output logic [AMP_EXP_W-1:0]   x_single_a_e,
  output logic                   x_pair_valid,   // B of the column axis is valid
  output logic [POS_X_W-1:0]     x_pair_pos1,
  output logic [POS_X_W-1:0]     x_pair_pos2,
  output logic [WIDE_W-1:0]      x_pair_num_m,
  output logic [NUM_WEXP_W-1:0]  x_pair_num_e,
  output logic [WIDE_W-1:0]      x_pair_det_m,
  output logic [DET_WEXP_W-1:0]  x_pair_det_e,
  output logic [MANT_W-1:0]      x_pair_a1_m,
  output logic [AMP_EXP_W-1:0]   x_pair_a1_e,
  output logic [MANT_W-1:0]      x_pair_a2_m,
  output logic [AMP_EXP_W-1:0]   x_pair_a2_e,
  output logic                   y_single_valid,
  output logic [POS_Y_W-1:0]     y_single_pos,
  output logic [WIDE_W-1:0]      y_single_num_m,
  output logic [NUM_WEXP_W-1:0]  y_single_num_e,
  output logic [WIDE_W-1:0]      y_single_det_m,
  output logic [DET_WEXP_W-1:0]  y_single_det_e,
  output logic [MANT_W-1:0]      y_single_a_m,
  output logic [AMP_EXP_W-1:0]   y_single_a_e,
  output logic                   y_pair_valid,
  output logic [POS_Y_W-1:0]     y_pair_pos1,
  output logic [POS_Y_W-1:0]     y_pair_pos2,
  output logic [WIDE_W-1:0]      y_pair_num_m,
  output logic [NUM_WEXP_W-1:0]  y_pair_num_e,
  output logic [WIDE_W-1:0]      y_pair_det_m,
  output logic [DET_WEXP_W-1:0]  y_pair_det_e,
  output logic [MANT_W-1:0]      y_pair_a1_m,
  output logic [AMP_EXP_W-1:0]   y_pair_a1_e,
  output logic [MANT_W-1:0]      y_pair_a2_m,
  output logic [AMP_EXP_W-1:0]   y_pair_a2_e
);

  // SIZES
  localparam int BEATS             = 16 / (2 * LANES);   // correlator cycles of a column correlation
  localparam int ADDRESS_TO_SELECT = 10 + BEATS;         // address stage to compare stage
  localparam int LOOP_LIMIT        = 16;
  localparam int D_W               = 23;                 // correlations, see csu_correlator
  localparam int TAG_W             = 17;

  // TRACKS
  // Track {axis, pair}: 0 column one-hit, 1 column two-hit, 2 row one-hit, 3 row two-hit.
  localparam logic [2:0] PHASE_DONE   = 3'd0;
  localparam logic [2:0] PHASE_COARSE = 3'd1;
  localparam logic [2:0] PHASE_WAIT   = 3'd2;            // the last hypothesis of a step is in flight
  localparam logic [2:0] PHASE_FINE   = 3'd3;
  localparam logic [2:0] PHASE_LOAD   = 3'd4;            // hit 1 of fine hit 2 is read and correlated

  typedef struct packed {
    logic [5:0]  pos1;
    logic [5:0]  pos2;
    logic [15:0] num_m;                                  // narrow, left-aligned, see csu_solver
    logic [6:0]  num_x;
    logic [15:0] det_m;
    logic [5:0]  det_x;
    logic [31:0] wide_num_m;
    logic [5:0]  wide_num_e;
    logic [31:0] wide_det_m;
    logic [3:0]  wide_det_e;
    logic [15:0] a1_m;
    logic [4:0]  a1_e;
    logic [15:0] a2_m;
    logic [4:0]  a2_e;
  } fit_t;

  // A one-hit best has num below 2^47, det = N below 2^20 and a = d below 2^23, so its
  // exponents and its wide det are kept at the widths that these values reach.
  typedef struct packed {
    logic [5:0]  pos;
    logic [15:0] num_m;
    logic [5:0]  num_x;
    logic [15:0] det_m;
    logic [4:0]  det_x;
    logic [31:0] wide_num_m;
    logic [3:0]  wide_num_e;
    logic [19:0] wide_det_m;
    logic [15:0] a_m;
    logic [2:0]  a_e;
  } single_t;

  function automatic single_t single_of(input fit_t fit);
    single_t kept;
    kept.pos        = fit.pos1;
    kept.num_m      = fit.num_m;
    kept.num_x      = fit.num_x[5:0];
    kept.det_m      = fit.det_m;
    kept.det_x      = fit.det_x[4:0];
    kept.wide_num_m = fit.wide_num_m;
    kept.wide_num_e = fit.wide_num_e[3:0];
    kept.wide_det_m = fit.wide_det_m[19:0];
    kept.a_m        = fit.a1_m;
    kept.a_e        = fit.a1_e[2:0];
    return kept;
  endfunction

  // CLOCK GATE
  logic gated_clk;

  csu_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BESTS
  logic [1:0] single_valid;
  single_t    single_best [2];
  logic [1:0] pair_valid;
  fit_t       pair_best [2];

  // COMPARE AND SELECT STAGE
  logic       select_valid;
  logic       select_usable;
  logic [1:0] select_track;
  logic       select_last;
  fit_t       select_fit;
  logic       select_win;

  // STEP ENDS
  // A step ends when its last hypothesis leaves the compare stage, so the next step
  // starts from the best that this compare has just formed.
  logic [3:0] step_ends;
  logic [3:0] next_valid;
  logic [5:0] next_pos1 [4];
  logic [5:0] next_pos2 [4];

  always_comb begin
    for (int track = 0; track < 4; track++) begin
      step_ends[track] = select_valid && select_last && (int'(select_track) == track);
      if (track[0]) begin
        next_valid[track] = pair_valid[track/2];
        next_pos1[track] = pair_best[track/2].pos1;
        next_pos2[track] = pair_best[track/2].pos2;
      end else begin
        next_valid[track] = single_valid[track/2];
        next_pos1[track] = single_best[track/2].pos;
        next_pos2[track] = single_best[track/2].pos;
      end
      if (select_win && int'(select_track) == track) begin
        next_valid[track] = 1'b1;
        next_pos1[track] = select_fit.pos1;
        next_pos2[track] = select_fit.pos2;
      end
    end
  end

  // TRACK STATE
  logic [1:0][1:0] single_phase;              // done, coarse, wait or fine
  logic [1:0]      single_fine;                // the fine one-hit step
  logic [1:0][3:0] single_grid;                // coarse pixel
  logic [1:0][2:0] single_count;
  logic [1:0][5:0] single_centre;
  logic [1:0]      coarse_issued;              // every coarse one-hit of the axis has issued

  logic [1:0][2:0] pair_phase;
  logic [1:0][1:0] pair_step;                  // 0 coarse, 1 fine hit 1, 2 fine hit 2
  logic [1:0][2:0] pair_grid1;                 // hit 1 pixel of the coarse pairs, halved
  logic [1:0][2:0] pair_grid2;
  logic [1:0]      pair_last;                  // the pair of the last two pixels
  logic [1:0][2:0] pair_count;
  logic [1:0][5:0] pair_centre1;               // hit positions that the fine steps move or keep
  logic [1:0][5:0] pair_centre2;

  // OFFERS
  typedef struct packed {
    logic       one_hit;
    logic       correlated;                    // takes a correlator beat
    logic       reads;                         // reads a template and its norm
    logic       load;                          // the template read is held for the axis
    logic       hold1;                         // hit 1 uses the held template
    logic       hold2;
    logic       fresh1;                        // the new correlation is that of hit 1
    logic       fresh2;
    logic       record;                        // the new correlation is kept in entry1
    logic [3:0] entry1;
    logic [3:0] entry2;
    logic [5:0] pos1;
    logic [5:0] pos2;
    logic [3:0] pixel;                         // pixel of the new correlation
    logic [1:0] shift;                         // shift of the template read
    logic       in_range;                      // position in range and hits apart
    logic       last;                          // last hypothesis of its step
  } op_t;

  logic [1:0][4:0] axis_length;
  logic [1:0][3:0] last_pixel;
  logic [1:0][3:0] top_even;                   // last even pixel
  logic [1:0]      length_even;
  logic [1:0]      pairs_even;                 // pairs of even pixels exist
  logic [1:0]      pair_done;                  // the last pair of even pixels
  logic [1:0][7:0] single_moving;              // fine positions, may fall outside the axis
  logic [1:0][7:0] pair_moving;
  logic [1:0][7:0] pair_apart;                 // hit 2 less hit 1 in the fine two-hit steps
  logic [3:0]      want;
  logic [3:0][2:0] remaining;                  // steps left, for the priority
  op_t             offer [4];

  assign axis_length[0] = len_x;
  assign axis_length[1] = {1'b0, len_y};

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      last_pixel[axis] = 4'(axis_length[axis] - 5'd1);
      top_even[axis] = last_pixel[axis] & 4'b1110;
      length_even[axis] = !axis_length[axis][0];
      pairs_even[axis] = top_even[axis] >= 4'd2;
      pair_done[axis] = {pair_grid2[axis], 1'b0} == top_even[axis] && {pair_grid1[axis] + 3'd1, 1'b0} == top_even[axis];
      single_moving[axis] = {2'b00, single_centre[axis]} + offset(single_count[axis]);
      pair_moving[axis] = {2'b00, (pair_step[axis] == 2'd2) ? pair_centre2[axis] : pair_centre1[axis]}
                        + offset(pair_count[axis]);
      if (pair_step[axis] == 2'd2)
        pair_apart[axis] = pair_moving[axis] - {2'b00, pair_centre1[axis]};
      else
        pair_apart[axis] = {2'b00, pair_centre2[axis]} - pair_moving[axis];

      // One-hit track
      offer[2*axis] = '0;
      offer[2*axis].one_hit = 1'b1;
      offer[2*axis].correlated = 1'b1;
      offer[2*axis].fresh1 = 1'b1;
      offer[2*axis].in_range = 1'b1;
      want[2*axis] = single_phase[axis] == 2'(PHASE_COARSE) || single_phase[axis] == 2'(PHASE_FINE);
      remaining[2*axis] = single_fine[axis] ? 3'd1 : 3'd2;
      if (single_phase[axis] == 2'(PHASE_FINE)) begin
        offer[2*axis].reads = 1'b1;
        offer[2*axis].pos1 = single_moving[axis][5:0];
        offer[2*axis].pixel = single_moving[axis][5:2];
        offer[2*axis].shift = single_moving[axis][1:0];
        offer[2*axis].in_range = in_range(single_moving[axis], axis_length[axis]);
        offer[2*axis].last = single_count[axis] == 3'd7;
      end else begin
        // The first coarse hypothesis reads the shift-0 template, which the others hold.
        offer[2*axis].reads = single_grid[axis] == 4'd0;
        offer[2*axis].load = single_grid[axis] == 4'd0;
        offer[2*axis].hold1 = single_grid[axis] != 4'd0;
        offer[2*axis].record = 1'b1;
        offer[2*axis].entry1 = entry(single_grid[axis]);
        offer[2*axis].pos1 = {single_grid[axis], 2'b00};
        offer[2*axis].pixel = single_grid[axis];
        offer[2*axis].last = single_grid[axis] == last_pixel[axis];
      end
      offer[2*axis].pos2 = offer[2*axis].pos1;

      // Two-hit track
      offer[2*axis+1] = '0;
      offer[2*axis+1].in_range = 1'b1;
      want[2*axis+1] = (pair_phase[axis] == PHASE_COARSE && coarse_issued[axis])
                    || pair_phase[axis] == PHASE_FINE || pair_phase[axis] == PHASE_LOAD;
      remaining[2*axis+1] = (pair_phase[axis] == PHASE_LOAD) ? 3'd2 : 3'd4 - 3'(pair_step[axis]) - 3'(pair_step[axis] == 2'd2);
      if (pair_phase[axis] == PHASE_COARSE) begin
        offer[2*axis+1].hold1 = 1'b1;
        offer[2*axis+1].hold2 = 1'b1;
        offer[2*axis+1].pos1 = pair_last[axis] ? {last_pixel[axis] - 4'd1, 2'b00} : {pair_grid1[axis], 3'b000};
        offer[2*axis+1].pos2 = pair_last[axis] ? {last_pixel[axis], 2'b00} : {pair_grid2[axis], 3'b000};
        offer[2*axis+1].entry1 = entry(offer[2*axis+1].pos1[5:2]);
        offer[2*axis+1].entry2 = entry(offer[2*axis+1].pos2[5:2]);
        offer[2*axis+1].last = pair_last[axis] || (pair_done[axis] && !length_even[axis]);
      end else if (pair_phase[axis] == PHASE_LOAD) begin
        offer[2*axis+1].one_hit = 1'b1;
        offer[2*axis+1].correlated = 1'b1;
        offer[2*axis+1].reads = 1'b1;
        offer[2*axis+1].load = 1'b1;
        offer[2*axis+1].fresh1 = 1'b1;
        offer[2*axis+1].record = 1'b1;
        offer[2*axis+1].pos1 = pair_centre1[axis];
        offer[2*axis+1].pos2 = pair_centre1[axis];
        offer[2*axis+1].pixel = pair_centre1[axis][5:2];
        offer[2*axis+1].shift = pair_centre1[axis][1:0];
        offer[2*axis+1].in_range = 1'b0;
      end else begin
        offer[2*axis+1].correlated = 1'b1;
        offer[2*axis+1].reads = 1'b1;
        offer[2*axis+1].pixel = pair_moving[axis][5:2];
        offer[2*axis+1].shift = pair_moving[axis][1:0];
        offer[2*axis+1].in_range = in_range(pair_moving[axis], axis_length[axis])
                                && !pair_apart[axis][7] && pair_apart[axis] >= 8'd4;
        offer[2*axis+1].last = pair_count[axis] == 3'd7;
        if (pair_step[axis] == 2'd2) begin
          offer[2*axis+1].hold1 = 1'b1;
          offer[2*axis+1].fresh2 = 1'b1;
          offer[2*axis+1].pos1 = pair_centre1[axis];
          offer[2*axis+1].pos2 = pair_moving[axis][5:0];
        end else begin
          offer[2*axis+1].hold2 = 1'b1;
          offer[2*axis+1].fresh1 = 1'b1;
          offer[2*axis+1].entry2 = entry(pair_centre2[axis][5:2]);
          offer[2*axis+1].pos1 = pair_moving[axis][5:0];
          offer[2*axis+1].pos2 = pair_centre2[axis];
        end
      end
    end
  end

  // Fine positions q - 4 to q + 4 without q.
  function automatic logic [7:0] offset(input logic [2:0] count);
    return (count < 3'd4) ? 8'(count) - 8'd4 : 8'(count) - 8'd3;
  endfunction

  function automatic logic in_range(input logic [7:0] position, input logic [4:0] length);
    return !position[7] && (position[7:2] < 6'(length));
  endfunction

  // Entry of a kept coarse correlation, (k + 1) / 2 for pixel k.
  function automatic logic [3:0] entry(input logic [3:0] pixel);
    return 4'(({1'b0, pixel} + 5'd1) >> 1);
  endfunction

  // ARBITRATION
  // One hypothesis issues per cycle, from the track with the most steps left, and the
  // column axis ahead of the row axis and two hits ahead of one hit on a tie, because the
  // longest chain of dependent steps sets the search length. At 4 lanes a column
  // correlation takes two beats, so it cannot follow a correlation issued one cycle before.
  logic       correlated_last;
  logic [3:0] ready;
  logic [3:0] grant;
  logic [1:0] grant_track;
  logic       issue;
  op_t        granted;

  always_comb begin
    for (int track = 0; track < 4; track++)
      ready[track] = want[track] && !(BEATS > 1 && track < 2 && offer[track].correlated && correlated_last);
  end

  localparam int TIE_ORDER [4] = '{1, 0, 3, 2};

  always_comb begin
    logic [4:0] rank;
    logic [4:0] top;
    grant = '0;
    grant_track = '0;
    top = '0;
    for (int position = 0; position < 4; position++) begin
      rank = {remaining[TIE_ORDER[position]], 2'(3 - position)};
      if (ready[TIE_ORDER[position]] && rank > top) begin
        top = rank;
        grant_track = 2'(TIE_ORDER[position]);
      end
    end
    issue = top != '0;
    if (issue)
      grant[grant_track] = 1'b1;
  end

  assign granted = offer[grant_track];

  always_ff @(posedge gated_clk) begin
    if (rst)
      correlated_last <= 1'b0;
    else
      correlated_last <= issue && granted.correlated;
  end

  // ONE-HIT TRACKS
  always_ff @(posedge gated_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (rst) begin
        single_phase[axis]  <= 2'(PHASE_DONE);
        coarse_issued[axis] <= 1'b0;
      end else if (start) begin
        single_phase[axis]  <= 2'(PHASE_COARSE);
        single_fine[axis]   <= 1'b0;
        single_grid[axis]   <= 4'd0;
        single_count[axis]  <= 3'd0;
        coarse_issued[axis] <= 1'b0;
      end else if (grant[2*axis]) begin
        if (offer[2*axis].last)
          single_phase[axis] <= 2'(PHASE_WAIT);
        if (single_phase[axis] == 2'(PHASE_COARSE) && offer[2*axis].last)
          coarse_issued[axis] <= 1'b1;
        if (single_phase[axis] == 2'(PHASE_COARSE) && {1'b0, single_grid[axis]} + 5'd2 > {1'b0, last_pixel[axis]})
          single_grid[axis] <= last_pixel[axis];
        else if (single_phase[axis] == 2'(PHASE_COARSE))
          single_grid[axis] <= single_grid[axis] + 4'd2;
        if (single_phase[axis] == 2'(PHASE_FINE))
          single_count[axis] <= single_count[axis] + 3'd1;
      end else if (step_ends[2*axis]) begin
        single_fine[axis]   <= 1'b1;
        single_centre[axis] <= next_pos1[2*axis];
        single_phase[axis]  <= (!single_fine[axis] && next_valid[2*axis]) ? 2'(PHASE_FINE) : 2'(PHASE_DONE);
      end
    end
  end

  // TWO-HIT TRACKS
  always_ff @(posedge gated_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (rst) begin
        pair_phase[axis] <= PHASE_DONE;
      end else if (start) begin
        pair_phase[axis] <= (axis_length[axis] >= 5'd2) ? PHASE_COARSE : PHASE_DONE;
        pair_step[axis]  <= 2'd0;
        pair_grid1[axis] <= 3'd0;
        pair_grid2[axis] <= 3'd1;
        pair_last[axis]  <= !pairs_even[axis];
        pair_count[axis] <= 3'd0;
      end else if (grant[2*axis+1]) begin
        if (offer[2*axis+1].last)
          pair_phase[axis] <= PHASE_WAIT;
        if (pair_phase[axis] == PHASE_COARSE) begin
          if ({pair_grid2[axis], 1'b0} < top_even[axis]) begin
            pair_grid2[axis] <= pair_grid2[axis] + 3'd1;
          end else if ({pair_grid1[axis] + 3'd1, 1'b0} < top_even[axis]) begin
            pair_grid1[axis] <= pair_grid1[axis] + 3'd1;
            pair_grid2[axis] <= pair_grid1[axis] + 3'd2;
          end else begin
            pair_last[axis] <= 1'b1;
          end
        end
        if (pair_phase[axis] == PHASE_LOAD) begin
          pair_phase[axis] <= PHASE_FINE;
          pair_step[axis]  <= 2'd2;
          pair_count[axis] <= 3'd0;
        end
        if (pair_phase[axis] == PHASE_FINE)
          pair_count[axis] <= pair_count[axis] + 3'd1;
      end else if (step_ends[2*axis+1]) begin
        pair_count[axis]   <= 3'd0;
        pair_centre1[axis] <= next_pos1[2*axis+1];
        if (pair_step[axis] == 2'd0) begin
          pair_centre2[axis] <= next_pos2[2*axis+1];
          pair_step[axis]    <= 2'd1;
          pair_phase[axis]   <= next_valid[2*axis+1] ? PHASE_FINE : PHASE_DONE;
        end else if (pair_step[axis] == 2'd1) begin
          pair_phase[axis] <= PHASE_LOAD;
        end else begin
          pair_phase[axis] <= PHASE_DONE;
        end
      end
    end
  end

  // ADDRESS STAGE
  logic       address_valid;
  logic [1:0] address_track;
  op_t        address_op;

  csu_template_addr u_template_addr (
    .clk        (gated_clk),
    .rst        (rst),
    .start      (start),
    .len_x      (len_x),
    .len_y      (len_y),
    .angle_x    (angle_x),
    .angle_y    (angle_y),
    .read       (issue && granted.reads),
    .read_axis  (grant_track[1]),
    .read_shift (granted.shift),
    .bin_x      (bin_x),
    .bin_y      (bin_y),
    .tmpl_read  (tmpl_read),
    .tmpl_index (tmpl_index)
  );

  always_ff @(posedge gated_clk) begin
    if (rst)
      address_valid <= 1'b0;
    else
      address_valid <= issue;
  end

  always_ff @(posedge gated_clk) begin
    address_track <= grant_track;
    address_op    <= granted;
  end

  // TEMPLATE STAGE
  // The template arrives in this stage. A load keeps it for the axis: the shift-0
  // template for the coarse steps and fine hit 1, then hit 1 of fine hit 2.
  logic                  beat0_valid;
  logic [1:0]            beat0_track;
  op_t                   beat0_op;
  logic [8*TSAMPLES-1:0] read_template;
  logic [NORM_W-1:0]     read_norm;
  logic [8*TSAMPLES-1:0] held [2];
  logic [NORM_W-1:0]     held_norm [2];

  assign read_template = {tmpl_data_b, tmpl_data_a};
  assign read_norm = norm_data[NORM_W-1:0];

  always_ff @(posedge gated_clk) begin
    if (rst)
      beat0_valid <= 1'b0;
    else
      beat0_valid <= address_valid;
  end

  always_ff @(posedge gated_clk) begin
    beat0_track <= address_track;
    beat0_op    <= address_op;
  end

  always_ff @(posedge gated_clk) begin
    if (beat0_valid && beat0_op.load) begin
      held[beat0_track[1]]      <= read_template;
      held_norm[beat0_track[1]] <= read_norm;
    end
  end

  // The new correlation is that of the hit whose template is read, except in the coarse
  // one-hit step, where it uses the held template.
  function automatic logic held_beat(input op_t op);
    return op.fresh2 ? op.hold2 : op.hold1;
  endfunction

  // LAST BEAT STAGE
  // At 8 lanes every correlation takes one beat in the template stage. At 4 lanes every
  // hypothesis takes its last beat one stage later, so that all of them reach the solver
  // in the same number of cycles, and a column correlation takes its first beat in the
  // template stage.
  logic                  slot_valid;
  logic [1:0]            slot_track;
  op_t                   slot_op;
  logic [8*TSAMPLES-1:0] slot_template;
  logic [NORM_W-1:0]     slot_norm;
  logic                  beat_first;
  logic                  beat_group;
  logic                  beat_axis;
  logic [3:0]            beat_pixel;
  logic [8*TSAMPLES-1:0] beat_template;

  if (BEATS == 1) begin : g_one_beat
    assign slot_valid    = beat0_valid;
    assign slot_track    = beat0_track;
    assign slot_op       = beat0_op;
    assign slot_template = read_template;
    assign slot_norm     = read_norm;
    assign beat_first    = 1'b1;
    assign beat_group    = 1'b0;
    assign beat_axis     = beat0_track[1];
    assign beat_pixel    = beat0_op.pixel;
    assign beat_template = held_beat(beat0_op) ? held[beat0_track[1]] : read_template;
  end else begin : g_two_beats
    logic                  beat1_valid;
    logic [1:0]            beat1_track;
    op_t                   beat1_op;
    logic [8*TSAMPLES-1:0] beat1_template;
    logic [NORM_W-1:0]     beat1_norm;
    logic                  lead_beat;          // first beat of a column correlation

    always_ff @(posedge gated_clk) begin
      if (rst)
        beat1_valid <= 1'b0;
      else
        beat1_valid <= beat0_valid;
    end

    always_ff @(posedge gated_clk) begin
      beat1_track    <= beat0_track;
      beat1_op       <= beat0_op;
      beat1_template <= read_template;
      beat1_norm     <= read_norm;
    end

    assign lead_beat     = beat0_valid && beat0_op.correlated && !beat0_track[1];
    assign slot_valid    = beat1_valid;
    assign slot_track    = beat1_track;
    assign slot_op       = beat1_op;
    assign slot_template = beat1_template;
    assign slot_norm     = beat1_norm;
    assign beat_first    = lead_beat || beat1_track[1];
    assign beat_group    = !lead_beat && !beat1_track[1];
    assign beat_axis     = lead_beat ? 1'b0 : beat1_track[1];
    assign beat_pixel    = lead_beat ? beat0_op.pixel : beat1_op.pixel;
    assign beat_template = lead_beat ? (held_beat(beat0_op) ? held[0] : read_template)
                                     : (held_beat(beat1_op) ? held[beat1_track[1]] : beat1_template);
  end

  // CORRELATOR
  logic [TAG_W-1:0] slot_tag;
  logic             sum_valid;
  logic [D_W-1:0]   d1;
  logic [D_W-1:0]   d2;
  logic [D_W:0]     d_total;
  logic [TAG_W-1:0] sum_tag;

  assign slot_tag = {slot_op.in_range, slot_op.one_hit, slot_track, slot_op.last, slot_op.pos1, slot_op.pos2};

  csu_correlator #(
    .TAG_W (TAG_W),
    .D_W   (D_W)
  ) u_correlator (
    .clk           (gated_clk),
    .rst           (rst),
    .beat_first    (beat_first),
    .beat_axis     (beat_axis),
    .beat_group    (beat_group),
    .beat_pixel    (beat_pixel),
    .beat_template (beat_template),
    .slot_valid    (slot_valid),
    .slot_axis     (slot_track[1]),
    .slot_record   (slot_op.record),
    .slot_fresh1   (slot_op.fresh1),
    .slot_fresh2   (slot_op.fresh2),
    .slot_one_hit  (slot_op.one_hit),
    .slot_entry1   (slot_op.entry1),
    .slot_entry2   (slot_op.entry2),
    .slot_tag      (slot_tag),
    .margin        (margin),
    .profile_x     (profile_x),
    .profile_y     (profile_y),
    .sum_valid     (sum_valid),
    .d1            (d1),
    .d2            (d2),
    .d_total       (d_total),
    .sum_tag       (sum_tag)
  );

  // SOLVER
  logic             fit_valid;
  logic             fit_usable;
  logic [TAG_W-1:0] fit_tag;
  fit_t             fit;
  logic [1:0]       fit_track;
  logic             fit_last;

  csu_solver #(
    .TAG_W (TAG_W),
    .D_W   (D_W)
  ) u_solver (
    .clk             (gated_clk),
    .rst             (rst),
    .cross_template1 (slot_op.hold1 ? held[slot_track[1]] : slot_template),
    .cross_template2 (slot_op.hold2 ? held[slot_track[1]] : slot_template),
    .cross_lag       (slot_op.pos2[5:2] - slot_op.pos1[5:2]),
    .cross_norm1     (slot_op.hold1 ? held_norm[slot_track[1]] : slot_norm),
    .cross_norm2     (slot_op.hold2 ? held_norm[slot_track[1]] : slot_norm),
    .cross_one_hit   (slot_op.one_hit),
    .sum_valid       (sum_valid),
    .sum_one_hit     (sum_tag[15]),
    .sum_in_range    (sum_tag[16]),
    .d1              (d1),
    .d2              (d2),
    .d_total         (d_total),
    .sum_tag         (sum_tag),
    .fit_valid       (fit_valid),
    .fit_usable      (fit_usable),
    .fit_tag         (fit_tag),
    .fit_num_m       (fit.num_m),
    .fit_num_x       (fit.num_x),
    .fit_det_m       (fit.det_m),
    .fit_det_x       (fit.det_x),
    .fit_wide_num_m  (fit.wide_num_m),
    .fit_wide_num_e  (fit.wide_num_e),
    .fit_wide_det_m  (fit.wide_det_m),
    .fit_wide_det_e  (fit.wide_det_e),
    .fit_a1_m        (fit.a1_m),
    .fit_a1_e        (fit.a1_e),
    .fit_a2_m        (fit.a2_m),
    .fit_a2_e        (fit.a2_e)
  );

  assign fit.pos1  = fit_tag[11:6];
  assign fit.pos2  = fit_tag[5:0];
  assign fit_track = fit_tag[14:13];
  assign fit_last  = fit_tag[12];

  // NARROW VALUES OF THE BESTS
  logic [3:0]  best_valid;
  logic [15:0] best_num_m [4];
  logic [6:0]  best_num_x [4];
  logic [15:0] best_det_m [4];
  logic [5:0]  best_det_x [4];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      best_valid[2*axis]   = single_valid[axis];
      best_num_m[2*axis]   = single_best[axis].num_m;
      best_num_x[2*axis]   = 7'(signed'(single_best[axis].num_x));
      best_det_m[2*axis]   = single_best[axis].det_m;
      best_det_x[2*axis]   = 6'(signed'(single_best[axis].det_x));
      best_valid[2*axis+1] = pair_valid[axis];
      best_num_m[2*axis+1] = pair_best[axis].num_m;
      best_num_x[2*axis+1] = pair_best[axis].num_x;
      best_det_m[2*axis+1] = pair_best[axis].det_m;
      best_det_x[2*axis+1] = pair_best[axis].det_x;
    end
  end

  // LOOK-AHEAD PRODUCTS
  // The compare stage needs num(h) det(b) against num(b) det(h) for the best b that it
  // will hold. That is the best of the track now, or a hypothesis of the same track one
  // or two stages ahead if it wins, so all three are formed here.
  logic [15:0] reference_num_m [3];
  logic [6:0]  reference_num_x [3];
  logic [15:0] reference_det_m [3];
  logic [5:0]  reference_det_x [3];
  logic [7:0]  reference_shift [3];

  logic        look1_valid;
  logic        look1_usable;
  logic [1:0]  look1_track;
  logic        look1_last;
  fit_t        look1_fit;
  logic [31:0] look1_left [3];
  logic [31:0] look1_right [3];
  logic [2:0]  look1_up;                       // the exponent difference alone decides for the challenger
  logic [2:0]  look1_plus;                     // difference +1
  logic [2:0]  look1_even;                     // difference 0
  logic [2:0]  look1_minus;                    // difference -1
  logic [2:0]  look1_reference_zero;
  logic        look1_same1;
  logic        look1_same2;
  logic        look1_best_held;

  logic        look2_valid;
  logic        look2_usable;
  logic [1:0]  look2_track;
  logic        look2_last;
  fit_t        look2_fit;
  logic [2:0]  look2_beats;                    // the challenger beats reference 0, 1 or 2
  logic        look2_same1;
  logic        look2_same2;
  logic        look2_best_held;

  always_comb begin
    reference_num_m[0] = best_num_m[fit_track];
    reference_num_x[0] = best_num_x[fit_track];
    reference_det_m[0] = best_det_m[fit_track];
    reference_det_x[0] = best_det_x[fit_track];
    reference_num_m[1] = look1_fit.num_m;
    reference_num_x[1] = look1_fit.num_x;
    reference_det_m[1] = look1_fit.det_m;
    reference_det_x[1] = look1_fit.det_x;
    reference_num_m[2] = look2_fit.num_m;
    reference_num_x[2] = look2_fit.num_x;
    reference_det_m[2] = look2_fit.det_m;
    reference_det_x[2] = look2_fit.det_x;
    for (int reference = 0; reference < 3; reference++)
      reference_shift[reference] = {fit.num_x[6], fit.num_x}
                                 + {{2{reference_det_x[reference][5]}}, reference_det_x[reference]}
                                 - {reference_num_x[reference][6], reference_num_x[reference]}
                                 - {{2{fit.det_x[5]}}, fit.det_x};
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      look1_valid <= 1'b0;
    else
      look1_valid <= fit_valid;
  end

  always_ff @(posedge gated_clk) begin
    look1_usable    <= fit_usable;
    look1_track     <= fit_track;
    look1_last      <= fit_last;
    look1_fit       <= fit;
    look1_same1     <= look1_valid && look1_track == fit_track;
    look1_same2     <= look2_valid && look2_track == fit_track;
    look1_best_held <= best_valid[fit_track];
    for (int reference = 0; reference < 3; reference++) begin
      look1_left[reference]           <= 32'(fit.num_m) * 32'(reference_det_m[reference]);
      look1_right[reference]          <= 32'(reference_num_m[reference]) * 32'(fit.det_m);
      look1_up[reference]             <= !reference_shift[reference][7] && reference_shift[reference] >= 8'd2;
      look1_plus[reference]           <= reference_shift[reference] == 8'd1;
      look1_even[reference]           <= reference_shift[reference] == 8'd0;
      look1_minus[reference]          <= reference_shift[reference] == 8'hff;
      look1_reference_zero[reference] <= reference_num_m[reference] == 16'd0;
    end
  end

  // LOOK-AHEAD COMPARE
  // Aligned mantissas lie in [2^15, 2^16), so products lie in [2^30, 2^32) and only an
  // exponent difference of -1, 0 or +1 needs the products.
  logic [32:0] left_value [3];
  logic [32:0] right_value [3];
  logic [2:0]  beats_reference;
  logic        challenger_zero;

  assign challenger_zero = look1_fit.num_m == 16'd0;

  always_comb begin
    for (int reference = 0; reference < 3; reference++) begin
      left_value[reference] = 33'(look1_left[reference]);
      right_value[reference] = 33'(look1_right[reference]);
      if (look1_plus[reference])
        left_value[reference] = left_value[reference] << 1;
      if (look1_minus[reference])
        right_value[reference] = right_value[reference] << 1;
      beats_reference[reference] = !challenger_zero
                                 && (look1_reference_zero[reference] || look1_up[reference]
                                     || ((look1_plus[reference] || look1_even[reference] || look1_minus[reference])
                                         && left_value[reference] > right_value[reference]));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      look2_valid <= 1'b0;
    else
      look2_valid <= look1_valid;
  end

  always_ff @(posedge gated_clk) begin
    look2_usable    <= look1_usable;
    look2_track     <= look1_track;
    look2_last      <= look1_last;
    look2_fit       <= look1_fit;
    look2_beats     <= beats_reference;
    look2_same1     <= look1_same1;
    look2_same2     <= look1_same2;
    look2_best_held <= look1_best_held;
  end

  // COMPARE AND SELECT
  // Only a selection is left here: the winner of the hypothesis one stage ahead, else the
  // one two stages ahead, else the best as it stood when this hypothesis entered the look-ahead.
  logic won_last;                              // the compare stage took a new best one cycle ago
  logic won_before;                            // two cycles ago
  logic ahead1;
  logic ahead2;
  logic holder_valid;
  logic challenger_beats;

  assign select_valid = look2_valid;
  assign select_usable = look2_usable;
  assign select_track = look2_track;
  assign select_last = look2_last;
  assign select_fit = look2_fit;
  assign ahead1 = look2_same1 && won_last;
  assign ahead2 = look2_same2 && won_before;
  assign holder_valid = ahead1 || ahead2 || look2_best_held;
  assign challenger_beats = ahead1 ? look2_beats[1] : (ahead2 ? look2_beats[2] : look2_beats[0]);
  assign select_win = select_valid && select_usable && (!holder_valid || challenger_beats);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      won_last   <= 1'b0;
      won_before <= 1'b0;
    end else begin
      won_last   <= select_win;
      won_before <= won_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (rst || start)
        single_valid[axis] <= 1'b0;
      else if (select_win && int'(select_track) == 2 * axis)
        single_valid[axis] <= 1'b1;
      if (rst || start)
        pair_valid[axis] <= 1'b0;
      else if (select_win && int'(select_track) == 2 * axis + 1)
        pair_valid[axis] <= 1'b1;
      if (select_win && int'(select_track) == 2 * axis)
        single_best[axis] <= single_of(select_fit);
      if (select_win && int'(select_track) == 2 * axis + 1)
        pair_best[axis] <= select_fit;
    end
  end

  // DONE AND CYCLE COUNT
  logic [3:0] track_final;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      track_final[2*axis] = single_phase[axis] == 2'(PHASE_DONE)
                         || (step_ends[2*axis] && (single_fine[axis] || !next_valid[2*axis]));
      track_final[2*axis+1] = pair_phase[axis] == PHASE_DONE
                           || (step_ends[2*axis+1] && (pair_step[axis] == 2'd2
                                                       || (pair_step[axis] == 2'd0 && !next_valid[2*axis+1])));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      cycles <= '0;
    end else begin
      done <= busy && !done && (track_final == 4'b1111);
      if (start)
        busy <= 1'b1;
      else if (done)
        busy <= 1'b0;
      if (start)
        cycles <= CYCLES_W'(1);
      else if (busy && !done)
        cycles <= cycles + CYCLES_W'(1);
    end
  end

  // RESULT
  assign x_single_valid = single_valid[0];
  assign x_single_pos   = single_best[0].pos;
  assign x_single_num_m = single_best[0].wide_num_m;
  assign x_single_num_e = NUM_WEXP_W'(single_best[0].wide_num_e);
  assign x_single_det_m = WIDE_W'(single_best[0].wide_det_m);
  assign x_single_det_e = '0;
  assign x_single_a_m   = single_best[0].a_m;
  assign x_single_a_e   = AMP_EXP_W'(single_best[0].a_e);
  assign x_pair_valid   = pair_valid[0];
  assign x_pair_pos1    = pair_best[0].pos1;
  assign x_pair_pos2    = pair_best[0].pos2;
  assign x_pair_num_m   = pair_best[0].wide_num_m;
  assign x_pair_num_e   = pair_best[0].wide_num_e;
  assign x_pair_det_m   = pair_best[0].wide_det_m;
  assign x_pair_det_e   = pair_best[0].wide_det_e;
  assign x_pair_a1_m    = pair_best[0].a1_m;
  assign x_pair_a1_e    = pair_best[0].a1_e;
  assign x_pair_a2_m    = pair_best[0].a2_m;
  assign x_pair_a2_e    = pair_best[0].a2_e;
  assign y_single_valid = single_valid[1];
  assign y_single_pos   = single_best[1].pos[POS_Y_W-1:0];
  assign y_single_num_m = single_best[1].wide_num_m;
  assign y_single_num_e = NUM_WEXP_W'(single_best[1].wide_num_e);
  assign y_single_det_m = WIDE_W'(single_best[1].wide_det_m);
  assign y_single_det_e = '0;
  assign y_single_a_m   = single_best[1].a_m;
  assign y_single_a_e   = AMP_EXP_W'(single_best[1].a_e);
  assign y_pair_valid   = pair_valid[1];
  assign y_pair_pos1    = pair_best[1].pos1[POS_Y_W-1:0];
  assign y_pair_pos2    = pair_best[1].pos2[POS_Y_W-1:0];
  assign y_pair_num_m   = pair_best[1].wide_num_m;
  assign y_pair_num_e   = pair_best[1].wide_num_e;
  assign y_pair_det_m   = pair_best[1].wide_det_m;
  assign y_pair_det_e   = pair_best[1].wide_det_e;
  assign y_pair_a1_m    = pair_best[1].a1_m;
  assign y_pair_a1_e    = pair_best[1].a1_e;
  assign y_pair_a2_m    = pair_best[1].a2_m;
  assign y_pair_a2_e    = pair_best[1].a2_e;

  // CHECKS
  // Exact value compare of left-aligned narrow values, for the checks only.
  function automatic logic value_beats(
    input logic [15:0] challenger_num_m, input logic [6:0] challenger_num_x,
    input logic [15:0] challenger_det_m, input logic [5:0] challenger_det_x,
    input logic [15:0] holder_num_m, input logic [6:0] holder_num_x,
    input logic [15:0] holder_det_m, input logic [5:0] holder_det_x
  );
    logic [191:0] left;
    logic [191:0] right;
    int left_exponent;
    int right_exponent;
    left_exponent = 64 + int'(signed'(challenger_num_x)) + int'(signed'(holder_det_x));
    right_exponent = 64 + int'(signed'(holder_num_x)) + int'(signed'(challenger_det_x));
    left = (192'(challenger_num_m) * 192'(holder_det_m)) << left_exponent;
    right = (192'(holder_num_m) * 192'(challenger_det_m)) << right_exponent;
    return left > right;
  endfunction

  // State of the four bests, and what the compare stage must make of it. The contents of a
  // best that is not valid are masked, because they are unknown until its first update.
  localparam int IMAGE_W = $bits(fit_t);

  logic [3:0]              image_valid;
  logic [4*IMAGE_W-1:0]    image;
  logic [4*IMAGE_W-1:0]    image_masked;
  logic [3:0]              expected_valid;
  logic [4*IMAGE_W-1:0]    expected_image;
  logic [4*IMAGE_W-1:0]    expected_masked;
  logic                    expected_win;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      image_valid[2*axis]   = single_valid[axis];
      image_valid[2*axis+1] = pair_valid[axis];
      image[IMAGE_W*(2*axis) +: IMAGE_W]   = IMAGE_W'(single_best[axis]);
      image[IMAGE_W*(2*axis+1) +: IMAGE_W] = pair_best[axis];
    end
    expected_win = select_usable
                && (!best_valid[select_track]
                    || value_beats(select_fit.num_m, select_fit.num_x, select_fit.det_m, select_fit.det_x,
                                   best_num_m[select_track], best_num_x[select_track],
                                   best_det_m[select_track], best_det_x[select_track]));
    expected_valid = image_valid;
    expected_image = image;
    if (expected_win) begin
      expected_valid[select_track] = 1'b1;
      if (select_track[0])
        expected_image[IMAGE_W*select_track +: IMAGE_W] = select_fit;
      else
        expected_image[IMAGE_W*select_track +: IMAGE_W] = IMAGE_W'(single_of(select_fit));
    end
    for (int track = 0; track < 4; track++) begin
      image_masked[IMAGE_W*track +: IMAGE_W] = image_valid[track] ? image[IMAGE_W*track +: IMAGE_W] : '0;
      expected_masked[IMAGE_W*track +: IMAGE_W] = expected_valid[track] ? expected_image[IMAGE_W*track +: IMAGE_W] : '0;
    end
  end

  logic [14:0] address_id;
  logic [14:0] select_id;

  // The checks below start at the first reset: from a random power-up state the
  // pipeline holds values that no address produced. This flag feeds only them.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  assign address_id = {address_valid, address_track, address_op.pos1, address_op.pos2};
  assign select_id = {select_valid, select_track, select_fit.pos1, select_fit.pos2};

  // A hypothesis reaches the compare stage exactly ADDRESS_TO_SELECT cycles after its
  // address, and its best update is read by the next address one cycle later.
  loop_latency : assert property (
    @(posedge clk) disable iff (rst || !reset_seen)
    select_valid |-> (ADDRESS_TO_SELECT + 2 <= LOOP_LIMIT)
                     && $past($past(address_id, ADDRESS_TO_SELECT - 6), 6) == select_id
  );

  // The bests are updated one cycle after the compare stage, exactly as a full compare against
  // the best held at that time would decide, and the other tracks keep their own.
  compare_one_cycle : assert property (
    @(posedge clk) disable iff (rst || !reset_seen)
    select_valid |=> image_valid == $past(expected_valid) && image_masked == $past(expected_masked)
  );

endmodule
