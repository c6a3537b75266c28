diff -ruN a/rtl/codebook/vqd_codebook.sv b/rtl/codebook/vqd_codebook.sv
--- a/rtl/codebook/vqd_codebook.sv	2026-12-25 01:42:26.911082804 +0000
+++ b/rtl/codebook/vqd_codebook.sv	2026-12-25 01:42:35.287355126 +0000
@@ -67,7 +67,8 @@
       .held_valid(held_valid[lane]),
       .held_index(held_index[lane]),
       .held_tag  (held_tag[lane]),
-      .idle_next (lane_idle_next[lane])
+      .idle_next (lane_idle_next[lane]),
+      .scan_en   (scan_en)
     );
 
     assign held_bank[lane] = held_index[lane][1:0];
@@ -77,16 +78,34 @@
   // codebook write
   // the second beat is registered at the port and writes its bank in the next
   // cycle, because the port budget does not cover a path to all sixteen rams
-  always_ff @(posedge clk_core) begin
-    if (cbw_valid && !cbw_half)
-      low_half <= cbw_data;
+  // revision D: each half's registers are clocked through a gate that
+  // opens in the cycles of its beat and throughout shift
+  logic low_clk;
+  logic high_clk;
+
+  vqd_clock_gate u_low_gate (
+    .clk      (clk_core),
+    .enable   (cbw_valid && !cbw_half),
+    .reset    (1'b0),
+    .scan_en  (scan_en),
+    .gated_clk(low_clk)
+  );
+
+  vqd_clock_gate u_high_gate (
+    .clk      (clk_core),
+    .enable   (cbw_valid && cbw_half),
+    .reset    (1'b0),
+    .scan_en  (scan_en),
+    .gated_clk(high_clk)
+  );
+
+  always_ff @(posedge low_clk) begin
+    low_half <= cbw_data;
   end
 
-  always_ff @(posedge clk_core) begin
-    if (cbw_valid && cbw_half) begin
-      high_half <= cbw_data;
-      write_address <= cbw_index[11:2];
-    end
+  always_ff @(posedge high_clk) begin
+    high_half <= cbw_data;
+    write_address <= cbw_index[11:2];
   end
 
   always_ff @(posedge clk_core) begin
@@ -155,7 +174,8 @@
       .out_valid(ret_valid[lane]),
       .out_data ({ret_tag[3*lane +: 3], ret_data[128*lane +: 128]}),
       .out_ready(ret_ready[lane]),
-      .pop      (lane_returned[lane])
+      .pop      (lane_returned[lane]),
+      .scan_en  (scan_en)
     );
   end
 
diff -ruN a/rtl/codebook/vqd_codebook_ram.sv b/rtl/codebook/vqd_codebook_ram.sv
--- a/rtl/codebook/vqd_codebook_ram.sv	2026-12-25 01:42:26.911213429 +0000
+++ b/rtl/codebook/vqd_codebook_ram.sv	2026-12-25 01:42:35.286651559 +0000
@@ -7,8 +7,22 @@
   output logic [127:0] read_data
 );
 
+  logic ram_clk;
+
+  // revision D: the SRAM's clock is gated with its own enable, so that it
+  // sees an edge only in a cycle that reads or writes it. The gate stays
+  // closed in shift, as the SRAM is on no chain, and in a core reset, in
+  // which the enable is low
+  vqd_clock_gate u_gate (
+    .clk      (clk),
+    .enable   (enable),
+    .reset    (1'b0),
+    .scan_en  (1'b0),
+    .gated_clk(ram_clk)
+  );
+
   fakeram_256x128 u_ram (
-    .clk    (clk),
+    .clk    (ram_clk),
     .ce_in  (enable),
     .we_in  (write),
     .addr_in(address),
diff -ruN a/rtl/codebook/vqd_codebook_request.sv b/rtl/codebook/vqd_codebook_request.sv
--- a/rtl/codebook/vqd_codebook_request.sv	2026-12-25 01:42:26.911256820 +0000
+++ b/rtl/codebook/vqd_codebook_request.sv	2026-12-25 01:42:35.287117471 +0000
@@ -12,7 +12,8 @@
   output logic        held_valid,
   output logic [11:0] held_index,
   output logic [2:0]  held_tag,
-  output logic        idle_next
+  output logic        idle_next,
+  input  logic        scan_en
 );
 
   localparam int CREDIT_BITS = $clog2(DEPTH + 1);
@@ -37,11 +38,21 @@
       held_valid <= held_valid_next;
   end
 
-  always_ff @(posedge clk) begin
-    if (accept) begin
-      held_index <= in_index;
-      held_tag <= in_tag;
-    end
+  // revision D: the held index and tag are clocked through a gate that
+  // opens in the cycles that take a request and throughout shift
+  logic held_clk;
+
+  vqd_clock_gate u_held_gate (
+    .clk      (clk),
+    .enable   (accept),
+    .reset    (1'b0),
+    .scan_en  (scan_en),
+    .gated_clk(held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    held_index <= in_index;
+    held_tag <= in_tag;
   end
 
   // return queue credits
diff -ruN a/rtl/codebook/vqd_return_queue.sv b/rtl/codebook/vqd_return_queue.sv
--- a/rtl/codebook/vqd_return_queue.sv	2026-12-25 01:42:26.911305221 +0000
+++ b/rtl/codebook/vqd_return_queue.sv	2026-12-25 01:45:29.239767245 +0000
@@ -9,7 +9,8 @@
   output logic             out_valid,
   output logic [WIDTH-1:0] out_data,
   input  logic             out_ready,
-  output logic             pop
+  output logic             pop,
+  input  logic             scan_en
 );
 
   // the output register is the head entry, so DEPTH - 1 entries stand behind it
@@ -33,12 +34,27 @@
   // every vector takes the write slot, and one that passes straight to the
   // output register leaves it in the same cycle, which keeps out_ready off the
   // write side
+  // revision D: each entry has a clock gate of its own, open in the cycles
+  // that write it and throughout shift
   for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
-    always_ff @(posedge clk) begin
-      if (push && write_slot[entry])
-        store[entry] <= push_data;
+    logic entry_clk;
+
+    vqd_clock_gate u_gate (
+      .clk      (clk),
+      .enable   (push && write_slot[entry]),
+      .reset    (1'b0),
+      .scan_en  (scan_en),
+      .gated_clk(entry_clk)
+    );
+
+    logic [WIDTH-1:0] vector;
+
+    always_ff @(posedge entry_clk) begin
+      vector <= push_data;
     end
 
+    assign store[entry] = vector;
+
     always_ff @(posedge clk) begin
       if (!rst_n)
         occupied[entry] <= 1'b0;
