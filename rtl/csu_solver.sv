// Least-squares solver: cross term, amplitudes, numerator, determinant and their normalization.
module csu_solver
  import csu_pkg::*;
#(
  parameter int TAG_W = 16,
  parameter int D_W   = 23
) (
  input  logic                  clk,
  input  logic                  rst,
  // CROSS TERM, IN THE CYCLE OF THE LAST CORRELATOR BEAT
  input  logic [8*TSAMPLES-1:0] cross_template1,
  input  logic [8*TSAMPLES-1:0] cross_template2,
  input  logic [3:0]            cross_lag,         // pixel of hit 2 less pixel of hit 1
  input  logic [NORM_W-1:0]     cross_norm1,
  input  logic [NORM_W-1:0]     cross_norm2,
  input  logic                  cross_one_hit,
  // CORRELATIONS, THREE CYCLES LATER
  input  logic                  sum_valid,
  input  logic                  sum_one_hit,
  input  logic                  sum_in_range,
  input  logic [D_W-1:0]        d1,
  input  logic [D_W-1:0]        d2,                // M for a one-hit hypothesis
  input  logic [D_W:0]          d_total,
  input  logic [TAG_W-1:0]      sum_tag,
  // FIT
  output logic                  fit_valid,
  output logic                  fit_usable,        // the hypothesis is valid and may be ranked
  output logic [TAG_W-1:0]      fit_tag,
  output logic [MANT_W-1:0]     fit_num_m,         // narrow and left-aligned, the truncated value is m * 2^x
  output logic [6:0]            fit_num_x,         // two's complement
  output logic [MANT_W-1:0]     fit_det_m,
  output logic [5:0]            fit_det_x,
  output logic [WIDE_W-1:0]     fit_wide_num_m,
  output logic [NUM_WEXP_W-1:0] fit_wide_num_e,
  output logic [WIDE_W-1:0]     fit_wide_det_m,
  output logic [DET_WEXP_W-1:0] fit_wide_det_e,
  output logic [MANT_W-1:0]     fit_a1_m,
  output logic [AMP_EXP_W-1:0]  fit_a1_e,
  output logic [MANT_W-1:0]     fit_a2_m,
  output logic [AMP_EXP_W-1:0]  fit_a2_e
);

  localparam int TOTAL_W      = D_W + 1;
  localparam int QUARTER_W    = CROSS_W - 2;
  localparam int WEIGHT_W     = NORM_W + 1;
  localparam int PART_W       = WEIGHT_W + 12;     // weight times 12 bits of d
  localparam int SHARED_W     = CROSS_W + 12;
  localparam int AMP_W        = NORM_W + D_W + 1;  // signed amplitude numerators
  localparam int MAG_W        = AMP_W - 1;         // magnitude of a positive one
  localparam int Q_W          = MAG_W + 12;
  localparam int VALUE_W      = MAG_W + D_W + 1;   // num of a valid hypothesis
  localparam int SIGNED_DET_W = DET_W + 1;

  // CROSS TERM
  // The lag shifter works on the templates of the last beat, the 16 products take the
  // next cycle in four quarters, and the third adds them, so the cross term is ready
  // with the sums. A one-hit hypothesis enters with C = 0 and N2 = 1, so that det = N
  // and a2 = N * M, with M in place of d2.
  logic [8*TSAMPLES-1:0] cross_first;
  logic [8*TSAMPLES-1:0] cross_second;
  logic                  cross_first_one_hit;
  logic [NORM_W-1:0]     cross_first_norm1;
  logic [NORM_W-1:0]     cross_first_norm2;

  always_ff @(posedge clk) begin
    cross_first         <= cross_template1;
    cross_second        <= cross_template2 << {cross_lag, 3'b000};
    cross_first_one_hit <= cross_one_hit;
    cross_first_norm1   <= cross_norm1;
    cross_first_norm2   <= cross_one_hit ? NORM_W'(1) : cross_norm2;
  end

  logic [QUARTER_W-1:0] quarter [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      quarter[part] = '0;
      for (int sample = 4 * part; sample < 4 * part + 4; sample++)
        quarter[part] = quarter[part] + QUARTER_W'(cross_first[8*sample +: 8]) * QUARTER_W'(cross_second[8*sample +: 8]);
    end
  end

  logic [QUARTER_W-1:0]  cross_quarter [4];
  logic [NORM_W-1:0]     cross_parts_norm1;
  logic [NORM_W-1:0]     cross_parts_norm2;
  logic [DET_W-1:0]      cross_parts_norms;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++)
      cross_quarter[part] <= cross_first_one_hit ? '0 : quarter[part];
    cross_parts_norm1 <= cross_first_norm1;
    cross_parts_norm2 <= cross_first_norm2;
    cross_parts_norms <= DET_W'(cross_first_norm1) * DET_W'(cross_first_norm2);
  end

  logic [CROSS_W-1:0]  cross_sum;
  logic [CROSS_W-1:0]  cross_term;
  logic [DET_W-1:0]    norms;                    // N1 N2
  logic [WEIGHT_W-1:0] weight1;                  // N2 + C
  logic [WEIGHT_W-1:0] weight2;                  // N1 + C

  assign cross_sum = CROSS_W'(cross_quarter[0]) + CROSS_W'(cross_quarter[1])
                   + CROSS_W'(cross_quarter[2]) + CROSS_W'(cross_quarter[3]);

  always_ff @(posedge clk) begin
    cross_term <= cross_sum;
    norms      <= cross_parts_norms;
    weight1    <= WEIGHT_W'(cross_parts_norm2) + WEIGHT_W'(cross_quarter[0]) + WEIGHT_W'(cross_quarter[1])
                + WEIGHT_W'(cross_quarter[2]) + WEIGHT_W'(cross_quarter[3]);
    weight2    <= WEIGHT_W'(cross_parts_norm1) + WEIGHT_W'(cross_sum);
  end

  // STAGE 1: PARTIAL PRODUCTS AND DETERMINANT
  // a1 = (N2 + C) d1 - C (d1 + d2) and a2 = (N1 + C) d2 - C (d1 + d2) take three
  // products instead of four.
  logic                 stage1_valid;
  logic                 stage1_one_hit;
  logic                 stage1_in_range;
  logic [TAG_W-1:0]     stage1_tag;
  logic [D_W-1:0]       stage1_d1;
  logic [D_W-1:0]       stage1_d2;
  logic [PART_W-1:0]    stage1_p1_low;
  logic [PART_W-2:0]    stage1_p1_high;
  logic [PART_W-1:0]    stage1_p2_low;
  logic [PART_W-2:0]    stage1_p2_high;
  logic [SHARED_W-1:0]  stage1_shared_low;
  logic [SHARED_W-1:0]  stage1_shared_high;
  logic [SIGNED_DET_W-1:0] stage1_det;          // signed, a wrongly written norm can make it negative

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    stage1_one_hit     <= sum_one_hit;
    stage1_in_range    <= sum_in_range;
    stage1_tag         <= sum_tag;
    stage1_d1          <= d1;
    stage1_d2          <= d2;
    stage1_p1_low      <= PART_W'(weight1) * PART_W'(d1[11:0]);
    stage1_p1_high     <= (PART_W-1)'(weight1) * (PART_W-1)'(d1[D_W-1:12]);
    stage1_p2_low      <= PART_W'(weight2) * PART_W'(d2[11:0]);
    stage1_p2_high     <= (PART_W-1)'(weight2) * (PART_W-1)'(d2[D_W-1:12]);
    stage1_shared_low  <= SHARED_W'(cross_term) * SHARED_W'(d_total[11:0]);
    stage1_shared_high <= SHARED_W'(cross_term) * SHARED_W'(d_total[TOTAL_W-1:12]);
    stage1_det         <= SIGNED_DET_W'(norms) - SIGNED_DET_W'(cross_term) * SIGNED_DET_W'(cross_term);
  end

  // STAGE 2: AMPLITUDE NUMERATORS
  // Both amplitude numerators lie within +-2^43, so they are formed modulo 2^44.
  logic [AMP_W-1:0] product1;
  logic [AMP_W-1:0] product2;
  logic [AMP_W-1:0] shared;

  assign product1 = AMP_W'(stage1_p1_low) + (AMP_W'(stage1_p1_high) << 12);
  assign product2 = AMP_W'(stage1_p2_low) + (AMP_W'(stage1_p2_high) << 12);
  assign shared   = AMP_W'(stage1_shared_low) + (AMP_W'(stage1_shared_high) << 12);

  logic                    stage2_valid;
  logic                    stage2_one_hit;
  logic                    stage2_in_range;
  logic [TAG_W-1:0]        stage2_tag;
  logic [AMP_W-1:0]        stage2_a1;
  logic [AMP_W-1:0]        stage2_a2;
  logic [SIGNED_DET_W-1:0] stage2_det;
  logic [D_W-1:0]          stage2_d1;
  logic [D_W-1:0]          stage2_d2;

  always_ff @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_one_hit  <= stage1_one_hit;
    stage2_in_range <= stage1_in_range;
    stage2_tag      <= stage1_tag;
    stage2_a1       <= product1 - shared;
    stage2_a2       <= product2 - shared;
    stage2_det      <= stage1_det;
    stage2_d1       <= stage1_d1;
    stage2_d2       <= stage1_one_hit ? D_W'(1) : stage1_d2;
  end

  // STAGE 3: NUMERATOR PARTIAL PRODUCTS AND AMPLITUDES
  // num = d1 a1 + d2 a2, and d * d + 1 * (N M) for one hit. A negative a makes the
  // hypothesis invalid, so only the magnitude bits enter the products.
  logic a1_positive;
  logic a2_positive;

  assign a1_positive = !stage2_a1[AMP_W-1] && (stage2_a1[MAG_W-1:0] != '0);
  assign a2_positive = !stage2_a2[AMP_W-1] && (stage2_a2[MAG_W-1:0] != '0);

  logic [VALUE_W-1:0] a1_value;
  logic [VALUE_W-1:0] a2_value;

  assign a1_value = VALUE_W'(stage2_a1[MAG_W-1:0]);
  assign a2_value = stage2_one_hit ? '0 : VALUE_W'(stage2_a2[MAG_W-1:0]);

  logic                    stage3_valid;
  logic                    stage3_one_hit;
  logic                    stage3_in_range;
  logic                    stage3_amplitudes_positive;
  logic [TAG_W-1:0]        stage3_tag;
  logic [Q_W-1:0]          stage3_partial1_low;
  logic [Q_W-2:0]          stage3_partial1_high;
  logic [Q_W-1:0]          stage3_partial2_low;
  logic [Q_W-2:0]          stage3_partial2_high;
  logic [20:0]             stage3_a1;
  logic [20:0]             stage3_a2;
  logic [SIGNED_DET_W-1:0] stage3_det;

  always_ff @(posedge clk) begin
    if (rst)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_one_hit             <= stage2_one_hit;
    stage3_in_range            <= stage2_in_range;
    stage3_amplitudes_positive <= a1_positive && a2_positive;
    stage3_tag                 <= stage2_tag;
    stage3_partial1_low        <= Q_W'(stage2_a1[MAG_W-1:0]) * Q_W'(stage2_d1[11:0]);
    stage3_partial1_high       <= (Q_W-1)'(stage2_a1[MAG_W-1:0]) * (Q_W-1)'(stage2_d1[D_W-1:12]);
    stage3_partial2_low        <= Q_W'(stage2_a2[MAG_W-1:0]) * Q_W'(stage2_d2[11:0]);
    stage3_partial2_high       <= (Q_W-1)'(stage2_a2[MAG_W-1:0]) * (Q_W-1)'(stage2_d2[D_W-1:12]);
    stage3_a1                  <= narrow(a1_value, bit_length(a1_value));
    stage3_a2                  <= narrow(a2_value, bit_length(a2_value));
    stage3_det                 <= stage2_det;
  end

  // STAGE 4: NUMERATOR
  logic [VALUE_W-1:0] numerator;

  assign numerator = VALUE_W'(stage3_partial1_low) + (VALUE_W'(stage3_partial1_high) << 12)
                   + VALUE_W'(stage3_partial2_low) + (VALUE_W'(stage3_partial2_high) << 12);

  logic                    stage4_valid;
  logic                    stage4_usable;
  logic [TAG_W-1:0]        stage4_tag;
  logic [VALUE_W-1:0]      stage4_num;
  logic [20:0]             stage4_a1;
  logic [20:0]             stage4_a2;
  logic [DET_W-1:0]        stage4_det;

  always_ff @(posedge clk) begin
    if (rst)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
  end

  // det is carried exactly to the last stage, because its 41 bits are fewer than the 58
  // of its two normalized forms.
  always_ff @(posedge clk) begin
    stage4_usable <= stage3_in_range && !stage3_det[DET_W] && (stage3_det[DET_W-1:0] != '0)
                  && (stage3_one_hit || stage3_amplitudes_positive);
    stage4_tag    <= stage3_tag;
    stage4_num    <= numerator;
    stage4_a1     <= stage3_a1;
    stage4_a2     <= stage3_a2;
    stage4_det    <= stage3_det[DET_W-1:0];
  end

  // STAGE 5: NORMALIZATION OF NUM AND DET
  logic [6:0]         num_length;
  logic [22:0]        num_aligned;
  logic [37:0]        num_wide;
  logic [VALUE_W-1:0] det_value;
  logic [6:0]         det_length;
  logic [22:0]        det_aligned;
  logic [37:0]        det_wide;

  assign num_length  = bit_length(stage4_num);
  assign num_aligned = aligned(stage4_num, num_length);
  assign num_wide    = wide(stage4_num, num_length);
  assign det_value   = VALUE_W'(stage4_det);
  assign det_length  = bit_length(det_value);
  assign det_aligned = aligned(det_value, det_length);
  assign det_wide    = wide(det_value, det_length);

  always_ff @(posedge clk) begin
    if (rst)
      fit_valid <= 1'b0;
    else
      fit_valid <= stage4_valid;
  end

  always_ff @(posedge clk) begin
    fit_usable     <= stage4_usable;
    fit_tag        <= stage4_tag;
    fit_num_m      <= num_aligned[15:0];
    fit_num_x      <= num_aligned[22:16];
    fit_det_m      <= det_aligned[15:0];
    fit_det_x      <= det_aligned[21:16];
    fit_wide_num_m <= num_wide[31:0];
    fit_wide_num_e <= num_wide[NUM_WEXP_W+31:32];
    fit_wide_det_m <= det_wide[31:0];
    fit_wide_det_e <= det_wide[DET_WEXP_W+31:32];
    fit_a1_m       <= stage4_a1[15:0];
    fit_a1_e       <= stage4_a1[20:16];
    fit_a2_m       <= stage4_a2[15:0];
    fit_a2_e       <= stage4_a2[20:16];
  end

  // NORMALIZATION
  function automatic logic [6:0] bit_length(input logic [VALUE_W-1:0] value);
    logic [6:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < VALUE_W; bit_index++)
      if (value[bit_index])
        length = 7'(bit_index + 1);
    return length;
  endfunction

  // Truncation to 16 bits: {e[4:0], m[15:0]} with m = v >> e and e = max(0, bitlength(v) - 16).
  function automatic logic [20:0] narrow(input logic [VALUE_W-1:0] value, input logic [6:0] length);
    logic [6:0] exponent;
    logic [VALUE_W-1:0] shifted;
    exponent = (length > 7'd16) ? length - 7'd16 : 7'd0;
    shifted = value >> exponent;
    return {exponent[4:0], shifted[15:0]};
  endfunction

  // Truncation to 32 bits: {e[5:0], m[31:0]}.
  function automatic logic [37:0] wide(input logic [VALUE_W-1:0] value, input logic [6:0] length);
    logic [6:0] exponent;
    logic [VALUE_W-1:0] shifted;
    exponent = (length > 7'd32) ? length - 7'd32 : 7'd0;
    shifted = value >> exponent;
    return {exponent[5:0], shifted[31:0]};
  endfunction

  // Left-aligned form of the 16-bit truncation, for the compare: {x[6:0], m'[15:0]} with
  // m' the 16 bits from the leading one down and x = bitlength(v) - 16, so m' * 2^x is the
  // truncated value exactly.
  function automatic logic [22:0] aligned(input logic [VALUE_W-1:0] value, input logic [6:0] length);
    logic [VALUE_W+15:0] shifted;
    shifted = {value, 16'd0} >> length;
    return {length - 7'd16, shifted[15:0]};
  endfunction

endmodule
