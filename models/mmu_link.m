-- Descriptor link between the walker and the AXI side, with resets of either domain
--
-- Findings (each is a bench case)
-- L1 Pointers cleared straight from the local reset, as first planned: after
--    one push and one pop, rst_n takes req_wptr from 1 to 0, the AXI side
--    samples the pointer before the reset, counts three entries and issues a
--    read from stale storage. Decision: a reset of one domain alone never
--    moves a pointer. Both sides clear their pointers inside a clear
--    handshake, each while the other side is known to ignore them.
-- L2 The clk side saw the AXI reset come and go before the walker reacted,
--    and the walk waited for a read that the reset had dropped. Decision:
--    every walk waiting on the bridge ends with an access fault in the cycle
--    the clk side leaves RUN, and a walk that reaches the FIFO outside RUN
--    ends the same way.
-- L3 With the handshake flops on axi_rst_n, an AXI reset in the middle of a
--    clear lost the AXI side's place in it: the AXI side acknowledged a clear
--    that the clk side had already dropped, ran, and cleared its pointers
--    again while the clk side pushed. A variant: the reset drops ack and
--    raises reset_request in one cycle, the clk side sees ack low first and
--    resumes. Decision: the handshake state, the pointers and their
--    synchronizers are reset only while both resets are asserted. A reset of
--    one domain reaches the handshake as a request, never as a loss of state.

const
  RESETS: 3;

type
  slot_t: 0..1;
  ptr_t: 0..3;
  bit_t: 0..1;
  walk_t: enum { W_IDLE, W_SEND, W_WAIT };
  clk_state_t: enum { C_RUN, C_REQ, C_CLR, C_REL };
  axi_state_t: enum { A_RUN, A_REQ, A_ACK };

  -- clear, req_wptr Gray high and low, rsp_rptr Gray high and low
  clk_line_t: 0..4;
  clk_lines_t: array [clk_line_t] of boolean;

  -- reset_request, ack, req_rptr Gray high and low, rsp_wptr Gray high and low
  axi_line_t: 0..5;
  axi_lines_t: array [axi_line_t] of boolean;

  -- ghost fields: live marks a written, unread entry; orphan a read whose walk has ended
  entry_t: record
    live: boolean;
    id: slot_t;
    orphan: boolean;
  end;

  ar_t: record
    valid: boolean;
    id: slot_t;
    orphan: boolean;
  end;

var
  -- resets
  clk_rst: boolean;
  axi_rst: boolean;
  resets_left: 0..RESETS;

  -- walker
  walk: array [slot_t] of walk_t;

  -- clk side of the bridge
  clk_state: clk_state_t;
  req_wptr: ptr_t;
  rsp_rptr: ptr_t;

  -- AXI side of the bridge
  axi_state: axi_state_t;
  req_rptr: ptr_t;
  rsp_wptr: ptr_t;
  draining: boolean;
  ar: ar_t;
  owed: array [slot_t] of boolean;

  -- synchronizer outputs, and the lines changed in each side's latest step
  at_axi: clk_lines_t;
  at_clk: axi_lines_t;
  clk_fresh: clk_lines_t;
  axi_fresh: axi_lines_t;

  -- FIFO storage, no reset
  req_mem: array [bit_t] of entry_t;
  rsp_mem: array [bit_t] of entry_t;

  -- AXI responder
  pending: array [slot_t] of boolean;
  pending_orphan: array [slot_t] of boolean;

-- Gray pointers
function gray_high(p: ptr_t): boolean;
begin
  return p >= 2;
end;

function gray_low(p: ptr_t): boolean;
begin
  return p = 1 | p = 2;
end;

function from_gray(high: boolean; low: boolean): ptr_t;
begin
  if high then
    if low then return 2; else return 3; end;
  else
    if low then return 1; else return 0; end;
  end;
end;

function used(w: ptr_t; r: ptr_t): ptr_t;
begin
  return (w + 4 - r) % 4;
end;

-- Crossing lines
function clk_line(l: clk_line_t): boolean;
begin
  switch l
    case 0: return clk_state = C_REQ | clk_state = C_CLR;
    case 1: return gray_high(req_wptr);
    case 2: return gray_low(req_wptr);
    case 3: return gray_high(rsp_rptr);
    else return gray_low(rsp_rptr);
  end;
end;

function axi_line(l: axi_line_t): boolean;
begin
  switch l
    case 0: return axi_state = A_REQ;
    case 1: return axi_state = A_ACK;
    case 2: return gray_high(req_rptr);
    case 3: return gray_low(req_rptr);
    case 4: return gray_high(rsp_wptr);
    else return gray_low(rsp_wptr);
  end;
end;

function clk_lines(): clk_lines_t;
var lines: clk_lines_t;
begin
  for l: clk_line_t do
    lines[l] := clk_line(l);
  end;
  return lines;
end;

function axi_lines(): axi_lines_t;
var lines: axi_lines_t;
begin
  for l: axi_line_t do
    lines[l] := axi_line(l);
  end;
  return lines;
end;

procedure clk_step(before: clk_lines_t);
var now: clk_lines_t;
begin
  now := clk_lines();
  if now != before then
    for l: clk_line_t do
      clk_fresh[l] := now[l] != before[l] & at_axi[l] != now[l];
    end;
  end;
end;

procedure axi_step(before: axi_lines_t);
var now: axi_lines_t;
begin
  now := axi_lines();
  if now != before then
    for l: axi_line_t do
      axi_fresh[l] := now[l] != before[l] & at_clk[l] != now[l];
    end;
  end;
end;

-- A sample sees every older change. Lines changed in the latest step can
-- arrive one by one, so the bits of a pointer cleared from 2 can mix.
function axi_behind_older(): boolean;
begin
  return exists l: clk_line_t do !clk_fresh[l] & at_axi[l] != clk_line(l) end;
end;

function clk_behind_older(): boolean;
begin
  return exists l: axi_line_t do !axi_fresh[l] & at_clk[l] != axi_line(l) end;
end;

-- what each side sees of the other
function clk_sees_reset_request(): boolean; begin return at_clk[0]; end;
function clk_sees_ack(): boolean; begin return at_clk[1]; end;
function clk_sees_req_rptr(): ptr_t; begin return from_gray(at_clk[2], at_clk[3]); end;
function clk_sees_rsp_wptr(): ptr_t; begin return from_gray(at_clk[4], at_clk[5]); end;
function axi_sees_clear(): boolean; begin return at_axi[0]; end;
function axi_sees_req_wptr(): ptr_t; begin return from_gray(at_axi[1], at_axi[2]); end;
function axi_sees_rsp_rptr(): ptr_t; begin return from_gray(at_axi[3], at_axi[4]); end;

-- the handshake logic runs unless both resets are asserted
function link_rst(): boolean;
begin
  return clk_rst & axi_rst;
end;

procedure clear_entry(var e: entry_t);
begin
  e.live := false;
  undefine e.id;
  undefine e.orphan;
end;

-- Ghost bookkeeping
procedure orphan_slot(s: slot_t);
begin
  for i: bit_t do
    if req_mem[i].live & req_mem[i].id = s then
      req_mem[i].orphan := true;
    end;
    if rsp_mem[i].live & rsp_mem[i].id = s then
      rsp_mem[i].orphan := true;
    end;
  end;
  if ar.valid & ar.id = s then
    ar.orphan := true;
  end;
  if pending[s] then
    pending_orphan[s] := true;
  end;
end;

procedure end_walk(s: slot_t);
begin
  if walk[s] != W_IDLE then
    orphan_slot(s);
  end;
  walk[s] := W_IDLE;
end;

-- Walker
ruleset s: slot_t do
  rule "walk start"
    !clk_rst & walk[s] = W_IDLE
  ==>
  begin
    walk[s] := W_SEND;
  end;

  rule "walk push"
    !clk_rst & clk_state = C_RUN & walk[s] = W_SEND
    & used(req_wptr, clk_sees_req_rptr()) < 2
  ==>
  var i: bit_t; before: clk_lines_t;
  begin
    before := clk_lines();
    i := req_wptr % 2;
    req_mem[i].live := true;
    req_mem[i].id := s;
    req_mem[i].orphan := false;
    req_wptr := (req_wptr + 1) % 4;
    walk[s] := W_WAIT;
    clk_step(before);
  end;

  -- a walk reaching the FIFO while the AXI side is seen in reset
  rule "walk access fault"
    !clk_rst & clk_state != C_RUN & walk[s] = W_SEND
  ==>
  begin
    end_walk(s);
  end;

  -- the walk then needs its next-level descriptor
  rule "response pop, next level"
    !clk_rst & clk_state = C_RUN & clk_sees_rsp_wptr() != rsp_rptr
    & rsp_mem[rsp_rptr % 2].live & rsp_mem[rsp_rptr % 2].id = s
    & !rsp_mem[rsp_rptr % 2].orphan & walk[s] = W_WAIT
  ==>
  var before: clk_lines_t;
  begin
    before := clk_lines();
    clear_entry(rsp_mem[rsp_rptr % 2]);
    rsp_rptr := (rsp_rptr + 1) % 4;
    walk[s] := W_SEND;
    clk_step(before);
  end;
end;

rule "response pop"
  !clk_rst & clk_state = C_RUN & clk_sees_rsp_wptr() != rsp_rptr
==>
var i: bit_t; s: slot_t; before: clk_lines_t;
begin
  before := clk_lines();
  i := rsp_rptr % 2;
  assert rsp_mem[i].live "response FIFO read an entry that was never written";
  s := rsp_mem[i].id;
  assert !rsp_mem[i].orphan "late response delivered to a new walk";
  assert walk[s] = W_WAIT "response for a walk that is not waiting";
  clear_entry(rsp_mem[i]);
  rsp_rptr := (rsp_rptr + 1) % 4;
  walk[s] := W_IDLE;
  clk_step(before);
end;

-- Clear handshake, clk side
rule "clk raises clear"
  !link_rst() & clk_state = C_RUN & clk_sees_reset_request()
==>
var before: clk_lines_t;
begin
  before := clk_lines();
  clk_state := C_REQ;
  for s: slot_t do
    end_walk(s);
  end;
  clk_step(before);
end;

rule "clk clears pointers"
  !link_rst() & clk_state = C_REQ & clk_sees_ack()
==>
var before: clk_lines_t;
begin
  before := clk_lines();
  req_wptr := 0;
  rsp_rptr := 0;
  clk_state := C_CLR;
  clk_step(before);
end;

-- The RTL drops clear no earlier than the cycle after the zeroing, and only
-- once it sees the AXI side's pointers at zero. Each crossing is bounded to
-- one clk period, so the fall of clear never arrives before the zero pointers.
rule "clk drops clear"
  !link_rst() & clk_state = C_CLR
==>
var before: clk_lines_t;
begin
  before := clk_lines();
  clk_state := C_REL;
  clk_step(before);
end;

rule "clk runs"
  !link_rst() & !clk_rst & clk_state = C_REL & !clk_sees_ack()
==>
begin
  clk_state := C_RUN;
end;

-- AXI side
rule "request pop"
  !axi_rst & axi_state = A_RUN & !draining & !ar.valid
  & axi_sees_req_wptr() != req_rptr
==>
var i: bit_t; before: axi_lines_t;
begin
  before := axi_lines();
  i := req_rptr % 2;
  assert req_mem[i].live "request FIFO read an entry that was never written";
  ar.valid := true;
  ar.id := req_mem[i].id;
  ar.orphan := req_mem[i].orphan;
  clear_entry(req_mem[i]);
  req_rptr := (req_rptr + 1) % 4;
  axi_step(before);
end;

-- arvalid stays up until the handshake, whatever the clk side does
rule "AR handshake"
  !axi_rst & ar.valid
==>
begin
  assert !pending[ar.id] "second read outstanding on one ID";
  assert !owed[ar.id] "read issued on an ID that still owes a response";
  pending[ar.id] := true;
  pending_orphan[ar.id] := ar.orphan;
  owed[ar.id] := true;
  ar.valid := false;
  undefine ar.id;
  undefine ar.orphan;
end;

ruleset s: slot_t do
  rule "R handshake"
    !axi_rst & pending[s]
    & (draining | axi_state != A_RUN | used(rsp_wptr, axi_sees_rsp_rptr()) < 2)
  ==>
  var i: bit_t; before: axi_lines_t;
  begin
    before := axi_lines();
    assert owed[s] "read response on an ID that owes none";
    owed[s] := false;
    if axi_state = A_RUN & !draining then
      i := rsp_wptr % 2;
      rsp_mem[i].live := true;
      rsp_mem[i].id := s;
      rsp_mem[i].orphan := pending_orphan[s];
      rsp_wptr := (rsp_wptr + 1) % 4;
    end;
    pending[s] := false;
    undefine pending_orphan[s];
    axi_step(before);
  end;
end;

rule "drain done"
  !axi_rst & draining & !ar.valid & !owed[0] & !owed[1]
==>
begin
  draining := false;
end;

-- Clear handshake, AXI side
rule "axi acknowledges clear"
  !link_rst() & axi_state != A_ACK & axi_sees_clear()
==>
var before: axi_lines_t;
begin
  before := axi_lines();
  if axi_state = A_RUN then
    draining := true;
  end;
  req_rptr := 0;
  rsp_wptr := 0;
  axi_state := A_ACK;
  axi_step(before);
end;

rule "axi runs"
  !link_rst() & !axi_rst & axi_state = A_ACK & !axi_sees_clear()
==>
var before: axi_lines_t;
begin
  before := axi_lines();
  axi_state := A_RUN;
  axi_step(before);
end;

-- Synchronizers
rule "axi samples older clk lines"
  !link_rst() & axi_behind_older()
==>
begin
  for l: clk_line_t do
    if !clk_fresh[l] then
      at_axi[l] := clk_line(l);
    end;
  end;
end;

ruleset l: clk_line_t do
  rule "axi samples fresh clk line"
    !link_rst() & !axi_behind_older() & clk_fresh[l]
  ==>
  begin
    at_axi[l] := clk_line(l);
    clk_fresh[l] := false;
  end;
end;

rule "clk samples older axi lines"
  !link_rst() & clk_behind_older()
==>
begin
  for l: axi_line_t do
    if !axi_fresh[l] then
      at_clk[l] := axi_line(l);
    end;
  end;
end;

ruleset l: axi_line_t do
  rule "clk samples fresh axi line"
    !link_rst() & !clk_behind_older() & axi_fresh[l]
  ==>
  begin
    at_clk[l] := axi_line(l);
    axi_fresh[l] := false;
  end;
end;

-- Resets
procedure reset_link();
begin
  clk_state := C_RUN;
  axi_state := A_RUN;
  req_wptr := 0;
  rsp_rptr := 0;
  req_rptr := 0;
  rsp_wptr := 0;
  for l: clk_line_t do
    at_axi[l] := false;
    clk_fresh[l] := false;
  end;
  for l: axi_line_t do
    at_clk[l] := false;
    axi_fresh[l] := false;
  end;
  for i: bit_t do
    clear_entry(req_mem[i]);
    clear_entry(rsp_mem[i]);
  end;
end;

-- The link logic reacts to its own domain's reset in the first cycle of it.
procedure assert_clk_rst();
var before: clk_lines_t;
begin
  before := clk_lines();
  clk_rst := true;
  for s: slot_t do
    end_walk(s);
  end;
  if axi_rst then
    reset_link();
  elsif clk_state = C_RUN then
    clk_state := C_REQ;
    clk_step(before);
  end;
end;

-- The responder shares axi_rst_n and forgets its reads too.
procedure assert_axi_rst();
var before: axi_lines_t;
begin
  before := axi_lines();
  axi_rst := true;
  ar.valid := false;
  undefine ar.id;
  undefine ar.orphan;
  for s: slot_t do
    owed[s] := false;
    pending[s] := false;
    undefine pending_orphan[s];
  end;
  draining := false;
  if clk_rst then
    reset_link();
  elsif axi_state = A_RUN then
    axi_state := A_REQ;
    axi_step(before);
  end;
end;

rule "rst_n asserted"
  resets_left > 0 & !clk_rst
==>
begin
  resets_left := resets_left - 1;
  assert_clk_rst();
end;

rule "axi_rst_n asserted"
  resets_left > 0 & !axi_rst
==>
begin
  resets_left := resets_left - 1;
  assert_axi_rst();
end;

rule "both resets asserted"
  resets_left > 0 & !clk_rst & !axi_rst
==>
begin
  resets_left := resets_left - 1;
  assert_clk_rst();
  assert_axi_rst();
end;

rule "rst_n released"
  clk_rst
==>
begin
  clk_rst := false;
end;

rule "axi_rst_n released"
  axi_rst
==>
begin
  axi_rst := false;
end;

-- Power-up: both resets asserted
startstate "power-up"
begin
  resets_left := RESETS;
  for s: slot_t do
    walk[s] := W_IDLE;
  end;
  clk_rst := false;
  axi_rst := false;
  reset_link();
  assert_clk_rst();
  assert_axi_rst();
end;

-- Checks
function reads_in_flight(s: slot_t): 0..6;
var n: 0..6;
begin
  n := 0;
  if ar.valid & ar.id = s & !ar.orphan then n := n + 1; end;
  if pending[s] & !pending_orphan[s] then n := n + 1; end;
  for i: bit_t do
    if req_mem[i].live & req_mem[i].id = s & !req_mem[i].orphan then n := n + 1; end;
    if rsp_mem[i].live & rsp_mem[i].id = s & !rsp_mem[i].orphan then n := n + 1; end;
  end;
  return n;
end;

invariant "at most one read per walk in flight"
  forall s: slot_t do
    reads_in_flight(s) <= 1
  end;

invariant "a waiting walk has its read in flight, or the AXI side is in reset"
  forall s: slot_t do
    walk[s] = W_WAIT -> (reads_in_flight(s) = 1 | axi_rst | axi_state = A_REQ)
  end;

invariant "only a waiting walk has a read in flight"
  forall s: slot_t do
    reads_in_flight(s) = 1 -> walk[s] = W_WAIT
  end;

liveness "the link returns to RUN"
  clk_state = C_RUN & axi_state = A_RUN & !draining;

liveness "every walk ends"
  forall s: slot_t do
    walk[s] = W_IDLE
  end;
