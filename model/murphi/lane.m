-- Two start states split the model.  The pipeline start runs lane 0 with a
-- free hold in every cycle and checks the CDF that each symbol sees.  The
-- word start runs every lane with its bit buffers behind one splitter and
-- checks the buffers and deadlock.  The CDF path never reads a bit count and
-- the free hold covers every hold that the buffers can raise, so the two are
-- not checked as a product.
--
-- A CDF is a version count per context.  Bits are counted in units: a word
-- is WORD, the window load WINDOW and the largest shift SHIFT.  As with 64,
-- 16 and 13 bits, a word covers a shift, the first word covers the window
-- and a shift, and the bits left after a word arrives can span two words.

const
  LANES: 2;
  SYMBOLS: 7;
  CONTEXTS: 2;
  VERSIONS: 4;
  WORD: 3;
  WINDOW: 1;
  SHIFT: 2;
  DEPTH: 3;

  -- bit counts that the hold test reads: 0 the registered counts, which
  -- leave out the shift of the symbol in S0; 1 the exact counts after that
  -- shift; 2 the registered counts less the largest shift for that symbol
  HOLD_TEST: 0;

  -- word order: 0 by the first requirement of the hold test; 1 by the
  -- symbol of the word's own substream that takes the bits; 2 every word of
  -- a band before the next band's words
  ORDER: 0;

  -- 1 rate set per frame; 2 rate class stepped on each context's use count;
  -- 3 as 2 with the class steps of revision C
  REVISION: 1;

  -- use count saturation and the uses at which the class steps to 1 and 2
  COUNT_SATURATION: 64;
  COUNT_STEP: REVISION = 3 ? 16 : 8;
  COUNT_UPPER_STEP: REVISION = 3 ? 48 : COUNT_SATURATION;

  -- steps of the class compares in S2, checked against the steps above
  S2_STEP: COUNT_STEP;
  S2_UPPER_STEP: COUNT_UPPER_STEP;

  -- 0 checks the rate class alone, so that a count fault shows in the shift
  COUNT_CHECK: 1;

  -- 0 none; 1 no S2 bypass; 2 bypass selects not held with the stages;
  -- 3 sram write enable and update register not held; 4 no S1 bypass;
  -- 5 no S3 bypass; use count only: 6 no S1 bypass; 7 no S2 bypass; 8 class
  -- without the use of symbol n-1; 9 class without the symbol's own use;
  -- 10 count select of symbol n-1 not held with the stages
  FAULT: 0;

  SUBSTREAMS: 4;
  STAGES: 4;
  TOTAL: SUBSTREAMS * SYMBOLS;
  DRAINED: TOTAL + STAGES;
  MAX_WORDS: (WINDOW + (SYMBOLS - 1) * SHIFT + WORD - 1) / WORD + 1;
  STREAM: LANES * SUBSTREAMS * MAX_WORDS;
  MAX_BITS: DEPTH * WORD;
  LANE_PROFILES: 16;
  OTHER_PROFILES: LANES > 1 ? LANE_PROFILES : 1;
  HOLD_CHOICES: LANES > 1 ? 4 : 2;

type
  lane_t: 0..LANES-1;
  substream_t: 0..SUBSTREAMS-1;
  stage_t: 0..STAGES-1;
  context_t: scalarset(CONTEXTS);
  version_t: 0..VERSIONS-1;
  step_t: 0..DRAINED;
  bits_t: 0..MAX_BITS;
  shift_t: 0..SHIFT;
  words_t: 0..MAX_WORDS;
  count_t: 0..COUNT_SATURATION;
  class_t: 0..2;
  position_t: 0..STREAM;

  word_t: record
    lane: lane_t;
    substream: substream_t;
  end;

  lane_state_t: record
    advanced: step_t;
    hold: boolean;
    bits: array [substream_t] of bits_t;
    received: array [substream_t] of words_t;
  end;

var
  words_part: boolean;
  lane: array [lane_t] of lane_state_t;

  -- word part: shift of each substream, and the stream as the encoder orders it
  profile: array [lane_t] of array [substream_t] of shift_t;
  band_words: array [lane_t] of array [substream_t] of words_t;
  stream: array [0..STREAM-1] of word_t;
  stream_length: position_t;
  position: position_t;

  -- pipeline part, lane 0
  context: array [stage_t] of context_t;
  select: array [1..3] of boolean;
  read_data: version_t;
  cdf_s2: version_t;
  cdf_s3: version_t;
  update: version_t;
  sram: array [context_t] of version_t;
  retired: array [context_t] of version_t;

  -- pipeline part, use counts of revision B
  adjacent: boolean;
  read_count: count_t;
  count_s2: count_t;
  count_s3: count_t;
  rate_s3: class_t;
  update_count: count_t;
  sram_count: array [context_t] of count_t;
  used: array [context_t] of count_t;

-- stage s holds symbol advanced - 1 - s while that lies in the band
function symbol_in(l: lane_t; s: stage_t): 0..DRAINED;
begin
  return lane[l].advanced - 1 - s;
end;

function stage_valid(l: lane_t; s: stage_t): boolean;
begin
  return lane[l].advanced >= s + 1 & lane[l].advanced - 1 - s < TOTAL;
end;

function entered(l: lane_t): 0..TOTAL;
begin
  if lane[l].advanced > TOTAL then
    return TOTAL;
  end;
  return lane[l].advanced;
end;

-- a substream still decodes from symbol n on while its last symbol is n or later
function active(t: substream_t; n: 0..TOTAL): boolean;
begin
  return t + SUBSTREAMS * (SYMBOLS - 1) >= n;
end;

-- bits that the renormalization made at symbol n takes: the shift of the
-- substream's previous symbol, none at its first
function taken_at(l: lane_t; n: 0..TOTAL - 1): shift_t;
begin
  if n < SUBSTREAMS then
    return 0;
  end;
  return profile[l][n % SUBSTREAMS];
end;

function word_bits(first: boolean): bits_t;
begin
  if first then
    return WORD - WINDOW;
  end;
  return WORD;
end;

function last_arrived(l: lane_t; t: substream_t): boolean;
begin
  return lane[l].received[t] = band_words[l][t];
end;

-- words of the buffer in use: bits that renormalization has taken stay in
-- their word until the refill in S1 has read them
function buffer_words(l: lane_t; t: substream_t): 0..DEPTH + 1;
var
  held: 0..MAX_BITS + SHIFT;
begin
  held := lane[l].bits[t];
  if stage_valid(l, 1) & symbol_in(l, 1) % SUBSTREAMS = t then
    held := held + taken_at(l, symbol_in(l, 1));
  end;
  return (held + WORD - 1) / WORD;
end;

function sub_ready(l: lane_t; t: substream_t): boolean;
begin
  return buffer_words(l, t) < DEPTH;
end;

-- hold test for the symbol that enters at the edge after next
function bits_short(l: lane_t): boolean;
var
  n: 0..TOTAL;
  bits: 0..MAX_BITS;
  s0: 0..DRAINED;
begin
  n := entered(l);
  for t: substream_t do
    if active(t, n) & !last_arrived(l, t) then
      bits := lane[l].bits[t];
      if stage_valid(l, 0) & symbol_in(l, 0) % SUBSTREAMS = t then
        s0 := symbol_in(l, 0);
        if HOLD_TEST = 1 then
          bits := bits < taken_at(l, s0) ? 0 : bits - taken_at(l, s0);
        elsif HOLD_TEST = 2 then
          bits := bits < SHIFT ? 0 : bits - SHIFT;
        end;
      end;
      if bits < SHIFT then
        return true;
      end;
    end;
  end;
  return false;
end;

-- encoder word order: before symbol n, every substream of every lane that
-- the hold test would stop at n gets its next word, keyed (n, lane, substream)
procedure order_stream();
var
  bits: array [lane_t] of array [substream_t] of 0..MAX_BITS + WORD;
  sent: array [lane_t] of array [substream_t] of words_t;
  key_order: array [0..STREAM-1] of word_t;
  count: position_t;
begin
  for l: lane_t do
    for t: substream_t do
      bits[l][t] := 0;
      sent[l][t] := 0;
    end;
  end;
  count := 0;
  for n := 0 to TOTAL - 1 do
    for l: lane_t do
      for t: substream_t do
        if active(t, n) & bits[l][t] < SHIFT & (ORDER != 1 | n % SUBSTREAMS = t) then
          key_order[count].lane := l;
          key_order[count].substream := t;
          count := count + 1;
          bits[l][t] := bits[l][t] + word_bits(sent[l][t] = 0);
          sent[l][t] := sent[l][t] + 1;
        end;
      end;
    end;
    for l: lane_t do
      assert bits[l][n % SUBSTREAMS] >= taken_at(l, n) "encoder short of bits";
      bits[l][n % SUBSTREAMS] := bits[l][n % SUBSTREAMS] - taken_at(l, n);
    end;
  end;
  stream_length := count;
  band_words := sent;

  undefine stream;
  if ORDER = 2 then
    count := 0;
    for l: lane_t do
      for t: substream_t do
        for i := 1 to MAX_WORDS do
          if i <= sent[l][t] then
            stream[count].lane := l;
            stream[count].substream := t;
            count := count + 1;
          end;
        end;
      end;
    end;
  else
    for i := 0 to STREAM - 1 do
      if i < stream_length then
        stream[i] := key_order[i];
      end;
    end;
  end;
end;

function count_after(count: count_t): count_t;
begin
  if count = COUNT_SATURATION then
    return count;
  end;
  return count + 1;
end;

function class_of(count: count_t; lower: count_t; upper: count_t): class_t;
begin
  if count < lower then
    return 0;
  elsif count < upper then
    return 1;
  end;
  return 2;
end;

function rate_class(count: count_t): class_t;
begin
  return class_of(count, COUNT_STEP, COUNT_UPPER_STEP);
end;

procedure reset_lanes();
begin
  for l: lane_t do
    lane[l].advanced := 0;
    for t: substream_t do
      lane[l].bits[t] := 0;
      lane[l].received[t] := 0;
    end;
  end;
  position := 0;
  undefine context;
  for s := 1 to 3 do
    select[s] := false;
  end;
  undefine read_data;
  undefine cdf_s2;
  undefine cdf_s3;
  undefine update;
  for x: context_t do
    sram[x] := 0;
    retired[x] := 0;
  end;

  adjacent := false;
  undefine read_count;
  undefine count_s2;
  undefine count_s3;
  undefine rate_s3;
  undefine update_count;
  for x: context_t do
    sram_count[x] := 0;
    used[x] := 0;
  end;
  if REVISION = 1 then
    undefine adjacent;
    undefine sram_count;
    undefine used;
  end;
end;

procedure clear_pipeline_part();
begin
  undefine context;
  undefine select;
  undefine read_data;
  undefine cdf_s2;
  undefine cdf_s3;
  undefine update;
  undefine sram;
  undefine retired;
  undefine adjacent;
  undefine read_count;
  undefine count_s2;
  undefine count_s3;
  undefine rate_s3;
  undefine update_count;
  undefine sram_count;
  undefine used;
end;

-- bypass selects for the next cycle, from the contexts of this one
procedure compare_ahead();
begin
  select[1] := stage_valid(0, 0) & stage_valid(0, 3) & context[0] = context[3];
  select[2] := stage_valid(0, 1) & stage_valid(0, 3) & context[1] = context[3];
  select[3] := stage_valid(0, 2) & stage_valid(0, 3) & context[2] = context[3];
  if REVISION >= 2 then
    adjacent := stage_valid(0, 1) & stage_valid(0, 2) & context[1] = context[2];
  end;
end;

procedure pipeline_cycle(hold_next: boolean; entering: context_t);
var
  cdf_s1: version_t;
  cdf: version_t;
  base: version_t;
  written: version_t;
  x: context_t;
  count_s1: count_t;
  count: count_t;
  count_base: count_t;
  uses: count_t;
  class: class_t;
begin
  undefine cdf_s1;
  undefine cdf;
  undefine base;
  undefine written;
  undefine count_s1;
  undefine count;
  undefine count_base;
  undefine uses;
  undefine class;

  if !lane[0].hold then

    -- s1: first bypass, update of n-3 written as n was read
    if stage_valid(0, 1) then
      cdf_s1 := (select[1] & FAULT != 4) ? update : read_data;
      if REVISION >= 2 then
        count_s1 := (select[1] & FAULT != 6) ? update_count : read_count;
      end;
    end;

    -- s2: second bypass, update of n-2; the compares see up to n-2
    if stage_valid(0, 2) then
      cdf := (select[2] & FAULT != 1) ? update : cdf_s2;
      assert cdf = retired[context[2]] "compare sees a CDF other than the updates up to n-2";

      -- use count and rate class, from symbol n-1's count when it shares
      -- the context, since the bypassed count lacks that use
      if REVISION >= 2 then
        count := (select[2] & FAULT != 7) ? update_count : count_s2;
        count_base := (adjacent & FAULT != 8) ? count_s3 : count;
        uses := count_after(count_base);
        class := class_of(FAULT = 9 ? count_base : uses, S2_STEP, S2_UPPER_STEP);
      end;
    end;

    -- s3: third bypass, update of n-1 is the adaptation base
    if stage_valid(0, 3) then
      base := (select[3] & FAULT != 5) ? update : cdf_s3;
      assert base = retired[context[3]] "adaptation base other than the updates up to n-1";
      written := (base + 1) % VERSIONS;
      if REVISION >= 2 then
        assert rate_s3 = rate_class(count_after(used[context[3]])) "rate class other than that of the uses up to n";
        assert COUNT_CHECK = 0 | count_s3 = count_after(used[context[3]]) "use count other than the uses up to n";
      end;
    end;

    compare_ahead();

    -- edge: sram read returns the data from before this edge's write
    if stage_valid(0, 0) then
      read_data := sram[context[0]];
    else
      undefine read_data;
    end;
    if stage_valid(0, 3) then
      x := context[3];
      sram[x] := written;
      retired[x] := (retired[x] + 1) % VERSIONS;
      update := written;
    else
      undefine update;
    end;
    if stage_valid(0, 1) then
      cdf_s2 := cdf_s1;
    else
      undefine cdf_s2;
    end;
    if stage_valid(0, 2) then
      cdf_s3 := cdf;
    else
      undefine cdf_s3;
    end;

    -- use counts move with the cdf words
    if REVISION >= 2 then
      if stage_valid(0, 0) then
        read_count := sram_count[context[0]];
      else
        undefine read_count;
      end;
      if stage_valid(0, 3) then
        sram_count[context[3]] := count_s3;
        used[context[3]] := count_after(used[context[3]]);
        update_count := count_s3;
      else
        undefine update_count;
      end;
      if stage_valid(0, 1) then
        count_s2 := count_s1;
      else
        undefine count_s2;
      end;
      if stage_valid(0, 2) then
        count_s3 := uses;
        rate_s3 := class;
      else
        undefine count_s3;
        undefine rate_s3;
      end;
    end;

    for s := STAGES - 1 to 1 by -1 do
      if stage_valid(0, s - 1) then
        context[s] := context[s - 1];
      else
        undefine context[s];
      end;
    end;
    if lane[0].advanced < TOTAL then
      context[0] := entering;
    else
      undefine context[0];
    end;
    lane[0].advanced := lane[0].advanced + 1;

  else

    if FAULT = 2 then
      compare_ahead();
    end;
    if FAULT = 10 then
      adjacent := stage_valid(0, 1) & stage_valid(0, 2) & context[1] = context[2];
    end;
    if FAULT = 3 & stage_valid(0, 3) then
      base := select[3] ? update : cdf_s3;
      written := (base + 1) % VERSIONS;
      sram[context[3]] := written;
      update := written;
    end;

  end;

  lane[0].hold := hold_next;
end;

procedure words_cycle(hold_choice: 0..HOLD_CHOICES - 1; input_valid: boolean);
var
  choice: 0..HOLD_CHOICES;
  n: 0..DRAINED;
  t: substream_t;
  ready: array [lane_t] of array [substream_t] of boolean;
  head: word_t;
begin
  -- sub_ready as registered at the last edge
  for l: lane_t do
    for u: substream_t do
      ready[l][u] := sub_ready(l, u);
    end;
  end;

  -- renormalization in s0 takes its bits, and the stages move on
  for l: lane_t do
    if !lane[l].hold then
      if stage_valid(l, 0) then
        n := symbol_in(l, 0);
        t := n % SUBSTREAMS;
        assert lane[l].bits[t] >= taken_at(l, n) "renormalization beyond the bits in the buffer";
        lane[l].bits[t] := lane[l].bits[t] - taken_at(l, n);
      end;
      if lane[l].advanced < DRAINED then
        lane[l].advanced := lane[l].advanced + 1;
      end;
    end;
  end;

  -- splitter passes the next word if its buffer has room
  if input_valid & position < stream_length then
    head := stream[position];
    if ready[head.lane][head.substream] then
      assert active(head.substream, entered(head.lane)) "word for a substream that has ended";
      lane[head.lane].bits[head.substream] := lane[head.lane].bits[head.substream]
        + word_bits(lane[head.lane].received[head.substream] = 0);
      lane[head.lane].received[head.substream] := lane[head.lane].received[head.substream] + 1;
      position := position + 1;
      assert buffer_words(head.lane, head.substream) <= DEPTH "bit buffer overflow";
    end;
  end;

  -- next hold from the bit buffers, or from the index FIFO at random
  choice := hold_choice;
  for l: lane_t do
    lane[l].hold := bits_short(l) | (choice % 2 = 1);
    choice := choice / 2;
  end;
end;

function frame_done(): boolean;
begin
  for l: lane_t do
    if (words_part | l = 0) & lane[l].advanced < DRAINED then
      return false;
    end;
  end;
  return true;
end;

ruleset hold_next: boolean; entering: context_t do
  rule "pipeline cycle"
    !words_part & !frame_done()
  ==>
  begin
    pipeline_cycle(hold_next, entering);
  end;
end;

ruleset hold_choice: 0..HOLD_CHOICES - 1; input_valid: boolean do
  rule "words cycle"
    words_part & !frame_done()
  ==>
  begin
    words_cycle(hold_choice, input_valid);
  end;
end;

rule "next frame"
  frame_done()
==>
begin
  if words_part then
    assert position = stream_length "frame ended with words left in the stream";
  else
    for x: context_t do
      assert sram[x] = retired[x] "update lost at the end of the band";
      if REVISION >= 2 then
        assert COUNT_CHECK = 0 | sram_count[x] = used[x] "use count lost at the end of the band";
      end;
    end;
  end;
  reset_lanes();
  if words_part then
    clear_pipeline_part();
    for l: lane_t do
      lane[l].hold := bits_short(l);
    end;
  else
    lane[0].hold := false;
    for l: lane_t do
      if l > 0 then
        undefine lane[l];
      end;
    end;
  end;
end;

procedure start_pipeline();
begin
  words_part := false;
  undefine profile;
  undefine band_words;
  undefine stream;
  stream_length := 0;
  reset_lanes();
  for l: lane_t do
    lane[l].hold := false;
    if l > 0 then
      undefine lane[l];
    end;
  end;
end;

startstate "pipeline"
begin
  start_pipeline();
end;

-- Each substream takes the same shift at every symbol, either none or the
-- largest.  Shifts in between, and shifts that change within a band, are
-- left out to keep the run under five minutes.
ruleset lane_profile: 0..LANE_PROFILES - 1; other_profile: 0..OTHER_PROFILES - 1 do
  startstate "words"
  var
    digits: 0..LANE_PROFILES;
  begin
    -- revisions B and C leave the bit buffers as they are, so their runs
    -- take the pipeline start alone
    if REVISION >= 2 then
      start_pipeline();
      return;
    end;

    words_part := true;
    digits := lane_profile;
    for t: substream_t do
      profile[0][t] := digits % 2 * SHIFT;
      digits := digits / 2;
    end;
    digits := other_profile;
    for l: lane_t do
      for t: substream_t do
        if l > 0 then
          profile[l][t] := digits % 2 * SHIFT;
          digits := digits / 2;
        end;
      end;
    end;
    order_stream();
    reset_lanes();
    clear_pipeline_part();
    for l: lane_t do
      lane[l].hold := bits_short(l);
    end;
  end;
end;

function s1_count_kept(): boolean;
begin
  return !words_part & !lane[0].hold & stage_valid(0, 1) &
    !(stage_valid(0, 2) & context[1] = context[2]) &
    !(stage_valid(0, 3) & context[1] = context[3]);
end;

function s2_moving(): boolean;
begin
  return !words_part & !lane[0].hold & stage_valid(0, 2);
end;

cover "s1 bypass taken"
  !words_part & !lane[0].hold & select[1];
cover "s2 bypass taken"
  !words_part & !lane[0].hold & select[2];
cover "s3 bypass taken"
  !words_part & !lane[0].hold & select[3];
cover "all three bypasses at once"
  !words_part & select[1] & select[2] & select[3];
cover "held with a bypass pending"
  !words_part & lane[0].hold & (select[1] | select[2] | select[3]);

cover "rate class from the count of symbol n-1"
  REVISION = 1 | (!words_part & !lane[0].hold & adjacent);
cover "rate class from the s1 bypass"
  REVISION = 1 | (!words_part & !lane[0].hold & select[1] & rate_class(update_count) = 1);
cover "saturated rate class"
  REVISION = 1 | (!words_part & stage_valid(0, 3) & rate_s3 = 2);
cover "use after the count saturates"
  REVISION = 1 | (!words_part & stage_valid(0, 3) & count_s3 = COUNT_SATURATION &
  used[context[3]] = COUNT_SATURATION);

-- each class step through each source of the count: the s1 bypass and the
-- sram read seen in s1, where symbols n-1 and n-2 have other contexts, and
-- the s2 bypass and the count of symbol n-1 seen in s2.  The count of symbol
-- n-1 is read only with S3 valid, so that a select fault is reported by the
-- pipeline rather than by a cover.
cover "lower step through the s1 bypass"
  REVISION = 1 | (s1_count_kept() & select[1] & count_after(update_count) = COUNT_STEP);
cover "upper step through the s1 bypass"
  REVISION = 1 | (s1_count_kept() & select[1] & count_after(update_count) = COUNT_UPPER_STEP);
cover "lower step from the sram read"
  REVISION = 1 | (s1_count_kept() & !select[1] & count_after(read_count) = COUNT_STEP);
cover "upper step from the sram read"
  REVISION = 1 | (s1_count_kept() & !select[1] & count_after(read_count) = COUNT_UPPER_STEP);
cover "lower step through the s2 bypass"
  REVISION = 1 | (s2_moving() & !adjacent & select[2] & count_after(update_count) = COUNT_STEP);
cover "upper step through the s2 bypass"
  REVISION = 1 | (s2_moving() & !adjacent & select[2] & count_after(update_count) = COUNT_UPPER_STEP);
cover "lower step from the count of symbol n-1"
  REVISION = 1 | (s2_moving() & adjacent & stage_valid(0, 3) &
  count_after(count_s3) = COUNT_STEP);
cover "upper step from the count of symbol n-1"
  REVISION = 1 | (s2_moving() & adjacent & stage_valid(0, 3) &
  count_after(count_s3) = COUNT_UPPER_STEP);

cover "lane held for bits"
  REVISION >= 2 | words_part & exists l: lane_t do bits_short(l) end;
cover "splitter blocked on a full buffer"
  REVISION >= 2 | words_part & position < stream_length &
  !sub_ready(stream[position].lane, stream[position].substream);
cover "full buffer while another lane waits for bits"
  REVISION >= 2 | words_part & position < stream_length &
  !sub_ready(stream[position].lane, stream[position].substream) &
  exists l: lane_t do l != stream[position].lane & bits_short(l) end;
