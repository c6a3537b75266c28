diff -ruN a/tb/vqd_tb.sv b/tb/vqd_tb.sv
--- a/tb/vqd_tb.sv	2026-12-24 08:52:26.406074969 +0000
+++ b/tb/vqd_tb.sv	2026-12-24 08:52:26.407510738 +0000
@@ -13,7 +13,7 @@
   localparam int BUFFER_WORDS = 3;
   localparam int FIFO_WORDS = 8;
   localparam int HELD_QUIET_CYCLES = 1000;
-  localparam string CASE_FOLDER = "tests/cases/revision_b/";
+  localparam string CASE_FOLDER = "tests/cases/revision_c/";
 
   // a frame counts as open once this many words have followed its configuration,
   // because by then the configuration has left the 8-word FIFO and the parser
