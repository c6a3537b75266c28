-- Every register holds the state after the edge, as in the RTL, so req_ready,
-- ret_valid and cbw_idle are read straight from the state.  Vector data is one
-- bit per index.  Each request carries its age among the outstanding requests
-- of its lane (0 is the oldest) in place of the tag, renumbered whenever the
-- oldest returns, so that the checks can name it without a free-running count.

const
  LANES: 2;
  BANKS: 2;
  ROWS: 1;
  DEPTH: 2;
  LATENCY: 3;
  VALUES: 2;

  -- 1 fixed lane priority; 2 oldest-first arbitration
  REVISION: 1;

  -- bound on the request register wait of every lane but lane 0, which is
  -- always held to 1, under fixed priority
  WAIT_BOUND: 2;

  -- lanes present no index from a vector's first beat until its second beat
  -- has been taken, as the parser's load rule ensures
  QUIET_LOADS: 0;

  -- 0 leaves out the drain check, whose single-threaded pass takes four
  -- lanes past the time limit
  DRAIN_CHECK: 1;

  -- 0 leaves out the grant order check, so that a fault shows in the bound
  ORDER_CHECK: 1;

  -- 0 none; 1 acceptance ignores credits; 2 bank 1 is two cycles slower;
  -- 3 a write does not stop the read of its bank; 4 a losing request is
  -- dropped instead of retried; oldest first only: 5 ties go to the higher
  -- lane; 6 one-bit wait counts; 7 the wait count runs from the lane's offer
  FAULT: 0;

  INDICES: BANKS * ROWS;
  MAX_LATENCY: LATENCY + 2;
  OUTSTANDING: DEPTH + 2;
  OLDEST_BOUND: 3;
  WAIT_LIMIT: (WAIT_BOUND > OLDEST_BOUND ? WAIT_BOUND : OLDEST_BOUND) + 1;
  COUNT_MAX: FAULT = 6 ? 1 : 3;
  ITEMS: LANES + BANKS * MAX_LATENCY + DEPTH;
  OFFER_CHOICES: (INDICES + 1) * (INDICES + 1) * (LANES > 2 ? INDICES + 1 : 1) * (LANES > 3 ? INDICES + 1 : 1);
  READY_CHOICES: 4 * (LANES > 2 ? 2 : 1) * (LANES > 3 ? 2 : 1);
  LOAD_CHOICES: 1 + INDICES * VALUES;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  index_t: 0..INDICES-1;
  value_t: 0..VALUES-1;
  age_t: 0..OUTSTANDING-1;
  stage_t: 1..MAX_LATENCY;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  items_t: 0..ITEMS;
  wait_t: 0..WAIT_LIMIT;
  wait_count_t: 0..COUNT_MAX;

  request_t: record
    valid: boolean;
    index: index_t;
    age: age_t;
  end;

  read_t: record
    valid: boolean;
    lane: lane_t;
    age: age_t;
    data: value_t;
  end;

  entry_t: record
    age: age_t;
    data: value_t;
  end;

  queue_t: record
    count: count_t;
    entry: array [slot_t] of entry_t;
  end;

  -- the lane's own list of the vectors it expects, deeper than a queue so
  -- that a credit fault shows as a broken credit count
  scoreboard_t: record
    count: 0..OUTSTANDING;
    data: array [age_t] of value_t;
  end;

  write_t: record
    valid: boolean;
    half: 0..1;
    index: index_t;
    data: value_t;
  end;

var
  -- lanes: idx_ register and expected returns
  offer: array [lane_t] of request_t;
  expected: array [lane_t] of scoreboard_t;

  -- parser: the vector being loaded, and the codebook as written so far
  load: write_t;
  book: array [index_t] of value_t;

  -- codebook partition
  request: array [lane_t] of request_t;
  credit: array [lane_t] of count_t;
  pipeline: array [bank_t] of array [stage_t] of read_t;
  ret_queue: array [lane_t] of queue_t;
  cbw: write_t;
  hold: write_t;
  sram: array [index_t] of value_t;
  wait_count: array [lane_t] of wait_count_t;

  -- cycles that each request has waited, for the checks
  wait: array [lane_t] of wait_t;

function bank_of(index: index_t): bank_t;
begin
  return index % BANKS;
end;

function bank_latency(bank: bank_t): stage_t;
begin
  if FAULT = 2 & bank = 1 then
    return LATENCY + 2;
  end;
  return LATENCY;
end;

function req_ready(lane: lane_t): boolean;
begin
  if FAULT = 1 then
    return !request[lane].valid;
  end;
  return !request[lane].valid & credit[lane] > 0;
end;

function cbw_idle(): boolean;
begin
  for lane: lane_t do
    if request[lane].valid | ret_queue[lane].count > 0 then
      return false;
    end;
  end;
  for bank: bank_t do
    for stage: stage_t do
      if pipeline[bank][stage].valid then
        return false;
      end;
    end;
  end;
  return true;
end;

function writing(): boolean;
begin
  return cbw.valid & cbw.half = 1;
end;

-- the older-than order that the four bank grants share, from the wait counts
function precedes(lane: lane_t; other: lane_t): boolean;
begin
  if wait_count[lane] != wait_count[other] then
    return wait_count[lane] > wait_count[other];
  end;
  if FAULT = 5 then
    return lane > other;
  end;
  return lane < other;
end;

-- under fixed priority the lowest requesting lane is taken first
function first_in_bank(lane: lane_t): boolean;
begin
  if REVISION = 1 then
    return true;
  end;
  for other: lane_t do
    if other != lane & request[other].valid & bank_of(request[other].index) = bank_of(request[lane].index) & precedes(other, lane) then
      return false;
    end;
  end;
  return true;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.index;
  undefine r.age;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.lane;
  undefine r.age;
  undefine r.data;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.half;
  undefine w.index;
  undefine w.data;
end;

procedure push(var q: queue_t; age: age_t; data: value_t);
begin
  assert q.count < DEPTH "return queue overflow";
  q.entry[q.count].age := age;
  q.entry[q.count].data := data;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for slot := 0 to DEPTH - 2 do
    if slot + 1 < q.count then
      q.entry[slot] := q.entry[slot + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- oldest request of a lane returned: every other one moves up in age
procedure retire(lane: lane_t);
begin
  for age := 0 to OUTSTANDING - 2 do
    if age + 1 < expected[lane].count then
      expected[lane].data[age] := expected[lane].data[age + 1];
    end;
  end;
  expected[lane].count := expected[lane].count - 1;
  undefine expected[lane].data[expected[lane].count];

  if request[lane].valid then
    assert request[lane].age > 0 "request register holds a returned request";
    request[lane].age := request[lane].age - 1;
  end;
  for bank: bank_t do
    for stage: stage_t do
      if pipeline[bank][stage].valid & pipeline[bank][stage].lane = lane then
        assert pipeline[bank][stage].age > 0 "bank holds a returned request";
        pipeline[bank][stage].age := pipeline[bank][stage].age - 1;
      end;
    end;
  end;
  for slot: slot_t do
    if slot < ret_queue[lane].count then
      assert ret_queue[lane].entry[slot].age > 0 "return queue holds a returned request";
      ret_queue[lane].entry[slot].age := ret_queue[lane].entry[slot].age - 1;
    end;
  end;
end;

-- copies of one request anywhere in the partition
function holders(lane: lane_t; age: age_t): items_t;
var
  count: items_t;
begin
  count := 0;
  if request[lane].valid & request[lane].age = age then
    count := count + 1;
  end;
  for bank: bank_t do
    for stage: stage_t do
      if pipeline[bank][stage].valid & pipeline[bank][stage].lane = lane & pipeline[bank][stage].age = age then
        count := count + 1;
      end;
    end;
  end;
  for slot: slot_t do
    if slot < ret_queue[lane].count & ret_queue[lane].entry[slot].age = age then
      count := count + 1;
    end;
  end;
  return count;
end;

function lane_items(lane: lane_t): items_t;
var
  count: items_t;
begin
  count := ret_queue[lane].count;
  if request[lane].valid then
    count := count + 1;
  end;
  for bank: bank_t do
    for stage: stage_t do
      if pipeline[bank][stage].valid & pipeline[bank][stage].lane = lane then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- offer_choice: digit l (base INDICES + 1) is 0 for a quiet lane l, or i + 1
-- to offer index i; ready_choice: bit l is ret_ready of lane l;
-- load_choice: 0 for no beat, else the parser's next beat, and for a first
-- beat load_choice - 1 selects index and value
procedure cycle(offer_choice: 0..OFFER_CHOICES - 1; ready_choice: 0..READY_CHOICES - 1; load_choice: 0..LOAD_CHOICES - 1);
var
  grant: array [bank_t] of boolean;
  winner: array [bank_t] of lane_t;
  granted: array [lane_t] of boolean;
  ready: array [lane_t] of boolean;
  pushed: array [lane_t] of boolean;
  idle: boolean;
  blocked: boolean;
  choice: 0..OFFER_CHOICES;
  pick: 0..INDICES;
  bits: 0..READY_CHOICES;
  leaving: read_t;
begin
  -- flags registered at the last edge
  idle := cbw_idle();
  for lane: lane_t do
    ready[lane] := req_ready(lane);
  end;

  -- bank arbitration
  for lane: lane_t do
    granted[lane] := false;
  end;
  for bank: bank_t do
    grant[bank] := false;
    undefine winner[bank];
    blocked := writing() & bank_of(cbw.index) = bank & FAULT != 3;
    for lane: lane_t do
      if !blocked & !grant[bank] & request[lane].valid & bank_of(request[lane].index) = bank & first_in_bank(lane) then
        grant[bank] := true;
        winner[bank] := lane;
        granted[lane] := true;
      end;
    end;
  end;

  -- grant order against the true waits
  if REVISION = 2 & ORDER_CHECK = 1 then
    for bank: bank_t do
      if grant[bank] then
        for other: lane_t do
          if other != winner[bank] & request[other].valid & bank_of(request[other].index) = bank then
            assert wait[winner[bank]] > wait[other] | (wait[winner[bank]] = wait[other] & winner[bank] < other)
              "grant to a request other than the oldest";
          end;
        end;
      end;
    end;
  end;

  -- returns taken by the assembler
  bits := ready_choice;
  for lane: lane_t do
    if ret_queue[lane].count > 0 & bits % 2 = 1 then
      assert expected[lane].count > 0 "return with no request outstanding";
      assert ret_queue[lane].entry[0].age = 0 "return out of order";
      assert ret_queue[lane].entry[0].data = expected[lane].data[0] "wrong vector returned";
      pop(ret_queue[lane]);
      retire(lane);
      credit[lane] := credit[lane] + 1;
    end;
    bits := bits / 2;
  end;

  -- bank pipelines into the return queues
  for lane: lane_t do
    pushed[lane] := false;
  end;
  for bank: bank_t do
    leaving := pipeline[bank][bank_latency(bank)];
    if leaving.valid then
      assert !pushed[leaving.lane] "two returns to one lane in a cycle";
      pushed[leaving.lane] := true;
      push(ret_queue[leaving.lane], leaving.age, leaving.data);
    end;
    for stage := MAX_LATENCY to 2 by -1 do
      if stage <= bank_latency(bank) then
        pipeline[bank][stage] := pipeline[bank][stage - 1];
      end;
    end;
    clear_read(pipeline[bank][1]);
    if grant[bank] then
      pipeline[bank][1].valid := true;
      pipeline[bank][1].lane := winner[bank];
      pipeline[bank][1].age := request[winner[bank]].age;
      pipeline[bank][1].data := sram[request[winner[bank]].index];
    end;
  end;

  -- winners leave the request registers and losers retry
  for lane: lane_t do
    if request[lane].valid & !granted[lane] then
      if wait[lane] < WAIT_LIMIT then
        wait[lane] := wait[lane] + 1;
      end;
    else
      wait[lane] := 0;
    end;
    if REVISION = 2 then
      if (request[lane].valid & !granted[lane]) | (FAULT = 7 & offer[lane].valid) then
        if wait_count[lane] < COUNT_MAX then
          wait_count[lane] := wait_count[lane] + 1;
        end;
      else
        wait_count[lane] := 0;
      end;
    end;
    if granted[lane] then
      clear_request(request[lane]);
    elsif FAULT = 4 & request[lane].valid then
      if !(writing() & bank_of(cbw.index) = bank_of(request[lane].index)) then
        clear_request(request[lane]);
      end;
    end;
  end;

  -- second beat writes the sram after this edge's reads
  if writing() then
    sram[cbw.index] := hold.data;
    clear_write(hold);
  end;

  -- next cbw beat
  clear_write(cbw);
  if load_choice > 0 then
    assert idle "codebook write while not idle";
    cbw.valid := true;
    if !load.valid then
      load.valid := true;
      load.half := 0;
      load.index := (load_choice - 1) % INDICES;
      load.data := (load_choice - 1) / INDICES;
      cbw.half := 0;
      cbw.index := load.index;
      cbw.data := load.data;
      assert !hold.valid "first beat over a held first beat";
      hold := cbw;
    else
      cbw.half := 1;
      cbw.index := load.index;
      assert hold.valid & hold.index = cbw.index "second beat without its first";
      book[load.index] := load.data;
      clear_write(load);
    end;
  end;

  -- lanes offer indices, and the request registers take them
  choice := offer_choice;
  for lane: lane_t do
    pick := choice % (INDICES + 1);
    choice := choice / (INDICES + 1);
    if !offer[lane].valid & pick > 0 then
      offer[lane].valid := true;
      offer[lane].index := pick - 1;
    end;
  end;
  for lane: lane_t do
    if offer[lane].valid & ready[lane] then
      assert !request[lane].valid "request register overwritten";
      assert expected[lane].count < OUTSTANDING "model limit: outstanding requests";
      request[lane].valid := true;
      request[lane].index := offer[lane].index;
      request[lane].age := expected[lane].count;
      if credit[lane] > 0 then
        credit[lane] := credit[lane] - 1;
      end;
      expected[lane].data[expected[lane].count] := book[offer[lane].index];
      expected[lane].count := expected[lane].count + 1;
      clear_request(offer[lane]);
    end;
  end;
end;

-- choices that change nothing are left out: no new offer from a lane that
-- is still offering, no ret_ready towards an empty queue
function useful(offer_choice: 0..OFFER_CHOICES - 1; ready_choice: 0..READY_CHOICES - 1; load_choice: 0..LOAD_CHOICES - 1): boolean;
var
  choice: 0..OFFER_CHOICES;
  bits: 0..READY_CHOICES;
begin
  if load_choice > 0 & !cbw_idle() then
    return false;
  end;
  if load_choice > 1 & load.valid then
    return false;
  end;
  if QUIET_LOADS = 1 & load.valid & offer_choice > 0 then
    return false;
  end;
  choice := offer_choice;
  bits := ready_choice;
  for lane := 0 to 3 do
    if lane >= LANES & (choice > 0 | bits > 0) then
      return false;
    end;
    if lane < LANES then
      if offer[lane].valid & choice % (INDICES + 1) > 0 then
        return false;
      end;
      if ret_queue[lane].count = 0 & bits % 2 = 1 then
        return false;
      end;
    end;
    choice := choice / (INDICES + 1);
    bits := bits / 2;
  end;
  return true;
end;

ruleset offer_choice: 0..OFFER_CHOICES - 1;
        ready_choice: 0..READY_CHOICES - 1;
        load_choice: 0..LOAD_CHOICES - 1 do
  rule "cycle"
    useful(offer_choice, ready_choice, load_choice)
  ==>
  begin
    cycle(offer_choice, ready_choice, load_choice);
  end;
end;

startstate "reset"
begin
  assert LANES >= 2 & LANES <= 4 "choice encoding covers two to four lanes";
  for lane: lane_t do
    clear_request(offer[lane]);
    clear_request(request[lane]);
    credit[lane] := DEPTH;
    wait[lane] := 0;
    wait_count[lane] := 0;
    expected[lane].count := 0;
    undefine expected[lane].data;
    ret_queue[lane].count := 0;
    undefine ret_queue[lane].entry;
  end;
  for bank: bank_t do
    for stage: stage_t do
      clear_read(pipeline[bank][stage]);
    end;
  end;
  for index: index_t do
    book[index] := 0;
    sram[index] := 0;
  end;
  clear_write(load);
  clear_write(cbw);
  clear_write(hold);
end;

-- ownership: every outstanding request sits in exactly one register or queue
-- entry of its lane, and holds one credit
invariant "credits"
  forall lane: lane_t do
    credit[lane] + expected[lane].count = DEPTH
  end;

invariant "ownership"
  forall lane: lane_t do
    lane_items(lane) = expected[lane].count &
    forall age: age_t do
      age >= expected[lane].count | holders(lane, age) = 1
    end
  end;

invariant "sram matches the codebook outside a write"
  writing() | forall index: index_t do sram[index] = book[index] end;

invariant "lane 0 waits at most one cycle"
  REVISION = 2 | wait[0] <= 1;

invariant "other lanes wait within the bound"
  REVISION = 2 | forall lane: lane_t do lane = 0 | wait[lane] <= WAIT_BOUND end;

invariant "every request granted within three cycles of its wait start"
  REVISION = 1 | forall lane: lane_t do wait[lane] <= OLDEST_BOUND end;

-- deadlock: from every state every request can still be returned
liveness "drains"
  DRAIN_CHECK = 0 | forall lane: lane_t do
    expected[lane].count = 0 & !offer[lane].valid
  end;

cover "bank conflict"
  exists lane: lane_t do exists other: lane_t do
    lane < other & request[lane].valid & request[other].valid &
    bank_of(request[lane].index) = bank_of(request[other].index)
  end end;

-- with quiet loads no request can meet a write, which the invariant below
-- checks in place of the cover
cover "write stalls a read"
  QUIET_LOADS = 1 | (writing() & exists lane: lane_t do
    request[lane].valid & bank_of(request[lane].index) = bank_of(cbw.index)
  end);

invariant "no request meets a write"
  QUIET_LOADS = 0 | !writing() | forall lane: lane_t do !request[lane].valid end;

cover "credit stalls a lane"
  exists lane: lane_t do
    offer[lane].valid & !request[lane].valid & credit[lane] = 0
  end;

cover "return queue full"
  exists lane: lane_t do ret_queue[lane].count = DEPTH end;

cover "two requests of a lane in different banks"
  BANKS = 1 | exists lane: lane_t do exists bank: bank_t do exists stage: stage_t do
    pipeline[bank][stage].valid & pipeline[bank][stage].lane = lane &
    pipeline[bank][stage].age = 1 &
    exists other: bank_t do exists s: stage_t do
      other != bank & pipeline[other][s].valid & pipeline[other][s].lane = lane &
      pipeline[other][s].age = 0
    end end
  end end end;

cover "lower lane waits the full bound"
  REVISION = 2 | exists lane: lane_t do lane > 0 & wait[lane] = WAIT_BOUND end;

cover "a request waits one cycle for each other lane"
  REVISION = 1 | exists lane: lane_t do wait[lane] = LANES - 1 end;

cover "every lane waits on one bank"
  REVISION = 1 | forall lane: lane_t do
    request[lane].valid & bank_of(request[lane].index) = 0
  end;
