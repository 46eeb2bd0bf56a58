// One-or-two-hit choice, residual cut, hit pairing, amplitudes and record output of one engine.
module csu_result
  import csu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // HELD CLUSTER
  input  logic                    job_ready,       // held job searched, or not to be searched
  input  logic                    held_search,
  input  logic [3:0]              held_slot,
  input  logic                    held_malformed,
  input  logic                    held_configured,
  input  logic [4:0]              held_len_x,
  input  logic [3:0]              held_len_y,
  input  logic [ENERGY_W-1:0]     held_energy_x,
  input  logic [ENERGY_W-1:0]     held_energy_y,
  output logic                    job_take,

  // SEARCH RESULT
  input  logic [3:0]              bin_x,
  input  logic [3:0]              bin_y,
  input  logic [CYCLES_W-1:0]     cycles,
  input  logic                    x_single_valid,
  input  logic [POS_X_W-1:0]      x_single_pos,
  input  logic [WIDE_W-1:0]       x_single_num_m,
  input  logic [NUM_WEXP_W-1:0]   x_single_num_e,
  input  logic [WIDE_W-1:0]       x_single_det_m,
  input  logic [DET_WEXP_W-1:0]   x_single_det_e,
  input  logic [MANT_W-1:0]       x_single_a_m,
  input  logic [AMP_EXP_W-1:0]    x_single_a_e,
  input  logic                    x_pair_valid,
  input  logic [POS_X_W-1:0]      x_pair_pos1,
  input  logic [POS_X_W-1:0]      x_pair_pos2,
  input  logic [WIDE_W-1:0]       x_pair_num_m,
  input  logic [NUM_WEXP_W-1:0]   x_pair_num_e,
  input  logic [WIDE_W-1:0]       x_pair_det_m,
  input  logic [DET_WEXP_W-1:0]   x_pair_det_e,
  input  logic [MANT_W-1:0]       x_pair_a1_m,
  input  logic [AMP_EXP_W-1:0]    x_pair_a1_e,
  input  logic [MANT_W-1:0]       x_pair_a2_m,
  input  logic [AMP_EXP_W-1:0]    x_pair_a2_e,
  input  logic                    y_single_valid,
  input  logic [POS_Y_W-1:0]      y_single_pos,
  input  logic [WIDE_W-1:0]       y_single_num_m,
  input  logic [NUM_WEXP_W-1:0]   y_single_num_e,
  input  logic [WIDE_W-1:0]       y_single_det_m,
  input  logic [DET_WEXP_W-1:0]   y_single_det_e,
  input  logic                    y_pair_valid,
  input  logic [POS_Y_W-1:0]      y_pair_pos1,
  input  logic [POS_Y_W-1:0]      y_pair_pos2,
  input  logic [WIDE_W-1:0]       y_pair_num_m,
  input  logic [NUM_WEXP_W-1:0]   y_pair_num_e,
  input  logic [WIDE_W-1:0]       y_pair_det_m,
  input  logic [DET_WEXP_W-1:0]   y_pair_det_e,
  input  logic [MANT_W-1:0]       y_pair_a1_m,
  input  logic [AMP_EXP_W-1:0]    y_pair_a1_e,
  input  logic [MANT_W-1:0]       y_pair_a2_m,
  input  logic [AMP_EXP_W-1:0]    y_pair_a2_e,

  // ENGINE REGISTERS
  output logic [4:0]              threshold_index,
  input  logic [THRESH_W-1:0]     threshold,
  input  logic [MARGIN_W-1:0]     margin,

  // JOB QUEUE
  output logic [3:0]              record_slot,
  input  logic [HW_TAG_HI:HW_COL_LO] record_fields,

  // MAP READS
  output logic                    map_request,
  output logic [7:0]              map_address,
  input  logic                    map_grant,
  input  logic [WORD_W-1:0]       map_data,

  // RECORDS
  input  logic                    res_ready,       // registered copy of the port
  output logic                    res_valid,
  output logic                    res_last,
  output logic [WORD_W-1:0]       res_data,
  output logic                    record_sent
);

  // Cycles from the tracker's done to the decision, added to the search length in the header.
  localparam int DECIDE_CYCLES = 11;

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    PAIR,
    DIVIDE,
    SEND
  } state_t;

  typedef enum logic [1:0] {
    DIV_DET,
    DIV_LOAD,
    DIV_NORMALIZE,
    DIV_RUN
  } divide_step_t;

  state_t       state;
  divide_step_t divide_step;
  logic [3:0]   step;
  logic         decide_start;
  logic         capture;

  assign decide_start = (state == IDLE) && job_ready && held_search;
  assign capture      = ((state == IDLE) && job_ready && !held_search)
                     || ((state == DECIDE) && (step == 4'(DECIDE_CYCLES)));
  assign job_take     = capture;

  logic [3:0] slot;

  assign record_slot = slot;

  // DECISION SCHEDULE
  // One pipelined 32 x 32 multiplier takes one wide product per step and gives it three steps
  // later. Step by step:
  //   0-1  x choice products num(B) * det(S) and num(S) * det(B), compared at 4
  //   2-3  y choice products, compared at 6
  //   5    x cut product V * det of the chosen fit, with M added to V for one hit, compared at 8
  //   7    the same for y, compared at 10
  //   11   capture
  // A second threshold adds one more cut product per axis in the free steps.
  logic                   pick_pair_x;
  logic                   pick_pair_y;
  logic                   pass_x;
  logic                   pass_y;
  logic signed [28:0]     residual_x;
  logic signed [28:0]     residual_y;
  logic signed [28:0]     chosen_residual_x;
  logic signed [28:0]     chosen_residual_y;
  logic [WIDE_W-1:0]      chosen_det_x;
  logic [WIDE_W-1:0]      chosen_det_y;
  logic [WIDE_W-1:0]      chosen_num_x;
  logic [WIDE_W-1:0]      chosen_num_y;
  logic [NUM_WEXP_W-1:0]  chosen_num_e_x;
  logic [NUM_WEXP_W-1:0]  chosen_num_e_y;
  logic [DET_WEXP_W-1:0]  chosen_det_e_x;
  logic [DET_WEXP_W-1:0]  chosen_det_e_y;

  assign chosen_det_x   = pick_pair_x ? x_pair_det_m : x_single_det_m;
  assign chosen_det_y   = pick_pair_y ? y_pair_det_m : y_single_det_m;
  assign chosen_num_x   = pick_pair_x ? x_pair_num_m : x_single_num_m;
  assign chosen_num_y   = pick_pair_y ? y_pair_num_m : y_single_num_m;
  assign chosen_num_e_x = pick_pair_x ? x_pair_num_e : x_single_num_e;
  assign chosen_num_e_y = pick_pair_y ? y_pair_num_e : y_single_num_e;
  assign chosen_det_e_x = pick_pair_x ? x_pair_det_e : x_single_det_e;
  assign chosen_det_e_y = pick_pair_y ? y_pair_det_e : y_single_det_e;

  // RESIDUALS
  // V = E - T, and M is added once the axis is known to keep one hit, because num carries M.
  // E is at most 8 * 4080^2 = 133,171,200 and M below 2^16, so a positive V fits in 27 bits.
  logic [ENERGY_W-1:0]  residual_energy;
  logic signed [28:0]   residual_start;

  assign threshold_index   = (state == IDLE) ? {1'b0, bin_x} : {1'b1, bin_y};
  assign residual_energy   = (state == IDLE) ? held_energy_x : held_energy_y;
  assign residual_start    = signed'(29'(residual_energy)) - signed'(29'(threshold));
  assign chosen_residual_x = pick_pair_x ? residual_x : residual_x + signed'(29'(margin));
  assign chosen_residual_y = pick_pair_y ? residual_y : residual_y + signed'(29'(margin));

  always_ff @(posedge clk) begin
    if (decide_start)
      residual_x <= residual_start;
    else if ((state == DECIDE) && (step == 4'd5))
      residual_x <= chosen_residual_x;
  end

  always_ff @(posedge clk) begin
    if ((state == DECIDE) && (step == 4'd1))
      residual_y <= residual_start;
    else if ((state == DECIDE) && (step == 4'd7))
      residual_y <= chosen_residual_y;
  end

  // MULTIPLIER
  // Operands are registered, the wide one is multiplied by the four bytes of the other at once,
  // and the four partial products are added in the next step, to keep each stage short.
  logic [3:0]        issue_step;
  logic [WIDE_W-1:0] factor_a_next;
  logic [WIDE_W-1:0] factor_b_next;
  logic [WIDE_W-1:0] factor_a;
  logic [WIDE_W-1:0] factor_b;
  logic [39:0]       product_part [4];
  logic [63:0]       product_full;
  logic [63:0]       left_product;
  logic [63:0]       right_product;

  assign issue_step = (state == IDLE) ? 4'd0 : step;

  always_comb begin
    case (issue_step)
      4'd0: begin
        factor_a_next = x_pair_num_m;
        factor_b_next = x_single_det_m;
      end
      4'd1: begin
        factor_a_next = x_single_num_m;
        factor_b_next = x_pair_det_m;
      end
      4'd2: begin
        factor_a_next = y_pair_num_m;
        factor_b_next = y_single_det_m;
      end
      4'd3: begin
        factor_a_next = y_single_num_m;
        factor_b_next = y_pair_det_m;
      end
      4'd5: begin
        factor_a_next = chosen_det_x;
        factor_b_next = 32'(chosen_residual_x[26:0]);
      end
      default: begin
        factor_a_next = chosen_det_y;
        factor_b_next = 32'(chosen_residual_y[26:0]);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    factor_a <= factor_a_next;
    factor_b <= factor_b_next;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product_part[k] <= factor_a * factor_b[8*k +: 8];
    end
  end

  assign product_full = 64'(product_part[0])
                      + {16'd0, product_part[1], 8'd0}
                      + {8'd0, product_part[2], 16'd0}
                      + {product_part[3], 24'd0};

  // The right product of a choice is compared in the step after it forms, so it needs no hold.
  always_ff @(posedge clk) begin
    if (step == 4'd2 || step == 4'd4 || step == 4'd7 || step == 4'd9)
      left_product <= product_full;
    right_product <= product_full;
  end

  // EXACT COMPARE
  // left * 2^a > right * 2^b. The exponent difference b - a is formed one step ahead, and the
  // side with the smaller exponent is shifted up. A shift past bit 63 decides alone.
  logic signed [7:0] difference;
  logic              shift_left_next;
  logic [6:0]        shift_amount_next;
  logic              shift_left;
  logic [6:0]        shift_amount;
  logic [63:0]       compare_right;
  logic [63:0]       shift_source;
  logic [63:0]       shifted;
  logic [6:0]        source_length;
  logic              overflow;
  logic              greater;

  always_comb begin
    case (step)
      4'd3:    difference = signed'(8'(x_single_num_e) + 8'(x_pair_det_e)) - signed'(8'(x_pair_num_e) + 8'(x_single_det_e));
      4'd5:    difference = signed'(8'(y_single_num_e) + 8'(y_pair_det_e)) - signed'(8'(y_pair_num_e) + 8'(y_single_det_e));
      4'd7:    difference = signed'(8'(chosen_num_e_x)) - signed'(8'(chosen_det_e_x));
      default: difference = signed'(8'(chosen_num_e_y)) - signed'(8'(chosen_det_e_y));
    endcase
  end

  always_comb begin
    shift_left_next = difference < 0;
    if (difference < -8'sd64)
      shift_amount_next = 7'd64;
    else if (difference < 0)
      shift_amount_next = 7'(-difference);
    else if (difference > 8'sd64)
      shift_amount_next = 7'd64;
    else
      shift_amount_next = 7'(difference);
  end

  always_ff @(posedge clk) begin
    shift_left   <= shift_left_next;
    shift_amount <= shift_amount_next;
  end

  always_comb begin
    if (step == 4'd8)
      compare_right = 64'(chosen_num_x);
    else if (step == 4'd10)
      compare_right = 64'(chosen_num_y);
    else
      compare_right = right_product;
  end

  assign shift_source = shift_left ? left_product : compare_right;

  always_comb begin
    source_length = '0;
    for (int b = 0; b < 64; b++) begin
      if (shift_source[b])
        source_length = 7'(b + 1);
    end
  end

  assign shifted  = shift_source << shift_amount;
  assign overflow = (8'(source_length) + 8'(shift_amount)) > 8'd64;

  always_comb begin
    if (shift_left)
      greater = overflow || (shifted > compare_right);
    else
      greater = !overflow && (left_product > shifted);
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      if (step == 4'd4)
        pick_pair_x <= x_pair_valid && (!x_single_valid || greater);
      if (step == 4'd6)
        pick_pair_y <= y_pair_valid && (!y_single_valid || greater);
      if (step == 4'd8)
        pass_x <= residual_x[28] || !greater;
      if (step == 4'd10)
        pass_y <= residual_y[28] || !greater;
    end
  end

  // CAPTURE
  logic [2:0]             status;
  logic [4:0]             length;
  logic [CYCLES_W-1:0]    record_cycles;
  logic                   x_split;
  logic                   y_split;
  logic [POS_X_W-1:0]     hit_x1;
  logic [POS_X_W-1:0]     hit_x2;
  logic [POS_Y_W-1:0]     hit_y1;
  logic [POS_Y_W-1:0]     hit_y2;
  logic [MANT_W-1:0]      amp1_m;
  logic [AMP_EXP_W-1:0]   amp1_e;
  logic [MANT_W-1:0]      amp2_m;
  logic [AMP_EXP_W-1:0]   amp2_e;

  logic                   capture_flagged;
  logic [2:0]             capture_status;
  logic                   capture_x_split;
  logic                   capture_y_split;
  logic [POS_X_W-1:0]     capture_x1;
  logic [POS_Y_W-1:0]     capture_y1;
  logic                   amp_from_y;
  logic [WIDE_W-1:0]      capture_det_m;
  logic [DET_WEXP_W-1:0]  capture_det_e;

  assign capture_x1 = pick_pair_x ? x_pair_pos1 : x_single_pos;
  assign capture_y1 = pick_pair_y ? y_pair_pos1 : y_single_pos;

  // The amplitudes come from the column axis unless only the row axis is split.
  assign amp_from_y    = pick_pair_y && !pick_pair_x;
  assign capture_det_m = amp_from_y ? y_pair_det_m : chosen_det_x;
  assign capture_det_e = amp_from_y ? y_pair_det_e : chosen_det_e_x;

  assign capture_flagged = !((x_single_valid || x_pair_valid) && (y_single_valid || y_pair_valid) && pass_x && pass_y);
  assign capture_x_split = held_search && pick_pair_x;
  assign capture_y_split = held_search && pick_pair_y;

  always_comb begin
    if (held_malformed)
      capture_status = ST_MALFORMED;
    else if (!held_configured)
      capture_status = ST_UNCONFIGURED;
    else if (!held_search)
      capture_status = ST_ZERO;
    else if (capture_flagged)
      capture_status = ST_FLAGGED;
    else
      capture_status = ST_HITS;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      slot    <= held_slot;
      status  <= capture_status;
      x_split <= capture_x_split;
      y_split <= capture_y_split;
      if (held_search)
        record_cycles <= cycles + CYCLES_W'(DECIDE_CYCLES);
      else
        record_cycles <= '0;
      if (capture_status == ST_HITS)
        length <= (capture_x_split || capture_y_split) ? 5'd3 : 5'd2;
      else if (capture_status == ST_FLAGGED)
        length <= {held_len_y, 1'b1};
      else
        length <= 5'd1;
      hit_x1 <= capture_x1;
      hit_x2 <= x_pair_pos2;
      hit_y1 <= capture_y1;
      hit_y2 <= y_pair_pos2;
      if (amp_from_y) begin
        amp1_m <= y_pair_a1_m;
        amp1_e <= y_pair_a1_e;
      end else if (pick_pair_x) begin
        amp1_m <= x_pair_a1_m;
        amp1_e <= x_pair_a1_e;
      end else begin
        amp1_m <= x_single_a_m;
        amp1_e <= x_single_a_e;
      end
      amp2_m <= amp_from_y ? y_pair_a2_m : x_pair_a2_m;
      amp2_e <= amp_from_y ? y_pair_a2_e : x_pair_a2_e;
    end
  end

  // SEQUENCE
  logic pair_done;
  logic divide_done;
  logic send;
  logic last;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= 4'd1;
          if (decide_start)
            state <= DECIDE;
          else if (capture)
            state <= SEND;
        end
        DECIDE: begin
          step <= step + 4'd1;
          if (capture) begin
            if (capture_status != ST_HITS)
              state <= SEND;
            else if (capture_x_split && capture_y_split)
              state <= PAIR;
            else
              state <= DIVIDE;
          end
        end
        PAIR: begin
          if (pair_done)
            state <= DIVIDE;
        end
        DIVIDE: begin
          if (divide_done)
            state <= SEND;
        end
        SEND: begin
          if (send && last)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MAP READS
  // Pairing reads four pixels and a flagged record reads its map back. Read data is taken
  // straight from the macro in the cycle after the grant.
  logic [4:0]        read_count;
  logic              read_returned;
  logic              pair_request;
  logic              readback_request;
  logic              pending_valid;
  logic [WORD_W-1:0] pending_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count    <= '0;
      read_returned <= 1'b0;
    end else begin
      read_returned <= map_grant;
      if (capture)
        read_count <= '0;
      else if (map_grant)
        read_count <= read_count + 5'd1;
    end
  end

  // PAIRING
  // The nearest pixel of position p is min((p + 2) >> 2, n - 1), taken at the capture.
  logic [4:0]         near_x1;
  logic [4:0]         near_x2;
  logic [3:0]         near_y1;
  logic [3:0]         near_y2;
  logic [4:0]         last_column;
  logic [3:0]         last_row;
  logic [3:0]         pixel_column_x1;
  logic [3:0]         pixel_column_x2;
  logic [2:0]         pixel_row_y1;
  logic [2:0]         pixel_row_y2;
  logic [1:0]         pair_data_count;
  logic               issue_half;
  logic [2:0]         issue_row;
  logic [2:0]         data_byte;
  logic [PIX_W-1:0]   pair_pixel;
  logic [8:0]         straight_sum;
  logic [8:0]         crossed_sum;
  logic               swap;

  assign near_x1     = 5'((7'(capture_x1) + 7'd2) >> 2);
  assign near_x2     = 5'((7'(x_pair_pos2) + 7'd2) >> 2);
  assign near_y1     = 4'((6'(capture_y1) + 6'd2) >> 2);
  assign near_y2     = 4'((6'(y_pair_pos2) + 6'd2) >> 2);
  assign last_column = held_len_x - 5'd1;
  assign last_row    = held_len_y - 4'd1;

  always_ff @(posedge clk) begin
    if (capture) begin
      pixel_column_x1 <= 4'((near_x1 > last_column) ? last_column : near_x1);
      pixel_column_x2 <= 4'((near_x2 > last_column) ? last_column : near_x2);
      pixel_row_y1    <= 3'((near_y1 > last_row) ? last_row : near_y1);
      pixel_row_y2    <= 3'((near_y2 > last_row) ? last_row : near_y2);
    end
  end

  // Read order: (y1, x1), (y2, x2), (y2, x1), (y1, x2)
  assign issue_row    = (read_count[1:0] == 2'd0 || read_count[1:0] == 2'd3) ? pixel_row_y1 : pixel_row_y2;
  assign issue_half   = read_count[0] ? pixel_column_x2[3] : pixel_column_x1[3];
  assign data_byte    = pair_data_count[0] ? pixel_column_x2[2:0] : pixel_column_x1[2:0];
  assign pair_pixel   = map_data[PIX_W*data_byte +: PIX_W];

  assign pair_request = (state == PAIR) && (read_count < 5'd4);
  assign pair_done    = (state == PAIR) && read_returned && (pair_data_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_data_count <= '0;
    end else if (capture) begin
      pair_data_count <= '0;
    end else if ((state == PAIR) && read_returned) begin
      pair_data_count <= pair_data_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      straight_sum <= '0;
      crossed_sum  <= '0;
      swap         <= 1'b0;
    end else if ((state == PAIR) && read_returned) begin
      if (pair_data_count[1])
        crossed_sum <= crossed_sum + 9'(pair_pixel);
      else
        straight_sum <= straight_sum + 9'(pair_pixel);
      if (pair_data_count == 2'd3)
        swap <= (crossed_sum + 9'(pair_pixel)) > straight_sum;
    end
  end

  // AMPLITUDES
  // floor(m_a * 2^(e_a + 8) / (m_det * 2^e_det)) by restoring division. The divisor is shifted
  // up to bit 31 once per record, and each dividend starts as m_a * 2^16 and is shifted up to
  // bit 31 too. Their quotient lies between 1/2 and 2, so quotient_exp + 1 quotient bits are
  // formed, and any exponent above 16 saturates.
  logic               second_amp;
  logic               two_hits;
  logic [WIDE_W:0]    remainder;
  logic [WIDE_W-1:0]  divisor;
  logic signed [6:0]  divisor_exp;          // divisor shifts less e_det
  logic signed [6:0]  quotient_exp;
  logic [MANT_W-1:0]  quotient;
  logic [MANT_W-1:0]  amp1;
  logic [MANT_W-1:0]  amp2;
  logic               remainder_low;
  logic               divisor_low;
  logic               divisor_fits;
  logic [WIDE_W:0]    difference_rem;
  logic               amp_ready;
  logic [MANT_W-1:0]  amp_value;

  assign two_hits        = x_split || y_split;
  assign remainder_low   = !remainder[WIDE_W-1] && (remainder != '0);
  assign divisor_low     = !divisor[WIDE_W-1] && (divisor != '0);
  assign divisor_fits    = remainder >= (WIDE_W+1)'(divisor);
  assign difference_rem  = divisor_fits ? remainder - (WIDE_W+1)'(divisor) : remainder;

  always_comb begin
    amp_ready = 1'b0;
    amp_value = '0;
    if (divide_step == DIV_NORMALIZE && !remainder_low) begin
      if (remainder == '0 || quotient_exp < 0) begin
        amp_ready = 1'b1;
        amp_value = '0;
      end else if (divisor == '0 || quotient_exp > 7'sd16) begin
        amp_ready = 1'b1;
        amp_value = '1;
      end
    end else if (divide_step == DIV_RUN && quotient_exp == 7'sd0) begin
      amp_ready = 1'b1;
      amp_value = quotient[MANT_W-1] ? '1 : {quotient[MANT_W-2:0], divisor_fits};
    end
  end

  assign divide_done = (state == DIVIDE) && amp_ready && (second_amp || !two_hits);

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_step <= DIV_DET;
      second_amp  <= 1'b0;
    end else if (state != DIVIDE) begin
      divide_step <= DIV_DET;
      second_amp  <= 1'b0;
    end else begin
      case (divide_step)
        DIV_DET: begin
          if (!divisor_low)
            divide_step <= DIV_LOAD;
        end
        DIV_LOAD: begin
          divide_step <= DIV_NORMALIZE;
        end
        DIV_NORMALIZE: begin
          if (amp_ready)
            divide_step <= DIV_LOAD;
          else if (!remainder_low)
            divide_step <= DIV_RUN;
        end
        DIV_RUN: begin
          if (amp_ready)
            divide_step <= DIV_LOAD;
        end
        default: begin
          divide_step <= DIV_DET;
        end
      endcase
      if (amp_ready)
        second_amp <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      divisor     <= capture_det_m;
      divisor_exp <= -signed'(7'(capture_det_e));
    end else if ((state == DIVIDE) && (divide_step == DIV_DET)) begin
      if (divisor_low) begin
        divisor     <= divisor << 1;
        divisor_exp <= divisor_exp + 7'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (divide_step)
      DIV_LOAD: begin
        remainder    <= {1'b0, second_amp ? amp2_m : amp1_m, 16'd0};
        quotient     <= '0;
        quotient_exp <= signed'(7'(second_amp ? amp2_e : amp1_e)) - 7'sd8 + divisor_exp;
      end
      DIV_NORMALIZE: begin
        if (remainder_low) begin
          remainder    <= remainder << 1;
          quotient_exp <= quotient_exp - 7'sd1;
        end
      end
      DIV_RUN: begin
        remainder    <= difference_rem << 1;
        quotient     <= {quotient[MANT_W-2:0], divisor_fits};
        quotient_exp <= quotient_exp - 7'sd1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE && amp_ready) begin
      if (second_amp)
        amp2 <= amp_value;
      else
        amp1 <= amp_value;
    end
  end

  // RECORD WORDS
  logic [WORD_W-1:0]  header_word;
  logic [WORD_W-1:0]  hit_word;
  logic [WORD_W-1:0]  next_word;
  logic [4:0]         word_index;
  logic               second_hit;
  logic [POS_X_W-1:0] hit_px;
  logic [POS_Y_W-1:0] hit_py;
  logic [12:0]        hit_x;
  logic [11:0]        hit_y;
  logic               flagged;
  logic               word_available;

  assign header_word = {record_fields, status, length, record_cycles, x_split, y_split};

  assign second_hit = word_index[1];
  assign hit_px     = (second_hit && x_split) ? hit_x2 : hit_x1;

  always_comb begin
    if (second_hit && y_split)
      hit_py = swap ? hit_y1 : hit_y2;
    else if (second_hit)
      hit_py = hit_y1;
    else
      hit_py = swap ? hit_y2 : hit_y1;
  end

  assign hit_x    = {1'b0, record_fields[HW_COL_HI:HW_COL_LO], 2'b00} + 13'(hit_px);
  assign hit_y    = {1'b0, record_fields[HW_ROW_HI:HW_ROW_LO], 2'b00} + 12'(hit_py);
  assign hit_word = {hit_x, hit_y, second_hit ? amp2 : amp1, 23'd0};

  assign flagged = status == ST_FLAGGED;

  // A read-back word is sent straight from the macro in the cycle it arrives, or kept in
  // pending_word while the merger holds off. A read is issued only when pending_word will be
  // empty as its data arrives, so a flagged record streams at one word per cycle.
  logic map_arriving;
  logic sending_map;
  logic keep_arrival;
  logic pending_next_valid;

  assign map_arriving = (state == SEND) && read_returned;

  always_comb begin
    if (word_index == '0)
      next_word = header_word;
    else if (!flagged)
      next_word = hit_word;
    else if (pending_valid)
      next_word = pending_word;
    else
      next_word = map_data;
  end

  assign word_available = (word_index == '0) || !flagged || pending_valid || map_arriving;
  assign send           = (state == SEND) && res_ready && word_available;
  assign last           = word_index == length - 5'd1;
  assign record_sent    = send && last;

  assign sending_map        = send && flagged && (word_index != '0);
  assign keep_arrival       = map_arriving && !sending_map;
  assign pending_next_valid = keep_arrival || (pending_valid && !sending_map);

  always_ff @(posedge clk) begin
    if (rst)
      word_index <= '0;
    else if (capture)
      word_index <= '0;
    else if (send)
      word_index <= word_index + 5'd1;
  end

  assign readback_request = (state == SEND) && flagged && (read_count < length - 5'd1) && !pending_next_valid;

  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else
      pending_valid <= pending_next_valid;
  end

  always_ff @(posedge clk) begin
    if (keep_arrival)
      pending_word <= map_data;
  end

  assign map_request = pair_request || readback_request;

  always_comb begin
    if (state == PAIR)
      map_address = {slot, issue_row, issue_half};
    else
      map_address = {slot, read_count[3:0]};
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      res_valid <= send;
      res_last  <= send && last;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= next_word;
  end

endmodule
