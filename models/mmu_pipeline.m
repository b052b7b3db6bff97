-- Lookup pipeline, cycle by cycle
--
-- Findings (each is a bench case)
-- P1 A fetch lookup of page 0 misses in set 0 and is turned into a replay
--    because a fill of page 2 into set 0 follows its read, while the next
--    fetch lookup (page 2) hits and answers first. Decision: a lookup turned
--    into a replay stops its port like a miss. Younger lookups of that port
--    in the pipeline are squashed and replay after it.
-- P2 A port resumed when its walk answered, took a new lookup of the same
--    page, read the set before the fill was written and missed with its own
--    walk slot still busy. Decision: a port stays held from its miss until
--    its walk has written the fill, or has answered without one.
-- P3 With the load/store ready high in two cycles running, a load/store
--    request taken together with a fetch request still sat in its holding
--    register when the next one arrived, and a packet could not be decoded
--    in time to drop the next cycle's readies. Decision at the time: every
--    cycle with the load/store ready high is followed by one with both
--    readies low. The design now lets the load/store port take a request
--    every cycle. A cycle with both readies high claims no slot and is
--    followed by one with both low. An accepted packet moves from the
--    holding register into a packet register, both readies are low from the
--    second cycle after it until it has answered, and the one request per
--    port taken in between waits in its holding register and issues after
--    the answer, fetch first. A fetch request taken in the packet's own
--    cycle is ahead of it.
-- P4 A request taken in the cycle its port stopped found the holding
--    register still occupied. Decision: a holding register whose port is
--    stopped hands its request to the in-flight buffer as a replay.
-- P5 A ready given while a fill or replay claimed the slot two cycles ahead
--    left a request in the holding register past its slot. Decision: fills
--    and replays claim their slot two cycles ahead, fills first, and no ready
--    rises in a cycle that makes a claim.

const
  DEPTH: 3;
  LATENCY: 5;
  PACKETS: 2;

type
  port_t: 0..1;
  page_t: 0..2;
  set_t: 0..1;
  way_t: 0..1;
  index_t: 0..DEPTH - 1;
  count_t: 0..DEPTH;
  age_t: 0..LATENCY;
  packet_t: 0..PACKETS - 1;

  kind_t: enum { K_LOOKUP, K_PACKET };

  -- E_HOLD: holding register; E_CONFIG: packet register
  state_t: enum { E_HOLD, E_PIPE, E_WALK, E_HELD, E_REPLAY, E_CONFIG };

  -- age: cycles from the transfer until the lookup issues
  entry_t: record
    valid: boolean;
    kind: kind_t;
    page: page_t;
    state: state_t;
    excused: boolean;
    age: age_t;
  end;

  -- index: the entry's place in its port's list
  stage_t: record
    valid: boolean;
    port: port_t;
    index: index_t;
    page: page_t;
    hit: boolean;
    replay: boolean;
    late: boolean;
  end;

  claim_t: record
    valid: boolean;
    fill: boolean;
    owner: port_t;
  end;

  -- W_FILL: answered, fill write still to come
  walk_state_t: enum { W_IDLE, W_RUN, W_FILL };

  walk_t: record
    state: walk_state_t;
    page: page_t;
    claimed: boolean;
  end;

  line_t: record
    valid: boolean;
    page: page_t;
  end;

  config_t: enum { C_SWEEP, C_IDLE, C_WAIT, C_EXECUTE };

var
  -- Requests not yet answered, oldest first: holding register, in-flight
  -- buffer and packet register together.
  buffer: array [port_t] of array [index_t] of entry_t;
  ready: array [port_t] of boolean;

  -- both ports eligible for a ready, kept for the rule guards
  both_eligible: boolean;

  -- fetch requests taken before each open packet, oldest packet first
  fetch_before_packet: array [packet_t] of count_t;

  -- pipeline after arbitration: SRAM read, then compare
  issue_stage: stage_t;
  read_stage: stage_t;
  compare_stage: stage_t;

  -- slots claimed two cycles ahead
  claim_ahead: claim_t;
  claim_now: claim_t;

  walk: array [port_t] of walk_t;
  tlb: array [set_t] of array [way_t] of line_t;
  victim: array [set_t] of way_t;

  config: config_t;
  sweep_left: 0..2;
  sweep_answer: boolean;

  -- one response register per port, cleared after every cycle
  answered: array [port_t] of boolean;

-- Functions
function set_of(p: page_t): set_t;
begin
  return p % 2;
end;

function in_tlb(p: page_t): boolean;
begin
  return exists w: way_t do tlb[set_of(p)][w].valid & tlb[set_of(p)][w].page = p end;
end;

function count(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if buffer[p][i].valid then n := n + 1; end;
  end;
  return n;
end;

-- holding register and in-flight buffer, as the ready rule counts them
function taken(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if buffer[p][i].valid & buffer[p][i].state != E_CONFIG then n := n + 1; end;
  end;
  return n;
end;

function in_flight(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if buffer[p][i].valid & buffer[p][i].state != E_CONFIG & buffer[p][i].state != E_HOLD then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_state(p: port_t; s: state_t): boolean;
begin
  return exists i: index_t do buffer[p][i].valid & buffer[p][i].state = s end;
end;

function oldest(p: port_t; s: state_t): index_t;
var found: index_t; seen: boolean;
begin
  found := 0;
  seen := false;
  for i: index_t do
    if !seen & buffer[p][i].valid & buffer[p][i].state = s then
      found := i;
      seen := true;
    end;
  end;
  assert seen "no entry in the expected state";
  return found;
end;

-- A port stays held from its miss until its walk has written the fill.
function held(p: port_t): boolean;
begin
  return walk[p].state != W_IDLE | has_state(p, E_HELD);
end;

function replay_claims(p: port_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if claim_ahead.valid & !claim_ahead.fill & claim_ahead.owner = p then n := n + 1; end;
  if claim_now.valid & !claim_now.fill & claim_now.owner = p then n := n + 1; end;
  return n;
end;

function replays_waiting(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if buffer[p][i].valid & buffer[p][i].state = E_REPLAY then n := n + 1; end;
  end;
  return n;
end;

function stalled(p: port_t): boolean;
begin
  return held(p) | replays_waiting(p) > 0 | replay_claims(p) > 0;
end;

function eligible(p: port_t): boolean;
begin
  return !stalled(p) & taken(p) + (ready[p] ? 1 : 0) + 1 <= DEPTH;
end;

function open_packets(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: index_t do
    if buffer[1][i].valid & buffer[1][i].kind = K_PACKET then n := n + 1; end;
  end;
  return n;
end;

function oldest_packet(): index_t;
var found: index_t; seen: boolean;
begin
  found := 0;
  seen := false;
  for i: index_t do
    if !seen & buffer[1][i].valid & buffer[1][i].kind = K_PACKET then
      found := i;
      seen := true;
    end;
  end;
  assert seen "no open packet";
  return found;
end;

function packet_in_hold(): boolean;
begin
  return exists i: index_t do
    buffer[1][i].valid & buffer[1][i].state = E_HOLD & buffer[1][i].kind = K_PACKET
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.port;
  undefine s.index;
  undefine s.page;
  undefine s.hit;
  undefine s.replay;
  undefine s.late;
end;

procedure clear_claim(var c: claim_t);
begin
  c.valid := false;
  undefine c.fill;
  undefine c.owner;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.kind;
  undefine e.page;
  undefine e.state;
  undefine e.excused;
  undefine e.age;
end;

procedure excuse(var e: entry_t);
begin
  e.excused := true;
  undefine e.age;
end;

procedure shift_index(p: port_t; var s: stage_t);
begin
  if s.valid & s.port = p then
    assert s.index > 0 "pipeline entry answered before it compared";
    s.index := s.index - 1;
  end;
end;

-- A response pops the head of its port's list.
procedure respond(p: port_t; i: index_t);
begin
  assert i = 0 & buffer[p][0].valid "response out of request order";
  assert !answered[p] "two responses on one port in one cycle";
  answered[p] := true;

  -- order against the open packets
  if p = 0 & open_packets() > 0 then
    assert fetch_before_packet[0] > 0 "fetch request answered before an older packet";
  end;
  if p = 0 then
    for k: packet_t do
      if fetch_before_packet[k] > 0 then
        fetch_before_packet[k] := fetch_before_packet[k] - 1;
      end;
    end;
  end;
  if p = 1 & buffer[1][0].kind = K_PACKET then
    assert fetch_before_packet[0] = 0 "packet answered before an older fetch request";
    for k := 0 to PACKETS - 2 do
      fetch_before_packet[k] := fetch_before_packet[k + 1];
    end;
    fetch_before_packet[PACKETS - 1] := 0;
  end;

  for j := 0 to DEPTH - 2 do
    buffer[p][j] := buffer[p][j + 1];
  end;
  clear_entry(buffer[p][DEPTH - 1]);
  shift_index(p, issue_stage);
  shift_index(p, read_stage);
  shift_index(p, compare_stage);
end;

-- Younger lookups of a port that missed go back to its buffer and replay.
procedure squash_stage(p: port_t; var s: stage_t);
begin
  if s.valid & s.port = p then
    buffer[p][s.index].state := E_REPLAY;
    excuse(buffer[p][s.index]);
    clear_stage(s);
  end;
end;

-- A lookup taken after a packet reads the TLB only once the packet has
-- answered, so it sees the packet's effect.
procedure issue(p: port_t; i: index_t);
begin
  assert buffer[p][i].kind = K_LOOKUP "packet issued as a lookup";
  if open_packets() > 0 then
    assert (p = 1 & i < oldest_packet()) | (p = 0 & i < fetch_before_packet[0])
           "lookup passed a configuration packet";
  end;
  buffer[p][i].state := E_PIPE;

  -- A lookup answers two cycles after it issues, and rsp_valid follows a
  -- cycle later, so its age is checked here and then dropped.
  issue_stage.late := !buffer[p][i].excused & buffer[p][i].age + 3 > LATENCY;
  excuse(buffer[p][i]);
  issue_stage.valid := true;
  issue_stage.port := p;
  issue_stage.index := i;
  issue_stage.page := buffer[p][i].page;
  issue_stage.hit := in_tlb(buffer[p][i].page);
  issue_stage.replay := false;
end;

procedure fill(p: page_t);
var s: set_t; w: way_t; free: boolean;
begin
  s := set_of(p);
  assert !in_tlb(p) "second TLB copy of a page";
  free := false;
  for i: way_t do
    if !free & !tlb[s][i].valid then
      w := i;
      free := true;
    end;
  end;
  if !free then
    w := victim[s];
    victim[s] := 1 - victim[s];
  end;
  tlb[s][w].valid := true;
  tlb[s][w].page := p;
end;

procedure sweep(s: set_t);
begin
  for w: way_t do
    tlb[s][w].valid := false;
    undefine tlb[s][w].page;
  end;
  victim[s] := 0;
end;

-- The packet takes effect once everything taken before it has answered and
-- no walk can fill behind it.
procedure check_effect();
begin
  assert oldest_packet() = 0 & buffer[1][0].state = E_CONFIG
         "packet took effect before an older load/store request answered";
  assert fetch_before_packet[0] = 0 "packet took effect before an older fetch request answered";
  assert walk[0].state = W_IDLE & walk[1].state = W_IDLE "packet took effect during a walk";
  assert !ready[0] & !ready[1] "ready while a packet takes effect";
end;

procedure transfer(p: port_t; request: 0..4);
var i: index_t; packets: 0..DEPTH; behind: boolean;
begin
  assert count(p) < DEPTH "in-flight buffer overflow";
  packets := open_packets();
  behind := stalled(p) | packets > 0;
  i := count(p);
  buffer[p][i].valid := true;
  buffer[p][i].state := E_HOLD;
  if request <= 3 then
    buffer[p][i].kind := K_LOOKUP;
    buffer[p][i].page := request - 1;
  else
    assert packets < PACKETS "more open packets than modelled";
    fetch_before_packet[packets] := count(0);
    buffer[p][i].kind := K_PACKET;
    undefine buffer[p][i].page;
  end;

  -- behind an older miss of its own port, or behind a packet
  if behind | request > 3 then
    excuse(buffer[p][i]);
  else
    buffer[p][i].excused := false;
    buffer[p][i].age := 0;
  end;
end;

-- One clock cycle. Inputs: the request taken on each ready port (0 none,
-- 1 to 3 a lookup of page 0 to 2, 4 a packet), which ports offered last
-- cycle (0 both or neither, 1 fetch alone, 2 load/store alone), how each
-- running walk ends (0 not yet, 1 with a fill, 2 without) and whether a
-- packet taking effect sweeps (a region write or an invalidate) or only
-- writes a register.
procedure cycle(fetch_in: 0..3; load_store_in: 0..4; offer: 0..2;
                walk_end_0: 0..2; walk_end_1: 0..2; sweeps: boolean);
var
  fill_set: set_t;
  fill_now: boolean;
  converted: boolean;
  stall_now: array [port_t] of boolean;
  hold_now: array [port_t] of boolean;
  waiting: array [port_t] of boolean;
  eligible_now: array [port_t] of boolean;
  offered: array [port_t] of boolean;
  was_ready: array [port_t] of boolean;
  config_now: config_t;
  packet_waiting: boolean;
  pair_second: boolean;
  drained: boolean;
  allowed: boolean;
  fetch_first: boolean;
  next_claim: claim_t;
  walk_end: array [port_t] of 0..2;
  i: index_t;
  p: port_t;
  o: port_t;
begin
  walk_end[0] := walk_end_0;
  walk_end[1] := walk_end_1;
  offered[0] := offer != 2;
  offered[1] := offer != 1;
  fill_now := false;
  undefine fill_set;

  -- registered state seen by this cycle's logic
  config_now := config;
  packet_waiting := packet_in_hold();
  pair_second := ready[0] & ready[1];
  drained := in_flight(0) = 0 & in_flight(1) = 0
             & walk[0].state = W_IDLE & walk[1].state = W_IDLE
             & !claim_ahead.valid & !claim_now.valid
             & !read_stage.valid & !compare_stage.valid;
  for q: port_t do
    stall_now[q] := stalled(q);
    hold_now[q] := has_state(q, E_HOLD);
    waiting[q] := config_now != C_IDLE | (q = 1 & packet_waiting);
    eligible_now[q] := !stall_now[q] & taken(q) + (ready[q] ? 1 : 0) + 1 <= DEPTH;
    was_ready[q] := ready[q];
  end;
  fetch_first := hold_now[0] & !stall_now[0];

  -- ages
  for q: port_t do
    for j: index_t do
      if buffer[q][j].valid & !buffer[q][j].excused & buffer[q][j].age < LATENCY then
        buffer[q][j].age := buffer[q][j].age + 1;
      end;
    end;
  end;

  -- Slot: sweep, fill, replay, then the holding registers, fetch first
  if config_now = C_SWEEP then
    sweep(2 - sweep_left);
    sweep_left := sweep_left - 1;
  elsif claim_now.valid & claim_now.fill then
    p := claim_now.owner;
    fill_now := true;
    fill_set := set_of(walk[p].page);
    fill(walk[p].page);
    walk[p].state := W_IDLE;
    undefine walk[p].page;
    undefine walk[p].claimed;
  elsif claim_now.valid then
    p := claim_now.owner;
    if !held(p) & replays_waiting(p) > 0 then
      issue(p, oldest(p, E_REPLAY));
    end;
  elsif hold_now[0] & !waiting[0] & !stall_now[0] then
    issue(0, oldest(0, E_HOLD));
  elsif hold_now[1] & !waiting[1] & !stall_now[1] & !fetch_first then
    issue(1, oldest(1, E_HOLD));
  end;

  -- a request held while its port is stopped joins the replays
  for q: port_t do
    if hold_now[q] & !waiting[q] & stall_now[q] then
      i := oldest(q, E_HOLD);
      assert buffer[q][i].kind = K_LOOKUP "packet handed to the in-flight buffer";
      buffer[q][i].state := E_REPLAY;
      excuse(buffer[q][i]);
    end;
  end;

  -- Compare
  if compare_stage.valid then
    p := compare_stage.port;
    o := 1 - p;
    i := compare_stage.index;
    assert buffer[p][i].valid & buffer[p][i].state = E_PIPE "compare of an entry not in the pipeline";
    converted := compare_stage.replay
                 | (fill_now & fill_set = set_of(compare_stage.page) & !compare_stage.hit);
    if converted then
      buffer[p][i].state := E_REPLAY;
      excuse(buffer[p][i]);
      clear_stage(compare_stage);
      squash_stage(p, read_stage);
      squash_stage(p, issue_stage);
    elsif compare_stage.hit then
      assert !compare_stage.late "hit answered later than the latency bound";
      clear_stage(compare_stage);
      respond(p, i);
    else
      excuse(buffer[p][i]);
      if walk[o].state != W_IDLE & walk[o].page = compare_stage.page then
        buffer[p][i].state := E_HELD;
      else
        assert walk[p].state = W_IDLE "second walk on one port";
        buffer[p][i].state := E_WALK;
        walk[p].state := W_RUN;
        walk[p].page := compare_stage.page;
        walk[p].claimed := false;
      end;
      clear_stage(compare_stage);
      squash_stage(p, read_stage);
      squash_stage(p, issue_stage);
    end;
  end;

  -- a fill after the SRAM read turns a miss into a replay
  if read_stage.valid & fill_now & fill_set = set_of(read_stage.page) & !read_stage.hit then
    read_stage.replay := true;
  end;

  -- Walks answer their own request
  for q: port_t do
    if walk_end[q] != 0 then
      respond(q, oldest(q, E_WALK));
      if walk_end[q] = 1 then
        walk[q].state := W_FILL;
      else
        walk[q].state := W_IDLE;
        undefine walk[q].page;
        undefine walk[q].claimed;
      end;
    end;
  end;

  -- a miss waiting for the other port's walk replays once that walk is done
  for q: port_t do
    for j: index_t do
      if buffer[q][j].valid & buffer[q][j].state = E_HELD then
        if walk[1 - q].state = W_IDLE | walk[1 - q].page != buffer[q][j].page then
          buffer[q][j].state := E_REPLAY;
        end;
      end;
    end;
  end;

  -- Configuration unit
  switch config_now
    case C_IDLE:
      if packet_waiting then
        buffer[1][oldest(1, E_HOLD)].state := E_CONFIG;
        config := C_WAIT;
      end;
    case C_WAIT:
      if drained then
        config := C_EXECUTE;
      end;
    case C_EXECUTE:
      check_effect();
      if sweeps then
        config := C_SWEEP;
        sweep_left := 2;
        sweep_answer := true;
      else
        respond(1, 0);
        config := C_IDLE;
      end;
    case C_SWEEP:
      if sweep_left = 0 then
        if sweep_answer then
          respond(1, oldest(1, E_CONFIG));
        end;
        config := C_IDLE;
        sweep_answer := false;
      end;
  end;

  -- Claim the slot after next: fills, then replays
  clear_claim(next_claim);
  if !pair_second & config_now != C_SWEEP then
    for q: port_t do
      if !next_claim.valid & walk[q].state = W_FILL & !walk[q].claimed then
        next_claim.valid := true;
        next_claim.fill := true;
        next_claim.owner := q;
        walk[q].claimed := true;
      end;
    end;
    for q: port_t do
      if !next_claim.valid & !held(q) & replays_waiting(q) > replay_claims(q) then
        next_claim.valid := true;
        next_claim.fill := false;
        next_claim.owner := q;
      end;
    end;
  end;
  claim_now := claim_ahead;
  claim_ahead := next_claim;

  -- Pipeline advance
  compare_stage := read_stage;
  read_stage := issue_stage;
  clear_stage(issue_stage);

  -- Transfers of this cycle, into holding registers that must be free
  for q: port_t do
    if was_ready[q] then
      assert !has_state(q, E_HOLD) "holding register overwritten";
    end;
  end;
  if fetch_in != 0 then
    transfer(0, fetch_in);
  end;
  if load_store_in != 0 then
    transfer(1, load_store_in);
  end;

  -- Registered readies. A cycle with both high is followed by one with
  -- both low, and a packet in the holding register drops both.
  allowed := !pair_second & !next_claim.valid & config_now = C_IDLE & !packet_waiting;
  for q: port_t do
    ready[q] := allowed & eligible_now[q]
                & (offered[q] | !(eligible_now[1 - q] & offered[1 - q]));
    answered[q] := false;
  end;
  both_eligible := eligible(0) & eligible(1);
end;

-- After a cycle with both readies high the next readies are low whatever
-- was offered, so the offer is chosen only in the other cycles.
ruleset fetch_in: 0..3; load_store_in: 0..4; walk_end_0: 0..2; walk_end_1: 0..2 do
  rule "cycle, both ready"
    ready[0] & ready[1]
    & (walk_end_0 = 0 | walk[0].state = W_RUN)
    & (walk_end_1 = 0 | walk[1].state = W_RUN)
  ==>
  begin
    cycle(fetch_in, load_store_in, 0, walk_end_0, walk_end_1, false);
  end;
end;

-- input: 0 none, 1 to 3 a fetch lookup, 4 to 7 a load/store request
ruleset input: 0..7; offer: 0..2; walk_end_0: 0..2; walk_end_1: 0..2 do
  rule "cycle"
    (walk_end_0 = 0 | walk[0].state = W_RUN)
    & (walk_end_1 = 0 | walk[1].state = W_RUN)
    & (offer = 0 | both_eligible)
    & (input = 0 | (input <= 3 & ready[0]) | (input >= 4 & ready[1]))
    & !(ready[0] & ready[1]) & config != C_EXECUTE
  ==>
  begin
    cycle(input <= 3 ? input : 0, input >= 4 ? input - 3 : 0, offer, walk_end_0, walk_end_1, false);
  end;
end;

-- Nothing else moves while a packet takes effect, and its kind matters only
-- from then on, so it is chosen here.
ruleset sweeps: boolean do
  rule "packet takes effect"
    config = C_EXECUTE
  ==>
  begin
    cycle(0, 0, 0, 0, 0, sweeps);
  end;
end;

startstate "reset"
begin
  for q: port_t do
    for j: index_t do
      clear_entry(buffer[q][j]);
    end;
    ready[q] := false;
    answered[q] := false;
    walk[q].state := W_IDLE;
    undefine walk[q].page;
    undefine walk[q].claimed;
  end;
  for k: packet_t do
    fetch_before_packet[k] := 0;
  end;
  clear_stage(issue_stage);
  clear_stage(read_stage);
  clear_stage(compare_stage);
  clear_claim(claim_ahead);
  clear_claim(claim_now);
  for s: set_t do
    for w: way_t do
      tlb[s][w].valid := false;
      undefine tlb[s][w].page;
    end;
    victim[s] := 0;
  end;

  both_eligible := true;

  -- initial sweep before the readies rise
  config := C_SWEEP;
  sweep_left := 2;
  sweep_answer := false;
end;

-- Checks
invariant "no two TLB copies of one page"
  forall s: set_t do
    !(tlb[s][0].valid & tlb[s][1].valid & tlb[s][0].page = tlb[s][1].page)
  end;

invariant "one walk per port, for its own miss"
  forall q: port_t do
    (walk[q].state = W_RUN) = has_state(q, E_WALK)
  end;

invariant "every pipeline entry is in its buffer"
  (read_stage.valid -> buffer[read_stage.port][read_stage.index].valid
                       & buffer[read_stage.port][read_stage.index].state = E_PIPE)
  & (compare_stage.valid -> buffer[compare_stage.port][compare_stage.index].valid
                            & buffer[compare_stage.port][compare_stage.index].state = E_PIPE);

invariant "packet register in use exactly while its packet is open"
  has_state(1, E_CONFIG)
  = (config = C_WAIT | config = C_EXECUTE | (config = C_SWEEP & sweep_answer));

liveness "every request is answered"
  forall q: port_t do
    !buffer[q][0].valid
  end;
