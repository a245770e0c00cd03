--- a/rtl/seq_ctrl.sv
+++ b/rtl/seq_ctrl.sv
@@ -311,6 +311,7 @@
 
   logic        frame_first;
   logic        flag_singular;
+  logic [2:0]  flag_level_singular;   // quarter, half, full resolution
   logic        flag_converged;
   logic        flag_clamped;
   logic [13:0] last_nmasked;
@@ -335,6 +336,7 @@
       iter_count[2]  <= 4'd0;
       frame_first    <= 1'b0;
       flag_singular  <= 1'b0;
+      flag_level_singular <= 3'd0;
       flag_converged <= 1'b0;
       flag_clamped   <= 1'b0;
       last_nmasked   <= 14'd0;
@@ -350,6 +352,7 @@
         iter_count[1]  <= 4'd0;
         iter_count[2]  <= 4'd0;
         flag_singular  <= 1'b0;
+        flag_level_singular <= 3'd0;
         flag_converged <= 1'b0;
         flag_clamped   <= 1'b0;
         last_nmasked   <= 14'd0;
@@ -369,6 +372,7 @@
         iter_count[reg_level] <= iter_count_next;
         if (singular) begin
           flag_singular <= 1'b1;
+          flag_level_singular[reg_level] <= 1'b1;
         end else if (converged && level_last) begin
           flag_converged <= 1'b1;
         end
@@ -488,7 +492,7 @@
   assign res_ty    = frame_first ? 16'sd0 : ty;
   assign res_th    = frame_first ? 16'sd0 : th;
   assign res_pose  = frame_first ? POSE_FIRST : pose;
-  assign res_flags = {4'd0, flag_clamped, flag_converged, flag_singular, frame_first};
+  assign res_flags = {1'b0, flag_level_singular, flag_clamped, flag_converged, flag_singular, frame_first};
 
   assign res_words[0] = {8'h5e, res_flags, set_frame[cur_set]};
   assign res_words[1] = {res_ty, res_tx};
