diff -ruN a/tb/vqd_codebook_tb.sv b/tb/vqd_codebook_tb.sv
--- a/tb/vqd_codebook_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/vqd_codebook_tb.sv	2026-12-23 09:43:04.809386012 +0000
@@ -0,0 +1,515 @@
+module vqd_codebook_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int LANES = 4;
+  localparam int QUEUE_DEPTH = 9;
+  localparam int WAIT_LIMIT = 3;
+  localparam int LOADED = 512;
+  localparam int INDEX_FIFO = 4;
+  localparam int DECODE_CYCLES = 3;
+  localparam int STALL_CYCLES = 2000;
+
+  // ports
+  logic clk_core = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic [3:0] req_valid = '0;
+  wire [3:0] req_ready;
+  logic [47:0] req_index = '0;
+  logic [11:0] req_tag = '0;
+  logic cbw_valid = 1'b0;
+  logic [11:0] cbw_index = '0;
+  logic cbw_half = 1'b0;
+  logic [63:0] cbw_data = '0;
+  wire cbw_idle;
+  wire [3:0] ret_valid;
+  logic [3:0] ret_ready = '0;
+  wire [511:0] ret_data;
+  wire [11:0] ret_tag;
+  logic scan_en = 1'b0;
+  logic [9:0] scan_in = '0;
+  wire [9:0] scan_out;
+
+  vqd_codebook dut (
+    .clk_core  (clk_core),
+    .rst_core_n(rst_core_n),
+    .req_valid (req_valid),
+    .req_ready (req_ready),
+    .req_index (req_index),
+    .req_tag   (req_tag),
+    .cbw_valid (cbw_valid),
+    .cbw_index (cbw_index),
+    .cbw_half  (cbw_half),
+    .cbw_data  (cbw_data),
+    .cbw_idle  (cbw_idle),
+    .ret_valid (ret_valid),
+    .ret_ready (ret_ready),
+    .ret_data  (ret_data),
+    .ret_tag   (ret_tag),
+    .scan_en   (scan_en),
+    .scan_in   (scan_in),
+    .scan_out  (scan_out)
+  );
+
+  // run settings
+  string test_name = "workload";
+  int seed = 1;
+  int requests = 400;
+  int burst_high = 0;
+  int burst_low = 0;
+  bit one_bank = 1'b0;
+  bit random_bank_tail = 1'b0;
+
+  function automatic void fail(string reason);
+    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
+    $fatal(1, "test %s stopped", test_name);
+  endfunction
+
+  function automatic int unsigned next_random(int unsigned state);
+    int unsigned value;
+    value = state;
+    value = value ^ (value << 13);
+    value = value ^ (value >> 17);
+    value = value ^ (value << 5);
+    return value;
+  endfunction
+
+  // clock
+  initial begin
+    real period;
+    period = 1.0416;
+    void'($value$plusargs("period_ns=%f", period));
+    forever #(period / 2.0) clk_core = ~clk_core;
+  end
+
+  // watchdog
+  initial begin
+    #(200000.0);
+    fail("watchdog: run not finished after 200 us");
+  end
+
+  // Loaded indices are 131 k + 7 modulo 4096, which are distinct and cover every bank, RAM and
+  // row bit. The vector of an index is a hash of it, so every row holds other data.
+  function automatic logic [11:0] loaded_index(int slot);
+    return 12'((131 * slot + 7) % 4096);
+  endfunction
+
+  function automatic logic [127:0] vector_of(logic [11:0] index, int pass);
+    int unsigned state;
+    logic [127:0] vector;
+    state = 32'h2545f491 ^ (32'(index) * 32'h9e3779b9) ^ (32'(pass) * 32'h85ebca6b);
+    for (int word = 0; word < 4; word++) begin
+      state = next_random(state);
+      vector[32 * word +: 32] = state;
+    end
+    return vector;
+  endfunction
+
+  int load_pass = 0;
+
+  // lane request streams
+  int unsigned lane_random [LANES];
+  int produced [LANES];
+  int decode_wait [LANES];
+  logic [14:0] index_fifo [LANES][$];
+  logic [14:0] issued [LANES][$];
+  int accepted [LANES];
+  int returned [LANES];
+  int outstanding [LANES];
+  int outstanding_before [LANES];
+
+  function automatic logic [14:0] next_request(int lane);
+    int slot;
+    logic [11:0] index;
+    logic [2:0] tag;
+    lane_random[lane] = next_random(lane_random[lane]);
+    slot = int'(lane_random[lane] % LOADED);
+    index = loaded_index(slot);
+    if (one_bank && !(random_bank_tail && produced[lane] >= requests / 2))
+      while (index[1:0] != 2'd0) begin
+        slot = (slot + 1) % LOADED;
+        index = loaded_index(slot);
+      end
+    tag = {produced[lane] % 37 == 36, 2'(produced[lane])};
+    return {tag, index};
+  endfunction
+
+  // wait monitor
+  bit pending [LANES];
+  logic [1:0] wait_bank [LANES];
+  longint wait_start [LANES];
+  longint earliest_grant [LANES];
+  int ordered = 0;
+
+  typedef struct {
+    int lane;
+    logic [1:0] bank;
+    longint start;
+    longint grant;
+  } grant_record;
+
+  grant_record recent [$];
+  int checked = 0;
+  int hidden = 0;
+  int worst_wait = 0;
+  int wait_count [WAIT_LIMIT + 1];
+
+  // Among requests for one bank whose grants were seen exactly, none may pass one that began to
+  // wait earlier, or in the same cycle from a lower lane.
+  function automatic void check_order(int lane, longint grant);
+    grant_record record;
+    while (recent.size() > 0 && recent[0].grant < grant - 4 * WAIT_LIMIT)
+      void'(recent.pop_front());
+    foreach (recent[slot]) begin
+      record = recent[slot];
+      if (record.bank == wait_bank[lane] && record.grant < grant && record.grant >= wait_start[lane] &&
+          (record.start > wait_start[lane] || (record.start == wait_start[lane] && record.lane > lane)))
+        fail($sformatf("bank %0d: lane %0d, waiting from cycle %0d, granted in %0d after lane %0d, waiting from %0d",
+                       wait_bank[lane], lane, wait_start[lane], grant, record.lane, record.start));
+      if (record.bank == wait_bank[lane] && record.grant < grant && record.grant >= wait_start[lane])
+        ordered++;
+    end
+    record.lane = lane;
+    record.bank = wait_bank[lane];
+    record.start = wait_start[lane];
+    record.grant = grant;
+    recent.push_back(record);
+  endfunction
+
+  // A request waits from the cycle after the edge that takes it, since its entry is reserved at
+  // acceptance. req_ready high shows the register free. req_ready low shows it still full only
+  // while the lane has had a credit in both of the last two cycles, so that a credit counted one
+  // cycle late cannot pass for a waiting request.
+  function automatic void watch_grant(int lane, longint cycle, bit ready, bit credit);
+    int upper;
+    if (!pending[lane])
+      return;
+    if (ready) begin
+      upper = int'(cycle - 2 - wait_start[lane]);
+      if (upper <= WAIT_LIMIT) begin
+        checked++;
+        if (earliest_grant[lane] == cycle - 2) begin
+          wait_count[upper]++;
+          check_order(lane, cycle - 2);
+        end
+        if (upper > worst_wait)
+          worst_wait = upper;
+      end else begin
+        hidden++;
+      end
+      pending[lane] = 1'b0;
+    end else if (credit) begin
+      earliest_grant[lane] = cycle - 1;
+      if (earliest_grant[lane] - wait_start[lane] > WAIT_LIMIT)
+        fail($sformatf("lane %0d: request %0d not granted %0d cycles after it began to wait", lane,
+                       accepted[lane] - 1, earliest_grant[lane] - wait_start[lane]));
+    end
+  endfunction
+
+  // driver and checker
+  bit directed = 1'b0;
+  bit idle_before = 1'b0;
+  longint cycle = 0;
+  longint last_progress = 0;
+  bit traffic = 1'b0;
+  int unsigned ready_random = 1;
+  int burst_left = 0;
+  bit burst_level = 1'b0;
+  logic [3:0] ready_next;
+
+  always @(posedge clk_core) begin
+    logic [14:0] entry;
+    logic [127:0] vector;
+    bit credit;
+
+    cycle++;
+    if (!rst_core_n || !traffic) begin
+      for (int lane = 0; lane < LANES; lane++)
+        pending[lane] = 1'b0;
+    end else begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        credit = outstanding[lane] < QUEUE_DEPTH && outstanding_before[lane] < QUEUE_DEPTH;
+        outstanding_before[lane] = outstanding[lane];
+        if ($isunknown({req_ready[lane], ret_valid[lane]}))
+          fail($sformatf("lane %0d: req_ready %b ret_valid %b unknown", lane, req_ready[lane], ret_valid[lane]));
+        watch_grant(lane, cycle, req_ready[lane], credit);
+
+        // request taken
+        if (req_valid[lane] && req_ready[lane]) begin
+          if (outstanding[lane] >= QUEUE_DEPTH)
+            fail($sformatf("lane %0d: request taken with %0d vectors outstanding", lane, outstanding[lane]));
+          entry = index_fifo[lane].pop_front();
+          issued[lane].push_back(entry);
+          accepted[lane]++;
+          outstanding[lane]++;
+          pending[lane] = 1'b1;
+          wait_bank[lane] = entry[1:0];
+          wait_start[lane] = cycle;
+          earliest_grant[lane] = cycle;
+          last_progress = cycle;
+        end
+
+        // vector returned
+        if (ret_valid[lane] && ret_ready[lane]) begin
+          if (issued[lane].size() == 0)
+            fail($sformatf("lane %0d: ret_valid with no request outstanding", lane));
+          entry = issued[lane].pop_front();
+          vector = vector_of(entry[11:0], load_pass);
+          if (ret_data[128 * lane +: 128] !== vector || ret_tag[3 * lane +: 3] !== entry[14:12])
+            fail($sformatf("lane %0d vector %0d, index %0d: ret_data %h tag %b, expected %h tag %b", lane,
+                           returned[lane], entry[11:0], ret_data[128 * lane +: 128], ret_tag[3 * lane +: 3],
+                           vector, entry[14:12]));
+          returned[lane]++;
+          outstanding[lane]--;
+          last_progress = cycle;
+        end
+
+        // decode at one index in three cycles into a four-entry FIFO, as a lane does
+        if (decode_wait[lane] > 0)
+          decode_wait[lane]--;
+        if (decode_wait[lane] == 0 && produced[lane] < requests && index_fifo[lane].size() < INDEX_FIFO) begin
+          index_fifo[lane].push_back(next_request(lane));
+          produced[lane]++;
+          decode_wait[lane] = DECODE_CYCLES;
+        end
+        req_valid[lane] <= index_fifo[lane].size() > 0;
+        if (index_fifo[lane].size() > 0) begin
+          req_index[12 * lane +: 12] <= index_fifo[lane][0][11:0];
+          req_tag[3 * lane +: 3] <= index_fifo[lane][0][14:12];
+        end
+      end
+
+      if (cycle - last_progress > STALL_CYCLES)
+        fail($sformatf("no progress for %0d cycles", STALL_CYCLES));
+    end
+
+    // return ready pattern
+    ready_random = next_random(ready_random);
+    if (burst_high > 0) begin
+      if (burst_left == 0) begin
+        burst_level = ~burst_level;
+        burst_left = 1 + (ready_random >> 8) % (burst_level ? burst_high : burst_low);
+      end
+      burst_left--;
+      ready_next = {4{burst_level}};
+    end else begin
+      ready_next = 4'b1111;
+    end
+    ret_ready <= traffic ? ready_next : {LANES{directed}};
+
+    // load rule
+    // beats come only while cbw_idle has been high for two cycles and no lane presents an index, so
+    // no request meets a write and the wait bound applies
+    if (cbw_valid && (cbw_idle !== 1'b1 || !idle_before || req_valid != '0))
+      fail($sformatf("codebook beat against the load rule: cbw_idle %b, before %b, req_valid %b", cbw_idle,
+                     idle_before, req_valid));
+    idle_before = cbw_idle === 1'b1;
+  end
+
+  // The initial block drives the ports and the run state between clock edges, so that no
+  // simulator's order of events at an edge can change what the design takes.
+  task automatic load_codebook();
+    for (int slot = 0; slot < LOADED; slot++) begin
+      logic [127:0] vector;
+      vector = vector_of(loaded_index(slot), load_pass);
+      for (int half = 0; half < 2; half++) begin
+        @(negedge clk_core);
+        cbw_valid = 1'b1;
+        cbw_index = loaded_index(slot);
+        cbw_half = half[0];
+        cbw_data = vector[64 * half +: 64];
+      end
+    end
+    @(negedge clk_core);
+    cbw_valid = 1'b0;
+  endtask
+
+  // directed grant orders
+  // Every request targets bank 0. Each lane offers from its first cycle and keeps offering until its
+  // requests are all taken, and ret_ready stays high, so each vector returns three cycles after its
+  // grant. grants names the lane granted in each cycle from the first offer, '.' for none.
+  localparam int DIRECTED_CYCLES = 16;
+  localparam int RETURN_CYCLES = 3;
+
+  int directed_failures = 0;
+
+  function automatic logic [11:0] bank_zero_index(int number);
+    logic [11:0] index;
+    int found;
+    found = 0;
+    for (int slot = 0; slot < LOADED; slot++) begin
+      index = loaded_index(slot);
+      if (index[1:0] == 2'd0) begin
+        if (found == number)
+          return index;
+        found++;
+      end
+    end
+    fail("too few loaded indices in bank 0");
+    return '0;
+  endfunction
+
+  task automatic directed_order(string name, int first [LANES], int count [LANES], string grants);
+    logic [11:0] sent [LANES][$];
+    logic [11:0] index;
+    int taken [LANES];
+    string expected;
+    string seen;
+    string mark;
+    bit offer;
+    bit wrong_data;
+
+    expected = {DIRECTED_CYCLES{"."}};
+    for (int grant = 0; grant < grants.len(); grant++)
+      if (grants[grant] != ".")
+        expected[grant + RETURN_CYCLES] = grants[grant];
+    seen = "";
+    wrong_data = 1'b0;
+    for (int lane = 0; lane < LANES; lane++)
+      taken[lane] = 0;
+
+    @(negedge clk_core);
+    directed = 1'b1;
+    @(negedge clk_core);
+    for (int step = 0; step < DIRECTED_CYCLES; step++) begin
+      mark = ".";
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (ret_valid[lane] && ret_ready[lane]) begin
+          index = sent[lane].size() > 0 ? sent[lane].pop_front() : 12'd0;
+          if (ret_data[128 * lane +: 128] !== vector_of(index, load_pass))
+            wrong_data = 1'b1;
+          mark = mark == "." ? $sformatf("%0d", lane) : "*";
+        end
+
+        offer = step >= first[lane] && taken[lane] < count[lane];
+        req_valid[lane] <= offer;
+        if (offer) begin
+          index = bank_zero_index(8 * lane + taken[lane]);
+          req_index[12 * lane +: 12] <= index;
+          req_tag[3 * lane +: 3] <= 3'(taken[lane]);
+          if (req_ready[lane]) begin
+            sent[lane].push_back(index);
+            taken[lane]++;
+          end
+        end
+      end
+      seen = {seen, mark};
+      @(negedge clk_core);
+    end
+    req_valid <= '0;
+    directed = 1'b0;
+
+    for (int lane = 0; lane < LANES; lane++)
+      if (taken[lane] != count[lane] || sent[lane].size() != 0)
+        wrong_data = 1'b1;
+    if (seen != expected || wrong_data) begin
+      directed_failures++;
+      $display("directed %s: returns %s, expected %s, data %s: FAIL", name, seen, expected,
+               wrong_data ? "wrong" : "right");
+    end else begin
+      $display("directed %s: returns %s: pass", name, seen);
+    end
+    repeat (4) @(negedge clk_core);
+  endtask
+
+  task automatic run_directed();
+    // bound reached, lanes 0 and 1 sending again at once
+    directed_order("bound", '{0, 0, 0, 0}, '{3, 3, 1, 1}, ".01230101");
+
+    // fixed priority would hold lane 2 off behind lanes 0 and 1
+    directed_order("fixed_priority", '{0, 1, 0, 0}, '{3, 3, 1, 0}, ".0210101");
+
+    // ties go to the lower lane
+    directed_order("ties", '{0, 0, 0, 0}, '{1, 1, 0, 0}, ".01");
+
+    // a 1-bit count would grant lane 2 ahead of the older lane 3
+    directed_order("one_bit_count", '{0, 0, 1, 0}, '{2, 1, 1, 1}, ".01320");
+
+    // lane 0's second index waits from its acceptance, not from its offer
+    directed_order("wait_from_offer", '{0, 1, 1, 0}, '{2, 1, 1, 0}, ".0120");
+
+    if (directed_failures > 0)
+      fail($sformatf("%0d directed grant orders wrong", directed_failures));
+  endtask
+
+  task automatic run_traffic();
+    for (int lane = 0; lane < LANES; lane++) begin
+      produced[lane] = 0;
+      accepted[lane] = 0;
+      returned[lane] = 0;
+      decode_wait[lane] = 0;
+    end
+    @(negedge clk_core);
+    traffic = 1'b1;
+    last_progress = cycle;
+    for (int lane = 0; lane < LANES; lane++)
+      wait (returned[lane] == requests);
+    @(negedge clk_core);
+    traffic = 1'b0;
+    repeat (4) @(negedge clk_core);
+    if (cbw_idle !== 1'b1)
+      fail("cbw_idle low after every vector has returned");
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    case (test_name)
+      "workload": begin
+        requests = 600;
+      end
+      "one_bank": begin
+        one_bank = 1'b1;
+        burst_high = 40;
+        burst_low = 24;
+      end
+      "credit_stalls": begin
+        one_bank = 1'b1;
+        random_bank_tail = 1'b1;
+        burst_high = 24;
+        burst_low = 400;
+      end
+      default: fail({"unknown test ", test_name});
+    endcase
+    ready_random = next_random(32'h7654321 ^ (seed * 32'h85ebca6b));
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_random[lane] = next_random(32'h1234567 ^ (seed * 32'h9e3779b9) ^ (lane * 32'h27d4eb2f));
+      outstanding[lane] = 0;
+      outstanding_before[lane] = 0;
+    end
+    for (int wait_cycles = 0; wait_cycles <= WAIT_LIMIT; wait_cycles++)
+      wait_count[wait_cycles] = 0;
+
+    // synchronous reset, then a load while idle
+    rst_core_n = 1'b0;
+    repeat (8) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    repeat (4) @(negedge clk_core);
+    if (cbw_idle !== 1'b1 || $isunknown(req_ready))
+      fail($sformatf("after reset: cbw_idle %b req_ready %b", cbw_idle, req_ready));
+    load_codebook();
+    repeat (2) @(negedge clk_core);
+    run_directed();
+    run_traffic();
+
+    // a second load changes every vector, which later reads must return
+    load_pass = 1;
+    load_codebook();
+    repeat (2) @(negedge clk_core);
+    run_traffic();
+
+    $display("test %s: %0d requests a lane in two passes, %0d cycles", test_name, 2 * requests, cycle);
+    $display("waits of 0 to %0d cycles seen exactly: %0d %0d %0d %0d", WAIT_LIMIT, wait_count[0], wait_count[1],
+             wait_count[2], wait_count[3]);
+    $display("%0d grants seen exactly after another grant of the same bank in their wait", ordered);
+    $display("FIGURE bank_requests_checked %0d", checked);
+    $display("FIGURE bank_requests_hidden %0d", hidden);
+    $display("FIGURE max_bank_wait %0d", worst_wait);
+    if (checked == 0)
+      fail("no request's grant was seen");
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/vqd_tb.sv b/tb/vqd_tb.sv
--- a/tb/vqd_tb.sv	2026-12-23 09:43:04.800022377 +0000
+++ b/tb/vqd_tb.sv	2026-12-23 09:43:05.038435454 +0000
@@ -13,6 +13,7 @@
   localparam int BUFFER_WORDS = 3;
   localparam int FIFO_WORDS = 8;
   localparam int HELD_QUIET_CYCLES = 1000;
+  localparam string CASE_FOLDER = "tests/cases/revision_b/";
 
   // a frame counts as open once this many words have followed its configuration,
   // because by then the configuration has left the 8-word FIFO and the parser
@@ -211,7 +212,7 @@
     int beat_total;
     int frame;
 
-    path = {"tests/cases/", name, ".info.hex"};
+    path = {CASE_FOLDER, name, ".info.hex"};
     handle = $fopen(path, "r");
     if (handle == 0)
       fail({"missing case file ", path});
@@ -228,7 +229,7 @@
     if (frame_count < 1 || frame_count > FRAME_LIMIT)
       fail($sformatf("case %s: %0d frames out of range", name, frame_count));
 
-    path = {"tests/cases/", name, ".stream.hex"};
+    path = {CASE_FOLDER, name, ".stream.hex"};
     handle = $fopen(path, "r");
     if (handle == 0)
       fail({"missing case file ", path});
@@ -236,7 +237,7 @@
     $readmemh(path, stream_words, 0, stream_count - 1);
 
     if (expect_count > 0) begin
-      path = {"tests/cases/", name, ".expect.hex"};
+      path = {CASE_FOLDER, name, ".expect.hex"};
       handle = $fopen(path, "r");
       if (handle == 0)
         fail({"missing case file ", path});
@@ -275,7 +276,7 @@
     int handle;
     string path;
     logic [31:0] words [BANDS];
-    path = {"tests/cases/", name, ".held.hex"};
+    path = {CASE_FOLDER, name, ".held.hex"};
     handle = $fopen(path, "r");
     if (handle == 0)
       fail({"missing case file ", path});
