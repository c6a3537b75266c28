diff -ruN a/rtl/lane/vqd_lane_stage2.sv b/rtl/lane/vqd_lane_stage2.sv
--- a/rtl/lane/vqd_lane_stage2.sv	2026-12-24 08:29:35.044071422 +0000
+++ b/rtl/lane/vqd_lane_stage2.sv	2026-12-24 08:29:35.236972239 +0000
@@ -63,7 +63,7 @@
   // symbol n-1's count is taken from S3 when it shares the context, because the bypassed count lacks its use
   assign count_base = base_from_update2[3] ? count3 : count2;
   assign count_next = count_base[6] ? count_base : count_base + 7'd1;
-  assign rate_select = {count_next[6], ~count_next[6] & (count_next[5:3] != 3'd0), count_next[6:3] == 4'd0};
+  assign rate_select = {count_next >= 7'd48, count_next >= 7'd16 && count_next < 7'd48, count_next < 7'd16};
 
   vqd_clock_gate u_stage_gate (
     .clk      (clk),
