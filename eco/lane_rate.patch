diff -ruN a/rtl/lane/vqd_lane.sv b/rtl/lane/vqd_lane.sv
--- a/rtl/lane/vqd_lane.sv	2026-12-23 08:53:41.700962849 +0000
+++ b/rtl/lane/vqd_lane.sv	2026-12-23 08:54:00.913839836 +0000
@@ -28,7 +28,6 @@
   logic [47:0]  start_column;
   logic         init;
   logic [6:0]   init_address;
-  logic [1:0]   rate;
   logic [11:0]  width;
   logic         advance;
   logic         stage_enable;
@@ -77,6 +76,7 @@
   logic [15:0]  window2;
   logic [9:0]   triple2;
   logic [224:0] cdf2;
+  logic [6:0]   count2;
   logic [3:0]   base_from_update2;
   logic         valid3;
   logic [1:0]   substream3;
@@ -89,16 +89,18 @@
   logic [15:1]  below3;
   logic [15:0]  hit3;
   logic [224:0] cdf3;
+  logic [6:0]   count3;
   logic [11:0]  rate3;
   logic [3:0]   base_from_update3;
   logic [3:0]   symbol;
   logic [224:0] update_next;
   logic [224:0] update;
+  logic [6:0]   update_count;
   logic [7:0]   index_high;
   logic [255:0] read_data;
-  logic [224:0] read_cdf;
+  logic [231:0] read_cdf;
   logic [255:0] write_data;
-  logic [224:0] cdf_write;
+  logic [231:0] cdf_write;
   logic [224:0] uniform;
   logic         write_enable;
   logic [6:0]   write_address;
@@ -115,7 +117,6 @@
     .reset         (reset[0]),
     .port_reset    (~rst_core_n),
     .cfg_valid     (cfg_valid),
-    .cfg_rate      (cfg_rate),
     .cfg_width     (cfg_width),
     .cfg_length    (cfg_length),
     .cfg_column    (cfg_column),
@@ -125,7 +126,6 @@
     .start_column  (start_column),
     .init          (init),
     .init_address  (init_address),
-    .rate          (rate),
     .width         (width),
     .advance       (advance),
     .stage_enable  (stage_enable),
@@ -257,9 +257,12 @@
     .from_adapt1      (from_adapt1),
     .base_from_update1(base_from_update1),
     .words            (words),
-    .read_data        (read_cdf),
+    .read_data        (read_cdf[224:0]),
+    .read_count       (read_cdf[231:225]),
     .update           (update),
     .update_next      (update_next),
+    .update_count     (update_count),
+    .count3           (count3),
     .valid2           (valid2),
     .substream2       (substream2),
     .slot2            (slot2),
@@ -269,6 +272,7 @@
     .window2          (window2),
     .triple2          (triple2),
     .cdf2             (cdf2),
+    .count2           (count2),
     .base_from_update2(base_from_update2)
   );
 
@@ -278,7 +282,6 @@
     .scan_en          (scan_en),
     .stage_enable     (stage_enable),
     .start            (start),
-    .rate             (rate),
     .valid2           (valid2),
     .substream2       (substream2),
     .slot2            (slot2),
@@ -288,6 +291,7 @@
     .window2          (window2),
     .triple2          (triple2),
     .cdf2             (cdf2),
+    .count2           (count2),
     .base_from_update2(base_from_update2),
     .valid3           (valid3),
     .substream3       (substream3),
@@ -300,6 +304,7 @@
     .below3           (below3),
     .hit3             (hit3),
     .cdf3             (cdf3),
+    .count3           (count3),
     .rate3            (rate3),
     .base_from_update3(base_from_update3)
   );
@@ -317,11 +322,13 @@
     .below3           (below3),
     .hit3             (hit3),
     .cdf3             (cdf3),
+    .count3           (count3),
     .rate3            (rate3),
     .base_from_update3(base_from_update3),
     .symbol           (symbol),
     .update_next      (update_next),
     .update           (update),
+    .update_count     (update_count),
     .range0           (range0),
     .window0          (window0)
   );
@@ -331,13 +338,13 @@
     assign uniform[15*(k-1) +: 15] = 15'(2048 * k);
   end
 
-  assign cdf_write = init ? uniform : update_next;
+  assign cdf_write = init ? {7'd0, uniform} : {count3, update_next};
   assign write_enable = init | (advance & valid3);
   assign write_address = init ? init_address : context3;
 
-  // cdf SRAMs
+  // cdf SRAMs, with the use count above c[15] in SRAM 3
   for (genvar g = 0; g < 4; g++) begin : g_ram
-    localparam int Width = (g == 3) ? 45 : 60;
+    localparam int Width = (g == 3) ? 52 : 60;
 
     assign write_data[64*g +: 64] = 64'(cdf_write[60*g +: Width]);
     assign read_cdf[60*g +: Width] = read_data[64*g +: Width];
diff -ruN a/rtl/lane/vqd_lane_control.sv b/rtl/lane/vqd_lane_control.sv
--- a/rtl/lane/vqd_lane_control.sv	2026-12-23 08:53:41.701161481 +0000
+++ b/rtl/lane/vqd_lane_control.sv	2026-12-23 08:54:11.623717485 +0000
@@ -3,7 +3,6 @@
   input  logic        reset,
   input  logic        port_reset,
   input  logic        cfg_valid,
-  input  logic [1:0]  cfg_rate,
   input  logic [11:0] cfg_width,
   input  logic [15:0] cfg_length,
   input  logic [47:0] cfg_column,
@@ -13,7 +12,6 @@
   output logic [47:0] start_column,
   output logic        init,
   output logic [6:0]  init_address,
-  output logic [1:0]  rate,
   output logic [11:0] width,
   output logic        advance,
   output logic        stage_enable,
@@ -40,7 +38,6 @@
 );
 
   logic        pending_valid;
-  logic [1:0]  pending_rate;
   logic [11:0] pending_width;
   logic [15:0] pending_length;
   logic [47:0] pending_column;
@@ -83,7 +80,6 @@
 
   always_ff @(posedge clk) begin
     if (cfg_valid) begin
-      pending_rate <= cfg_rate;
       pending_width <= cfg_width;
       pending_length <= cfg_length;
       pending_column <= cfg_column;
@@ -122,10 +118,8 @@
   end
 
   always_ff @(posedge clk) begin
-    if (start) begin
-      rate <= pending_rate;
+    if (start)
       width <= pending_width;
-    end
   end
 
   // lane symbol position
diff -ruN a/rtl/lane/vqd_lane_stage1.sv b/rtl/lane/vqd_lane_stage1.sv
--- a/rtl/lane/vqd_lane_stage1.sv	2026-12-23 08:53:41.701423982 +0000
+++ b/rtl/lane/vqd_lane_stage1.sv	2026-12-23 08:54:21.852172252 +0000
@@ -21,8 +21,11 @@
   input  logic         base_from_update1,
   input  logic [767:0] words,
   input  logic [224:0] read_data,
+  input  logic [6:0]   read_count,
   input  logic [224:0] update,
   input  logic [224:0] update_next,
+  input  logic [6:0]   update_count,
+  input  logic [6:0]   count3,
   output logic         valid2,
   output logic [1:0]   substream2,
   output logic [1:0]   slot2,
@@ -32,6 +35,7 @@
   output logic [15:0]  window2,
   output logic [9:0]   triple2,
   output logic [224:0] cdf2,
+  output logic [6:0]   count2,
   output logic [3:0]   base_from_update2
 );
 
@@ -46,6 +50,7 @@
   logic [15:0]  window_filled;
   logic [9:0]   triple;
   logic [224:0] cdf;
+  logic [6:0]   count;
 
   // refill from the bit buffer
   always_comb begin
@@ -81,6 +86,9 @@
     assign cdf[Low +: Width] = from_adapt1[g] ? update_next[Low +: Width] : (from_update1[g] ? update[Low +: Width] : read_data[Low +: Width]);
   end
 
+  // use count, on the selects of SRAM group 3
+  assign count = from_adapt1[3] ? count3 : (from_update1[3] ? update_count : read_count);
+
   vqd_clock_gate u_stage_gate (
     .clk      (clk),
     .enable   (stage_enable),
@@ -105,6 +113,7 @@
     window2 <= window_filled;
     triple2 <= triple;
     cdf2 <= cdf;
+    count2 <= count;
     base_from_update2 <= {4{base_from_update1}};
   end
 
diff -ruN a/rtl/lane/vqd_lane_stage2.sv b/rtl/lane/vqd_lane_stage2.sv
--- a/rtl/lane/vqd_lane_stage2.sv	2026-12-23 08:53:41.701477623 +0000
+++ b/rtl/lane/vqd_lane_stage2.sv	2026-12-23 09:00:10.994457853 +0000
@@ -4,7 +4,6 @@
   input  logic         scan_en,
   input  logic         stage_enable,
   input  logic         start,
-  input  logic [1:0]   rate,
   input  logic         valid2,
   input  logic [1:0]   substream2,
   input  logic [1:0]   slot2,
@@ -14,6 +13,7 @@
   input  logic [15:0]  window2,
   input  logic [9:0]   triple2,
   input  logic [224:0] cdf2,
+  input  logic [6:0]   count2,
   input  logic [3:0]   base_from_update2,
   output logic         valid3,
   output logic [1:0]   substream3,
@@ -26,6 +26,7 @@
   output logic [15:1]  below3,
   output logic [15:0]  hit3,
   output logic [224:0] cdf3,
+  output logic [6:0]   count3,
   output logic [11:0]  rate3,
   output logic [3:0]   base_from_update3
 );
@@ -34,6 +35,8 @@
   logic [15:1]  below;
   logic [16:0]  above;
   logic [15:0]  hit;
+  logic [6:0]   count_base;
+  logic [6:0]   count_next;
   logic [2:0]   rate_select;
 
   // fifteen bound compares
@@ -56,7 +59,11 @@
     assign hit[k] = above[k] & ~above[k+1];
   end
 
-  assign rate_select = {rate == 2'd2, rate == 2'd1, rate == 2'd0};
+  // use count and shift
+  // symbol n-1's count is taken from S3 when it shares the context, because the bypassed count lacks its use
+  assign count_base = base_from_update2[3] ? count3 : count2;
+  assign count_next = count_base[6] ? count_base : count_base + 7'd1;
+  assign rate_select = {count_next[6], ~count_next[6] & (count_next[5:3] != 3'd0), count_next[6:3] == 4'd0};
 
   vqd_clock_gate u_stage_gate (
     .clk      (clk),
@@ -84,6 +91,7 @@
     below3 <= below;
     hit3 <= hit;
     cdf3 <= cdf2;
+    count3 <= count_next;
     base_from_update3 <= base_from_update2;
     rate3 <= {4{rate_select}};
   end
diff -ruN a/rtl/lane/vqd_lane_stage3.sv b/rtl/lane/vqd_lane_stage3.sv
--- a/rtl/lane/vqd_lane_stage3.sv	2026-12-23 08:53:41.701525613 +0000
+++ b/rtl/lane/vqd_lane_stage3.sv	2026-12-23 08:54:11.623383469 +0000
@@ -11,11 +11,13 @@
   input  logic [15:1]  below3,
   input  logic [15:0]  hit3,
   input  logic [224:0] cdf3,
+  input  logic [6:0]   count3,
   input  logic [11:0]  rate3,
   input  logic [3:0]   base_from_update3,
   output logic [3:0]   symbol,
   output logic [224:0] update_next,
   output logic [224:0] update,
+  output logic [6:0]   update_count,
   output logic [15:0]  range0,
   output logic [15:0]  window0
 );
@@ -122,6 +124,7 @@
 
   always_ff @(posedge gated_clock) begin
     update <= update_next;
+    update_count <= count3;
   end
 
 endmodule
