diff -ruN a/rtl/codebook/vqd_bank_arbiter.sv b/rtl/codebook/vqd_bank_arbiter.sv
--- a/rtl/codebook/vqd_bank_arbiter.sv	2026-12-23 08:53:41.700316208 +0000
+++ b/rtl/codebook/vqd_bank_arbiter.sv	2026-12-23 09:00:10.995108361 +0000
@@ -1,4 +1,5 @@
 module vqd_bank_arbiter (
+  input  logic            clk,
   input  logic [3:0]      request_valid,
   input  logic [3:0][1:0] request_bank,
   input  logic [3:0]      bank_blocked,
@@ -8,15 +9,30 @@
 );
 
   logic [3:0][3:0] bank_request;
+  logic [3:0][1:0] wait_count;
   logic [3:0][3:0] precedes;
 
+  // wait counts
+  // a held request has its return queue entry already, so it waits from its first cycle. it is granted
+  // by its fourth cycle and the count does not wrap, unless a codebook write delays the grant
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      if (request_valid[lane] && !lane_granted[lane])
+        wait_count[lane] <= wait_count[lane] + 2'd1;
+      else
+        wait_count[lane] <= 2'd0;
+    end
+  end
+
   // pairwise lane order, shared by the four banks
-  // precedes[a][b] is high when lane a wins a bank against lane b. the order is
-  // fixed, lower lane first, and an order by age would replace only this table
+  // precedes[a][b] is high when lane a wins a bank against lane b. the lane that has
+  // waited longer wins and the lower lane wins a tie, so six compares fill the table
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
-      for (int other = 0; other < 4; other++) begin
-        precedes[lane][other] = lane < other;
+      precedes[lane][lane] = 1'b0;
+      for (int other = lane + 1; other < 4; other++) begin
+        precedes[lane][other] = wait_count[lane] >= wait_count[other];
+        precedes[other][lane] = !precedes[lane][other];
       end
     end
   end
diff -ruN a/rtl/codebook/vqd_codebook.sv b/rtl/codebook/vqd_codebook.sv
--- a/rtl/codebook/vqd_codebook.sv	2026-12-23 08:53:41.700371301 +0000
+++ b/rtl/codebook/vqd_codebook.sv	2026-12-23 08:54:22.007306756 +0000
@@ -101,6 +101,7 @@
   assign write_data = {high_half, low_half};
 
   vqd_bank_arbiter u_arbiter (
+    .clk          (clk_core),
     .request_valid(held_valid),
     .request_bank (held_bank),
     .bank_blocked (bank_write),
