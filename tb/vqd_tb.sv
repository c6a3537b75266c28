module vqd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int FRAME_LIMIT = 255;
  localparam int INFO_DEPTH = 6 + 2 * FRAME_LIMIT;
  localparam int BANDS = 16;
  localparam int STALL_CYCLES = 20000;
  localparam int MIN_RATE = 1300;
  localparam int BUFFER_WORDS = 3;
  localparam int FIFO_WORDS = 8;
  localparam int HELD_QUIET_CYCLES = 1000;

  // a frame counts as open once this many words have followed its configuration,
  // because by then the configuration has left the 8-word FIFO and the parser
  localparam int OPEN_MARGIN_WORDS = 16;

  // short rst_core_n pulses
  localparam int FRAME_PULSES = 48;
  localparam int IDLE_PULSES = 24;
  localparam real SHORT_RESET_MIN_NS = 2.0;
  localparam real SHORT_RESET_MAX_NS = 9.0;
  localparam int FILL_CYCLES = 48;
  localparam int WATCH_CYCLES = 48;
  localparam int DROPPED_CYCLES = 200;

  localparam real FAB_PERIOD_NS = 1.25;
  localparam real CROSSING_NS = 1.0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURST = 3;
  localparam int READY_SWEEP = 4;

  // One stall in three leaves the two beats in three cycles that four lanes fill. The extra stall
  // in every 13th cycle moves by one cycle against the 12-cycle round of slots and substreams.
  localparam int SWEEP_BASE = 3;
  localparam int SWEEP_STEP = 13;

  localparam int UNCHECKED = 1 << 30;
  localparam int ZERO_INDEX = 1 << 29;
  localparam int INDEX_MASK = ZERO_INDEX - 1;

  // ports
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic [63:0] bs_tdata = '0;
  logic bs_tlast = 1'b0;
  logic bs_tvalid = 1'b0;
  wire bs_tready;
  wire [255:0] vec_tdata;
  wire [3:0] vec_tdest;
  wire vec_tlast;
  wire vec_tvalid;
  logic vec_tready = 1'b0;
  wire [15:0] err_underrun;
  wire err_packet;
  wire err_stream_reset;
  logic scan_en = 1'b0;
  logic [58:0] scan_in = '0;
  wire [58:0] scan_out;

  vqd_top dut (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (rst_fab_n),
    .bs_tdata        (bs_tdata),
    .bs_tlast        (bs_tlast),
    .bs_tvalid       (bs_tvalid),
    .bs_tready       (bs_tready),
    .vec_tdata       (vec_tdata),
    .vec_tdest       (vec_tdest),
    .vec_tlast       (vec_tlast),
    .vec_tvalid      (vec_tvalid),
    .vec_tready      (vec_tready),
    .err_underrun    (err_underrun),
    .err_packet      (err_packet),
    .err_stream_reset(err_stream_reset),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  int gap_pct = 0;
  int ready_mode = READY_ALWAYS;
  int ready_pct = 60;
  int check_frame = 0;
  bit trace = 1'b0;
  bit hold_output = 1'b0;

  // case contents
  logic [67:0] stream_words [STREAM_DEPTH];
  logic [271:0] expect_beats [EXPECT_DEPTH];
  logic [31:0] case_info [INFO_DEPTH];
  bit header_word [STREAM_DEPTH];
  int word_band [STREAM_DEPTH];
  bit band_last_word [STREAM_DEPTH];
  int stream_count;
  int expect_count;
  int frame_count;
  int frame_first_word [FRAME_LIMIT];
  int frame_end_word [FRAME_LIMIT];
  int frame_config_word [FRAME_LIMIT];
  int frame_close_word [FRAME_LIMIT];
  int frame_first_beat [FRAME_LIMIT];
  int frame_beats [FRAME_LIMIT];
  int band_first_beat [FRAME_LIMIT][BANDS];
  int held_freed [BANDS];
  int frame_taken [FRAME_LIMIT];
  longint window_first_cycle [FRAME_LIMIT];
  longint window_last_cycle [FRAME_LIMIT];
  realtime window_first_time [FRAME_LIMIT];
  realtime window_last_time [FRAME_LIMIT];

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "test %s stopped", test_name);
  endfunction

  function automatic int unsigned next_random(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int unsigned seed_state = 1;

  function automatic int random_below(int limit);
    seed_state = next_random(seed_state);
    return (limit <= 0) ? 0 : int'(seed_state % limit);
  endfunction

  function automatic real core_period_ns();
    real period;
    period = 1.0416;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // Reset lengths and port latencies from the clock periods. The latency bounds are the
  // specification's, with the 1.0 ns allowance for each crossing, although the simulation has no
  // wire delay.
  function automatic real core_reset_min_ns();
    return 8.0 * FAB_PERIOD_NS + 7.0 * core_period_ns();
  endfunction

  function automatic real fab_reset_min_ns();
    return 2.0 * FAB_PERIOD_NS;
  endfunction

  function automatic real bs_close_ns();
    return CROSSING_NS + 4.0 * FAB_PERIOD_NS;
  endfunction

  function automatic real vec_close_ns();
    return 2.0 * CROSSING_NS + 4.0 * FAB_PERIOD_NS + 7.0 * core_period_ns();
  endfunction

  // a core reset that arrives while the FIFO is still ending an earlier reset
  function automatic real vec_close_late_ns();
    return 3.0 * CROSSING_NS + 4.0 * FAB_PERIOD_NS + 10.0 * core_period_ns();
  endfunction

  function automatic real bs_open_ns();
    return 3.0 * CROSSING_NS + 8.0 * FAB_PERIOD_NS + 5.0 * core_period_ns();
  endfunction

  // clocks
  initial begin
    real half_ns;
    half_ns = core_period_ns() / 2.0;
    forever #(half_ns) clk_core = ~clk_core;
  end

  // clk_fab edges fall on even picoseconds and clk_core edges on odd ones at 1.0416 ns
  initial begin
    #0.312;
    forever begin
      clk_fab = ~clk_fab;
      #0.625;
    end
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
  end

  // case loading
  task automatic load_case(string name);
    int handle;
    string path;
    int beat_total;
    int frame;

    path = {"tests/cases/", name, ".info.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing case file ", path});
    $fclose(handle);
    $readmemh(path, case_info);

    stream_count = case_info[0];
    expect_count = case_info[1];
    frame_count = case_info[2];
    if (stream_count < 1 || stream_count > STREAM_DEPTH)
      fail($sformatf("case %s: %0d stream words do not fit", name, stream_count));
    if (expect_count > EXPECT_DEPTH)
      fail($sformatf("case %s: %0d expected beats do not fit", name, expect_count));
    if (frame_count < 1 || frame_count > FRAME_LIMIT)
      fail($sformatf("case %s: %0d frames out of range", name, frame_count));

    path = {"tests/cases/", name, ".stream.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing case file ", path});
    $fclose(handle);
    $readmemh(path, stream_words, 0, stream_count - 1);

    if (expect_count > 0) begin
      path = {"tests/cases/", name, ".expect.hex"};
      handle = $fopen(path, "r");
      if (handle == 0)
        fail({"missing case file ", path});
      $fclose(handle);
      $readmemh(path, expect_beats, 0, expect_count - 1);
    end

    // frame table
    beat_total = 0;
    for (frame = 0; frame < frame_count; frame++) begin
      frame_first_word[frame] = case_info[6 + 2 * frame];
      frame_beats[frame] = case_info[7 + 2 * frame];
      frame_first_beat[frame] = beat_total;
      beat_total += frame_beats[frame];
    end
    for (frame = 0; frame < frame_count; frame++) begin
      frame_end_word[frame] = (frame + 1 < frame_count) ? frame_first_word[frame + 1] : stream_count;
      if (frame_first_word[frame] >= frame_end_word[frame] || frame_end_word[frame] > stream_count)
        fail($sformatf("case %s: frame %0d has no stream words", name, frame));
    end
    if (beat_total != expect_count)
      fail($sformatf("case %s: frame beat counts add to %0d, not %0d", name, beat_total, expect_count));

    check_expect_order(name);
    parse_stream();
    load_held(name);
    for (frame = 0; frame < frame_count; frame++) begin
      frame_taken[frame] = 0;
      window_first_cycle[frame] = -1;
      window_last_cycle[frame] = -1;
    end
  endtask

  // words of the first frame that each band has freed when its lane stops with the output held
  task automatic load_held(string name);
    int handle;
    string path;
    logic [31:0] words [BANDS];
    path = {"tests/cases/", name, ".held.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing case file ", path});
    $fclose(handle);
    foreach (words[band])
      words[band] = 'x;
    $readmemh(path, words);
    foreach (words[band]) begin
      if ($isunknown(words[band]) || words[band] > STREAM_DEPTH)
        fail($sformatf("case %s: no freed-word count for band %0d", name, band));
      held_freed[band] = words[band];
    end
  endtask

  // the expected beats are ordered by frame, band and beat
  function automatic void check_expect_order(string name);
    int frame;
    int band;
    int index;
    logic [271:0] beat;
    int last_band;

    for (frame = 0; frame < frame_count; frame++) begin
      for (band = 0; band < BANDS; band++)
        band_first_beat[frame][band] = -1;
      last_band = -1;
      for (index = frame_first_beat[frame]; index < frame_first_beat[frame] + frame_beats[frame]; index++) begin
        beat = expect_beats[index];
        if ($isunknown(beat))
          fail($sformatf("case %s: expected beat %0d unreadable", name, index));
        if (int'(beat[271:264]) != frame)
          fail($sformatf("case %s: expected beat %0d is of frame %0d, not %0d", name, index, beat[271:264], frame));
        band = beat[263:260];
        if (band < last_band)
          fail($sformatf("case %s: expected beat %0d out of band order", name, index));
        if (band != last_band)
          band_first_beat[frame][band] = index;
        last_band = band;
      end
    end
  endfunction

  // packet structure of the stream
  function automatic void parse_stream();
    int position;
    int frame;
    int kind;
    int length;
    int word;
    logic [67:0] header;
    logic [4:0] entry;
    bit cut;

    for (position = 0; position < stream_count; position++) begin
      header_word[position] = 1'b0;
      band_last_word[position] = 1'b0;
      word_band[position] = -1;
    end

    position = 0;
    while (position < stream_count) begin
      header = stream_words[position];
      if ($isunknown(header))
        fail($sformatf("stream word %0d unreadable", position));
      header_word[position] = 1'b1;
      kind = header[63:60];
      if (kind >= 1 && kind <= 12)
        length = kind;
      else if (kind == 14)
        length = 2 * (int'(header[47:36]) + 1);
      else
        length = 0;
      cut = header[64];
      word = 0;
      while (word < length && !cut && position + 1 + word < stream_count) begin
        if (kind <= 12) begin
          entry = header[5 * word +: 5];
          band_last_word[position + 1 + word] = entry[4];
          word_band[position + 1 + word] = entry[3:0];
        end
        cut = stream_words[position + 1 + word][64];
        word++;
      end
      position = position + 1 + word;
    end

    for (frame = 0; frame < frame_count; frame++) begin
      frame_config_word[frame] = -1;
      frame_close_word[frame] = -1;
      for (position = frame_first_word[frame]; position < frame_end_word[frame]; position++) begin
        if (header_word[position] && stream_words[position][63:60] == 4'd13 && frame_config_word[frame] < 0)
          frame_config_word[frame] = position;
        if (band_last_word[position])
          frame_close_word[frame] = position;
      end
    end
  endfunction

  function automatic int frame_of_word(int position);
    int frame;
    for (frame = 0; frame < frame_count; frame++)
      if (position >= frame_first_word[frame] && position < frame_end_word[frame])
        return frame;
    return -1;
  endfunction

  // expected beats, one queue for each band
  int band_queue [BANDS][$];
  int queued_beats = 0;
  bit stream_reset_seen = 1'b0;

  function automatic void expect_frame(int frame);
    int index;
    int band;
    for (index = frame_first_beat[frame]; index < frame_first_beat[frame] + frame_beats[frame]; index++) begin
      band = expect_beats[index][263:260];
      band_queue[band].push_back(index);
      queued_beats++;
    end
  endfunction

  // the cut frame's bands still end with their full count, but their data past the cut is not known
  function automatic void uncheck_frame(int frame);
    int band;
    int slot;
    int index;
    for (band = 0; band < BANDS; band++)
      for (slot = 0; slot < band_queue[band].size(); slot++) begin
        index = band_queue[band][slot] & INDEX_MASK;
        if (int'(expect_beats[index][271:264]) == frame)
          band_queue[band][slot] = band_queue[band][slot] | UNCHECKED;
      end
  endfunction

  function automatic void remove_frame(int frame);
    int band;
    int slot;
    int index;
    for (band = 0; band < BANDS; band++)
      for (slot = band_queue[band].size() - 1; slot >= 0; slot--) begin
        index = band_queue[band][slot] & INDEX_MASK;
        if (int'(expect_beats[index][271:264]) == frame) begin
          band_queue[band].delete(slot);
          queued_beats--;
        end
      end
  endfunction

  // a band given nothing but a zero word decodes symbol 0 throughout, so every index is 0
  logic [127:0] zero_vector;

  function automatic void zero_frame(int frame);
    int band;
    int slot;
    int index;
    for (band = 0; band < BANDS; band++)
      for (slot = 0; slot < band_queue[band].size(); slot++) begin
        index = band_queue[band][slot] & INDEX_MASK;
        if (int'(expect_beats[index][271:264]) == frame)
          band_queue[band][slot] = index | ZERO_INDEX;
      end
  endfunction

  // codebook vector as the load packets ahead of a word leave it
  function automatic bit loaded_vector(int index, int end_word, output logic [127:0] vector);
    int position;
    int first;
    int count;
    int slot;
    bit found;
    found = 1'b0;
    vector = '0;
    for (position = 0; position < end_word; position++)
      if (header_word[position] && stream_words[position][63:60] == 4'd14) begin
        first = stream_words[position][59:48];
        count = int'(stream_words[position][47:36]) + 1;
        for (slot = 0; slot < count && position + 2 * slot + 2 < end_word; slot++)
          if (((first + slot) % 4096) == index) begin
            vector = {stream_words[position + 2 * slot + 2][63:0], stream_words[position + 2 * slot + 1][63:0]};
            found = 1'b1;
          end
      end
    return found;
  endfunction

  function automatic void flush_expected();
    int band;
    for (band = 0; band < BANDS; band++)
      band_queue[band].delete();
    queued_beats = 0;
  endfunction

  function automatic string queue_summary();
    string text;
    int band;
    text = "remaining beats by band:";
    for (band = 0; band < BANDS; band++)
      text = {text, $sformatf(" %0d", band_queue[band].size())};
    return text;
  endfunction

  // reset periods at the ports
  bit in_reset = 1'b1;
  realtime reset_start = 0.0;
  realtime reset_end = 0.0;
  realtime core_reset_start = 0.0;
  realtime last_assertion = 0.0;

  // The FIFO may be ending a reset from the reset's end until bs_tready is seen open at a clk_fab
  // edge past the closing bound of the last assertion. A core reset asserted in that time, or from
  // the start state, where the FIFO's state is unknown, gets the longer latency.
  bit fifo_settled = 1'b0;
  real vec_close_limit_ns;

  initial vec_close_limit_ns = vec_close_late_ns();

  always @(rst_core_n or rst_fab_n) begin
    if (rst_core_n === 1'b1 && rst_fab_n === 1'b1) begin
      if (in_reset) begin
        reset_end = $realtime;
        fifo_settled = 1'b0;
      end
      in_reset = 1'b0;
    end else if (!in_reset) begin
      in_reset = 1'b1;
      reset_start = $realtime;
    end
  end

  always @(negedge rst_core_n or negedge rst_fab_n)
    last_assertion = $realtime;

  always @(negedge rst_core_n) begin
    core_reset_start = $realtime;
    vec_close_limit_ns = fifo_settled ? vec_close_ns() : vec_close_late_ns();
  end

  // bitstream source
  longint core_cycle = 0;
  longint last_progress_cycle = 0;
  int source_position = 0;
  int source_end = 0;
  int source_next_frame = 0;
  bit source_restart = 1'b0;
  int source_gap = 0;
  int source_shown = -1;
  int unsigned source_random = 1;
  int fab_quiet_cycles = 0;
  event word_shown;

  always @(posedge clk_fab) begin
    bit taken;
    logic [67:0] word;

    taken = bs_tvalid && (bs_tready === 1'b1);

    // no transfer once the write side is in reset
    if (in_reset) begin
      fab_quiet_cycles = 0;
      if ($realtime - reset_start > bs_close_ns() && bs_tready !== 1'b0)
        fail($sformatf("bs_tready is %b %0.3f ns into a reset (rst_core_n %b, rst_fab_n %b)",
                       bs_tready, $realtime - reset_start, rst_core_n, rst_fab_n));
    end else begin
      fab_quiet_cycles++;
      if (fab_quiet_cycles > 8 && $isunknown(bs_tready))
        fail("bs_tready unknown after reset");
      if (bs_tready === 1'b1 && $realtime - last_assertion > bs_close_ns() + FAB_PERIOD_NS)
        fifo_settled = 1'b1;
    end

    if (taken) begin
      if (source_restart)
        fail("bench error: source moved during a transfer");
      source_position++;
      last_progress_cycle = core_cycle;
    end

    if (bs_tvalid && !taken && !source_restart) begin
      bs_tvalid <= 1'b1;
    end else if (source_position >= source_end) begin
      source_restart = 1'b0;
      bs_tvalid <= 1'b0;
    end else begin
      if (!source_restart && gap_pct > 0 && source_gap == 0) begin
        source_random = next_random(source_random);
        if (source_random % 509 == 0)
          source_gap = 20 + (source_random >> 12) % 180;
        else if (source_random % 100 < gap_pct)
          source_gap = 1;
      end
      source_restart = 1'b0;
      if (source_gap > 0) begin
        source_gap--;
        bs_tvalid <= 1'b0;
      end else begin
        // a frame's beats are expected from its configuration word on, unless a reset drops it
        while (source_next_frame < frame_count && frame_config_word[source_next_frame] >= 0 &&
               source_position >= frame_config_word[source_next_frame]) begin
          if (rst_core_n && rst_fab_n)
            expect_frame(source_next_frame);
          source_next_frame++;
        end
        word = stream_words[source_position];
        bs_tvalid <= 1'b1;
        bs_tdata <= word[63:0];
        bs_tlast <= word[64];
        source_shown = source_position;
        -> word_shown;
      end
    end
  end

  // the source is moved only between clk_fab edges, with the port closed or idle
  function automatic void source_move(int first, int last_plus_one);
    int frame;
    source_position = first;
    source_end = last_plus_one;
    source_restart = 1'b1;
    source_next_frame = frame_count;
    for (frame = frame_count - 1; frame >= 0; frame--)
      if (frame_config_word[frame] >= first)
        source_next_frame = frame;
  endfunction

  task automatic source_start(int first, int last_plus_one);
    @(negedge clk_fab);
    source_move(first, last_plus_one);
  endtask

  task automatic wait_source_done();
    while (source_position < source_end || bs_tvalid)
      @(negedge clk_fab);
  endtask

  task automatic wait_word_shown(int position);
    while (source_shown != position)
      @(word_shown);
  endtask

  // vector sink and checker
  bit core_flushed = 1'b0;
  int core_quiet_cycles = 0;
  int beats_taken = 0;
  int unsigned sink_random = 1;
  int burst_left = 0;
  bit burst_level = 1'b1;
  int burst_high = 40;
  int burst_low = 24;
  int sweep_cycle = 0;
  bit vec_stalled = 1'b0;
  bit sink_held = 1'b0;
  string beat_note = "";
  logic [260:0] stalled_beat;

  function automatic void take_beat();
    int band;
    int entry;
    int index;
    int frame;
    logic [271:0] beat;

    if (trace)
      $display("%0.3f ns beat band %0d tlast %b tdata %h", $realtime, vec_tdest, vec_tlast, vec_tdata);
    if ($isunknown({vec_tdest, vec_tlast}))
      fail($sformatf("vec_tdest %b or vec_tlast %b unknown in a beat", vec_tdest, vec_tlast));
    band = vec_tdest;
    if (band_queue[band].size() == 0)
      fail($sformatf("unexpected beat on band %0d (tlast %b, tdata %h)%s", band, vec_tlast, vec_tdata, beat_note));
    entry = band_queue[band].pop_front();
    queued_beats--;
    index = entry & INDEX_MASK;
    beat = expect_beats[index];
    frame = beat[271:264];
    if (vec_tlast !== beat[256])
      fail($sformatf("band %0d frame %0d beat %0d: vec_tlast %b, expected %b", band, frame,
                     index - band_first_beat[frame][band], vec_tlast, beat[256]));
    if ((entry & ZERO_INDEX) != 0)
      beat[255:0] = {2{zero_vector}};
    if ((entry & UNCHECKED) == 0 && vec_tdata !== beat[255:0])
      fail($sformatf("band %0d frame %0d beat %0d: vec_tdata %h, expected %h", band, frame,
                     index - band_first_beat[frame][band], vec_tdata, beat[255:0]));
    beats_taken++;
    last_progress_cycle = core_cycle;
    frame_taken[frame]++;
    if (frame_taken[frame] == frame_beats[frame] / 8) begin
      window_first_cycle[frame] = core_cycle;
      window_first_time[frame] = $realtime;
    end
    if (frame_taken[frame] == frame_beats[frame] - frame_beats[frame] / 8) begin
      window_last_cycle[frame] = core_cycle;
      window_last_time[frame] = $realtime;
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;

    // vec_tvalid and the flags low while the core reset is active, and every frame dropped
    if (!rst_core_n) begin
      core_quiet_cycles = 0;
      if ($realtime - core_reset_start > vec_close_limit_ns) begin
        if (vec_tvalid !== 1'b0 || err_underrun !== '0 || err_packet !== 1'b0 || err_stream_reset !== 1'b0)
          fail($sformatf("%0.3f ns into a core reset: vec_tvalid %b, err_underrun %h, err_packet %b, err_stream_reset %b",
                         $realtime - core_reset_start, vec_tvalid, err_underrun, err_packet, err_stream_reset));
        if (!core_flushed)
          flush_expected();
        core_flushed = 1'b1;
      end
    end else begin
      core_flushed = 1'b0;
      core_quiet_cycles++;
    end

    if (core_quiet_cycles > 8 && $isunknown({vec_tvalid, err_underrun, err_packet, err_stream_reset}))
      fail("vec_tvalid or an error flag unknown after reset");

    // a stalled beat holds until taken, unless a core reset drops it within its latency
    if (vec_stalled && rst_core_n && core_quiet_cycles > 8 &&
        $realtime - core_reset_start > vec_close_limit_ns + core_period_ns()) begin
      if (vec_tvalid !== 1'b1)
        fail($sformatf("vec_tvalid dropped before band %0d's beat was taken", stalled_beat[259:256]));
      if ({vec_tdest, vec_tlast, vec_tdata} !== stalled_beat)
        fail($sformatf("band %0d's beat changed while stalled", stalled_beat[259:256]));
    end
    vec_stalled = (vec_tvalid === 1'b1) && !vec_tready;
    stalled_beat = {vec_tdest, vec_tlast, vec_tdata};

    // outputs are judged once the reset has had its latency to act
    if (vec_tvalid === 1'b1 && vec_tready && !(rst_core_n !== 1'b1 && $realtime - core_reset_start <= vec_close_limit_ns))
      take_beat();
    if (err_stream_reset === 1'b1)
      stream_reset_seen = 1'b1;

    if (queued_beats > 0 && core_cycle - last_progress_cycle > STALL_CYCLES)
      fail($sformatf("no progress for %0d clk_core cycles; %s", STALL_CYCLES, queue_summary()));

    sink_random = next_random(sink_random);
    if (sink_held)
      vec_tready <= 1'b0;
    else case (ready_mode)
      READY_RANDOM: vec_tready <= (sink_random % 100) < ready_pct;
      READY_TOGGLE: vec_tready <= ~vec_tready;
      READY_BURST: begin
        if (burst_left == 0) begin
          burst_level = ~burst_level;
          burst_left = 1 + (sink_random >> 8) % (burst_level ? burst_high : burst_low);
        end
        burst_left--;
        vec_tready <= burst_level;
      end
      READY_SWEEP: begin
        sweep_cycle = (sweep_cycle + 1) % (SWEEP_BASE * SWEEP_STEP);
        vec_tready <= (sweep_cycle % SWEEP_BASE != 0) && (sweep_cycle % SWEEP_STEP != 0);
      end
      default: vec_tready <= 1'b1;
    endcase
  end

  // ports around a short rst_core_n pulse, sampled at each clk_core edge
  realtime core_edge_time;
  realtime fab_edge_time;
  bit watching = 1'b0;
  bit watch_idle;
  bit watch_stalled;
  logic [260:0] watch_beat;
  logic [17:0] watch_start_flags;
  logic [17:0] watch_flags;
  logic [17:0] watch_set_flags;
  bit watch_dropped;
  bit watch_offered;
  bit watch_cleared;
  bit watch_set;
  bit watch_closed;
  bit watch_zero;
  realtime watch_zero_time;
  realtime watch_closed_time;
  realtime watch_dropped_time;
  realtime watch_offered_time;
  realtime watch_cleared_time;
  realtime watch_set_time;

  always @(posedge clk_fab)
    fab_edge_time = $realtime;

  always @(posedge clk_core) begin
    logic [17:0] flags;
    logic [260:0] beat;
    core_edge_time = $realtime;
    flags = {err_underrun, err_packet, err_stream_reset};
    beat = {vec_tdest, vec_tlast, vec_tdata};
    if (watching) begin
      if (bs_tready !== 1'b1 && !watch_closed) begin
        watch_closed = 1'b1;
        watch_closed_time = $realtime;
      end

      // a beat that waits must stay until taken, unless the whole core resets
      if (watch_stalled && vec_tvalid !== 1'b1 && !watch_dropped) begin
        watch_dropped = 1'b1;
        watch_dropped_time = $realtime;
      end
      if (watch_stalled && vec_tvalid === 1'b1 && beat !== watch_beat)
        fail($sformatf("band %0d's beat changed while stalled, around a short rst_core_n", watch_beat[259:256]));
      if ((watch_idle || watch_dropped) && vec_tvalid !== 1'b0 && !watch_offered) begin
        watch_offered = 1'b1;
        watch_offered_time = $realtime;
      end
      watch_stalled = (vec_tvalid === 1'b1) && (vec_tready !== 1'b1);
      watch_beat = beat;

      // nothing is sent meanwhile, so no flag may rise
      if ($isunknown(flags))
        fail($sformatf("error flags unknown around a short rst_core_n: %b", flags));
      if ((watch_flags & ~flags) != '0 && !watch_cleared) begin
        watch_cleared = 1'b1;
        watch_cleared_time = $realtime;
      end
      if (flags == '0 && watch_start_flags != '0 && !watch_zero) begin
        watch_zero = 1'b1;
        watch_zero_time = $realtime;
      end
      if ((flags & ~watch_flags) != '0 && !watch_set) begin
        watch_set = 1'b1;
        watch_set_time = $realtime;
        watch_set_flags = flags & ~watch_flags;
      end
      watch_flags = flags;
    end
  end

  function automatic string flag_names(logic [17:0] flags);
    string text;
    text = "";
    if (flags[1])
      text = {text, " err_packet"};
    if (flags[0])
      text = {text, " err_stream_reset"};
    if (flags[17:2] != '0)
      text = {text, $sformatf(" err_underrun %h", flags[17:2])};
    return text.substr(1, text.len() - 1);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_drained();
    while (queued_beats > 0)
      @(negedge clk_core);
  endtask

  task automatic wait_bs_open();
    while (bs_tready !== 1'b1) begin
      @(negedge clk_fab);
      if ($realtime - reset_end > bs_open_ns())
        fail($sformatf("bs_tready still closed %0.3f ns after the resets ended", $realtime - reset_end));
    end
  endtask

  function automatic void check_flags(logic [15:0] underrun, logic packet, logic stream_reset, string where);
    if (err_underrun !== underrun || err_packet !== packet || err_stream_reset !== stream_reset)
      fail($sformatf("%s: err_underrun %h err_packet %b err_stream_reset %b, expected %h %b %b", where,
                     err_underrun, err_packet, err_stream_reset, underrun, packet, stream_reset));
  endfunction

  function automatic void check_final_flags(string where);
    check_flags(case_info[3][15:0], case_info[4][0], case_info[5][0], where);
  endfunction

  // resets
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(core_reset_min_ns() + 1.7);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_bs_open();
    core_cycles(4);
    check_flags('0, 1'b0, 1'b0, "after reset");
  endtask

  // each reset asserted after its delay and held for its length, a length of zero leaving it out
  task automatic pulse_resets(real core_delay_ns, real core_ns, real fab_delay_ns, real fab_ns);
    fork
      if (core_ns > 0.0) begin
        #(core_delay_ns);
        rst_core_n = 1'b0;
        #(core_ns);
        rst_core_n = 1'b1;
      end
      if (fab_ns > 0.0) begin
        #(fab_delay_ns);
        rst_fab_n = 1'b0;
        #(fab_ns);
        rst_fab_n = 1'b1;
      end
    join
  endtask

  // State of the cut frame in the parser when a fab reset reaches it. The bench knows the words
  // taken before the reset, but not how far the parser has read behind the FIFO, so a frame is
  // taken as open only once the margin has passed its configuration, and as closed before it only
  // when its configuration cannot have been taken.
  localparam int CUT_NOT_OPEN = 0;
  localparam int CUT_OPEN = 1;
  localparam int CUT_MAYBE_CLOSED = 2;
  localparam int CUT_MAYBE_OPEN = 3;

  // position is the word shown at the clk_fab edge before the reset, reach the last word that may
  // have been taken before the reset
  function automatic int cut_state(int frame, int position, int reach);
    if (frame_config_word[frame] < 0 || frame_config_word[frame] >= reach)
      return CUT_NOT_OPEN;
    if (position < frame_config_word[frame] + OPEN_MARGIN_WORDS)
      return CUT_MAYBE_OPEN;
    if (reach > frame_close_word[frame])
      return CUT_MAYBE_CLOSED;
    return CUT_OPEN;
  endfunction

  // the data header with the longest packet, past the margin after the configuration
  function automatic int pick_data_packet(int frame);
    int position;
    int best;
    int best_length;
    int kind;
    best = -1;
    best_length = 0;
    for (position = frame_config_word[frame] + OPEN_MARGIN_WORDS; position < frame_close_word[frame]; position++)
      if (header_word[position]) begin
        kind = stream_words[position][63:60];
        if (kind >= 1 && kind <= 12 && kind > best_length && position + kind + 4 < frame_close_word[frame]) begin
          best = position;
          best_length = kind;
        end
      end
    return best;
  endfunction

  task automatic finish_stream(string what);
    wait_source_done();
    wait_drained();
    core_cycles(400);
    check_final_flags(what);
  endtask

  // After a cut the DMA starts again at a packet boundary, at the frame's configuration once its
  // codebook loads have gone through (the codebook keeps them across either reset), else at the
  // frame's first word. It does so in the first clk_fab cycle after the reset, except after a fab
  // reset that may have caught a configuration. The parser ends the bands of such a frame once the
  // lanes have written their CDFs, so the bench waits for that before it decides.
  task automatic recover(bit core, bit fab, int cut, int frame, int restart, string what);
    int state;
    int taken_before;
    state = cut;
    if (fab && !core && state == CUT_MAYBE_OPEN) begin
      source_move(0, 0);
      taken_before = frame_taken[frame];
      core_cycles(400);
      if (stream_reset_seen || frame_taken[frame] != taken_before) begin
        state = CUT_OPEN;
      end else begin
        state = CUT_NOT_OPEN;
        remove_frame(frame);
      end
    end
    source_move(restart, frame_end_word[check_frame]);
    wait_bs_open();
    if (core)
      check_flags('0, 1'b0, 1'b0, {what, ", after the reset"});

    wait_source_done();
    wait_drained();
    core_cycles(50);
    if (fab && !core && state == CUT_OPEN && !stream_reset_seen)
      fail({what, ": err_stream_reset not set by a fab reset in an open frame"});
    if (fab && !core && state == CUT_NOT_OPEN && stream_reset_seen)
      fail({what, ": err_stream_reset set by a fab reset with no frame open"});
    if (!fab && stream_reset_seen)
      fail({what, ": err_stream_reset set by a core reset"});
    if (err_stream_reset !== 1'b0)
      fail({what, ": err_stream_reset not cleared by the next frame"});
  endtask

  // fab reset in an open frame whose data words were held back, so every band ends on the zero word
  task automatic cut_empty_frame();
    int frame;
    frame = check_frame;
    source_start(frame_first_word[frame], frame_config_word[frame] + 1);
    wait_source_done();
    core_cycles(200);
    zero_frame(frame);
    stream_reset_seen = 1'b0;
    pulse_resets(0.0, 0.0, 0.0, fab_reset_min_ns());
    recover(1'b0, 1'b1, CUT_OPEN, frame, frame_config_word[frame], "fab reset in a frame with no data word");
  endtask

  // The frame is sent from its first word and cut by resets that start a delay after the clk_fab
  // edge that shows word position. A length of zero leaves a reset out.
  task automatic cut_stream(int position, real delay_ns, real core_ns, real fab_delay_ns, real fab_ns, string what);
    int frame;
    int reach;
    int state;
    int restart;
    bit core;
    bit fab;

    core = core_ns > 0.0;
    fab = fab_ns > 0.0;
    frame = frame_of_word(position);
    reach = position + 1 + int'($ceil(delay_ns / FAB_PERIOD_NS));
    state = cut_state(frame, position, reach);
    restart = (position >= frame_config_word[frame]) ? frame_config_word[frame] : frame_first_word[frame];
    if (trace)
      $display("%0.3f ns %s, frame %0d state %0d", $realtime, what, frame, state);

    source_start(frame_first_word[frame], frame_end_word[check_frame]);
    wait_word_shown(position);
    #(delay_ns);
    if (bs_tvalid !== 1'b1)
      fail($sformatf("bench error: source idle at the %s", what));
    source_end = source_position;
    stream_reset_seen = 1'b0;
    if (fab && !core) begin
      if (state == CUT_NOT_OPEN)
        remove_frame(frame);
      else
        uncheck_frame(frame);
    end
    pulse_resets(0.0, core_ns, fab_delay_ns, fab_ns);
    recover(core, fab, state, frame, restart, what);
  endtask

  // The splitter takes every word of the first frame up to the first one that would be a
  // substream's fourth after the words that its lane has freed, since each bit buffer holds three
  // words and the lanes' decoding only frees more. The case gives the words freed by the time each
  // lane has pushed the indices that its index FIFO, return queue and assembler registers hold.
  // The FIFO then fills with the next eight, the input register counted among them.
  function automatic int held_intake_bound();
    int taken [BANDS];
    int position;
    int band;
    for (band = 0; band < BANDS; band++)
      taken[band] = 0;
    for (position = 0; position < stream_count; position++) begin
      band = word_band[position];
      if (position > frame_close_word[0])
        break;
      if (band >= 0) begin
        if (taken[band] == held_freed[band] + BUFFER_WORDS)
          break;
        taken[band]++;
      end
    end
    return (position + FIFO_WORDS < stream_count) ? position + FIFO_WORDS : stream_count;
  endfunction

  // vec_tready low from the start until bs_tready has stayed low, then the ready pattern
  task automatic check_held_intake();
    int quiet;
    int bound;
    quiet = 0;
    sink_held = 1'b1;
    source_start(0, stream_count);
    while (quiet < HELD_QUIET_CYCLES && source_position < source_end) begin
      @(negedge clk_fab);
      quiet = (bs_tready === 1'b0) ? quiet + 1 : 0;
    end
    bound = held_intake_bound();
    $display("case %s: %0d words taken with vec_tready held low, at least %0d expected", case_name,
             source_position, bound);
    if (source_position < bound)
      fail($sformatf("%0d words taken with vec_tready held low, fewer than the %0d that the lanes' progress, the buffers and the FIFO give",
                     source_position, bound));
    sink_held = 1'b0;
  endtask

  task automatic run_stream();
    power_on_reset();
    if (hold_output)
      check_held_intake();
    else
      source_start(0, stream_count);
    finish_stream("end of stream");
    $display("case %s: %0d words, %0d beats in %0d frames, %0d clk_core cycles so far, %0d indices per kcycle",
             case_name, stream_count, beats_taken, frame_count, core_cycle, steady_rate());
  endtask

  // The rate is taken inside each frame, from the beat that completes its first eighth to the
  // beat that completes its seventh, and summed over the frames. This leaves out the frame
  // start (CDF initialization and pipeline fill) and the drain, which a full-size frame of
  // 1,296,000 indices a band amortizes, and keeps the bank conflicts and holds.
  function automatic longint steady_rate();
    longint cycles;
    longint indices;
    int frame;
    cycles = 0;
    indices = 0;
    for (frame = 0; frame < frame_count; frame++) begin
      if (window_first_cycle[frame] < 0 || window_last_cycle[frame] <= window_first_cycle[frame])
        return -1;
      cycles += window_last_cycle[frame] - window_first_cycle[frame];
      indices += 2 * longint'(frame_beats[frame] - 2 * (frame_beats[frame] / 8));
    end
    return (indices * 1000) / cycles;
  endfunction

  task automatic report_rate();
    longint rate;
    rate = steady_rate();
    if (rate < 0)
      fail("no steady window in a frame");
    $display("FIGURE indices_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", core_cycle);
    $display("FIGURE steady_start_ns %0d", longint'(window_first_time[0]));
    $display("FIGURE steady_end_ns %0d", longint'(window_last_time[frame_count - 1]));
    if (rate < MIN_RATE)
      fail($sformatf("sustained rate %0d indices per kcycle, below %0d", rate, MIN_RATE));
  endtask

  task automatic run_core_reset();
    int frame;
    int target;
    power_on_reset();

    // core reset in mid-traffic with bs_tvalid high
    frame = check_frame;
    target = frame_config_word[frame] + OPEN_MARGIN_WORDS +
             random_below(frame_close_word[frame] - frame_config_word[frame] - OPEN_MARGIN_WORDS);
    source_start(0, stream_count);
    wait_word_shown(target);
    #(0.1 + 0.05 * random_below(20));
    if (bs_tvalid !== 1'b1)
      fail("bench error: source idle at the core reset");
    if (beats_taken == 0)
      fail("bench error: core reset before the first beat");
    rst_core_n = 1'b0;
    #(core_reset_min_ns() + 0.1 * random_below(20));
    if (bs_tvalid !== 1'b1)
      fail("bench error: source dropped bs_tvalid in the core reset");

    // access in the first cycle after the reset, then the stream from the frame's configuration
    @(negedge clk_fab);
    #(0.1 * random_below(5));
    rst_core_n = 1'b1;
    source_move(frame_config_word[frame], stream_count);
    wait_bs_open();
    check_flags('0, 1'b0, 1'b0, "after the core reset");
    finish_stream("end of stream after the core reset");
  endtask

  task automatic run_fab_reset();
    int packet;
    int length;
    int offset;
    int position;
    int frame;

    power_on_reset();
    frame = check_frame;
    if (frame_config_word[frame] < 0 || frame_close_word[frame] < frame_config_word[frame] + OPEN_MARGIN_WORDS + 8)
      fail($sformatf("frame %0d is too short to cut", frame));
    source_start(0, frame_end_word[frame]);
    wait_source_done();
    wait_drained();

    if (loaded_vector(0, frame_config_word[frame], zero_vector))
      cut_empty_frame();
    else
      $display("case %s: frame %0d loads no vector 0, so the empty-frame cut is left out", case_name, frame);

    // mid-traffic, off the word grid
    position = frame_config_word[frame] + 1 + random_below(frame_end_word[frame] - frame_config_word[frame] - 1);
    cut_stream(position, 0.1 + 0.01 * random_below(200), 0.0, 0.0, fab_reset_min_ns() + 0.37,
               "fab reset in mid-traffic");

    // each word of the longest data packet
    packet = pick_data_packet(frame);
    if (packet < 0)
      fail($sformatf("frame %0d has no data packet to cut", frame));
    length = stream_words[packet][63:60];
    for (offset = 0; offset <= length; offset++)
      cut_stream(packet + offset, 0.05, 0.0, 0.0, fab_reset_min_ns(),
                 $sformatf("fab reset at word %0d of a %0d-word packet", offset, length + 1));

    // each word of the first codebook load, and the cycles around the configuration
    packet = frame_first_word[frame];
    if (stream_words[packet][63:60] == 4'd14) begin
      length = 2 * (int'(stream_words[packet][47:36]) + 1);
      for (offset = 0; offset <= length && packet + offset < frame_config_word[frame]; offset++)
        cut_stream(packet + offset, 0.05, 0.0, 0.0, fab_reset_min_ns(),
                   $sformatf("fab reset at word %0d of a codebook load", offset));
    end
    for (offset = -1; offset < OPEN_MARGIN_WORDS; offset += 2)
      cut_stream(frame_config_word[frame] + offset, 0.05 + 0.31 * (offset + 1), 0.0, 0.0, fab_reset_min_ns(),
                 $sformatf("fab reset at word %0d after a configuration", offset));

    // packets that the parser drops inside the open frame
    for (position = frame_config_word[frame] + OPEN_MARGIN_WORDS; position < frame_close_word[frame] - 4; position++)
      if (header_word[position] && stream_words[position][63:60] >= 4'd13) begin
        cut_stream(position, 0.05, 0.0, 0.0, fab_reset_min_ns(),
                   $sformatf("fab reset at a dropped packet, word %0d", position));
        if (!stream_words[position][64])
          cut_stream(position + 1, 0.05, 0.0, 0.0, fab_reset_min_ns(),
                     $sformatf("fab reset in a dropped packet, word %0d", position + 1));
      end

    source_start(0, stream_count);
    finish_stream("end of stream after the fab resets");
  endtask

  // Both resets at their minimum lengths: each alone, together, and with rst_fab_n later and held
  // as long as rst_core_n, asserted at points swept over the clk_fab and clk_core cycles of one
  // word's crossing.
  task automatic run_reset_sweep();
    int point;
    int kind;
    int position;
    real delay_ns;
    real offset_ns;
    string what;

    // from the start state
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(fab_reset_min_ns());
    rst_fab_n = 1'b1;
    #(core_reset_min_ns() - fab_reset_min_ns());
    rst_core_n = 1'b1;
    wait_bs_open();
    core_cycles(4);
    check_flags('0, 1'b0, 1'b0, "after the first reset");
    source_start(0, frame_end_word[check_frame]);
    wait_source_done();
    wait_drained();

    position = pick_data_packet(check_frame) + 1;
    if (position < 1)
      fail("no data word to sweep over");
    for (point = 0; point < 48; point++) begin
      kind = point % 4;
      delay_ns = 0.61 * (point / 4) + 0.013 * point;
      offset_ns = 0.37 * (point / 4);
      case (kind)
        0: begin
          what = $sformatf("core reset %0.3f ns after word %0d", delay_ns, position);
          cut_stream(position, delay_ns, core_reset_min_ns(), 0.0, 0.0, what);
        end
        1: begin
          what = $sformatf("fab reset %0.3f ns after word %0d", delay_ns, position);
          cut_stream(position, delay_ns, 0.0, 0.0, fab_reset_min_ns(), what);
        end
        2: begin
          what = $sformatf("core and fab reset %0.3f ns after word %0d", delay_ns, position);
          cut_stream(position, delay_ns, core_reset_min_ns(), 0.0, fab_reset_min_ns(), what);
        end
        default: begin
          what = $sformatf("core reset %0.3f ns and fab reset %0.3f ns later, after word %0d", delay_ns, offset_ns,
                           position);
          cut_stream(position, delay_ns, core_reset_min_ns(), offset_ns, core_reset_min_ns(), what);
        end
      endcase
    end

    source_start(0, stream_count);
    finish_stream("end of stream after the reset sweep");
  endtask

  // A rst_core_n below its minimum length may be ignored, act as a fab reset or act as a core reset,
  // and never resets part of the core. After each pulse, vec_ and the flags keep their state, or
  // vec_tvalid and every flag fall and nothing is offered or flagged again.
  task automatic start_watch(bit idle);
    @(negedge clk_core);
    watch_idle = idle;
    watch_stalled = (vec_tvalid === 1'b1) && (vec_tready !== 1'b1);
    watch_beat = {vec_tdest, vec_tlast, vec_tdata};
    watch_start_flags = {err_underrun, err_packet, err_stream_reset};
    watch_flags = watch_start_flags;
    watch_dropped = 1'b0;
    watch_offered = 1'b0;
    watch_cleared = 1'b0;
    watch_set = 1'b0;
    watch_closed = 1'b0;
    watch_zero = 1'b0;
    watching = 1'b1;
  endtask

  // waits for a time whose phases after the rising edges of clk_fab and clk_core come closest to
  // those given, within the next six clk_fab cycles
  task automatic wait_phases(real fab_phase, real core_phase);
    realtime base;
    realtime start;
    realtime best;
    real period;
    real offset;
    real distance;
    real best_distance;
    period = core_period_ns();
    @(posedge clk_fab);
    base = $realtime;
    best = base + FAB_PERIOD_NS + fab_phase;
    best_distance = period;
    for (int cycle = 1; cycle <= 6; cycle++) begin
      start = base + cycle * FAB_PERIOD_NS + fab_phase;
      offset = start - core_edge_time;
      offset = offset - period * $floor(offset / period);
      distance = (offset > core_phase) ? offset - core_phase : core_phase - offset;
      if (distance > period / 2.0)
        distance = period - distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best = start;
      end
    end
    #(best - $realtime);
  endtask

  // Lengths from 2 to 9 ns in equal steps, each at its own phases against both clocks. Both ends
  // fall on even picoseconds, away from the clk_core edges on odd ones, and off the clk_fab edges.
  task automatic short_core_pulse(int pulse, int pulses, output string what);
    real length;
    real fab_phase;
    real end_phase;
    length = SHORT_RESET_MIN_NS + (SHORT_RESET_MAX_NS - SHORT_RESET_MIN_NS) * pulse / (pulses - 1);
    length = 0.002 * $floor(length * 500.0 + 0.5);
    fab_phase = FAB_PERIOD_NS * (((5 * pulse) % 8) + 0.5) / 8.0;
    fab_phase = 0.002 * $floor(fab_phase * 500.0 + 0.5);
    end_phase = fab_phase + length - FAB_PERIOD_NS * $floor((fab_phase + length) / FAB_PERIOD_NS);
    if (end_phase < 0.001 || end_phase > FAB_PERIOD_NS - 0.001)
      length += 0.002;
    wait_phases(fab_phase, core_period_ns() * (((3 * pulse) % 7) + 0.5) / 7.0);
    if (!fifo_settled)
      fail("bench error: a short rst_core_n while the FIFO may still be ending a reset");
    what = $sformatf("rst_core_n low for %0.3f ns at %0.3f ns (%0.3f ns after clk_core rose, %0.3f ns after clk_fab)",
                     length, $realtime, $realtime - core_edge_time, $realtime - fab_edge_time);
    if (trace)
      $display("%s", what);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  // 1 where the pulse reset the whole core, 0 where vec_ and the flags kept their state
  function automatic bit judge_short_reset(string what);
    logic [17:0] flags;
    realtime latest;
    string outputs;
    flags = {err_underrun, err_packet, err_stream_reset};
    if (!watch_dropped && !watch_cleared) begin
      if (watch_set)
        fail($sformatf("%s: %s set at %0.3f ns with nothing sent", what, flag_names(watch_set_flags), watch_set_time));
      if (watch_offered)
        fail($sformatf("%s: vec_tvalid rose at %0.3f ns with the decoder idle", what, watch_offered_time));
      return 1'b0;
    end

    // the whole core or nothing
    if (watch_dropped && watch_offered)
      fail($sformatf("%s: vec_tvalid fell at %0.3f ns with band %0d's beat untaken, and a beat was offered again at %0.3f ns",
                     what, watch_dropped_time, watch_beat[259:256], watch_offered_time));
    if (watch_offered)
      fail($sformatf("%s: vec_tvalid rose at %0.3f ns with the decoder idle", what, watch_offered_time));
    if (watch_set)
      fail($sformatf("%s: flags fell from %s at %0.3f ns, and %s rose again at %0.3f ns", what,
                     flag_names(watch_start_flags), watch_cleared_time, flag_names(watch_set_flags), watch_set_time));
    if (flags !== '0 && watch_dropped)
      fail($sformatf("%s: %s still set after vec_tvalid fell", what, flag_names(flags)));
    if (flags !== '0)
      fail($sformatf("%s: %s still set after another flag fell", what, flag_names(flags)));
    if (watch_stalled || vec_tvalid !== 1'b0)
      fail($sformatf("%s: vec_tvalid %b after the flags fell", what, vec_tvalid));

    // bs_tready closed first, and the outputs low within the latency of an isolated reset, the value
    // read at an edge being that of the edge before
    latest = watch_dropped ? watch_dropped_time : 0.0;
    if (watch_zero && watch_zero_time > latest)
      latest = watch_zero_time;
    if (!watch_closed || watch_closed_time >= latest)
      fail({what, ": the core reset without bs_tready closing first"});
    outputs = "vec_tvalid and the flags";
    if (watch_idle)
      outputs = "the flags";
    if (latest - core_period_ns() - core_reset_start > vec_close_limit_ns)
      fail($sformatf("%s: %s low %0.3f ns after rst_core_n fell, later than %0.3f ns", what, outputs,
                     latest - core_period_ns() - core_reset_start, vec_close_limit_ns));
    return 1'b1;
  endfunction

  // after a whole core reset no beat is offered and no flag rises, with nothing sent
  task automatic expect_quiet(string what);
    core_cycles(DROPPED_CYCLES);
    if (watch_offered)
      fail($sformatf("%s: vec_tvalid rose at %0.3f ns after the core reset", what, watch_offered_time));
    if (watch_set)
      fail($sformatf("%s: %s set again at %0.3f ns after the core reset", what, flag_names(watch_set_flags),
                     watch_set_time));
  endtask

  // The frame goes whole with an illegal one-word packet behind it. Its err_packet shows that the
  // parser has closed the frame, so that a pulse that acts as a fab reset ends no band.
  task automatic short_resets_in_frame(int frame);
    int pulse;
    int kept;
    int closed;
    int resets;
    string what;
    kept = 0;
    closed = 0;
    resets = 0;
    for (pulse = 0; pulse < FRAME_PULSES; pulse++) begin
      source_start((pulse == 0) ? frame_first_word[frame] : frame_config_word[frame], stream_count + 1);
      while (source_position < frame_config_word[frame] + OPEN_MARGIN_WORDS)
        @(negedge clk_fab);
      core_cycles(8);
      if (err_packet !== 1'b0)
        fail($sformatf("err_packet %b after the configuration of frame %0d", err_packet, frame));
      wait_source_done();
      while (err_packet !== 1'b1)
        @(negedge clk_core);

      // a beat waits on the port and first vectors in the holding registers
      sink_held = 1'b1;
      core_cycles(FILL_CYCLES);
      if (vec_tvalid !== 1'b1 || queued_beats == 0)
        fail($sformatf("bench error: no beat of frame %0d waits for the pulse (%0d beats left)", frame, queued_beats));

      start_watch(1'b0);
      short_core_pulse(pulse, FRAME_PULSES, what);
      wait_bs_open();
      core_cycles(WATCH_CYCLES);
      if (judge_short_reset(what)) begin
        if (trace)
          $display("%0.3f ns: the whole core reset", $realtime);
        resets++;
        flush_expected();
        beat_note = {", after ", what, " reset the core"};
        sink_held = 1'b0;
        expect_quiet(what);
        beat_note = "";
        watching = 1'b0;
      end else begin
        if (trace)
          $display("%0.3f ns: the core kept its state, bs_tready closed %b", $realtime, watch_closed);
        kept++;
        if (watch_closed)
          closed++;
        watching = 1'b0;
        sink_held = 1'b0;
        wait_drained();
        core_cycles(50);
        check_flags('0, 1'b1, 1'b0, {what, ", at the end of the frame"});
      end
    end

    source_start(frame_config_word[frame], stream_count);
    finish_stream("end of the frame after the short resets");
    $display("case %s: %0d short rst_core_n pulses on a waiting beat, %0d kept the core's state (%0d of them closed bs_tready), %0d reset the whole core",
             case_name, FRAME_PULSES, kept, closed, resets);
  endtask

  // The decoder idle with flags set: those of the case's whole stream where it ends with flags, else
  // err_stream_reset and the underruns of a frame cut by a fab reset between packets, and err_packet
  // from an illegal packet after it.
  task automatic set_idle_flags(bit clean, int frame);
    int position;
    if (!clean) begin
      source_start(0, stream_count);
      finish_stream("end of stream before the short resets");
    end else begin
      position = pick_data_packet(frame);
      if (position < 0 || cut_state(frame, position, position + 1) != CUT_OPEN)
        fail($sformatf("frame %0d has no data packet to cut", frame));
      source_start(frame_first_word[frame], position);
      wait_source_done();
      uncheck_frame(frame);
      pulse_resets(0.0, 0.0, 0.0, fab_reset_min_ns());
      wait_bs_open();
      wait_drained();
      core_cycles(50);
      if (err_stream_reset !== 1'b1)
        fail("err_stream_reset not set by a fab reset in an open frame");
      source_start(stream_count, stream_count + 1);
      wait_source_done();
      while (err_packet !== 1'b1)
        @(negedge clk_core);
      core_cycles(8);
    end
    if (err_packet !== 1'b1)
      fail("bench error: err_packet clear ahead of the short resets");
  endtask

  task automatic short_resets_idle(bit clean, int frame);
    int pulse;
    int kept;
    int closed;
    int resets;
    string what;
    kept = 0;
    closed = 0;
    resets = 0;
    set_idle_flags(clean, frame);
    for (pulse = 0; pulse < IDLE_PULSES; pulse++) begin
      if ({err_underrun, err_packet, err_stream_reset} === '0)
        set_idle_flags(clean, frame);
      if (queued_beats != 0 || vec_tvalid !== 1'b0)
        fail("bench error: decoder not idle ahead of a short reset");
      start_watch(1'b1);
      short_core_pulse(pulse, IDLE_PULSES, what);
      wait_bs_open();
      core_cycles(WATCH_CYCLES);
      if (judge_short_reset(what)) begin
        resets++;
        expect_quiet(what);
      end else begin
        kept++;
        if (watch_closed)
          closed++;
      end
      watching = 1'b0;
    end
    $display("case %s: %0d short rst_core_n pulses with the decoder idle and flags set, %0d kept them (%0d closed bs_tready), %0d cleared them",
             case_name, IDLE_PULSES, kept, closed, resets);
  endtask

  // pulses in the frame of a clean case, then with the decoder idle
  task automatic run_short_reset();
    int frame;
    bit clean;
    frame = check_frame;
    clean = case_info[3][15:0] == '0 && case_info[4][0] == 1'b0 && case_info[5][0] == 1'b0;
    power_on_reset();
    if (clean) begin
      if (frame_config_word[frame] < 0 || frame_end_word[frame] != stream_count)
        fail($sformatf("frame %0d of case %s is not a last frame with a configuration", frame, case_name));
      stream_words[stream_count] = {4'b0001, 4'hf, 60'h0};
      short_resets_in_frame(frame);
    end
    short_resets_idle(clean, frame);
  endtask

  function automatic void split_list(string text, ref string items [$]);
    int start;
    start = 0;
    for (int position = 0; position <= text.len(); position++)
      if (position == text.len() || text[position] == ",") begin
        if (position > start)
          items.push_back(text.substr(start, position - 1));
        start = position + 1;
      end
  endfunction

  initial begin
    string ready_name;
    string case_list;
    string gap_list;
    string tests [$];
    string names [$];
    string gaps [$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    gap_list = "0";
    void'($value$plusargs("gaps=%s", gap_list));
    void'($value$plusargs("burst_high=%d", burst_high));
    void'($value$plusargs("burst_low=%d", burst_low));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("frame=%d", check_frame));
    trace = $test$plusargs("trace");
    hold_output = $test$plusargs("hold_output");
    ready_name = "always";
    void'($value$plusargs("ready=%s", ready_name));
    case (ready_name)
      "always": ready_mode = READY_ALWAYS;
      "random": ready_mode = READY_RANDOM;
      "toggle": ready_mode = READY_TOGGLE;
      "burst": ready_mode = READY_BURST;
      "sweep": ready_mode = READY_SWEEP;
      default: fail({"unknown ready pattern ", ready_name});
    endcase
    seed_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    source_random = next_random(seed_state ^ 32'h1234567);
    sink_random = next_random(seed_state ^ 32'h7654321);

    // comma-separated tests, each on its case names, and input gaps for each case, the last one for the rest
    split_list(test_name, tests);
    split_list(gap_list, gaps);
    if (tests.size() == 0)
      fail({"no test in ", test_name});
    if (gaps.size() == 0)
      fail({"no input gaps in ", gap_list});
    foreach (gaps[index])
      if (gaps[index] != $sformatf("%0d", gaps[index].atoi()) || !(gaps[index].atoi() inside {[0:100]}))
        fail({"input gaps of ", gaps[index], "%"});

    foreach (tests[test_index]) begin
      case (tests[test_index])
        "core_reset", "fab_reset", "reset_sweep": case_list = "basic";
        "short_reset": case_list = "basic,errors_held";
        default: case_list = tests[test_index];
      endcase
      void'($value$plusargs("cases=%s", case_list));
      names.delete();
      split_list(case_list, names);

      foreach (names[index]) begin
        case_name = names[index];
        gap_pct = gaps[(index < gaps.size()) ? index : gaps.size() - 1].atoi();
        load_case(case_name);
        if (check_frame < 0 || check_frame >= frame_count)
          fail($sformatf("frame %0d not in case %s", check_frame, case_name));
        $display("test %s: case %s, seed %0d, gaps %0d%%, vec_tready %s", tests[test_index], case_name, seed, gap_pct,
                 ready_name);
        case (tests[test_index])
          "core_reset": run_core_reset();
          "fab_reset": run_fab_reset();
          "reset_sweep": run_reset_sweep();
          "short_reset": run_short_reset();
          default: run_stream();
        endcase
      end
      if (tests[test_index] == "workload")
        report_rate();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
