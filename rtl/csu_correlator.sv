// Correlator lanes, the kept coarse correlations and the two correlations of each hypothesis.
module csu_correlator
  import csu_pkg::*;
#(
  parameter int TAG_W = 16,
  parameter int D_W   = 23
) (
  input  logic                   clk,
  input  logic                   rst,
  // BEAT IN THE OPERAND STAGE
  input  logic                   beat_first,     // first beat of a correlation
  input  logic                   beat_axis,      // profile of the lanes
  input  logic                   beat_group,     // lanes take profile samples from 2*LANES*group on
  input  logic [3:0]             beat_pixel,     // pixel k of the correlated hit
  input  logic [8*TSAMPLES-1:0]  beat_template,
  // HYPOTHESIS SLOT, IN THE SAME CYCLE AS ITS LAST BEAT
  input  logic                   slot_valid,
  input  logic                   slot_axis,      // may differ from beat_axis at 4 lanes
  input  logic                   slot_record,    // keep the new correlation in entry1
  input  logic                   slot_fresh1,    // d1 is the new correlation, else entry1
  input  logic                   slot_fresh2,    // d2 is the new correlation, else entry2
  input  logic                   slot_one_hit,   // d2 is M
  input  logic [3:0]             slot_entry1,
  input  logic [3:0]             slot_entry2,
  input  logic [TAG_W-1:0]       slot_tag,
  // PROFILES
  input  logic [MARGIN_W-1:0]    margin,
  input  logic [16*PROF_X_W-1:0] profile_x,
  input  logic [8*PROF_Y_W-1:0]  profile_y,
  // SUMS
  output logic                   sum_valid,
  output logic [D_W-1:0]         d1,
  output logic [D_W-1:0]         d2,
  output logic [D_W:0]           d_total,
  output logic [TAG_W-1:0]       sum_tag
);

  localparam int SPAN        = 2 * LANES;      // profile samples per beat
  localparam int PAD_SAMPLES = 31;
  localparam int LEAD_ZEROS  = 7;
  localparam int PROD_W      = 8 + PROF_Y_W;
  localparam int PAIR_W      = (SPAN == 16) ? PROD_W : PROD_W + 1;
  localparam int ENTRIES_X   = 9;              // even pixels 0 to 14, then the last pixel
  localparam int ENTRIES_Y   = 5;

  // OPERAND STAGE
  // Lane l reads template sample SPAN*group + l + 8 - k, which is padded sample
  // SPAN*group + l + 15 - k, so the window starts at SPAN*group + ~k.
  logic [8*PAD_SAMPLES-1:0] padded;
  logic [4:0]               window_start;
  logic [8*PAD_SAMPLES-1:0] shifted;

  assign padded = {{(8*(PAD_SAMPLES-TSAMPLES-LEAD_ZEROS)){1'b0}}, beat_template, {(8*LEAD_ZEROS){1'b0}}};
  assign window_start = 5'(SPAN * int'(beat_group)) + {1'b0, ~beat_pixel};
  assign shifted = padded >> {window_start, 3'b000};

  logic                 operand_first;
  logic                 operand_slot;
  logic [8*SPAN-1:0]    operand_template;
  logic                 operand_row;             // the lanes take the row profile
  logic                 operand_group;
  logic                 operand_axis;
  logic                 operand_record;
  logic                 operand_fresh1;
  logic                 operand_fresh2;
  logic                 operand_one_hit;
  logic [3:0]           operand_entry1;
  logic [3:0]           operand_entry2;
  logic [TAG_W-1:0]     operand_tag;

  always_ff @(posedge clk) begin
    if (rst)
      operand_slot <= 1'b0;
    else
      operand_slot <= slot_valid;
  end

  always_ff @(posedge clk) begin
    operand_first    <= beat_first;
    operand_template <= shifted[8*SPAN-1:0];
    operand_row      <= beat_axis;
    operand_axis     <= slot_axis;
    operand_record   <= slot_record;
    operand_fresh1   <= slot_fresh1;
    operand_fresh2   <= slot_fresh2;
    operand_one_hit  <= slot_one_hit;
    operand_entry1   <= slot_entry1;
    operand_entry2   <= slot_entry2;
    operand_tag      <= slot_tag;
  end

  if (SPAN < 16) begin : g_groups
    always_ff @(posedge clk)
      operand_group <= beat_group;
  end else begin : g_one_group
    assign operand_group = 1'b0;
  end

  // MULTIPLY STAGE
  // The profiles are held from start to done, so the lanes select their samples here
  // rather than in a register of the operand stage. Lane l is added to lane l + SPAN/2
  // before the register. At 8 lanes the upper lanes see column samples only, so a pair
  // stays below 2^20.
  logic [PROF_Y_W-1:0] sample [SPAN];

  always_comb begin
    for (int lane = 0; lane < SPAN; lane++) begin
      sample[lane] = '0;
      for (int group = 0; group < 16 / SPAN; group++)
        if (16 / SPAN == 1 || int'(operand_group) == group) begin
          if (!operand_row)
            sample[lane] = PROF_Y_W'(profile_x[PROF_X_W*(SPAN*group + lane) +: PROF_X_W]);
          else if (SPAN * group + lane < 8)
            sample[lane] = profile_y[PROF_Y_W*((SPAN*group + lane) % 8) +: PROF_Y_W];
        end
    end
  end

  logic                 product_first;
  logic                 product_slot;
  logic [PAIR_W-1:0]    product [SPAN/2];
  logic                 product_axis;
  logic                 product_record;
  logic                 product_fresh1;
  logic                 product_fresh2;
  logic                 product_one_hit;
  logic [3:0]           product_entry1;
  logic [3:0]           product_entry2;
  logic [TAG_W-1:0]     product_tag;

  always_ff @(posedge clk) begin
    if (rst)
      product_slot <= 1'b0;
    else
      product_slot <= operand_slot;
  end

  always_ff @(posedge clk) begin
    product_first   <= operand_first;
    product_axis    <= operand_axis;
    product_record  <= operand_record;
    product_fresh1  <= operand_fresh1;
    product_fresh2  <= operand_fresh2;
    product_one_hit <= operand_one_hit;
    product_entry1  <= operand_entry1;
    product_entry2  <= operand_entry2;
    product_tag     <= operand_tag;
    for (int pair = 0; pair < SPAN / 2; pair++)
      product[pair] <= PAIR_W'(operand_template[8*pair +: 8]) * PAIR_W'(sample[pair])
                     + PAIR_W'(operand_template[8*(pair+SPAN/2) +: 8]) * PAIR_W'(sample[pair+SPAN/2]);
  end

  // ADDER TREE
  // Every product fits 20 bits and a correlation at most 16 of them, so d stays below 2^23
  // for any profile that the ports can carry. The two beats of a column correlation at
  // 4 lanes come in consecutive cycles, so the accumulator needs no enable.
  logic [D_W-1:0] accumulated;
  logic [D_W-1:0] fresh;

  always_comb begin
    fresh = (product_first || SPAN == 16) ? '0 : accumulated;
    for (int pair = 0; pair < SPAN / 2; pair++)
      fresh = fresh + D_W'(product[pair]);
  end

  if (SPAN < 16) begin : g_accumulate
    always_ff @(posedge clk)
      accumulated <= fresh;
  end else begin : g_single_beat
    assign accumulated = '0;
  end

  // KEPT COARSE CORRELATIONS
  // Entry (k + 1) / 2 holds the coarse one-hit correlation at pixel k: the even pixels and,
  // for an even length, the odd last pixel. Before fine hit 2 the correlation of its held
  // hit 1 overwrites entry 0, because no later hypothesis of the axis reads pixel 0 there.
  logic [D_W-1:0] kept_x [ENTRIES_X];
  logic [D_W-1:0] kept_y [ENTRIES_Y];

  always_ff @(posedge clk) begin
    if (product_slot && product_record) begin
      for (int entry = 0; entry < ENTRIES_X; entry++)
        if (!product_axis && int'(product_entry1) == entry)
          kept_x[entry] <= fresh;
      for (int entry = 0; entry < ENTRIES_Y; entry++)
        if (product_axis && int'(product_entry1) == entry)
          kept_y[entry] <= fresh;
    end
  end

  logic [D_W-1:0] kept1;
  logic [D_W-1:0] kept2;

  always_comb begin
    kept1 = '0;
    kept2 = '0;
    for (int entry = 0; entry < ENTRIES_X; entry++) begin
      if (!product_axis && int'(product_entry1) == entry)
        kept1 = kept_x[entry];
      if (!product_axis && int'(product_entry2) == entry)
        kept2 = kept_x[entry];
    end
    for (int entry = 0; entry < ENTRIES_Y; entry++) begin
      if (product_axis && int'(product_entry1) == entry)
        kept1 = kept_y[entry];
      if (product_axis && int'(product_entry2) == entry)
        kept2 = kept_y[entry];
    end
  end

  // SUMS
  logic [D_W-1:0] first_next;
  logic [D_W-1:0] second_next;

  assign first_next = product_fresh1 ? fresh : kept1;
  assign second_next = product_one_hit ? D_W'(margin) : (product_fresh2 ? fresh : kept2);

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_slot;
  end

  always_ff @(posedge clk) begin
    d1      <= first_next;
    d2      <= second_next;
    d_total <= (D_W+1)'(first_next) + (D_W+1)'(second_next);
    sum_tag <= product_tag;
  end

endmodule
