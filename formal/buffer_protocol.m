const
  LANES: 3;
  BUFFERS: 3;
  PORTS: 2;
  WORDS: 2;

type
  lane_t: scalarset(LANES);
  buffer_t: scalarset(BUFFERS);
  port_t: scalarset(PORTS);
  slot_t: 0..BUFFERS-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  rank_t: 0..BUFFERS;

  tag_t: record
    lane: lane_t;
    epoch: boolean;
  end;

  state_t: enum { free, filling, ready, reading };
  claim_t: enum { idle, asking, granted };
  ending_t: enum { open, complete, abort };
  kind_t: enum { claim, done, aborted };

  lane_record: record
    claim: claim_t;
    buffer: buffer_t;
    epoch: boolean;
    landed: count_t;
    ending: ending_t;
  end;

  lane_message: record
    valid: boolean;
    taken: boolean;
    kind: kind_t;
    buffer: buffer_t;
    epoch: boolean;
  end;

  path_register: record
    valid: boolean;
    lane: lane_t;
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
  lanes: array [lane_t] of lane_record;
  -- a lane's claim and end requests, each with its own bus
  claim_mail: array [lane_t] of lane_message;
  lane_mail: array [lane_t] of lane_message;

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

function lane_tag(l: lane_t): tag_t;
var tag: tag_t;
begin
  tag.lane := l;
  tag.epoch := lanes[l].epoch;
  return tag;
end;

function tag_is(a: tag_t; l: lane_t; e: boolean): boolean;
begin
  return !isundefined(a.lane) & a.lane = l & a.epoch = e;
end;

function lane_tagged(a: tag_t; l: lane_t): boolean;
begin
  return tag_is(a, l, lanes[l].epoch);
end;

function same_tag(a: tag_t; b: tag_t): boolean;
begin
  return !isundefined(a.lane) & !isundefined(b.lane) & a.lane = b.lane & a.epoch = b.epoch;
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

procedure clear_mail(l: lane_t);
begin
  lane_mail[l].valid := false;
  lane_mail[l].taken := false;
  undefine lane_mail[l].kind;
  undefine lane_mail[l].buffer;
  undefine lane_mail[l].epoch;
end;

procedure clear_claim_mail(l: lane_t);
begin
  claim_mail[l].valid := false;
  claim_mail[l].taken := false;
  undefine claim_mail[l].kind;
  undefine claim_mail[l].buffer;
  undefine claim_mail[l].epoch;
end;

procedure clear_lane(l: lane_t);
begin
  lanes[l].claim := idle;
  undefine lanes[l].buffer;
  undefine lanes[l].epoch;
  undefine lanes[l].landed;
  undefine lanes[l].ending;
end;

function owners(b: buffer_t): 0..LANES+2*PORTS;
var count: 0..LANES+2*PORTS;
begin
  count := 0;
  for l: lane_t do
    if lanes[l].claim = granted & lanes[l].buffer = b then count := count + 1; end;
    if lane_mail[l].valid & lane_mail[l].kind != claim & lane_mail[l].buffer = b then count := count + 1; end;
  end;
  for p: port_t do
    if ports[p].busy & ports[p].buffer = b then count := count + 1; end;
  end;
  return count;
end;

startstate "reset"
begin
  for l: lane_t do
    clear_lane(l);
    clear_mail(l);
    clear_claim_mail(l);
  end;
  abort_path.valid := false;
  undefine abort_path.lane;
  claim_path.valid := false;
  undefine claim_path.lane;
  end_path.valid := false;
  undefine end_path.lane;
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
ruleset l: lane_t; b: buffer_t do
  rule "burst start"
    lanes[l].claim = idle & !claim_mail[l].valid & !(lane_mail[l].valid & lane_mail[l].kind = aborted)
  ==>
  begin
    lanes[l].claim := asking;
    lanes[l].buffer := b;
    lanes[l].landed := 0;
    lanes[l].ending := open;
    claim_mail[l].valid := true;
    claim_mail[l].taken := false;
    claim_mail[l].kind := claim;
    claim_mail[l].buffer := b;
  end;
end;

ruleset l: lane_t do
  rule "abort"
    lanes[l].claim != idle & lanes[l].ending = open
  ==>
  begin
    lanes[l].ending := abort;
  end;

  rule "word written"
    lanes[l].claim = granted & lanes[l].ending = open
  ==>
  var b: buffer_t;
  begin
    b := lanes[l].buffer;
    assert state[b] = filling & lane_tagged(desc[b], l) "write into a buffer the lane does not own";
    memory[b][lanes[l].landed] := lane_tag(l);
    lanes[l].landed := lanes[l].landed + 1;
    if lanes[l].landed = WORDS then
      lanes[l].ending := complete;
    end;
  end;

  rule "last entry"
    lanes[l].claim = granted & lanes[l].ending != open & !lane_mail[l].valid
  ==>
  begin
    lane_mail[l].valid := true;
    lane_mail[l].taken := false;
    lane_mail[l].kind := (lanes[l].ending = complete ? done : aborted);
    lane_mail[l].buffer := lanes[l].buffer;
    lane_mail[l].epoch := lanes[l].epoch;
    clear_lane(l);
  end;
end;

-- burst table
-- The end path acts on its register before the lane's next claim can be
-- judged (two edges apart in the RTL), so the lane's mail is held until the
-- end register has acted.
procedure act_end(l: lane_t);
var b: buffer_t;
begin
  b := lane_mail[l].buffer;
  if lane_mail[l].kind = done then
    assert state[b] = filling & tag_is(desc[b], l, lane_mail[l].epoch) "completion of a buffer not filled by the lane";
    for j: buffer_t do
      if state[j] = ready then
        older[j][b] := true;
        older[b][j] := false;
      end;
    end;
    state[b] := ready;
    order[order_count] := b;
    order_count := order_count + 1;
  else
    assert state[b] = filling & tag_is(desc[b], l, lane_mail[l].epoch) "abort of a buffer not filled by the lane";
    clear_buffer(b);
  end;
  clear_mail(l);
end;

ruleset l: lane_t do
  rule "claim path takes"
    claim_mail[l].valid & !claim_mail[l].taken & !claim_path.valid
  ==>
  begin
    claim_mail[l].taken := true;
    claim_path.valid := true;
    claim_path.lane := l;
  end;

  rule "abort withdraws a waiting claim"
    lanes[l].claim = asking & claim_mail[l].valid & !claim_mail[l].taken
  ==>
  begin
    clear_lane(l);
    clear_claim_mail(l);
  end;

  rule "completion path takes"
    lane_mail[l].valid & lane_mail[l].kind = done & !lane_mail[l].taken & !end_path.valid
  ==>
  begin
    lane_mail[l].taken := true;
    end_path.valid := true;
    end_path.lane := l;
  end;

  rule "abort path takes"
    lane_mail[l].valid & lane_mail[l].kind = aborted & !lane_mail[l].taken & !abort_path.valid
  ==>
  begin
    lane_mail[l].taken := true;
    abort_path.valid := true;
    abort_path.lane := l;
  end;
end;

rule "claim judged"
  claim_path.valid
==>
var b: buffer_t;
var l: lane_t;
begin
  l := claim_path.lane;
  b := claim_mail[l].buffer;
  assert lanes[l].claim = asking & claim_mail[l].kind = claim "claim from a lane that is not asking";
  if state[b] = free then
    state[b] := filling;
    -- a burst id has to differ only from the id that a port may still hold for this
    -- buffer, so it is chosen here rather than counted, to keep the state count down
    lanes[l].epoch := false;
    for p: port_t do
      if ports[p].busy & ports[p].buffer = b & ports[p].tag.lane = l then
        lanes[l].epoch := !ports[p].tag.epoch;
      end;
    end;
    desc[b] := lane_tag(l);
    lanes[l].claim := granted;
  else
    assert !(lane_mail[l].valid & lane_mail[l].kind = aborted & lane_mail[l].buffer = b) "claim meets the lane's own abort";
    clear_lane(l);
  end;
  clear_claim_mail(l);
  claim_path.valid := false;
  undefine claim_path.lane;
end;

rule "completion acted"
  end_path.valid
==>
begin
  act_end(end_path.lane);
  end_path.valid := false;
  undefine end_path.lane;
end;

rule "abort acted"
  abort_path.valid
==>
begin
  act_end(abort_path.lane);
  abort_path.valid := false;
  undefine abort_path.lane;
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
    act_end(end_path.lane);
    end_path.valid := false;
    undefine end_path.lane;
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

invariant "lane owns a filling buffer"
  forall l: lane_t do
    lanes[l].claim = granted
    -> state[lanes[l].buffer] = filling & lane_tagged(desc[lanes[l].buffer], l)
  end;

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
  forall l: lane_t do lanes[l].claim = idle & !lane_mail[l].valid & !claim_mail[l].valid end
  & !claim_path.valid & !end_path.valid & !abort_path.valid
  & forall b: buffer_t do state[b] = free end
  & forall p: port_t do !ports[p].busy & !release_mail[p].valid end;

cover "claim judged while the completion register holds its buffer"
  claim_path.valid & end_path.valid
  & claim_mail[claim_path.lane].buffer = lane_mail[end_path.lane].buffer;

cover "claim judged while the abort register holds its buffer"
  claim_path.valid & abort_path.valid
  & claim_mail[claim_path.lane].buffer = lane_mail[abort_path.lane].buffer;

cover "claim while the lane's completion waits"
  exists l: lane_t do claim_mail[l].valid & lane_mail[l].valid end;

cover "two claims of one buffer in flight"
  exists l: lane_t do exists k: lane_t do
    l != k & claim_mail[l].valid & claim_mail[k].valid
    & claim_mail[l].buffer = claim_mail[k].buffer
  end end;

cover "both ports read while a lane fills"
  forall p: port_t do ports[p].busy end & exists l: lane_t do lanes[l].claim = granted end;

cover "three bursts ready"
  ready_count() = BUFFERS;
