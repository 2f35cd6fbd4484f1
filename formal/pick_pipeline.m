const
  LANES: 2;
  BUFFERS: 3;
  PORTS: 2;
  WORDS: 2;
  EVENTS: 5;
  START: 4;
  RECORDS: 2;

type
  lane_t: 0..LANES-1;
  buffer_t: scalarset(BUFFERS);
  port_t: scalarset(PORTS);
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  slot_t: 0..BUFFERS-1;
  phase_t: 0..LANES-1;
  rank_t: 0..BUFFERS;
  event_t: 0..EVENTS-1;
  record_t: 0..RECORDS-1;

  tag_t: record
    lane: lane_t;
    epoch: boolean;
  end;

  state_t: enum { free, filling, ready, reading };
  ending_t: enum { open, complete };

  -- a burst record; arrived and granted count the words in the lane fifo
  burst_record: record
    valid: boolean;
    claimed: boolean;
    buffer: buffer_t;
    epoch: boolean;
    arrived: count_t;
    granted: count_t;
    ending: ending_t;
  end;

  lane_record: record
    claim_req: boolean;
    claim_wait: boolean;
    claim_orphan: boolean;
    claim_ok: boolean;
    claim_fail: boolean;
    claim_buffer: buffer_t;
    claim_epoch: boolean;
    granted: boolean;  -- wr_grant of the last cycle, while the head pops
  end;

  done_record: record
    valid: boolean;
    buffer: buffer_t;
    epoch: boolean;
  end;

  end_register: record
    valid: boolean;
    lane: lane_t;
    buffer: buffer_t;
    epoch: boolean;
  end;

  claim_register: record
    valid: boolean;
    lane: lane_t;
    buffer: buffer_t;
  end;

  write_record: record
    valid: boolean;
    buffer: buffer_t;
    word: word_t;
    tag: tag_t;
  end;

  pick_record: record
    valid: boolean;
    buffer: buffer_t;
    port: port_t;
  end;

  port_record: record
    busy: boolean;
    buffer: buffer_t;
    tag: tag_t;
    next: word_t;
  end;

  release_record: record
    valid: boolean;
    buffer: buffer_t;
  end;

var
  lanes: array [lane_t] of lane_record;
  -- burst records of each lane, oldest first
  bursts: array [lane_t] of array [record_t] of burst_record;
  -- end_req of each lane with the second end slot behind it, and abort_req
  done: array [lane_t] of done_record;
  done_next: array [lane_t] of done_record;
  abort_bus: array [lane_t] of done_record;
  -- completion path: oldest first, lane 0 first within a cycle
  end_seen: array [lane_t] of boolean;
  end_first: lane_t;
  end_stage: end_register;
  -- abort path: oldest first, lane 0 first within a cycle
  abort_seen: array [lane_t] of boolean;
  abort_first: lane_t;
  abort_stage: end_register;
  -- claim path: oldest first, lane 0 first within a cycle
  claim_seen: array [lane_t] of boolean;
  claim_first: lane_t;
  claim_stage: claim_register;
  write_stage: array [lane_t] of write_record;
  memory: array [buffer_t] of array [word_t] of tag_t;

  state: array [buffer_t] of state_t;
  desc: array [buffer_t] of tag_t;
  reader: array [buffer_t] of port_t;
  older: array [buffer_t] of array [buffer_t] of boolean;

  pick: pick_record;
  ports: array [port_t] of port_record;

  release: array [port_t] of release_record;

  -- inputs of the cycle, chosen lane by lane
  phase: phase_t;
  chosen_event: array [lane_t] of event_t;
  chosen_buffer: array [lane_t] of buffer_t;
  chosen_stall: array [lane_t] of boolean;
  chosen_port: port_t;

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

function record_count(l: lane_t): 0..RECORDS;
var count: 0..RECORDS;
begin
  count := 0;
  for i: record_t do
    if bursts[l][i].valid then count := count + 1; end;
  end;
  return count;
end;

function youngest_open(l: lane_t): boolean;
var count: 0..RECORDS;
begin
  count := record_count(l);
  return count > 0 & bursts[l][count - 1].ending = open;
end;

-- the record whose claim is in flight, if any: the one valid record not claimed
function has_owner(l: lane_t): boolean;
begin
  return exists i: record_t do bursts[l][i].valid & !bursts[l][i].claimed end;
end;

function owner(l: lane_t): record_t;
var index: record_t;
begin
  undefine index;
  for i: record_t do
    if bursts[l][i].valid & !bursts[l][i].claimed then
      assert isundefined(index) "two unclaimed records";
      index := i;
    end;
  end;
  return index;
end;

function head_last(l: lane_t): boolean;
begin
  return bursts[l][0].ending = complete & bursts[l][0].granted = WORDS - 1;
end;

-- crossbar request of a lane; a last entry waits for a free second slot
function offers(l: lane_t): boolean;
begin
  return !lanes[l].granted & bursts[l][0].valid & bursts[l][0].claimed
    & bursts[l][0].granted < bursts[l][0].arrived
    & !(head_last(l) & done_next[l].valid);
end;

-- A bank grants one of the lanes that name it, so an entry is stalled only
-- while the other lane's entry is granted.
function stall_allowed(l: lane_t): boolean;
begin
  return offers(l) & exists j: lane_t do j != l & offers(j) & (j > l | !chosen_stall[j]) end;
end;

-- launch scheduler, from the registered pick and flags
function candidate(b: buffer_t): boolean;
begin
  return state[b] = ready & !(pick.valid & pick.buffer = b);
end;

function port_free(p: port_t): boolean;
begin
  return !ports[p].busy & !(pick.valid & pick.port = p);
end;

function bypass(): boolean;
begin
  return end_stage.valid;
end;

function pick_possible(): boolean;
begin
  return ((exists b: buffer_t do candidate(b) end) | bypass()) & (exists p: port_t do port_free(p) end);
end;

-- the end path's choice among the waiting end requests
function end_before(i: lane_t; j: lane_t): boolean;
begin
  if end_seen[i] & end_seen[j] then return end_first = i; end;
  if end_seen[i] then return true; end;
  if end_seen[j] then return false; end;
  return i < j;
end;

function abort_before(i: lane_t; j: lane_t): boolean;
begin
  if abort_seen[i] & abort_seen[j] then return abort_first = i; end;
  if abort_seen[i] then return true; end;
  if abort_seen[j] then return false; end;
  return i < j;
end;

function claim_before(i: lane_t; j: lane_t): boolean;
begin
  if claim_seen[i] & claim_seen[j] then return claim_first = i; end;
  if claim_seen[i] then return true; end;
  if claim_seen[j] then return false; end;
  return i < j;
end;

-- an abort of the lane that has not yet reached the abort register
function own_abort(l: lane_t; b: buffer_t): boolean;
begin
  return abort_bus[l].valid & abort_bus[l].buffer = b;
end;

function abort_waits(l: lane_t): boolean;
begin
  return abort_bus[l].valid;
end;

function end_taken(l: lane_t): boolean;
begin
  if !done[l].valid then return false; end;
  return forall j: lane_t do j = l | !done[j].valid | end_before(l, j) end;
end;

function abort_taken(l: lane_t): boolean;
begin
  if !abort_bus[l].valid then return false; end;
  return forall j: lane_t do j = l | !abort_bus[j].valid | abort_before(l, j) end;
end;

function claim_taken(l: lane_t): boolean;
begin
  if !lanes[l].claim_req then return false; end;
  return forall j: lane_t do j = l | !lanes[j].claim_req | claim_before(l, j) end;
end;

function oldest_candidate(): buffer_t;
var pick_buffer: buffer_t;
begin
  undefine pick_buffer;
  for b: buffer_t do
    if candidate(b) & forall j: buffer_t do j = b | !candidate(j) | older[b][j] end then
      assert isundefined(pick_buffer) "age matrix gives two oldest bursts";
      pick_buffer := b;
    end;
  end;
  return pick_buffer;
end;

-- The plan lookup is left out: a burst starts in a cycle in which the lane
-- may raise its claim, which is the earliest that the lane allows. Its
-- claim waits for the answer to the previous claim and for the lane's own
-- aborts, and a failed claim frees its record at the same edge.
function claim_allowed(l: lane_t): boolean;
begin
  return (record_count(l) < RECORDS | (lanes[l].claim_fail & !lanes[l].claim_orphan))
    & !lanes[l].claim_req & !lanes[l].claim_wait & !(lanes[l].claim_ok & lanes[l].claim_orphan)
    & !abort_waits(l);
end;

function event_valid(l: lane_t; e: event_t): boolean;
var count: 0..RECORDS;
var open_burst: boolean;
begin
  if e = 0 then return true; end;
  count := record_count(l);
  open_burst := count > 0 & bursts[l][count - 1].ending = open;
  if e = START then return !open_burst & claim_allowed(l); end;
  if !open_burst then return false; end;
  if e = 1 then return bursts[l][count - 1].arrived < WORDS - 1; end;
  if e = 2 then return bursts[l][count - 1].arrived = WORDS - 1; end;
  return true;
end;

-- A port is chosen only to take a pick, or else to lose a read while both
-- ports read.
function port_choice(p: port_t): boolean;
begin
  if pick_possible() then
    return port_free(p);
  end;
  return forall q: port_t do ports[q].busy end;
end;

procedure clear_buffer(b: buffer_t);
begin
  undefine desc[b];
  undefine reader[b];
  undefine memory[b];
  for j: buffer_t do
    undefine older[b][j];
    undefine older[j][b];
  end;
end;

procedure clear_record(var r: burst_record);
begin
  r.valid := false;
  r.claimed := false;
  undefine r.buffer;
  undefine r.epoch;
  undefine r.arrived;
  undefine r.granted;
  undefine r.ending;
end;

procedure clear_done(var d: done_record);
begin
  d.valid := false;
  undefine d.buffer;
  undefine d.epoch;
end;

procedure clear_write(var w: write_record);
begin
  w.valid := false;
  undefine w.buffer;
  undefine w.word;
  undefine w.tag;
end;

procedure clear_port(p: port_t);
begin
  ports[p].busy := false;
  undefine ports[p].buffer;
  undefine ports[p].tag;
  undefine ports[p].next;
end;

function owners(b: buffer_t): 0..4*LANES+RECORDS*LANES+2*PORTS+3;
var count: 0..4*LANES+RECORDS*LANES+2*PORTS+3;
begin
  count := 0;
  if end_stage.valid & end_stage.buffer = b then count := count + 1; end;
  if abort_stage.valid & abort_stage.buffer = b then count := count + 1; end;
  for l: lane_t do
    for i: record_t do
      if bursts[l][i].valid & bursts[l][i].claimed & bursts[l][i].buffer = b then count := count + 1; end;
    end;
    if lanes[l].claim_ok & lanes[l].claim_buffer = b then count := count + 1; end;
    if abort_bus[l].valid & abort_bus[l].buffer = b then count := count + 1; end;
    if done[l].valid & done[l].buffer = b then count := count + 1; end;
    if done_next[l].valid & done_next[l].buffer = b then count := count + 1; end;
  end;
  for p: port_t do
    if ports[p].busy & ports[p].buffer = b then count := count + 1; end;
    if release[p].valid & release[p].buffer = b then count := count + 1; end;
  end;
  if pick.valid & pick.buffer = b then count := count + 1; end;
  return count;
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

startstate "reset"
begin
  for l: lane_t do
    for i: record_t do
      clear_record(bursts[l][i]);
    end;
    lanes[l].claim_req := false;
    lanes[l].claim_wait := false;
    lanes[l].claim_orphan := false;
    lanes[l].claim_ok := false;
    lanes[l].claim_fail := false;
    undefine lanes[l].claim_buffer;
    undefine lanes[l].claim_epoch;
    lanes[l].granted := false;
    end_seen[l] := false;
    abort_seen[l] := false;
    claim_seen[l] := false;
    clear_done(done[l]);
    clear_done(done_next[l]);
    clear_done(abort_bus[l]);
    clear_write(write_stage[l]);
  end;
  for b: buffer_t do
    state[b] := free;
    clear_buffer(b);
  end;
  pick.valid := false;
  undefine pick.buffer;
  undefine pick.port;
  undefine end_first;
  end_stage.valid := false;
  undefine end_stage.lane;
  undefine end_stage.buffer;
  undefine end_stage.epoch;
  undefine abort_first;
  abort_stage.valid := false;
  undefine abort_stage.lane;
  undefine abort_stage.buffer;
  undefine abort_stage.epoch;
  undefine claim_first;
  claim_stage.valid := false;
  undefine claim_stage.lane;
  undefine claim_stage.buffer;
  for p: port_t do
    clear_port(p);
    release[p].valid := false;
    undefine release[p].buffer;
  end;
  undefine order;
  order_count := 0;
  phase := 0;
  undefine chosen_event;
  undefine chosen_buffer;
  undefine chosen_stall;
  undefine chosen_port;
end;

-- one clock edge, with the inputs chosen for every lane
procedure clock_edge();
var
  grant: array [lane_t] of boolean;
  read_grant: array [port_t] of boolean;
  next_state: array [buffer_t] of state_t;
  taken_end: array [lane_t] of boolean;
  taken_abort: array [lane_t] of boolean;
  taken_claim: array [lane_t] of boolean;
  first_next: lane_t;
  abort_first_next: lane_t;
  claim_first_next: lane_t;
  answer_ok: array [lane_t] of boolean;
  answer_fail: array [lane_t] of boolean;
  answer_epoch: array [lane_t] of boolean;
  next_pick: pick_record;
  b: buffer_t;
  c: lane_t;
  w: word_t;
  e: event_t;
  count: 0..RECORDS;
  youngest: record_t;
  claim_index: record_t;
  abort_remove: boolean;
  claimed_abort: boolean;
  direct_abort: boolean;
  context_load: boolean;
  drop_overrun: boolean;
  grant_last: boolean;
  raised: done_record;
  remove: array [record_t] of boolean;
  kept: array [record_t] of burst_record;
  start: boolean;
  launch: boolean;
begin
  launch := pick_possible();
  for l: lane_t do
    grant[l] := offers(l) & !chosen_stall[l];
  end;
  for p: port_t do
    read_grant[p] := ports[p].busy & (launch | isundefined(chosen_port) | chosen_port != p);
  end;

  -- sram reads and writes latched at this edge
  for p: port_t do
    if read_grant[p] then
      b := ports[p].buffer;
      w := ports[p].next;
      assert state[b] = reading & reader[b] = p "read of a buffer the port does not own";
      assert same_tag(memory[b][WORDS - 1], ports[p].tag) "read before the last word landed";
      assert same_tag(memory[b][w], ports[p].tag) "read returns another burst";
      for l: lane_t do
        assert !(write_stage[l].valid & write_stage[l].buffer = b & write_stage[l].word = w) "write meets a read of the same word";
      end;
    end;
  end;
  for l: lane_t do
    if write_stage[l].valid then
      b := write_stage[l].buffer;
      assert state[b] = filling & same_tag(desc[b], write_stage[l].tag) "write into a buffer the lane does not own";
      memory[b][write_stage[l].word] := write_stage[l].tag;
    end;
  end;

  -- launch pick, from the ready buffers or else the end register
  undefine next_pick;
  next_pick.valid := false;
  if launch then
    if exists j: buffer_t do candidate(j) end then
      b := oldest_candidate();
    else
      b := end_stage.buffer;
    end;
    for i: slot_t do
      if i < order_count & candidate(order[i]) & forall k: slot_t do k >= i | !candidate(order[k]) end then
        assert b = order[i] "pick is not the oldest ready burst";
      end;
    end;
    next_pick.valid := true;
    next_pick.buffer := b;
    next_pick.port := chosen_port;
  end;

  -- event paths take their requests
  for l: lane_t do
    taken_end[l] := end_taken(l);
    taken_abort[l] := abort_taken(l);
    taken_claim[l] := claim_taken(l);
  end;
  undefine first_next;
  if done[0].valid & done[1].valid & !taken_end[0] & !taken_end[1] then
    first_next := (end_before(0, 1) ? 0 : 1);
  end;
  undefine abort_first_next;
  if abort_bus[0].valid & abort_bus[1].valid & !taken_abort[0] & !taken_abort[1] then
    abort_first_next := (abort_before(0, 1) ? 0 : 1);
  end;
  undefine claim_first_next;
  if lanes[0].claim_req & lanes[1].claim_req & !taken_claim[0] & !taken_claim[1] then
    claim_first_next := (claim_before(0, 1) ? 0 : 1);
  end;

  -- burst table
  for j: buffer_t do
    next_state[j] := state[j];
  end;
  for p: port_t do
    if release[p].valid then
      b := release[p].buffer;
      assert state[b] = reading & reader[b] = p "release of a buffer the port does not read";
      next_state[b] := free;
      clear_buffer(b);
    end;
  end;
  if pick.valid then
    b := pick.buffer;
    assert state[b] = ready "pick of a buffer that is not ready";
    next_state[b] := reading;
    reader[b] := pick.port;
    for j: buffer_t do
      undefine older[b][j];
      undefine older[j][b];
    end;
    for i: slot_t do
      if i < order_count & order[i] = b then
        for k: slot_t do
          if k >= i & k + 1 < order_count then order[k] := order[k + 1]; end;
        end;
        order_count := order_count - 1;
        undefine order[order_count];
      end;
    end;
  end;
  if abort_stage.valid then
    b := abort_stage.buffer;
    assert state[b] = filling & tag_is(desc[b], abort_stage.lane, abort_stage.epoch) "abort of a buffer not filled by the lane";
    next_state[b] := free;
    clear_buffer(b);
  end;
  if end_stage.valid then
    b := end_stage.buffer;
    assert state[b] = filling & tag_is(desc[b], end_stage.lane, end_stage.epoch) "completion of a buffer not filled by the lane";
    for j: buffer_t do
      if j != b & next_state[j] = ready then
        older[j][b] := true;
        older[b][j] := false;
      end;
    end;
    next_state[b] := ready;
    order[order_count] := b;
    order_count := order_count + 1;
  end;
  for l: lane_t do
    answer_ok[l] := false;
    answer_fail[l] := false;
    undefine answer_epoch[l];
  end;
  if claim_stage.valid then
    c := claim_stage.lane;
    b := claim_stage.buffer;
    if state[b] = free then
      next_state[b] := filling;
      -- A burst id has to differ only from the ids of this lane that can
      -- still reach the buffer, so it is chosen here rather than counted, to
      -- keep the state count down.
      answer_epoch[c] := false;
      for p: port_t do
        if ports[p].busy & ports[p].buffer = b & ports[p].tag.lane = c then
          answer_epoch[c] := !ports[p].tag.epoch;
        end;
      end;
      for i: record_t do
        if bursts[c][i].valid & bursts[c][i].claimed & bursts[c][i].buffer = b then
          answer_epoch[c] := !bursts[c][i].epoch;
        end;
      end;
      if write_stage[c].valid & write_stage[c].buffer = b then
        answer_epoch[c] := !write_stage[c].tag.epoch;
      end;
      desc[b].lane := c;
      desc[b].epoch := answer_epoch[c];
      answer_ok[c] := true;
    else
      assert !(own_abort(c, b) | (abort_stage.valid & abort_stage.lane = c & abort_stage.buffer = b)) "claim meets the lane's own abort";
      answer_fail[c] := true;
    end;
  end;
  for j: buffer_t do
    state[j] := next_state[j];
  end;

  -- path registers
  end_stage.valid := false;
  undefine end_stage.lane;
  undefine end_stage.buffer;
  undefine end_stage.epoch;
  abort_stage.valid := false;
  undefine abort_stage.lane;
  undefine abort_stage.buffer;
  undefine abort_stage.epoch;
  claim_stage.valid := false;
  undefine claim_stage.lane;
  undefine claim_stage.buffer;
  for l: lane_t do
    if taken_end[l] then
      end_stage.valid := true;
      end_stage.lane := l;
      end_stage.buffer := done[l].buffer;
      end_stage.epoch := done[l].epoch;
    end;
    if taken_abort[l] then
      abort_stage.valid := true;
      abort_stage.lane := l;
      abort_stage.buffer := abort_bus[l].buffer;
      abort_stage.epoch := abort_bus[l].epoch;
    end;
    if taken_claim[l] then
      claim_stage.valid := true;
      claim_stage.lane := l;
      claim_stage.buffer := lanes[l].claim_buffer;
    end;
    end_seen[l] := done[l].valid & !taken_end[l];
    abort_seen[l] := abort_bus[l].valid & !taken_abort[l];
    claim_seen[l] := lanes[l].claim_req & !taken_claim[l];
  end;
  if isundefined(first_next) then
    undefine end_first;
  else
    end_first := first_next;
  end;
  if isundefined(abort_first_next) then
    undefine abort_first;
  else
    abort_first := abort_first_next;
  end;
  if isundefined(claim_first_next) then
    undefine claim_first;
  else
    claim_first := claim_first_next;
  end;

  -- decoder ports
  if pick.valid then
    assert !ports[pick.port].busy "launch to a port that is reading";
  end;
  for p: port_t do
    release[p].valid := false;
    undefine release[p].buffer;
    if read_grant[p] then
      if ports[p].next = WORDS - 1 then
        release[p].valid := true;
        release[p].buffer := ports[p].buffer;
        clear_port(p);
      else
        ports[p].next := ports[p].next + 1;
      end;
    end;
  end;
  if pick.valid then
    ports[pick.port].busy := true;
    ports[pick.port].buffer := pick.buffer;
    ports[pick.port].tag := desc[pick.buffer];
    ports[pick.port].next := 0;
  end;
  pick := next_pick;

  -- lanes
  for l: lane_t do
    e := chosen_event[l];
    count := record_count(l);
    for i: record_t do
      remove[i] := false;
    end;
    undefine youngest;
    if count > 0 then
      youngest := count - 1;
    end;
    undefine claim_index;
    if has_owner(l) then
      claim_index := owner(l);
    end;

    -- ing_sob inside an open burst removes its record, and a claimed one
    -- raises its abort
    abort_remove := e = 3 & youngest_open(l) & !bursts[l][youngest].claimed;
    claimed_abort := e = 3 & youngest_open(l) & bursts[l][youngest].claimed;
    if abort_remove then
      assert !isundefined(claim_index) & claim_index = youngest "unclaimed record without its claim";
      assert lanes[l].claim_req | lanes[l].claim_wait | lanes[l].claim_ok | lanes[l].claim_fail "unclaimed record without its claim";
    end;

    -- claim answer
    direct_abort := lanes[l].claim_ok & (lanes[l].claim_orphan | abort_remove);
    context_load := lanes[l].claim_ok & !lanes[l].claim_orphan & !abort_remove;
    drop_overrun := lanes[l].claim_fail & !lanes[l].claim_orphan & !abort_remove;
    if context_load | drop_overrun then
      assert !isundefined(claim_index) "claim answer without its record";
    end;

    -- completions: the bus and the second slot
    grant_last := grant[l] & head_last(l);
    clear_done(raised);
    if grant_last then
      raised.valid := true;
      raised.buffer := bursts[l][0].buffer;
      raised.epoch := bursts[l][0].epoch;
    end;
    -- A completion raised while both slots are full is lost, as the second
    -- slot keeps its fields.
    if taken_end[l] then
      if done_next[l].valid then
        done[l] := done_next[l];
      else
        done[l] := raised;
      end;
      clear_done(done_next[l]);
    elsif !done[l].valid then
      done[l] := raised;
    elsif raised.valid & !done_next[l].valid then
      done_next[l] := raised;
    end;

    -- abort bus, held until the abort path takes it
    if direct_abort | claimed_abort then
      assert !(abort_bus[l].valid & !taken_abort[l]) & !(direct_abort & claimed_abort) "abort over a waiting one";
      abort_bus[l].valid := true;
    end;
    if direct_abort then
      abort_bus[l].buffer := lanes[l].claim_buffer;
      abort_bus[l].epoch := lanes[l].claim_epoch;
    elsif claimed_abort then
      abort_bus[l].buffer := bursts[l][youngest].buffer;
      abort_bus[l].epoch := bursts[l][youngest].epoch;
    elsif taken_abort[l] then
      clear_done(abort_bus[l]);
    end;

    -- write side: the granted entry goes to the bank write register
    if grant[l] then
      write_stage[l].valid := true;
      write_stage[l].buffer := bursts[l][0].buffer;
      write_stage[l].word := bursts[l][0].granted;
      write_stage[l].tag.lane := l;
      write_stage[l].tag.epoch := bursts[l][0].epoch;
      bursts[l][0].granted := bursts[l][0].granted + 1;
      if grant_last then
        remove[0] := true;
      end;
    else
      clear_write(write_stage[l]);
    end;
    lanes[l].granted := grant[l];

    -- claim answer acts on its record
    if context_load then
      bursts[l][claim_index].claimed := true;
      bursts[l][claim_index].epoch := lanes[l].claim_epoch;
    end;
    if drop_overrun then
      remove[claim_index] := true;
    end;

    -- input of the cycle
    start := false;
    if youngest_open(l) then
      if e = 1 then
        bursts[l][youngest].arrived := bursts[l][youngest].arrived + 1;
      elsif e = 2 then
        bursts[l][youngest].arrived := WORDS;
        bursts[l][youngest].ending := complete;
      elsif e = 3 then
        remove[youngest] := true;
      end;
    elsif e = START then
      start := true;
    end;

    -- claim bus
    if lanes[l].claim_ok | lanes[l].claim_fail then
      lanes[l].claim_orphan := false;
      undefine lanes[l].claim_buffer;
      undefine lanes[l].claim_epoch;
    end;
    if taken_claim[l] then
      lanes[l].claim_req := false;
      lanes[l].claim_wait := true;
      lanes[l].claim_orphan := abort_remove;
    elsif lanes[l].claim_req & abort_remove then
      lanes[l].claim_req := false;
      undefine lanes[l].claim_buffer;
    elsif start then
      lanes[l].claim_req := true;
      lanes[l].claim_buffer := chosen_buffer[l];
    elsif lanes[l].claim_wait & abort_remove then
      lanes[l].claim_orphan := true;
    end;
    lanes[l].claim_ok := answer_ok[l];
    lanes[l].claim_fail := answer_fail[l];
    if answer_ok[l] | answer_fail[l] then
      assert lanes[l].claim_wait "claim answer without a claim";
      lanes[l].claim_wait := false;
    end;
    if answer_ok[l] then
      lanes[l].claim_epoch := answer_epoch[l];
    end;

    -- records leave, the rest move up, and a new record goes last
    for i: record_t do
      clear_record(kept[i]);
    end;
    count := 0;
    for i: record_t do
      if bursts[l][i].valid & !remove[i] then
        kept[count] := bursts[l][i];
        count := count + 1;
      end;
    end;
    if start then
      assert count < RECORDS "burst start without a free record";
      kept[count].valid := true;
      kept[count].claimed := false;
      kept[count].buffer := chosen_buffer[l];
      kept[count].arrived := 0;
      kept[count].granted := 0;
      kept[count].ending := open;
    end;
    bursts[l] := kept;
  end;
  phase := 0;
  undefine chosen_event;
  undefine chosen_buffer;
  undefine chosen_stall;
  undefine chosen_port;
end;

-- The last lane's input rule also takes the clock edge, so that no state
-- waits between the inputs of a cycle and its edge.
procedure next_phase();
begin
  if phase = LANES - 1 then
    clock_edge();
  else
    phase := phase + 1;
  end;
end;

ruleset l: lane_t; e: event_t; stall: boolean do
  rule "lane input"
    phase = l & e != START & (!stall | stall_allowed(l)) & event_valid(l, e)
    & (l < LANES - 1 | !pick_possible())
  ==>
  begin
    chosen_event[l] := e;
    chosen_stall[l] := stall;
    next_phase();
  end;
end;

ruleset l: lane_t; b: buffer_t; stall: boolean do
  rule "burst start"
    phase = l & (!stall | stall_allowed(l)) & event_valid(l, START)
    & (l < LANES - 1 | !pick_possible())
  ==>
  begin
    chosen_event[l] := START;
    chosen_buffer[l] := b;
    chosen_stall[l] := stall;
    next_phase();
  end;
end;

ruleset e: event_t; stall: boolean; p: port_t do
  rule "last lane input, port chosen"
    phase = LANES - 1 & e != START & (!stall | stall_allowed(LANES - 1)) & event_valid(LANES - 1, e)
    & port_choice(p)
  ==>
  begin
    chosen_event[LANES - 1] := e;
    chosen_stall[LANES - 1] := stall;
    chosen_port := p;
    clock_edge();
  end;
end;

ruleset b: buffer_t; stall: boolean; p: port_t do
  rule "last lane burst start, port chosen"
    phase = LANES - 1 & (!stall | stall_allowed(LANES - 1)) & event_valid(LANES - 1, START)
    & port_choice(p)
  ==>
  begin
    chosen_event[LANES - 1] := START;
    chosen_buffer[LANES - 1] := b;
    chosen_stall[LANES - 1] := stall;
    chosen_port := p;
    clock_edge();
  end;
end;


invariant "one owner a buffer"
  forall b: buffer_t do owners(b) <= 1 end;

invariant "filling and reading buffers owned"
  forall b: buffer_t do (state[b] = filling | state[b] = reading) -> owners(b) = 1 end;

invariant "no claim over the lane's own abort"
  forall l: lane_t do !(abort_waits(l) & (lanes[l].claim_req | lanes[l].claim_wait)) end;

invariant "claims in record order"
  forall l: lane_t do forall i: record_t do
    bursts[l][i].valid & bursts[l][i].claimed
    -> forall k: record_t do k >= i | (bursts[l][k].valid & bursts[l][k].claimed) end
  end end;

invariant "bank write owned by its burst"
  forall l: lane_t do
    write_stage[l].valid
    -> state[write_stage[l].buffer] = filling & same_tag(desc[write_stage[l].buffer], write_stage[l].tag)
  end;

invariant "lane owns a filling buffer"
  forall l: lane_t do forall i: record_t do
    bursts[l][i].valid & bursts[l][i].claimed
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
    !bursts[l][0].valid & !lanes[l].claim_req & !lanes[l].claim_wait & !lanes[l].claim_ok & !lanes[l].claim_fail
    & !done[l].valid & !done_next[l].valid & !abort_bus[l].valid & !write_stage[l].valid
  end
  & forall b: buffer_t do state[b] = free end
  & forall p: port_t do !ports[p].busy & !release[p].valid end
  & !pick.valid & !end_stage.valid & !abort_stage.valid & !claim_stage.valid;

cover "two completions wait together"
  done[0].valid & done[1].valid;

cover "two aborts wait together"
  abort_bus[0].valid & abort_bus[1].valid;

cover "completion and abort of one lane wait together"
  exists l: lane_t do done[l].valid & abort_bus[l].valid end;

cover "two claims of one buffer wait together"
  lanes[0].claim_req & lanes[1].claim_req & lanes[0].claim_buffer = lanes[1].claim_buffer;

cover "claim judged with its buffer in the completion register"
  claim_stage.valid & end_stage.valid & claim_stage.buffer = end_stage.buffer;

cover "claim judged with its buffer in the abort register"
  claim_stage.valid & abort_stage.valid & claim_stage.buffer = abort_stage.buffer;

cover "claim while the lane's completion waits"
  exists l: lane_t do done[l].valid & lanes[l].claim_req end;

cover "completion and abort taken in one cycle"
  end_stage.valid & abort_stage.valid;

cover "claim meets the release of its buffer"
  exists p: port_t do
    claim_stage.valid & release[p].valid & release[p].buffer = claim_stage.buffer
  end;

cover "pick from the completion register"
  bypass() & !(exists b: buffer_t do candidate(b) end) & (exists p: port_t do port_free(p) end);

cover "pick while the other port reads"
  exists p: port_t do pick.valid & p != pick.port & ports[p].busy end;

cover "abort with a word written"
  exists l: lane_t do abort_bus[l].valid & !isundefined(memory[abort_bus[l].buffer][0].lane) end;

cover "orphaned claim answered with its buffer"
  exists l: lane_t do lanes[l].claim_ok & lanes[l].claim_orphan end;

cover "second record claimed while the first is written"
  exists l: lane_t do bursts[l][0].claimed & bursts[l][1].valid & bursts[l][1].claimed end;

cover "claim of the second record while the first is written"
  exists l: lane_t do bursts[l][0].claimed & lanes[l].claim_req end;

cover "claimed burst aborted with its word in the bank write register"
  exists l: lane_t do abort_bus[l].valid & write_stage[l].valid & write_stage[l].buffer = abort_bus[l].buffer end;

cover "last entry offered while the lane's abort waits"
  exists l: lane_t do offers(l) & head_last(l) & abort_bus[l].valid end;
