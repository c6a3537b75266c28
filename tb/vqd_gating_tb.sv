module vqd_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int QUEUE_DEPTH = 9;
  localparam int ROWS = 16;
  localparam int OFFER_FIFO = 4;
  localparam int STALL_LIMIT = 3000;
  localparam int READY_LIMIT = 3;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [3:0] req_valid = '0;
  wire [3:0] req_ready;
  logic [47:0] req_index = '0;
  logic [11:0] req_tag = '0;
  logic cbw_valid = 1'b0;
  logic [11:0] cbw_index = '0;
  logic cbw_half = 1'b0;
  logic [63:0] cbw_data = '0;
  wire cbw_idle;
  wire [3:0] ret_valid;
  logic [3:0] ret_ready = '0;
  wire [511:0] ret_data;
  wire [11:0] ret_tag;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  vqd_codebook dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_index (req_index),
    .req_tag   (req_tag),
    .cbw_valid (cbw_valid),
    .cbw_index (cbw_index),
    .cbw_half  (cbw_half),
    .cbw_data  (cbw_data),
    .cbw_idle  (cbw_idle),
    .ret_valid (ret_valid),
    .ret_ready (ret_ready),
    .ret_data  (ret_data),
    .ret_tag   (ret_tag),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  string test_name = "loads";
  int seed = 1;
  longint cycle = 0;
  int unsigned random_state = 32'h1;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", reason, test_name, cycle, $realtime);
    $fatal(1, "test %s stopped", test_name);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [63:0] random_half();
    return {random_word(), random_word()};
  endfunction

  // clock
  initial begin
    real period;
    period = 1.0416;
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  // watchdog
  initial begin
    #(400000.0);
    fail("watchdog: run not finished after 400 us");
  end

  // Bank index[1:0], SRAM index[11:10] and row index[9:2]. The loaded rows of
  // each SRAM are spread over the address range.
  function automatic logic [11:0] index_of(int bank, int ram, int row);
    return {2'(ram), 8'(row), 2'(bank)};
  endfunction

  function automatic int loaded_row(int slot);
    return (17 * slot + 3) % 256;
  endfunction

  // reference contents
  logic [127:0] contents [4096];
  bit loaded [4096];
  logic [63:0] latest_low = '0;

  typedef struct {
    logic [11:0] index;
    logic [2:0]  tag;
    longint      due;
  } request_entry;

  typedef struct {
    logic [11:0]  index;
    logic [2:0]   tag;
    logic [127:0] vector;
    longint       taken;
    longint       due;
  } return_entry;

  typedef struct {
    bit          valid;
    logic [11:0] index;
    bit          half;
    logic [63:0] data;
  } beat_entry;

  request_entry offers [LANES][$];
  return_entry expected [LANES][$];
  beat_entry beats [$];

  // stimulus settings, changed by the test sequences between edges
  bit checking = 1'b0;
  bit hold_ready [LANES];
  int ready_percent [LANES];
  int burst_high = 0;
  int burst_low = 0;
  int burst_left [LANES];
  bit burst_on [LANES];
  int traffic_left [LANES];
  int produce_gap = 2;
  int produce_wait [LANES];
  int focus_bank = -1;
  int focus_ram = -1;
  int loads_left = 0;
  int load_spacing = 0;
  longint release_edge = -1;
  bit taken_after_release [LANES];

  // run counts
  int requests_taken = 0;
  int vectors_checked = 0;
  int returns_timed = 0;
  int beats_taken = 0;
  int vectors_written = 0;
  int resets_applied = 0;
  int full_stall_cycles = 0;
  int dropped_in_reset = 0;

  function automatic logic [11:0] pick_index();
    int bank;
    int ram;
    bank = focus_bank < 0 ? random_below(4) : focus_bank;
    ram = focus_ram < 0 ? random_below(4) : focus_ram;
    return index_of(bank, ram, loaded_row(random_below(ROWS)));
  endfunction

  function automatic bit index_outstanding(logic [11:0] index);
    for (int lane = 0; lane < LANES; lane++)
      foreach (expected[lane][entry])
        if (expected[lane][entry].index == index)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit busy();
    if (beats.size() != 0 || loads_left != 0)
      return 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (offers[lane].size() != 0 || expected[lane].size() != 0 || traffic_left[lane] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void queue_beat(bit valid, logic [11:0] index, bit half);
    beat_entry entry;
    entry.valid = valid;
    entry.index = index;
    entry.half = half;
    entry.data = random_half();
    beats.push_back(entry);
  endfunction

  // a vector's two beats, half 0 sometimes sent twice, with gaps of garbage
  // on the port between them
  function automatic void queue_vector(logic [11:0] index, int spacing, bit repeat_low);
    if (repeat_low)
      queue_beat(1'b1, index, 1'b0);
    queue_beat(1'b1, index, 1'b0);
    for (int gap = 0; gap < spacing; gap++)
      queue_beat(1'b0, index, 1'b0);
    queue_beat(1'b1, index, 1'b1);
  endfunction

  function automatic void queue_offer(int lane, logic [11:0] index, longint due);
    request_entry entry;
    entry.index = index;
    entry.tag = 3'(random_word());
    entry.due = due;
    offers[lane].push_back(entry);
  endfunction

  // monitor and driver
  // The design's reset register is mirrored here: an edge resets the design
  // when rst_core_n was low at the edge before, and the outputs hold their
  // reset values in the cycle after such an edge.
  bit reset_register_n = 1'b0;
  bit reset_register_before_n = 1'b0;
  bit idle_expected = 1'b1;
  bit stalled [LANES];
  logic [130:0] stalled_return [LANES];
  longint last_progress = 0;

  always @(posedge clk_core) begin
    bit resetting;
    bit outputs_reset;
    int outstanding [LANES];
    return_entry returned;
    return_entry taken;
    request_entry offer;
    beat_entry beat;
    logic [127:0] data;
    logic [2:0] tag;
    bit next_ready [LANES];

    cycle++;
    resetting = !reset_register_n;
    outputs_reset = !reset_register_before_n;

    if (checking) begin
      for (int lane = 0; lane < LANES; lane++)
        outstanding[lane] = expected[lane].size();

      if ($isunknown({req_ready, ret_valid, cbw_idle}))
        fail($sformatf("req_ready %b ret_valid %b cbw_idle %b unknown", req_ready, ret_valid, cbw_idle));

      if (outputs_reset) begin
        if (req_ready != '0 || ret_valid != '0 || cbw_idle !== 1'b1)
          fail($sformatf("in reset: req_ready %b ret_valid %b cbw_idle %b", req_ready, ret_valid, cbw_idle));
      end else begin
        if (cbw_idle !== idle_expected)
          fail($sformatf("cbw_idle %b with %0d %0d %0d %0d vectors outstanding", cbw_idle, outstanding[0],
                         outstanding[1], outstanding[2], outstanding[3]));

        for (int lane = 0; lane < LANES; lane++) begin
          data = ret_data[128 * lane +: 128];
          tag = ret_tag[3 * lane +: 3];

          // a stalled return holds
          if (stalled[lane] && (!ret_valid[lane] || {tag, data} !== stalled_return[lane]))
            fail($sformatf("lane %0d: stalled return changed, ret_valid %b", lane, ret_valid[lane]));

          // vector returned
          if (ret_valid[lane] && ret_ready[lane]) begin
            if (expected[lane].size() == 0)
              fail($sformatf("lane %0d: ret_valid with no request outstanding", lane));
            returned = expected[lane].pop_front();
            if (data !== returned.vector || tag !== returned.tag)
              fail($sformatf("lane %0d index %h taken in cycle %0d: ret_data %h tag %0d, expected %h tag %0d", lane,
                             returned.index, returned.taken, data, tag, returned.vector, returned.tag));
            if (returned.due != 0 && returned.due != cycle)
              fail($sformatf("lane %0d index %h taken in cycle %0d: returned in cycle %0d, expected in %0d", lane,
                             returned.index, returned.taken, cycle, returned.due));
            if (returned.due != 0)
              returns_timed++;
            vectors_checked++;
            last_progress = cycle;
          end
          if (expected[lane].size() == QUEUE_DEPTH && !ret_ready[lane])
            full_stall_cycles++;
        end
      end

      if (!resetting) begin
        // codebook beat
        if (cbw_valid) begin
          if (!cbw_half) begin
            latest_low = cbw_data;
          end else begin
            contents[cbw_index] = {cbw_data, latest_low};
            loaded[cbw_index] = 1'b1;
            vectors_written++;
          end
          beats_taken++;
          last_progress = cycle;
        end

        // request taken, which reads the contents after this edge's beat
        for (int lane = 0; lane < LANES; lane++) begin
          if (req_valid[lane] && req_ready[lane]) begin
            if (outstanding[lane] >= QUEUE_DEPTH)
              fail($sformatf("lane %0d: request taken with %0d vectors outstanding", lane, outstanding[lane]));
            if (offers[lane].size() == 0 || req_index[12 * lane +: 12] !== offers[lane][0].index)
              fail($sformatf("lane %0d: request taken that the bench did not offer", lane));
            offer = offers[lane].pop_front();
            if (!loaded[offer.index])
              fail($sformatf("lane %0d: index %h read before it was loaded", lane, offer.index));
            taken.index = offer.index;
            taken.tag = offer.tag;
            taken.vector = contents[offer.index];
            taken.taken = cycle;
            taken.due = offer.due;
            expected[lane].push_back(taken);
            requests_taken++;
            taken_after_release[lane] = 1'b1;
            last_progress = cycle;
          end

          // first access after a reset
          if (cycle == release_edge + READY_LIMIT && !taken_after_release[lane])
            fail($sformatf("lane %0d: no request taken %0d cycles after the reset ended", lane, READY_LIMIT));
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (req_valid[lane] || cbw_valid)
            fail("bench drove a transfer into an edge that resets the design");
          dropped_in_reset += expected[lane].size();
          expected[lane].delete();
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        stalled[lane] = !resetting && ret_valid[lane] && !ret_ready[lane];
        stalled_return[lane] = {ret_tag[3 * lane +: 3], ret_data[128 * lane +: 128]};
      end

      if (busy() && cycle - last_progress > STALL_LIMIT)
        fail($sformatf("no progress for %0d cycles", STALL_LIMIT));
    end

    idle_expected = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (expected[lane].size() != 0)
        idle_expected = 1'b0;
    reset_register_before_n = reset_register_n;
    reset_register_n = rst_core_n;

    // random traffic, one index in produce_gap + 1 cycles a lane
    for (int lane = 0; lane < LANES; lane++) begin
      if (traffic_left[lane] > 0 && offers[lane].size() < OFFER_FIFO) begin
        if (produce_wait[lane] > 0) begin
          produce_wait[lane]--;
        end else begin
          queue_offer(lane, pick_index(), 0);
          traffic_left[lane]--;
          produce_wait[lane] = produce_gap;
        end
      end
    end

    // random loads over the loaded indices
    if (loads_left > 0 && beats.size() == 0) begin
      queue_vector(pick_index(), random_below(load_spacing + 1), random_below(4) == 0);
      loads_left--;
    end

    // requests, with garbage on the port when none is offered
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_core_n && offers[lane].size() > 0) begin
        req_valid[lane] <= 1'b1;
        req_index[12 * lane +: 12] <= offers[lane][0].index;
        req_tag[3 * lane +: 3] <= offers[lane][0].tag;
      end else begin
        req_valid[lane] <= 1'b0;
        req_index[12 * lane +: 12] <= 12'(random_word());
        req_tag[3 * lane +: 3] <= 3'(random_word());
      end
    end

    // return ready
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_high > 0) begin
        if (burst_left[lane] == 0) begin
          burst_on[lane] = !burst_on[lane];
          burst_left[lane] = 1 + random_below(burst_on[lane] ? burst_high : burst_low);
        end
        burst_left[lane]--;
        next_ready[lane] = burst_on[lane];
      end else begin
        next_ready[lane] = random_below(100) < ready_percent[lane];
      end
      ret_ready[lane] <= next_ready[lane] && !hold_ready[lane];
    end

    // Beats, with garbage on the port between them. The second beat of an
    // index waits while a request for that index is outstanding, because
    // such a request may be granted before or after the write.
    if (rst_core_n && beats.size() > 0 && !(beats[0].valid && beats[0].half && index_outstanding(beats[0].index))) begin
      beat = beats.pop_front();
      cbw_valid <= beat.valid;
      cbw_index <= beat.valid ? beat.index : 12'(random_word());
      cbw_half <= beat.valid ? beat.half : random_word() % 2 == 1;
      cbw_data <= beat.valid ? beat.data : random_half();
    end else begin
      cbw_valid <= 1'b0;
      cbw_index <= 12'(random_word());
      cbw_half <= random_word() % 2 == 1;
      cbw_data <= random_half();
    end
  end

  // sequences
  // The tasks below run between edges. Whatever they queue at the falling
  // edge of cycle k is driven from edge k and can be taken at edge k + 1.
  task automatic settle();
    while (busy())
      @(negedge clk_core);
    repeat (4) @(negedge clk_core);
  endtask

  task automatic set_ready(int percent);
    burst_high = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      hold_ready[lane] = 1'b0;
      ready_percent[lane] = percent;
    end
  endtask

  task automatic set_bursts(int high, int low);
    for (int lane = 0; lane < LANES; lane++) begin
      hold_ready[lane] = 1'b0;
      burst_left[lane] = random_below(low + 1);
      burst_on[lane] = 1'b0;
    end
    burst_low = low;
    burst_high = high;
  endtask

  task automatic start_traffic(int count, int gap);
    produce_gap = gap;
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_left[lane] = count;
      produce_wait[lane] = random_below(gap + 1);
    end
  endtask

  // every SRAM gets ROWS vectors, with gaps and repeated low halves
  task automatic load_all();
    for (int ram = 0; ram < 4; ram++)
      for (int bank = 0; bank < 4; bank++)
        for (int slot = 0; slot < ROWS; slot++) begin
          queue_vector(index_of(bank, ram, loaded_row(slot)), random_below(3), random_below(8) == 0);
          @(negedge clk_core);
        end
    settle();
  endtask

  // A request taken at the edge of the second beat reads the new vector. The
  // write takes the bank in the next cycle, so lanes 0 to 2, taken at that
  // edge, are granted in the three cycles after it and lane 0 reads the
  // written SRAM in the first cycle after its write. Lane 3 reads the same
  // SRAM in the cycle before the write and the new vector after lane 2.
  task automatic read_after_write(int bank, int ram);
    logic [11:0] written;
    logic [11:0] same_ram;
    logic [11:0] read_first;
    logic [11:0] other_ram;
    longint second_beat;

    written = index_of(bank, ram, loaded_row(random_below(ROWS)));
    same_ram = written;
    while (same_ram == written)
      same_ram = index_of(bank, ram, loaded_row(random_below(ROWS)));
    read_first = written;
    while (read_first == written)
      read_first = index_of(bank, ram, loaded_row(random_below(ROWS)));
    other_ram = index_of(bank, (ram + 1 + random_below(3)) % 4, loaded_row(random_below(ROWS)));

    @(negedge clk_core);
    second_beat = cycle + 3;
    queue_beat(1'b1, written, 1'b0);
    queue_offer(3, read_first, second_beat + 3);
    queue_offer(3, written, second_beat + 8);
    @(negedge clk_core);
    queue_beat(1'b1, written, 1'b1);
    queue_offer(0, written, second_beat + 5);
    queue_offer(1, same_ram, second_beat + 6);
    queue_offer(2, other_ram, second_beat + 7);
    settle();
  endtask

  // four back-to-back writes of one SRAM, then four lanes read it in the
  // cycles after the last write
  task automatic write_burst(int bank, int ram);
    logic [11:0] written [4];
    longint last_edge;

    @(negedge clk_core);
    last_edge = cycle + 9;
    for (int slot = 0; slot < 4; slot++) begin
      written[slot] = index_of(bank, ram, loaded_row((4 * bank + ram + 5 * slot) % ROWS));
      queue_vector(written[slot], 0, 1'b0);
    end
    repeat (7) @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++)
      queue_offer(lane, written[(lane + 3) % 4], last_edge + 5 + lane);
    settle();
  endtask

  // Lanes in mask offer count indices of one bank from the same cycle, on one
  // SRAM or on one SRAM each, and offer the next as soon as one is taken. The
  // first requests are granted in lane order in the cycles after they are
  // taken, so each lane's first vector has a fixed return cycle.
  task automatic meet(int mask, int bank, bit same_ram, int count);
    int ram;
    int order;
    longint edge_taken;

    @(negedge clk_core);
    edge_taken = cycle + 2;
    ram = random_below(4);
    order = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        for (int number = 0; number < count; number++)
          queue_offer(lane, index_of(bank, same_ram ? ram : (ram + lane) % 4, loaded_row(random_below(ROWS))),
                      number == 0 ? edge_taken + 4 + order : 0);
        order++;
      end
    end
    settle();
  endtask

  // Core reset in mid-traffic. The lanes offer from the first cycle after
  // the reset, and in odd rounds a vector is written at once and read by
  // every lane at the edge of its second beat.
  task automatic reset_round(int round);
    logic [11:0] written;
    int length;

    repeat (50 + random_below(500)) @(negedge clk_core);
    rst_core_n = 1'b0;
    resets_applied++;
    length = 1 + random_below(8);
    repeat (length) @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++)
      if (offers[lane].size() == 0)
        queue_offer(lane, pick_index(), 0);
    if (round % 2 == 1) begin
      written = pick_index();
      queue_vector(written, 0, 1'b0);
    end
    rst_core_n = 1'b1;
    release_edge = cycle + 1;
    for (int lane = 0; lane < LANES; lane++)
      taken_after_release[lane] = 1'b0;
    if (round % 2 == 1) begin
      @(negedge clk_core);
      for (int lane = 0; lane < LANES; lane++) begin
        offers[lane].delete();
        queue_offer(lane, written, 0);
      end
    end
    repeat (12) @(negedge clk_core);
    release_edge = -1;
  endtask

  task automatic run_loads();
    load_all();

    for (int ram = 0; ram < 4; ram++)
      for (int bank = 0; bank < 4; bank++)
        read_after_write(bank, ram);

    for (int ram = 0; ram < 4; ram++)
      for (int bank = 0; bank < 4; bank++)
        write_burst(bank, ram);

    // a long wait between the halves, with traffic on every bank
    set_ready(90);
    loads_left = 40;
    load_spacing = 60;
    start_traffic(600, 2);
    settle();

    // loads followed by traffic
    for (int pass = 0; pass < 4; pass++) begin
      loads_left = 40;
      load_spacing = 2;
      settle();
      set_ready(pass == 0 ? 100 : 70);
      start_traffic(800, pass % 3);
      settle();
    end
  endtask

  task automatic run_contention();
    load_all();
    set_ready(100);

    for (int bank = 0; bank < 4; bank++)
      for (int mask = 1; mask < 16; mask++)
        if ($countones(mask) == 2 || mask == 15) begin
          meet(mask, bank, 1'b1, 1);
          meet(mask, bank, 1'b0, 1);
          meet(mask, bank, 1'b1, 3);
          meet(mask, bank, 1'b0, 3);
        end

    // every lane on one bank or one SRAM at full rate
    for (int pass = 0; pass < 8; pass++) begin
      focus_bank = random_below(4);
      focus_ram = pass % 2 == 0 ? random_below(4) : -1;
      set_ready(pass < 4 ? 100 : 60);
      start_traffic(400, 0);
      settle();
    end
    focus_bank = -1;
    focus_ram = -1;
  endtask

  task automatic run_stalls();
    load_all();

    // one lane held with a full queue while the others fill and drain theirs
    for (int lane = 0; lane < LANES; lane++) begin
      set_ready(80);
      hold_ready[lane] = 1'b1;
      focus_bank = lane % 2 == 0 ? random_below(4) : -1;
      start_traffic(80, 0);
      repeat (300 + random_below(200)) @(negedge clk_core);
      hold_ready[lane] = 1'b0;
      settle();
    end
    focus_bank = -1;

    // every lane held with a full queue, then let go in short bursts
    set_ready(100);
    for (int lane = 0; lane < LANES; lane++)
      hold_ready[lane] = 1'b1;
    start_traffic(40, 0);
    repeat (400) @(negedge clk_core);
    set_bursts(3, 12);
    settle();

    // long stalls and short bursts on each lane, half on one bank
    set_bursts(24, 300);
    focus_bank = 0;
    start_traffic(200, 2);
    settle();
    focus_bank = -1;
    start_traffic(200, 2);
    settle();
  endtask

  task automatic run_core_reset();
    load_all();

    for (int round = 0; round < 20; round++) begin
      case (round % 4)
        0: set_ready(100);
        1: set_bursts(20, 200);
        2: set_ready(40);
        default: begin
          set_ready(80);
          hold_ready[round % LANES] = 1'b1;
        end
      endcase
      focus_bank = round % 3 == 0 ? random_below(4) : -1;
      start_traffic(100000, round % 3);
      reset_round(round);
      start_traffic(0, 0);
      set_ready(100);
      settle();
      start_traffic(30, 0);
      settle();
    end
    focus_bank = -1;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    for (int index = 0; index < 4096; index++)
      loaded[index] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      hold_ready[lane] = 1'b0;
      ready_percent[lane] = 100;
      burst_left[lane] = 0;
      burst_on[lane] = 1'b0;
      traffic_left[lane] = 0;
      produce_wait[lane] = 0;
      stalled[lane] = 1'b0;
      taken_after_release[lane] = 1'b1;
    end

    // the design is judged only once its reset has acted
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    checking = 1'b1;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);

    case (test_name)
      "loads": run_loads();
      "contention": run_contention();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      default: fail({"unknown test ", test_name});
    endcase

    $display("test %s: %0d requests, %0d vectors checked, %0d return cycles checked, %0d beats, %0d vectors written",
             test_name, requests_taken, vectors_checked, returns_timed, beats_taken, vectors_written);
    $display("test %s: %0d resets, %0d requests dropped by them, %0d lane cycles stalled with a full queue", test_name,
             resets_applied, dropped_in_reset, full_stall_cycles);
    $display("FIGURE gating_cycles %0d", cycle);
    if (vectors_checked == 0 || requests_taken != vectors_checked + dropped_in_reset)
      fail($sformatf("%0d requests taken, %0d vectors checked", requests_taken, vectors_checked));
    $display("BENCH PASS");
    $finish;
  end

endmodule
