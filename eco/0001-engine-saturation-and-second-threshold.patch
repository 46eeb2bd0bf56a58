diff --git a/rtl/csu_engine.sv b/rtl/csu_engine.sv
index 3c872e3..c5cfa9a 100644
--- a/rtl/csu_engine.sv
+++ b/rtl/csu_engine.sv
@@ -65,6 +65,7 @@ module csu_engine
   logic [4:0]          threshold_index;
   logic [THRESH_W-1:0] threshold;
   logic [MARGIN_W-1:0] margin;
+  logic                saturation;
   logic                configured;
 
   csu_clock_gate u_regs_gate (
@@ -85,6 +86,7 @@ module csu_engine
     .threshold_index (threshold_index),
     .threshold       (threshold),
     .margin          (margin),
+    .saturation      (saturation),
     .configured      (configured)
   );
 
@@ -165,6 +167,7 @@ module csu_engine
   logic                   projection_clk;
   logic                   held_valid;
   logic                   held_search;
+  logic                   held_full_seen;
   logic                   held_malformed;
   logic                   held_configured;
   logic [3:0]             held_slot;
@@ -197,12 +200,14 @@ module csu_engine
     .job_cols_m1     (job_cols_m1),
     .job_malformed   (job_malformed),
     .job_configured  (job_configured),
+    .saturation      (saturation),
     .map_request     (projection_request),
     .map_address     (projection_address),
     .map_grant       (projection_grant),
     .map_data        (map_data),
     .held_valid      (held_valid),
     .held_search     (held_search),
+    .held_full_seen  (held_full_seen),
     .held_malformed  (held_malformed),
     .held_configured (held_configured),
     .held_slot       (held_slot),
@@ -393,6 +398,7 @@ module csu_engine
     .rst             (rst),
     .job_ready       (job_ready),
     .held_search     (held_search),
+    .held_full_seen  (held_full_seen),
     .held_slot       (held_slot),
     .held_malformed  (held_malformed),
     .held_configured (held_configured),
@@ -443,6 +449,9 @@ module csu_engine
     .threshold_index (threshold_index),
     .threshold       (threshold),
     .margin          (margin),
+    .norm_read       (tmpl_read),
+    .norm_index      (tmpl_index),
+    .second_threshold (norm_data[47:20]),
     .record_slot     (record_slot),
     .record_fields   (record_fields),
     .map_request     (result_request),
diff --git a/rtl/csu_engine_regs.sv b/rtl/csu_engine_regs.sv
index 1681f85..a104dd5 100644
--- a/rtl/csu_engine_regs.sv
+++ b/rtl/csu_engine_regs.sv
@@ -16,6 +16,7 @@ module csu_engine_regs
   input  logic [4:0]          threshold_index,  // {axis, bin}
   output logic [THRESH_W-1:0] threshold,
   output logic [MARGIN_W-1:0] margin,
+  output logic                saturation,       // leave pixels of charge 255 out of the profiles
   output logic                configured
 );
 
@@ -47,6 +48,11 @@ module csu_engine_regs
       margin <= load_value[MARGIN_W-1:0];
   end
 
+  always_ff @(posedge clk) begin
+    if (rst || control_write)
+      saturation <= load_value[16];
+  end
+
   always_ff @(posedge clk) begin
     if (rst)
       configured <= 1'b0;
diff --git a/rtl/csu_projection.sv b/rtl/csu_projection.sv
index fffa427..bf36682 100644
--- a/rtl/csu_projection.sv
+++ b/rtl/csu_projection.sv
@@ -15,6 +15,7 @@ module csu_projection
   input  logic [3:0]              job_cols_m1,
   input  logic                    job_malformed,
   input  logic                    job_configured,
+  input  logic                    saturation,
 
   // MAP READS
   output logic                    map_request,
@@ -25,6 +26,7 @@ module csu_projection
   // HELD CLUSTER
   output logic                    held_valid,
   output logic                    held_search,     // configured, well formed and not zero charge
+  output logic                    held_full_seen,  // a pixel of 255 inside rows and cols was masked
   output logic                    held_malformed,
   output logic                    held_configured,
   output logic [3:0]              held_slot,
@@ -56,11 +58,13 @@ module csu_projection
   logic       read_returned;             // map_data holds the word granted last cycle
   logic       word_ready;                // map_word holds the word granted two cycles ago
   logic       nonzero;
+  logic       full_seen;
   logic       job_skip;
   logic [2:0] rows_m1;                   // of the job in hand
   logic [3:0] cols_m1;
 
   logic [WORD_W-1:0]   map_word;
+  logic [7:0]          map_full;         // pixels of map_word that were 255 before the mask
   logic [PROF_X_W-1:0] column_sum [16];
   logic [PROF_Y_W-1:0] row_sum [8];
   logic [10:0]         first_half_sum;
@@ -146,8 +150,22 @@ module csu_projection
     end
   end
 
+  // SATURATION MASK
+  // Masked ahead of map_word, because the pixel select behind it feeds the tightest
+  // profile adders.
+  logic [7:0]        full_next;
+  logic [WORD_W-1:0] masked_data;
+
+  always_comb begin
+    for (int j = 0; j < 8; j++) begin
+      full_next[j] = saturation && (map_data[PIX_W*j +: PIX_W] == '1);
+      masked_data[PIX_W*j +: PIX_W] = full_next[j] ? '0 : map_data[PIX_W*j +: PIX_W];
+    end
+  end
+
   always_ff @(posedge clk) begin
-    map_word <= map_data;
+    map_word <= masked_data;
+    map_full <= full_next;
   end
 
   always_ff @(posedge clk) begin
@@ -164,6 +182,7 @@ module csu_projection
   logic [PIX_W-1:0]    pixel [8];
   logic [PROF_X_W-1:0] column_next [8];
   logic [10:0]         word_sum;
+  logic [7:0]          column_inside;    // columns of map_word below cols
 
   assign word_half = data_count[0];
   assign word_row  = data_count[3:1];
@@ -171,7 +190,8 @@ module csu_projection
   always_comb begin
     word_sum = '0;
     for (int j = 0; j < 8; j++) begin
-      if ({word_half, 3'(j)} <= cols_m1)
+      column_inside[j] = {word_half, 3'(j)} <= cols_m1;
+      if (column_inside[j])
         pixel[j] = map_word[PIX_W*j +: PIX_W];
       else
         pixel[j] = '0;
@@ -214,6 +234,13 @@ module csu_projection
       nonzero <= 1'b1;
   end
 
+  always_ff @(posedge clk) begin
+    if (state == IDLE)
+      full_seen <= 1'b0;
+    else if (word_ready && ((map_full & column_inside) != '0))
+      full_seen <= 1'b1;
+  end
+
   // ENERGIES
   // One squarer serves both axes: the 16 column sums first, then the 8 row sums. The operand
   // is registered ahead of the squarer.
@@ -276,6 +303,7 @@ module csu_projection
   always_ff @(posedge clk) begin
     if (hand_over) begin
       held_search     <= !job_skip && nonzero;
+      held_full_seen  <= full_seen;
       held_malformed  <= job_malformed;
       held_configured <= job_configured;
       held_slot       <= head[3:0];
diff --git a/rtl/csu_result.sv b/rtl/csu_result.sv
index e0170dd..24d43c9 100644
--- a/rtl/csu_result.sv
+++ b/rtl/csu_result.sv
@@ -8,6 +8,7 @@ module csu_result
   // HELD CLUSTER
   input  logic                    job_ready,       // held job searched, or not to be searched
   input  logic                    held_search,
+  input  logic                    held_full_seen,
   input  logic [3:0]              held_slot,
   input  logic                    held_malformed,
   input  logic                    held_configured,
@@ -63,6 +64,11 @@ module csu_result
   input  logic [THRESH_W-1:0]     threshold,
   input  logic [MARGIN_W-1:0]     margin,
 
+  // NORM READS
+  input  logic                    norm_read,       // tracker read strobe of u_norm
+  input  logic [6:0]              norm_index,      // {axis, bin, shift}
+  input  logic [THRESH_W-1:0]     second_threshold, // norm_data[47:20], the cycle after norm_read
+
   // JOB QUEUE
   output logic [3:0]              record_slot,
   input  logic [HW_TAG_HI:HW_COL_LO] record_fields,
@@ -119,10 +125,11 @@ module csu_result
   // later. Step by step:
   //   0-1  x choice products num(B) * det(S) and num(S) * det(B), compared at 4
   //   2-3  y choice products, compared at 6
+  //   2    x residual raised to E - S where the second threshold cuts harder than T
+  //   3    the same for y
   //   5    x cut product V * det of the chosen fit, with M added to V for one hit, compared at 8
   //   7    the same for y, compared at 10
   //   11   capture
-  // A second threshold adds one more cut product per axis in the free steps.
   logic                   pick_pair_x;
   logic                   pick_pair_y;
   logic                   pass_x;
@@ -149,9 +156,38 @@ module csu_result
   assign chosen_det_e_x = pick_pair_x ? x_pair_det_e : x_single_det_e;
   assign chosen_det_e_y = pick_pair_y ? y_pair_det_e : y_single_det_e;
 
+  // SECOND THRESHOLDS
+  // S of an axis of length n is in the norm word of shift (n - 1) mod 4 for columns and
+  // (n - 1) mod 2 for rows, and each read of that word loads it again. An axis without a
+  // one-hit best may miss the load, but it then has no result to cut.
+  logic [4:0]          columns_less_one;
+  logic [3:0]          rows_less_one;
+  logic [1:0]          second_shift;
+  logic                norm_pending;            // norm_data holds the S word of an axis
+  logic                norm_pending_axis;
+  logic [THRESH_W-1:0] second_threshold_x;
+  logic [THRESH_W-1:0] second_threshold_y;
+
+  assign columns_less_one = held_len_x - 5'd1;
+  assign rows_less_one    = held_len_y - 4'd1;
+  assign second_shift     = norm_index[6] ? {1'b0, rows_less_one[0]} : columns_less_one[1:0];
+
+  always_ff @(posedge clk) begin
+    norm_pending      <= norm_read && (norm_index[1:0] == second_shift);
+    norm_pending_axis <= norm_index[6];
+  end
+
+  always_ff @(posedge clk) begin
+    if (norm_pending && !norm_pending_axis)
+      second_threshold_x <= second_threshold;
+    if (norm_pending && norm_pending_axis)
+      second_threshold_y <= second_threshold;
+  end
+
   // RESIDUALS
-  // V = E - T, and M is added once the axis is known to keep one hit, because num carries M.
-  // E is at most 8 * 4080^2 = 133,171,200 and M below 2^16, so a positive V fits in 27 bits.
+  // V = E - min(T, S), with S = 0 standing for no second cut, and M is added once the axis is
+  // known to keep one hit, because num carries M. E is at most 8 * 4080^2 = 133,171,200 and M
+  // below 2^16, so a positive V fits in 27 bits.
   logic [ENERGY_W-1:0]  residual_energy;
   logic signed [28:0]   residual_start;
 
@@ -161,9 +197,29 @@ module csu_result
   assign chosen_residual_x = pick_pair_x ? residual_x : residual_x + signed'(29'(margin));
   assign chosen_residual_y = pick_pair_y ? residual_y : residual_y + signed'(29'(margin));
 
+  // E - S replaces the residual in a decision step of its own, from one subtract and compare
+  // for both axes, so that the ECO leaves the threshold read and its index untouched.
+  logic [ENERGY_W-1:0]  second_energy;
+  logic [THRESH_W-1:0]  second_value;
+  logic signed [28:0]   second_current;
+  logic signed [28:0]   second_residual;
+  logic                 second_tighter;
+  logic                 second_x;
+  logic                 second_y;
+
+  assign second_energy   = step[0] ? held_energy_y : held_energy_x;
+  assign second_value    = step[0] ? second_threshold_y : second_threshold_x;
+  assign second_current  = step[0] ? residual_y : residual_x;
+  assign second_residual = signed'(29'(second_energy)) - signed'(29'(second_value));
+  assign second_tighter  = (second_value != '0) && (second_residual > second_current);
+  assign second_x        = (state == DECIDE) && (step == 4'd2) && second_tighter;
+  assign second_y        = (state == DECIDE) && (step == 4'd3) && second_tighter;
+
   always_ff @(posedge clk) begin
     if (decide_start)
       residual_x <= residual_start;
+    else if (second_x)
+      residual_x <= second_residual;
     else if ((state == DECIDE) && (step == 4'd5))
       residual_x <= chosen_residual_x;
   end
@@ -171,6 +227,8 @@ module csu_result
   always_ff @(posedge clk) begin
     if ((state == DECIDE) && (step == 4'd1))
       residual_y <= residual_start;
+    else if (second_y)
+      residual_y <= second_residual;
     else if ((state == DECIDE) && (step == 4'd7))
       residual_y <= chosen_residual_y;
   end
@@ -362,11 +420,15 @@ module csu_result
   assign capture_x_split = held_search && pick_pair_x;
   assign capture_y_split = held_search && pick_pair_y;
 
+  // A cluster whose only charge was masked as full scale is not searched but still flagged,
+  // because it holds real charge.
   always_comb begin
     if (held_malformed)
       capture_status = ST_MALFORMED;
     else if (!held_configured)
       capture_status = ST_UNCONFIGURED;
+    else if (!held_search && held_full_seen)
+      capture_status = ST_FLAGGED;
     else if (!held_search)
       capture_status = ST_ZERO;
     else if (capture_flagged)
