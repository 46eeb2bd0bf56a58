diff --git a/proofs/projection_gate_miter.sv b/proofs/projection_gate_miter.sv
--- a/proofs/projection_gate_miter.sv
+++ b/proofs/projection_gate_miter.sv
@@ -17,7 +17,8 @@
   input  logic              job_configured,
   input  logic              map_grant,
   input  logic [WORD_W-1:0] map_data,
-  input  logic              held_release
+  input  logic              held_release,
+  input  logic              saturation
 );
 
   localparam logic [1:0] IDLE   = 2'd0;
@@ -44,6 +45,7 @@
   logic [8*PROF_Y_W-1:0]  original_held_profile_y;
   logic [ENERGY_W-1:0]    original_held_energy_x;
   logic [ENERGY_W-1:0]    original_held_energy_y;
+  logic                   original_held_full_seen;
 
   logic                   mutant_clk;
   logic                   mutant_clock_enable;
@@ -63,6 +65,7 @@
   logic [8*PROF_Y_W-1:0]  mutant_held_profile_y;
   logic [ENERGY_W-1:0]    mutant_held_energy_x;
   logic [ENERGY_W-1:0]    mutant_held_energy_y;
+  logic                   mutant_held_full_seen;
 
   csu_clock_gate u_original_gate (
     .clk         (clk),
@@ -90,6 +93,7 @@
     .held_profile_y  (original_held_profile_y),
     .held_energy_x   (original_held_energy_x),
     .held_energy_y   (original_held_energy_y),
+    .held_full_seen  (original_held_full_seen),
     .*
   );
 
@@ -119,6 +123,7 @@
     .held_profile_y  (mutant_held_profile_y),
     .held_energy_x   (mutant_held_energy_x),
     .held_energy_y   (mutant_held_energy_y),
+    .held_full_seen  (mutant_held_full_seen),
     .*
   );
 
@@ -152,6 +157,7 @@
     assert (mutant_held_profile_y == original_held_profile_y);
     assert (mutant_held_energy_x == original_held_energy_x);
     assert (mutant_held_energy_y == original_held_energy_y);
+    assert (mutant_held_full_seen == original_held_full_seen);
   end
 
   // READ PIPELINE AND ENERGY COUNT
@@ -193,6 +199,7 @@
       assert (u_mutant.rows_m1 == u_original.rows_m1);
       assert (u_mutant.cols_m1 == u_original.cols_m1);
       assert (u_mutant.nonzero == u_original.nonzero);
+      assert (u_mutant.full_seen == u_original.full_seen);
       assert (u_mutant.energy_x == u_original.energy_x);
       assert (u_mutant.energy_y == u_original.energy_y);
       for (int r = 0; r < 8; r++)
@@ -200,8 +207,10 @@
     end
     if (u_original.state != HAND)
       assert (u_mutant.energy_count == u_original.energy_count);
-    if (u_original.word_ready)
+    if (u_original.word_ready) begin
       assert (u_mutant.map_word == u_original.map_word);
+      assert (u_mutant.map_full == u_original.map_full);
+    end
     if (u_original.operand_valid) begin
       assert (u_mutant.square_operand == u_original.square_operand);
       assert (u_mutant.operand_is_row == u_original.operand_is_row);
