const
  LANES: 2;
  BUFFERS: 3;
  PORTS: 2;
  WORDS: 2;
  EVENTS: 4;

type
  lane_t: 0..LANES-1;
  buffer_t: 0..BUFFERS-1;
  port_t: 0..PORTS-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  slot_t: 0..BUFFERS-1;
  phase_t: 0..LANES;
  rank_t: 0..BUFFERS;
  event_t: 0..EVENTS-1;

  tag_t: record
    lane: lane_t;
    epoch: boolean;
  end;

  state_t: enum { free, filling, ready, reading };
  ending_t: enum { open, complete, abort };

  lane_record: record
    active: boolean;
    claim_req: boolean;
    claim_wait: boolean;
    claim_ok: boolean;
    claim_fail: boolean;
    claimed: boolean;
    buffer: buffer_t;
    epoch: boolean;
    arrived: count_t;
    granted: count_t;
    ending: ending_t;
  end;

  done_record: record
    valid: boolean;
    abort: boolean;
    buffer: buffer_t;
    epoch: boolean;
  end;

  end_register: record
    valid: boolean;
    lane: lane_t;
    abort: boolean;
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
  -- end_req of each lane, held until the end path takes it
  done: array [lane_t] of done_record;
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
  chosen_stall: array [lane_t] of boolean;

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

function holds_claim(l: lane_t): boolean;
begin
  return lanes[l].active & (lanes[l].claimed | lanes[l].claim_ok);
end;

function head_last(l: lane_t): boolean;
begin
  return lanes[l].granted = lanes[l].arrived | lanes[l].granted = WORDS - 1;
end;

-- crossbar request of a lane
function offers(l: lane_t): boolean;
begin
  return holds_claim(l)
    & (lanes[l].granted < lanes[l].arrived
       | (lanes[l].granted = lanes[l].arrived & lanes[l].ending = abort))
    & !(head_last(l) & done[l].valid);
end;


function stall_allowed(l: lane_t): boolean;
begin
  if !offers(l) then return false; end;
  if head_last(l) then
    return exists j: lane_t do j < l & offers(j) & head_last(j) end;
  end;
  return exists j: lane_t do j != l & offers(j) end;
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

function completion_waits(l: lane_t): boolean;
begin
  return done[l].valid & !done[l].abort;
end;

function abort_waits(l: lane_t): boolean;
begin
  return done[l].valid & done[l].abort;
end;

function end_taken(l: lane_t): boolean;
begin
  if completion_waits(l) then
    return forall j: lane_t do j = l | !completion_waits(j) | end_before(l, j) end;
  end;
  if !abort_waits(l) then return false; end;
  return forall j: lane_t do j = l | !abort_waits(j) | abort_before(l, j) end;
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

function event_valid(l: lane_t; e: event_t): boolean;
begin
  if e = 0 then return true; end;
  if !lanes[l].active then return e <= BUFFERS & !abort_waits(l); end;
  if lanes[l].claim_fail | lanes[l].ending != open then return false; end;
  if e = 1 then return lanes[l].arrived < WORDS - 1; end;
  if e = 2 then return lanes[l].arrived = WORDS - 1; end;
  return true;
end;

function port_inputs_valid(loser: 0..PORTS; launch_port: port_t): boolean;
begin
  if loser != 0 & !(ports[0].busy & ports[1].busy) then return false; end;
  if pick_possible() then
    return port_free(launch_port);
  end;
  return launch_port = 0;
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

procedure clear_lane(l: lane_t);
begin
  lanes[l].active := false;
  lanes[l].claimed := false;
  undefine lanes[l].buffer;
  undefine lanes[l].epoch;
  undefine lanes[l].arrived;
  undefine lanes[l].granted;
  undefine lanes[l].ending;
end;

procedure clear_port(p: port_t);
begin
  ports[p].busy := false;
  undefine ports[p].buffer;
  undefine ports[p].tag;
  undefine ports[p].next;
end;

function owners(b: buffer_t): 0..LANES+LANES+PORTS+3;
var count: 0..LANES+LANES+PORTS+3;
begin
  count := 0;
  if end_stage.valid & end_stage.buffer = b then count := count + 1; end;
  if abort_stage.valid & abort_stage.buffer = b then count := count + 1; end;
  for l: lane_t do
    if holds_claim(l) & lanes[l].buffer = b then count := count + 1; end;
    if done[l].valid & done[l].buffer = b then count := count + 1; end;
  end;
  for p: port_t do
    if ports[p].busy & ports[p].buffer = b then count := count + 1; end;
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
    clear_lane(l);
    lanes[l].claim_req := false;
    lanes[l].claim_wait := false;
    lanes[l].claim_ok := false;
    lanes[l].claim_fail := false;
    end_seen[l] := false;
    abort_seen[l] := false;
    claim_seen[l] := false;
    done[l].valid := false;
    undefine done[l].abort;
    undefine done[l].buffer;
    undefine done[l].epoch;
    write_stage[l].valid := false;
    undefine write_stage[l].buffer;
    undefine write_stage[l].word;
    undefine write_stage[l].tag;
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
  undefine end_stage.abort;
  undefine end_stage.buffer;
  undefine end_stage.epoch;
  undefine abort_first;
  abort_stage.valid := false;
  undefine abort_stage.lane;
  undefine abort_stage.abort;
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
  undefine chosen_stall;
end;

ruleset l: lane_t; e: event_t; stall: boolean do
  rule "lane input"
    phase = l & event_valid(l, e) & (!stall | stall_allowed(l))
  ==>
  begin
    chosen_event[l] := e;
    chosen_stall[l] := stall;
    phase := phase + 1;
  end;
end;

ruleset loser: 0..PORTS; launch_port: port_t do
  rule "clock edge"
    phase = LANES & port_inputs_valid(loser, launch_port)
  ==>
  var
    grant: array [lane_t] of boolean;
    read_grant: array [port_t] of boolean;
    next_state: array [buffer_t] of state_t;
    taken_end: array [lane_t] of boolean;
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
  begin
    for l: lane_t do
      grant[l] := offers(l) & !chosen_stall[l];
    end;
    for p: port_t do
      read_grant[p] := ports[p].busy & loser != p + 1;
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
    if pick_possible() then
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
      next_pick.port := launch_port;
    end;

    -- event paths take their requests
    for l: lane_t do
      taken_end[l] := end_taken(l);
      taken_claim[l] := claim_taken(l);
    end;
    undefine first_next;
    if completion_waits(0) & completion_waits(1) & !taken_end[0] & !taken_end[1] then
      first_next := (end_before(0, 1) ? 0 : 1);
    end;
    undefine abort_first_next;
    if abort_waits(0) & abort_waits(1) & !taken_end[0] & !taken_end[1] then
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
        -- a burst id has to differ only from the id that a port may still hold for this
        -- buffer, so it is chosen here rather than counted, to keep the state count down
        answer_epoch[c] := false;
        for p: port_t do
          if ports[p].busy & ports[p].buffer = b & ports[p].tag.lane = c then
            answer_epoch[c] := !ports[p].tag.epoch;
          end;
        end;
        desc[b].lane := c;
        desc[b].epoch := answer_epoch[c];
        answer_ok[c] := true;
      else
        assert !(abort_stage.valid & abort_stage.lane = c & abort_stage.buffer = b) "claim meets the lane's own abort";
        answer_fail[c] := true;
      end;
    end;
    for j: buffer_t do
      state[j] := next_state[j];
    end;

    -- path registers
    end_stage.valid := false;
    undefine end_stage.lane;
    undefine end_stage.abort;
    undefine end_stage.buffer;
    undefine end_stage.epoch;
    abort_stage.valid := false;
    undefine abort_stage.lane;
    undefine abort_stage.abort;
    undefine abort_stage.buffer;
    undefine abort_stage.epoch;
    claim_stage.valid := false;
    undefine claim_stage.lane;
    undefine claim_stage.buffer;
    for l: lane_t do
      if taken_end[l] & !done[l].abort then
        end_stage.valid := true;
        end_stage.lane := l;
        end_stage.abort := false;
        end_stage.buffer := done[l].buffer;
        end_stage.epoch := done[l].epoch;
      end;
      if taken_end[l] & done[l].abort then
        abort_stage.valid := true;
        abort_stage.lane := l;
        abort_stage.abort := true;
        abort_stage.buffer := done[l].buffer;
        abort_stage.epoch := done[l].epoch;
      end;
      if taken_claim[l] then
        claim_stage.valid := true;
        claim_stage.lane := l;
        claim_stage.buffer := lanes[l].buffer;
      end;
      end_seen[l] := completion_waits(l) & !taken_end[l];
      abort_seen[l] := abort_waits(l) & !taken_end[l];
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
      if taken_end[l] then
        done[l].valid := false;
        undefine done[l].abort;
        undefine done[l].buffer;
        undefine done[l].epoch;
      end;
      write_stage[l].valid := false;
      undefine write_stage[l].buffer;
      undefine write_stage[l].word;
      undefine write_stage[l].tag;

      if grant[l] then
        if lanes[l].granted < lanes[l].arrived then
          write_stage[l].valid := true;
          write_stage[l].buffer := lanes[l].buffer;
          write_stage[l].word := lanes[l].granted;
          write_stage[l].tag.lane := l;
          write_stage[l].tag.epoch := lanes[l].epoch;
          lanes[l].granted := lanes[l].granted + 1;
        end;
        if lanes[l].granted = lanes[l].arrived & lanes[l].ending != open then
          assert !done[l].valid "end request raised over a waiting one";
          done[l].valid := true;
          done[l].abort := lanes[l].ending = abort;
          done[l].buffer := lanes[l].buffer;
          done[l].epoch := lanes[l].epoch;
          clear_lane(l);
        end;
      end;

      if lanes[l].active & lanes[l].claim_fail then
        clear_lane(l);
      end;
      if lanes[l].active & lanes[l].claim_ok then
        lanes[l].claimed := true;
      end;

      if taken_claim[l] then
        lanes[l].claim_req := false;
        lanes[l].claim_wait := true;
      end;
      if answer_ok[l] | answer_fail[l] then
        assert lanes[l].claim_wait "claim answer without a claim";
        lanes[l].claim_wait := false;
      end;
      if lanes[l].active & e = 3 & lanes[l].claim_req then
        -- an abort withdraws a claim that is still waiting in the lane
        clear_lane(l);
        lanes[l].claim_req := false;
      elsif lanes[l].active then
        if e = 1 then
          lanes[l].arrived := lanes[l].arrived + 1;
        elsif e = 2 then
          lanes[l].arrived := WORDS;
          lanes[l].ending := complete;
        elsif e = 3 then
          lanes[l].ending := abort;
        end;
      elsif e != 0 then
        lanes[l].active := true;
        lanes[l].claim_req := true;
        lanes[l].buffer := e - 1;
        lanes[l].arrived := 0;
        lanes[l].granted := 0;
        lanes[l].ending := open;
      end;
      lanes[l].claim_ok := answer_ok[l];
      lanes[l].claim_fail := answer_fail[l];
      if answer_ok[l] then
        lanes[l].epoch := answer_epoch[l];
      end;
    end;
    phase := 0;
    undefine chosen_event;
    undefine chosen_stall;
  end;
end;

invariant "one owner a buffer"
  forall b: buffer_t do owners(b) <= 1 end;

invariant "no claim over the lane's own abort"
  forall l: lane_t do !(abort_waits(l) & (lanes[l].claim_req | lanes[l].claim_wait)) end;

invariant "lane owns a filling buffer"
  forall l: lane_t do
    holds_claim(l)
    -> state[lanes[l].buffer] = filling & tag_is(desc[lanes[l].buffer], l, lanes[l].epoch)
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
  forall l: lane_t do
    !lanes[l].active & !lanes[l].claim_req & !lanes[l].claim_wait & !lanes[l].claim_ok & !lanes[l].claim_fail
    & !done[l].valid & !write_stage[l].valid
  end
  & forall b: buffer_t do state[b] = free end
  & forall p: port_t do !ports[p].busy & !release[p].valid end
  & !pick.valid & !end_stage.valid & !abort_stage.valid & !claim_stage.valid;

cover "two completions wait together"
  done[0].valid & done[1].valid & !done[0].abort & !done[1].abort;

cover "completion and abort wait together"
  done[0].valid & done[1].valid & done[0].abort != done[1].abort;

cover "two claims of one buffer wait together"
  lanes[0].claim_req & lanes[1].claim_req & lanes[0].buffer = lanes[1].buffer;

cover "claim judged with its buffer in the completion register"
  claim_stage.valid & end_stage.valid & claim_stage.buffer = end_stage.buffer;

cover "claim judged with its buffer in the abort register"
  claim_stage.valid & abort_stage.valid & claim_stage.buffer = abort_stage.buffer;

cover "claim while the lane's completion waits"
  exists l: lane_t do completion_waits(l) & lanes[l].claim_req end;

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
  exists l: lane_t do done[l].valid & done[l].abort & !isundefined(memory[done[l].buffer][0].lane) end;
