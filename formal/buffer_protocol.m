const
  LANES: 3;
  BUFFERS: 3;
  PORTS: 2;
  WORDS: 2;
  RECORDS: 2;

type
  lane_t: scalarset(LANES);
  buffer_t: scalarset(BUFFERS);
  port_t: scalarset(PORTS);
  slot_t: 0..BUFFERS-1;
  record_t: 0..RECORDS-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  rank_t: 0..BUFFERS;

  tag_t: record
    lane: lane_t;
    epoch: boolean;
  end;

  state_t: enum { free, filling, ready, reading };
  claim_t: enum { idle, asking, granted };
  ending_t: enum { open, closed };

  burst_record: record
    claim: claim_t;
    buffer: buffer_t;
    epoch: boolean;
    landed: count_t;
    ending: ending_t;
  end;

  claim_message: record
    valid: boolean;
    taken: boolean;
    orphan: boolean;
    buffer: buffer_t;
  end;

  end_message: record
    valid: boolean;
    buffer: buffer_t;
    epoch: boolean;
  end;

  path_register: record
    valid: boolean;
    lane: lane_t;
    buffer: buffer_t;
    epoch: boolean;
  end;

  port_record: record
    busy: boolean;
    buffer: buffer_t;
    tag: tag_t;
    next: word_t;
  end;

  release_message: record
    valid: boolean;
    buffer: buffer_t;
  end;

var
  -- burst records of each lane, oldest first
  bursts: array [lane_t] of array [record_t] of burst_record;
  claim_mail: array [lane_t] of claim_message;
  -- completion bus and the second end slot behind it
  end_bus: array [lane_t] of end_message;
  end_next: array [lane_t] of end_message;
  abort_bus: array [lane_t] of end_message;

  -- the burst table's claim, completion and abort registers
  claim_path: path_register;
  end_path: path_register;
  abort_path: path_register;

  state: array [buffer_t] of state_t;
  desc: array [buffer_t] of tag_t;
  reader: array [buffer_t] of port_t;
  older: array [buffer_t] of array [buffer_t] of boolean;
  memory: array [buffer_t] of array [word_t] of tag_t;

  ports: array [port_t] of port_record;
  release_mail: array [port_t] of release_message;

  -- completion order kept beside the age matrix
  order: array [slot_t] of buffer_t;
  order_count: rank_t;

function tag_is(a: tag_t; l: lane_t; e: boolean): boolean;
begin
  return !isundefined(a.lane) & a.lane = l & a.epoch = e;
end;

function same_tag(a: tag_t; b: tag_t): boolean;
begin
  return !isundefined(a.lane) & !isundefined(b.lane) & a.lane = b.lane & a.epoch = b.epoch;
end;

function record_tag(l: lane_t; i: record_t): tag_t;
var tag: tag_t;
begin
  tag.lane := l;
  tag.epoch := bursts[l][i].epoch;
  return tag;
end;

function ready_count(): rank_t;
var count: rank_t;
begin
  count := 0;
  for b: buffer_t do
    if state[b] = ready then count := count + 1; end;
  end;
  return count;
end;

function oldest_ready(): buffer_t;
var pick: buffer_t;
begin
  undefine pick;
  for b: buffer_t do
    if state[b] = ready & forall j: buffer_t do j = b | state[j] != ready | older[b][j] end then
      assert isundefined(pick) "age matrix gives two oldest bursts";
      pick := b;
    end;
  end;
  return pick;
end;

function record_count(l: lane_t): 0..RECORDS;
var count: 0..RECORDS;
begin
  count := 0;
  for i: record_t do
    if bursts[l][i].claim != idle then count := count + 1; end;
  end;
  return count;
end;

-- an abort of the lane that has not yet freed its buffer
function own_abort(l: lane_t; b: buffer_t): boolean;
begin
  return (abort_bus[l].valid & abort_bus[l].buffer = b)
    | (abort_path.valid & abort_path.lane = l & abort_path.buffer = b);
end;

-- The abort register acts two edges before the lane's next claim can be
-- judged, so a claim also waits here while the register holds the lane's abort.
function abort_waits(l: lane_t): boolean;
begin
  return exists b: buffer_t do own_abort(l, b) end;
end;

procedure clear_buffer(b: buffer_t);
begin
  state[b] := free;
  undefine desc[b];
  undefine reader[b];
  undefine memory[b];
  for j: buffer_t do
    undefine older[b][j];
    undefine older[j][b];
  end;
end;

procedure clear_message(var m: end_message);
begin
  m.valid := false;
  undefine m.buffer;
  undefine m.epoch;
end;

procedure clear_claim_mail(l: lane_t);
begin
  claim_mail[l].valid := false;
  claim_mail[l].taken := false;
  claim_mail[l].orphan := false;
  undefine claim_mail[l].buffer;
end;

procedure clear_path(var r: path_register);
begin
  r.valid := false;
  undefine r.lane;
  undefine r.buffer;
  undefine r.epoch;
end;

procedure clear_record(var r: burst_record);
begin
  r.claim := idle;
  undefine r.buffer;
  undefine r.epoch;
  undefine r.landed;
  undefine r.ending;
end;

-- records leave from either end, and the rest move up
procedure remove_record(l: lane_t; i: record_t);
begin
  for k: record_t do
    if k >= i & k + 1 < RECORDS then
      bursts[l][k] := bursts[l][k + 1];
    end;
  end;
  clear_record(bursts[l][RECORDS - 1]);
end;

-- A completion goes to the bus, or behind it while the bus waits. One raised
-- while both slots are full is lost, as the second slot keeps its fields.
procedure raise_end(l: lane_t; m: end_message);
begin
  if !end_bus[l].valid then
    end_bus[l] := m;
  elsif !end_next[l].valid then
    end_next[l] := m;
  end;
end;

-- the bus is taken and the second slot moves up
procedure take_end(l: lane_t; var r: path_register);
begin
  r.valid := true;
  r.lane := l;
  r.buffer := end_bus[l].buffer;
  r.epoch := end_bus[l].epoch;
  end_bus[l] := end_next[l];
  clear_message(end_next[l]);
end;

function owners(b: buffer_t): 0..2*LANES*(RECORDS+3)+2*PORTS+2;
var count: 0..2*LANES*(RECORDS+3)+2*PORTS+2;
begin
  count := 0;
  for l: lane_t do
    for i: record_t do
      if bursts[l][i].claim = granted & bursts[l][i].buffer = b then count := count + 1; end;
    end;
    if end_bus[l].valid & end_bus[l].buffer = b then count := count + 1; end;
    if end_next[l].valid & end_next[l].buffer = b then count := count + 1; end;
    if abort_bus[l].valid & abort_bus[l].buffer = b then count := count + 1; end;
  end;
  if end_path.valid & end_path.buffer = b then count := count + 1; end;
  if abort_path.valid & abort_path.buffer = b then count := count + 1; end;
  for p: port_t do
    if ports[p].busy & ports[p].buffer = b then count := count + 1; end;
    if release_mail[p].valid & release_mail[p].buffer = b then count := count + 1; end;
  end;
  return count;
end;

startstate "reset"
begin
  for l: lane_t do
    for i: record_t do
      clear_record(bursts[l][i]);
    end;
    clear_claim_mail(l);
    clear_message(end_bus[l]);
    clear_message(end_next[l]);
    clear_message(abort_bus[l]);
  end;
  clear_path(claim_path);
  clear_path(end_path);
  clear_path(abort_path);
  for b: buffer_t do
    clear_buffer(b);
  end;
  for p: port_t do
    ports[p].busy := false;
    undefine ports[p].buffer;
    undefine ports[p].tag;
    undefine ports[p].next;
    release_mail[p].valid := false;
    undefine release_mail[p].buffer;
  end;
  undefine order;
  order_count := 0;
end;

-- lanes
-- A record that waits for its plan entry or for the claim path does nothing
-- that the table sees, so a burst starts when its claim can be raised.
-- The ing_eob of the record before is taken to come with it, or with the
-- grant of that record's last word.
ruleset l: lane_t; b: buffer_t do
  rule "burst start"
    record_count(l) < RECORDS & !claim_mail[l].valid & !abort_waits(l)
  ==>
  var i: record_t;
  begin
    i := record_count(l);
    if i > 0 & bursts[l][i - 1].ending = open then
      bursts[l][i - 1].ending := closed;
    end;
    bursts[l][i].claim := asking;
    bursts[l][i].buffer := b;
    bursts[l][i].landed := 0;
    bursts[l][i].ending := open;
    claim_mail[l].valid := true;
    claim_mail[l].taken := false;
    claim_mail[l].orphan := false;
    claim_mail[l].buffer := b;
  end;
end;

-- A claimed burst's abort goes to the abort bus at once, and the words that
-- it has not written leave with its record.
ruleset l: lane_t; i: record_t do
  -- ing_sob inside a burst
  rule "abort"
    bursts[l][i].claim != idle & bursts[l][i].ending = open
  ==>
  begin
    switch bursts[l][i].claim
    case asking:
      if claim_mail[l].taken then
        claim_mail[l].orphan := true;
      else
        clear_claim_mail(l);
      end;
    case granted:
      assert !abort_bus[l].valid "abort over a waiting one";
      abort_bus[l].valid := true;
      abort_bus[l].buffer := bursts[l][i].buffer;
      abort_bus[l].epoch := bursts[l][i].epoch;
    end;
    remove_record(l, i);
  end;
end;

ruleset l: lane_t do
  rule "word written"
    bursts[l][0].claim = granted & bursts[l][0].landed < WORDS - 1
  ==>
  var b: buffer_t;
  begin
    b := bursts[l][0].buffer;
    assert state[b] = filling & tag_is(desc[b], l, bursts[l][0].epoch) "write into a buffer the lane does not own";
    memory[b][bursts[l][0].landed] := record_tag(l, 0);
    bursts[l][0].landed := bursts[l][0].landed + 1;
  end;

  -- last word of the oldest record, which closes its burst
  rule "last entry"
    bursts[l][0].claim = granted & bursts[l][0].landed = WORDS - 1
    & !end_next[l].valid
  ==>
  var b: buffer_t;
  var m: end_message;
  begin
    b := bursts[l][0].buffer;
    assert state[b] = filling & tag_is(desc[b], l, bursts[l][0].epoch) "write into a buffer the lane does not own";
    memory[b][WORDS - 1] := record_tag(l, 0);
    m.valid := true;
    m.buffer := b;
    m.epoch := bursts[l][0].epoch;
    raise_end(l, m);
    remove_record(l, 0);
  end;
end;

-- burst table
ruleset l: lane_t do
  rule "claim path takes"
    claim_mail[l].valid & !claim_mail[l].taken & !claim_path.valid
  ==>
  begin
    claim_mail[l].taken := true;
    claim_path.valid := true;
    claim_path.lane := l;
    claim_path.buffer := claim_mail[l].buffer;
  end;

  rule "completion path takes"
    end_bus[l].valid & !end_path.valid
  ==>
  begin
    take_end(l, end_path);
  end;

  rule "abort path takes"
    abort_bus[l].valid & !abort_path.valid
  ==>
  begin
    abort_path.valid := true;
    abort_path.lane := l;
    abort_path.buffer := abort_bus[l].buffer;
    abort_path.epoch := abort_bus[l].epoch;
    clear_message(abort_bus[l]);
  end;
end;

rule "claim judged"
  claim_path.valid
==>
var b: buffer_t;
var l: lane_t;
var epoch: boolean;
var owner: record_t;
begin
  l := claim_path.lane;
  b := claim_path.buffer;
  assert claim_mail[l].valid & claim_mail[l].taken & claim_mail[l].buffer = b "claim from a lane that is not asking";
  undefine owner;
  for i: record_t do
    if bursts[l][i].claim = asking then
      assert isundefined(owner) "two claims of one lane in flight";
      owner := i;
    end;
  end;
  assert claim_mail[l].orphan = isundefined(owner) "claim without its record";
  if state[b] = free then
    state[b] := filling;
    -- A burst id has to differ only from the ids of this lane that can still
    -- reach the buffer (a port's or a record's), so it is chosen here rather
    -- than counted, to keep the state count down.
    epoch := false;
    for p: port_t do
      if ports[p].busy & ports[p].buffer = b & ports[p].tag.lane = l then
        epoch := !ports[p].tag.epoch;
      end;
    end;
    for i: record_t do
      if bursts[l][i].claim = granted & bursts[l][i].buffer = b then
        epoch := !bursts[l][i].epoch;
      end;
    end;
    desc[b].lane := l;
    desc[b].epoch := epoch;
    if claim_mail[l].orphan then
      assert !abort_bus[l].valid "abort over a waiting one";
      abort_bus[l].valid := true;
      abort_bus[l].buffer := b;
      abort_bus[l].epoch := epoch;
    else
      bursts[l][owner].claim := granted;
      bursts[l][owner].epoch := epoch;
    end;
  else
    assert !own_abort(l, b) "claim meets the lane's own abort";
    if !claim_mail[l].orphan then
      remove_record(l, owner);
    end;
  end;
  clear_claim_mail(l);
  clear_path(claim_path);
end;

procedure act_completion();
var b: buffer_t;
begin
  b := end_path.buffer;
  assert state[b] = filling & tag_is(desc[b], end_path.lane, end_path.epoch) "completion of a buffer not filled by the lane";
  for j: buffer_t do
    if state[j] = ready then
      older[j][b] := true;
      older[b][j] := false;
    end;
  end;
  state[b] := ready;
  order[order_count] := b;
  order_count := order_count + 1;
  clear_path(end_path);
end;

rule "completion acted"
  end_path.valid
==>
begin
  act_completion();
end;

rule "abort acted"
  abort_path.valid
==>
var b: buffer_t;
begin
  b := abort_path.buffer;
  assert state[b] = filling & tag_is(desc[b], abort_path.lane, abort_path.epoch) "abort of a buffer not filled by the lane";
  clear_buffer(b);
  clear_path(abort_path);
end;

ruleset p: port_t do
  rule "release taken"
    release_mail[p].valid
  ==>
  var b: buffer_t;
  begin
    b := release_mail[p].buffer;
    assert state[b] = reading & reader[b] = p "release of a buffer the port does not read";
    clear_buffer(b);
    release_mail[p].valid := false;
    undefine release_mail[p].buffer;
  end;

  -- launch scheduler
  rule "launch"
    !ports[p].busy & ready_count() > 0
  ==>
  var b: buffer_t;
  begin
    b := oldest_ready();
    assert order_count > 0 & b = order[0] "launch is not the oldest ready burst";
    state[b] := reading;
    reader[b] := p;
    for j: buffer_t do
      undefine older[b][j];
      undefine older[j][b];
    end;
    for i: slot_t do
      if i + 1 < order_count then
        order[i] := order[i + 1];
      end;
    end;
    order_count := order_count - 1;
    undefine order[order_count];
    ports[p].busy := true;
    ports[p].buffer := b;
    ports[p].tag := desc[b];
    ports[p].next := 0;
  end;

  -- the pick takes a completion from the end register when nothing else is ready
  rule "launch from the end register"
    !ports[p].busy & ready_count() = 0 & end_path.valid
  ==>
  var b: buffer_t;
  begin
    act_completion();
    b := oldest_ready();
    assert order_count = 1 & b = order[0] "launch is not the oldest ready burst";
    state[b] := reading;
    reader[b] := p;
    for j: buffer_t do
      undefine older[b][j];
      undefine older[j][b];
    end;
    order_count := 0;
    undefine order[0];
    ports[p].busy := true;
    ports[p].buffer := b;
    ports[p].tag := desc[b];
    ports[p].next := 0;
  end;

  rule "word read"
    ports[p].busy & (ports[p].next < WORDS - 1 | !release_mail[p].valid)
  ==>
  var b: buffer_t;
  begin
    b := ports[p].buffer;
    assert state[b] = reading & reader[b] = p "read of a buffer the port does not own";
    assert same_tag(memory[b][WORDS - 1], ports[p].tag) "read before the last word landed";
    assert same_tag(memory[b][ports[p].next], ports[p].tag) "read returns another burst";
    if ports[p].next = WORDS - 1 then
      release_mail[p].valid := true;
      release_mail[p].buffer := b;
      ports[p].busy := false;
      undefine ports[p].buffer;
      undefine ports[p].tag;
      undefine ports[p].next;
    else
      ports[p].next := ports[p].next + 1;
    end;
  end;
end;

invariant "one owner a buffer"
  forall b: buffer_t do owners(b) <= 1 end;

invariant "filling and reading buffers owned"
  forall b: buffer_t do (state[b] = filling | state[b] = reading) -> owners(b) = 1 end;

invariant "lane owns a filling buffer"
  forall l: lane_t do forall i: record_t do
    bursts[l][i].claim = granted
    -> state[bursts[l][i].buffer] = filling & tag_is(desc[bursts[l][i].buffer], l, bursts[l][i].epoch)
  end end;

invariant "port owns a reading buffer"
  forall p: port_t do
    ports[p].busy
    -> state[ports[p].buffer] = reading & reader[ports[p].buffer] = p & same_tag(desc[ports[p].buffer], ports[p].tag)
  end;

invariant "stored burst intact"
  forall b: buffer_t do
    (state[b] = ready | state[b] = reading)
    -> forall w: word_t do same_tag(memory[b][w], desc[b]) end
  end;

invariant "order holds the ready bursts"
  order_count = ready_count()
  & forall i: slot_t do i < order_count -> state[order[i]] = ready end;

liveness "all idle reachable"
  forall l: lane_t do
    (forall i: record_t do bursts[l][i].claim = idle end)
    & !claim_mail[l].valid & !end_bus[l].valid & !end_next[l].valid & !abort_bus[l].valid
  end
  & !claim_path.valid & !end_path.valid & !abort_path.valid
  & forall b: buffer_t do state[b] = free end
  & forall p: port_t do !ports[p].busy & !release_mail[p].valid end;

cover "claim judged while the completion register holds its buffer"
  claim_path.valid & end_path.valid & claim_path.buffer = end_path.buffer;

cover "claim judged while the abort register holds its buffer"
  claim_path.valid & abort_path.valid & claim_path.buffer = abort_path.buffer;

cover "claim while the lane's completion waits"
  exists l: lane_t do claim_mail[l].valid & end_bus[l].valid end;

cover "two claims of one buffer in flight"
  exists l: lane_t do exists k: lane_t do
    l != k & claim_mail[l].valid & claim_mail[k].valid
    & claim_mail[l].buffer = claim_mail[k].buffer
  end end;

cover "both ports read while a lane fills"
  forall p: port_t do ports[p].busy end
  & exists l: lane_t do bursts[l][0].claim = granted end;

cover "three bursts ready"
  ready_count() = BUFFERS;

cover "second record claimed while the first is written"
  exists l: lane_t do bursts[l][0].claim = granted & bursts[l][1].claim = granted end;

cover "both end slots full"
  exists l: lane_t do end_next[l].valid end;

cover "orphaned claim judged with its buffer free"
  claim_path.valid & claim_mail[claim_path.lane].orphan & state[claim_path.buffer] = free;

cover "abort waits behind both end slots"
  exists l: lane_t do abort_bus[l].valid & end_next[l].valid end;

cover "claimed burst aborted after a written word"
  exists l: lane_t do
    abort_bus[l].valid & tag_is(memory[abort_bus[l].buffer][0], l, abort_bus[l].epoch)
  end;

cover "abort waits while the oldest record is written"
  exists l: lane_t do abort_bus[l].valid & bursts[l][0].claim = granted end;
