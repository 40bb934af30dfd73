-- one set of one slice with keys A and B, two ways and two overflow slots;
-- key C maps to a second set of the same slice and is only sent in headers

const
  WAYS: 2;
  SLOTS: 2;
  LIST_MAX: 4;
  RANKS: 3;
  LIVE_POSTINGS: 5;
  LIVE_HEADERS: 2;
  CHAIN: 4;
  CHAINED_OPERATIONS: 2;
  FIFO_DEPTH: 2;
  COUNT_LIMIT: 6;
  HOLD_COUNT: 2;
  RECORD_MAX: 6;

  -- switches; each false value shows one counterexample
  HOST_HOLDS_LATER: true;
  PARTIAL_RETURNS: true;
  HOST_WAITS_ACCEPTED: true;
  HOST_WAITS_DONE: true;
  COUNT_PER_SET: true;
  COUNT_WRAPS: 0;
  COUNT_HOLDS_ALL: 1;
  COUNT_SATURATES: 2;
  COUNT_HOLDS_HEADERS: 3;
  COUNT_RULE: COUNT_HOLDS_ALL;
  DIVERT_WHEN_RUN: true;
  SECOND_SET: false;
  AXI_ERRORS: true;

type
  key_t: 0..2;
  posting_key_t: 0..1;
  rank_t: 0..RANKS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  set_t: 0..1;
  chain_t: 0..CHAIN-1;
  fifo_t: 0..FIFO_DEPTH-1;

  posting_t: record
    key: posting_key_t;
    rank: rank_t;
  end;

  location_t: enum {NOWHERE, ON_LINK, IN_ENGINE, IN_RECORD, HELD, UNSENT};
  gate_t: enum {G_OPEN, G_ACCEPTED, G_DONE};
  kind_t: enum {HIT, OVERFLOW_HIT, UNEXPECTED, REFUSED, HEADER_ERROR, POSTING_ERROR};
  entry_kind_t: enum {E_HEADER, E_POSTING, E_REFILL};
  tracker_state_t: enum {T_START, T_READ, T_WRITE_BACK, T_SPILL};
  request_t: enum {M_READ, M_SPILL, M_WRITE_BACK};
  response_t: enum {R_DATA, R_DONE, R_ERROR};

  way_state_t: record
    valid: boolean;
    posting: posting_t;
  end;

  entry_t: record
    kind: entry_kind_t;
    key: key_t;
    posting: posting_t;
    rob: 0..LIVE_HEADERS-1;
  end;

  rob_entry_t: record
    key: key_t;
    done: boolean;
    kind: kind_t;
    counted: boolean;
  end;

  result_t: record
    key: key_t;
    kind: kind_t;
    counted: boolean;
  end;

  record_t: record
    posting: posting_t;
    kind: kind_t;
    counted: boolean;
  end;

  mreq_t: record
    full: boolean;
    op: request_t;
    slot: slot_t;
    data: array [slot_t] of posting_t;
    keep: array [slot_t] of boolean;
  end;

  mrsp_t: record
    kind: response_t;
    slot: slot_t;
    last: boolean;
    data: posting_t;
  end;

var
  -- where each live posting is, by key and age rank (rank 0 is the oldest)
  location: array [posting_key_t] of array [rank_t] of location_t;

  -- links
  post_full: boolean;
  post_link: posting_t;
  rx_full: boolean;
  rx_key: key_t;

  -- set state in the slice
  ways: array [way_t] of way_state_t;
  overflow: 0..SLOTS;
  count: array [set_t] of 0..COUNT_LIMIT-1;
  diverted: array [set_t] of boolean;
  fatal: boolean;

  -- trackers: the head is active, the rest wait in order
  chain: array [chain_t] of entry_t;
  chain_length: 0..CHAIN;
  tracker_state: tracker_state_t;
  segment: array [slot_t] of posting_t;
  beats: 0..SLOTS;

  -- reorder buffer and DMA link
  rob: array [0..LIVE_HEADERS-1] of rob_entry_t;
  rob_length: 0..LIVE_HEADERS;
  results: array [fifo_t] of result_t;
  result_length: 0..FIFO_DEPTH;
  records: array [fifo_t] of record_t;
  record_length: 0..FIFO_DEPTH;

  -- list fetch unit and host memory
  mreq: mreq_t;
  mrsp: array [fifo_t] of mrsp_t;
  mrsp_length: 0..FIFO_DEPTH;
  reading: boolean;
  read_slot: slot_t;
  memory: array [slot_t] of posting_t;

  -- host
  unexpected_held: array [posting_key_t] of 0..LIVE_HEADERS;
  host_records: array [set_t] of 0..RECORD_MAX;

  -- what the last return of a set still waits for: the posting that was on the link
  -- when the host took the set's last record, then a read of POSTINGS_DONE equal to
  -- POSTINGS_ACCEPTED
  gate: array [set_t] of gate_t;

  -- diverting records not yet returned, per set
  outstanding: array [set_t] of 0..RECORD_MAX;

-- counts

function live_postings(k: posting_key_t): 0..RANKS;
var n: 0..RANKS;
begin
  n := 0;
  for r: rank_t do
    if location[k][r] != NOWHERE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function all_postings(): 0..2*RANKS;
begin
  return live_postings(0) + live_postings(1);
end;

function chained_operations(): 0..CHAIN;
var n: 0..CHAIN;
begin
  n := 0;
  for i: chain_t do
    if i < chain_length & chain[i].kind != E_REFILL then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function live_headers(): 0..4*LIVE_HEADERS;
var n: 0..4*LIVE_HEADERS;
begin
  n := rob_length + result_length + unexpected_held[0] + unexpected_held[1];
  if rx_full then
    n := n + 1;
  endif;
  return n;
end;

function postings_inside(): 0..CHAIN;
var n: 0..CHAIN;
begin
  n := 0;
  for i: chain_t do
    if i < chain_length & chain[i].kind = E_POSTING & !isundefined(chain[i].posting.key) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_way_count(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !ways[w].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function is_diverted(s: set_t): boolean;
begin
  if COUNT_PER_SET then
    return count[s] != 0;
  else
    return diverted[s];
  endif;
end;

function holding(): boolean;
begin
  if COUNT_RULE != COUNT_HOLDS_ALL & COUNT_RULE != COUNT_HOLDS_HEADERS then
    return false;
  endif;
  if COUNT_PER_SET then
    return count[0] >= HOLD_COUNT | count[1] >= HOLD_COUNT;
  else
    return count[0] >= HOLD_COUNT;
  endif;
end;

function way_with_key(k: key_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].posting.key = k endexists;
end;

function unexpected_pending(k: posting_key_t): boolean;
begin
  return unexpected_held[k] > 0
       | (exists i: 0..LIVE_HEADERS-1 do i < rob_length & rob[i].done & rob[i].kind = UNEXPECTED & rob[i].key = k endexists)
       | (exists i: fifo_t do i < result_length & results[i].kind = UNEXPECTED & results[i].key = k endexists);
end;

function key_pending_in_chain(k: key_t): boolean;
begin
  return exists i: chain_t do i < chain_length & chain[i].kind != E_REFILL & chain[i].key = k endexists;
end;

function refill_waiting(): boolean;
begin
  return exists i: chain_t do i < chain_length & chain[i].kind = E_REFILL & (i > 0 | tracker_state = T_START) endexists;
end;

-- posting removal keeps ranks dense, so that equal situations are equal states

procedure shift(var p: posting_t; k: posting_key_t; r: rank_t);
begin
  if !isundefined(p.key) then
    if p.key = k then
      assert p.rank != r "reference to a removed posting";
      if p.rank > r then
        p.rank := p.rank - 1;
      endif;
    endif;
  endif;
end;

procedure remove_posting(k: posting_key_t; r: rank_t);
begin
  for i: rank_t do
    if i >= r then
      if i < RANKS-1 then
        location[k][i] := location[k][i+1];
      else
        location[k][i] := NOWHERE;
      endif;
    endif;
  endfor;

  -- a matched posting stays in memory until the write-back, as a stale word
  for s: slot_t do
    if !isundefined(memory[s].key) then
      if memory[s].key = k & memory[s].rank = r then
        undefine memory[s];
      endif;
    endif;
    shift(memory[s], k, r);
    shift(segment[s], k, r);
    shift(mreq.data[s], k, r);
  endfor;

  for w: way_t do
    shift(ways[w].posting, k, r);
  endfor;
  for i: chain_t do
    shift(chain[i].posting, k, r);
  endfor;
  for i: fifo_t do
    shift(records[i].posting, k, r);
    shift(mrsp[i].data, k, r);
  endfor;
  if post_full then
    shift(post_link, k, r);
  endif;
end;

procedure new_posting(k: posting_key_t; where: location_t);
var r: rank_t;
begin
  r := live_postings(k);
  location[k][r] := where;
  if where = ON_LINK then
    post_full := true;
    post_link.key := k;
    post_link.rank := r;
  endif;
end;

-- host side

-- a record that was not counted is never returned, but it sets the gate of its set
procedure record_taken(s: set_t; counted: boolean);
begin
  if counted then
    host_records[s] := host_records[s] + 1;
  endif;
  if host_records[s] > 0 then
    if post_full & HOST_WAITS_ACCEPTED then
      gate[s] := G_ACCEPTED;
    elsif HOST_WAITS_DONE then
      gate[s] := G_DONE;
    else
      gate[s] := G_OPEN;
    endif;
  endif;
end;

function host_oldest(k: posting_key_t): rank_t;
var found: boolean; oldest: rank_t;
begin
  found := false;
  for r: rank_t do
    if !found & (location[k][r] = HELD | location[k][r] = UNSENT) then
      found := true;
      oldest := r;
    endif;
  endfor;
  return oldest;
end;

function host_holds(k: posting_key_t): boolean;
begin
  return exists r: rank_t do location[k][r] = HELD | location[k][r] = UNSENT endexists;
end;

function host_holds_refused(k: posting_key_t): boolean;
begin
  return exists r: rank_t do location[k][r] = HELD endexists;
end;

-- diversion

procedure divert(s: set_t; var counted: boolean);
var c: set_t;
begin
  if COUNT_PER_SET then
    c := s;
  else
    -- one count for the slice, kept in count[0]
    c := 0;
    diverted[s] := true;
  endif;
  if COUNT_RULE = COUNT_SATURATES & count[c] = COUNT_LIMIT-1 then
    counted := false;
  else
    counted := true;
    count[c] := (count[c] + 1) % COUNT_LIMIT;
    assert outstanding[s] < RECORD_MAX "record bound";
    outstanding[s] := outstanding[s] + 1;
  endif;
end;

procedure release(s: set_t);
begin
  if COUNT_PER_SET then
    if count[s] > 0 then
      count[s] := count[s] - 1;
    endif;
  else
    if count[0] > 0 then
      count[0] := count[0] - 1;
    endif;
    if count[0] = 0 then
      diverted[0] := false;
      diverted[1] := false;
    endif;
  endif;
  outstanding[s] := outstanding[s] - 1;
end;

-- slice outcomes

procedure complete_header(i: 0..LIVE_HEADERS-1; kind: kind_t);
begin
  assert !rob[i].done "header completed twice";
  rob[i].done := true;
  rob[i].kind := kind;
end;

procedure complete_unexpected(i: 0..LIVE_HEADERS-1; s: set_t);
var counted: boolean;
begin
  complete_header(i, UNEXPECTED);
  divert(s, counted);
  rob[i].counted := counted;
end;

procedure push_record(p: posting_t; kind: kind_t);
begin
  assert record_length < FIFO_DEPTH "record fifo overflow";
  records[record_length].posting := p;
  records[record_length].kind := kind;
  record_length := record_length + 1;
  location[p.key][p.rank] := IN_RECORD;
end;

procedure refuse(p: posting_t);
var counted: boolean;
begin
  push_record(p, REFUSED);
  divert(0, counted);
  records[record_length-1].counted := counted;
end;

procedure check_matched(p: posting_t);
begin
  assert location[p.key][p.rank] = IN_ENGINE "matched posting not in the engine";
  assert p.rank = 0 "header matched a posting that is not the oldest on its key";
end;

procedure check_joined(p: posting_t);
begin
  assert !unexpected_pending(p.key) "posting joined the list behind an unexpected header on its key";
  assert forall r: rank_t do r >= p.rank | location[p.key][r] = IN_ENGINE | location[p.key][r] = ON_LINK endforall
    "posting joined the list while an older posting on its key is held by the host";
end;

procedure append_chain(e: entry_t);
begin
  assert chain_length < CHAIN "chain overflow";
  chain[chain_length] := e;
  chain_length := chain_length + 1;
end;

procedure start_refill();
var e: entry_t;
begin
  if !refill_waiting() then
    undefine e;
    e.kind := E_REFILL;
    append_chain(e);
  endif;
end;

procedure pop_chain();
begin
  for i: chain_t do
    if i < CHAIN-1 then
      chain[i] := chain[i+1];
    endif;
  endfor;
  undefine chain[CHAIN-1];
  chain_length := chain_length - 1;
  tracker_state := T_START;
  undefine segment;
  beats := 0;
end;

procedure issue(op: request_t);
begin
  assert !mreq.full & !reading & mrsp_length = 0 "second request on one segment";
  undefine mreq;
  mreq.full := true;
  mreq.op := op;
end;

-- a header that finds its key in the cache or an empty overflow completes here;
-- otherwise it returns false and needs a segment read
function run_header(k: key_t; i: 0..LIVE_HEADERS-1): boolean;
var best: way_t; found: boolean; p: posting_t;
begin
  if fatal then
    complete_header(i, HEADER_ERROR);
    return true;
  endif;
  if k = 2 then
    complete_unexpected(i, 1);
    return true;
  endif;
  found := false;
  for w: way_t do
    if ways[w].valid & ways[w].posting.key = k then
      if !found then
        best := w;
        found := true;
      elsif ways[w].posting.rank < ways[best].posting.rank then
        best := w;
      endif;
    endif;
  endfor;
  if found then
    p := ways[best].posting;
    check_matched(p);
    ways[best].valid := false;
    undefine ways[best].posting;
    remove_posting(p.key, p.rank);
    complete_header(i, HIT);
    if overflow > 0 then
      start_refill();
    endif;
    return true;
  endif;
  if overflow > 0 then
    return false;
  endif;
  complete_unexpected(i, 0);
  return true;
end;

-- a posting that is refused or placed completes here; otherwise it returns false and must spill
function run_posting(p: posting_t; test_diversion: boolean): boolean;
var placed: boolean;
begin
  if fatal then
    push_record(p, POSTING_ERROR);
    return true;
  endif;
  if test_diversion & is_diverted(0) then
    refuse(p);
    return true;
  endif;
  if WAYS - free_way_count() + overflow = LIST_MAX then
    refuse(p);
    return true;
  endif;
  check_joined(p);
  if overflow = 0 & free_way_count() > 0 then
    placed := false;
    for w: way_t do
      if !placed & !ways[w].valid then
        ways[w].valid := true;
        ways[w].posting := p;
        placed := true;
      endif;
    endfor;
    return true;
  endif;
  return false;
end;

procedure issue_spill(p: posting_t);
begin
  issue(M_SPILL);
  mreq.slot := overflow;
  mreq.data[overflow] := p;
  overflow := overflow + 1;
  tracker_state := T_SPILL;
end;

-- segment arrived: match, move the oldest into free ways, write back the rest
procedure finish_segment();
var rest: array [slot_t] of posting_t; kept: 0..SLOTS; p: posting_t; matched: boolean; placed: boolean;
begin
  undefine rest;
  kept := 0;
  matched := false;
  for s: slot_t do
    if s < overflow then
      assert !isundefined(segment[s].key) "segment slot lost";
      assert location[segment[s].key][segment[s].rank] = IN_ENGINE "segment holds a posting that is not in the engine";
      if chain[0].kind = E_HEADER & !matched & segment[s].key = chain[0].key then
        p := segment[s];
        matched := true;
      else
        rest[kept] := segment[s];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  undefine segment;

  if chain[0].kind = E_HEADER then
    if matched then
      check_matched(p);
      remove_posting(p.key, p.rank);
      for s: slot_t do
        shift(rest[s], p.key, p.rank);
      endfor;
      complete_header(chain[0].rob, OVERFLOW_HIT);
    else
      complete_unexpected(chain[0].rob, 0);
    endif;
    undefine chain[0].rob;
  endif;

  -- free ways are counted again now
  for w: way_t do
    if !ways[w].valid & kept > 0 then
      ways[w].valid := true;
      ways[w].posting := rest[0];
      for s: slot_t do
        if s < SLOTS-1 then
          rest[s] := rest[s+1];
        endif;
      endfor;
      undefine rest[SLOTS-1];
      kept := kept - 1;
    endif;
  endfor;

  if chain[0].kind = E_POSTING then
    if kept = 0 & free_way_count() > 0 then
      placed := false;
      for w: way_t do
        if !placed & !ways[w].valid then
          ways[w].valid := true;
          ways[w].posting := chain[0].posting;
          placed := true;
        endif;
      endfor;
      undefine chain[0].posting;
    else
      rest[kept] := chain[0].posting;
      kept := kept + 1;
    endif;
  endif;

  issue(M_WRITE_BACK);
  for s: slot_t do
    mreq.keep[s] := s < kept;
    if s < kept then
      mreq.data[s] := rest[s];
    endif;
  endfor;
  overflow := kept;
  tracker_state := T_WRITE_BACK;
end;

-- fatal error seen by the active tracker
procedure fail_head();
begin
  if chain[0].kind = E_HEADER & tracker_state = T_READ then
    complete_header(chain[0].rob, HEADER_ERROR);
  elsif chain[0].kind = E_POSTING & !isundefined(chain[0].posting.key) then
    push_record(chain[0].posting, POSTING_ERROR);
  endif;
  pop_chain();
end;

-- environment: headers and postings

ruleset k: key_t do
  rule "header arrives"
    !rx_full & live_headers() < LIVE_HEADERS & (k != 2 | SECOND_SET)
  ==>
  begin
    rx_full := true;
    rx_key := k;
  end;
endruleset;

ruleset k: posting_key_t do
  rule "host posts"
    live_postings(k) < RANKS & all_postings() < LIVE_POSTINGS
    & ((unexpected_held[k] > 0 & live_postings(k) = 0) | (HOST_HOLDS_LATER & host_holds(k))
       | !post_full)
  ==>
  begin
    if unexpected_held[k] > 0 & live_postings(k) = 0 then
      -- matched in software against the oldest unexpected header
      unexpected_held[k] := unexpected_held[k] - 1;
    elsif HOST_HOLDS_LATER & host_holds(k) then
      new_posting(k, UNSENT);
    else
      new_posting(k, ON_LINK);
    endif;
  end;

  rule "host matches a kept posting"
    unexpected_held[k] > 0 & (location[k][0] = HELD | location[k][0] = UNSENT)
  ==>
  begin
    unexpected_held[k] := unexpected_held[k] - 1;
    remove_posting(k, 0);
  end;

  rule "host sends a posting it kept"
    unexpected_held[k] = 0 & !post_full & host_holds(k) & location[k][host_oldest(k)] = UNSENT
    & !host_holds_refused(k)
  ==>
  var r: rank_t;
  begin
    r := host_oldest(k);
    location[k][r] := ON_LINK;
    post_full := true;
    post_link.key := k;
    post_link.rank := r;
  end;
endruleset;

-- slice accepts operations

rule "slice accepts a header"
  rx_full & !fatal & !holding() & rob_length < LIVE_HEADERS
  & chained_operations() < CHAINED_OPERATIONS & chain_length < CHAIN - 1
  & record_length < FIFO_DEPTH
==>
var i: 0..LIVE_HEADERS-1; e: entry_t;
begin
  i := rob_length;
  rob[i].key := rx_key;
  rob[i].done := false;
  undefine rob[i].kind;
  undefine rob[i].counted;
  rob_length := rob_length + 1;
  rx_full := false;

  if rx_key != 2 & chain_length > 0
     & ((!way_with_key(rx_key) & overflow > 0) | key_pending_in_chain(rx_key)) then
    undefine e;
    e.kind := E_HEADER;
    e.key := rx_key;
    e.rob := i;
    append_chain(e);
  elsif !run_header(rx_key, i) then
    undefine e;
    e.kind := E_HEADER;
    e.key := rx_key;
    e.rob := i;
    append_chain(e);
  endif;
  undefine rx_key;
end;

rule "slice accepts a posting"
  post_full & !fatal & !(COUNT_RULE = COUNT_HOLDS_ALL & holding())
  & chained_operations() < CHAINED_OPERATIONS & chain_length < CHAIN - 1
  & record_length < FIFO_DEPTH
==>
var p: posting_t; e: entry_t;
begin
  p := post_link;
  post_full := false;
  undefine post_link;
  location[p.key][p.rank] := IN_ENGINE;
  for s: set_t do
    if gate[s] = G_ACCEPTED then
      gate[s] := HOST_WAITS_DONE ? G_DONE : G_OPEN;
    endif;
  endfor;

  if chain_length > 0 then
    if !DIVERT_WHEN_RUN & is_diverted(0) then
      refuse(p);
    else
      undefine e;
      e.kind := E_POSTING;
      e.key := p.key;
      e.posting := p;
      append_chain(e);
    endif;
  elsif !run_posting(p, true) then
    undefine e;
    e.kind := E_POSTING;
    e.key := p.key;
    e.posting := p;
    append_chain(e);
    issue_spill(p);
  endif;
end;

-- active tracker

rule "tracker starts"
  chain_length > 0 & tracker_state = T_START & !mreq.full & !reading & mrsp_length = 0
  & record_length < FIFO_DEPTH
==>
begin
  if chain[0].kind = E_HEADER then
    if run_header(chain[0].key, chain[0].rob) then
      pop_chain();
    else
      issue(M_READ);
      tracker_state := T_READ;
    endif;
  elsif chain[0].kind = E_POSTING then
    if run_posting(chain[0].posting, DIVERT_WHEN_RUN) then
      pop_chain();
    elsif free_way_count() > 0 then
      -- a hit freed a way while this posting waited, so the refill is done first
      issue(M_READ);
      tracker_state := T_READ;
    else
      issue_spill(chain[0].posting);
    endif;
  else
    if fatal | overflow = 0 | free_way_count() = 0 then
      pop_chain();
    else
      issue(M_READ);
      tracker_state := T_READ;
    endif;
  endif;
end;

rule "slice takes a memory response"
  mrsp_length > 0 & record_length < FIFO_DEPTH
==>
var m: mrsp_t;
begin
  m := mrsp[0];
  for i: fifo_t do
    if i < FIFO_DEPTH-1 then
      mrsp[i] := mrsp[i+1];
    endif;
  endfor;
  undefine mrsp[FIFO_DEPTH-1];
  mrsp_length := mrsp_length - 1;

  assert chain_length > 0 & tracker_state != T_START "memory response with no active tracker";
  if m.kind = R_ERROR then
    assert m.last "error response that is not the last";
    fail_head();
  elsif tracker_state = T_READ then
    assert m.kind = R_DATA "read answered by a write completion";
    assert m.slot = beats "data beat out of order";
    if !isundefined(m.data.key) then
      segment[m.slot] := m.data;
    endif;
    beats := beats + 1;
    assert m.last = (beats = SLOTS) "last flag on the wrong beat";
    if m.last then
      if fatal then
        fail_head();
      else
        finish_segment();
      endif;
    endif;
  else
    assert m.kind = R_DONE "write answered by read data";
    pop_chain();
  endif;
end;

-- list fetch unit and memory

rule "memory serves a request"
  mreq.full & !reading & mrsp_length = 0
==>
begin
  if mreq.op = M_READ then
    reading := true;
    read_slot := 0;
  else
    mrsp[0].last := true;
    undefine mrsp[0].data;
    undefine mrsp[0].slot;
    mrsp_length := 1;
    if fatal then
      mrsp[0].kind := R_ERROR;
    else
      mrsp[0].kind := R_DONE;
      if mreq.op = M_SPILL then
        assert isundefined(memory[mreq.slot].key) "spill over a live posting";
        for s: slot_t do
          assert s >= mreq.slot | !isundefined(memory[s].key) "spill behind a hole";
        endfor;
        memory[mreq.slot] := mreq.data[mreq.slot];
      else
        for s: slot_t do
          if mreq.keep[s] then
            memory[s] := mreq.data[s];
          else
            undefine memory[s];
          endif;
        endfor;
      endif;
    endif;
  endif;
  undefine mreq;
  mreq.full := false;
end;

rule "memory write fails"
  AXI_ERRORS & mreq.full & mreq.op != M_READ & !reading & mrsp_length = 0 & !fatal
==>
begin
  fatal := true;
  mrsp[0].kind := R_ERROR;
  mrsp[0].last := true;
  undefine mrsp[0].data;
  undefine mrsp[0].slot;
  mrsp_length := 1;
  undefine mreq;
  mreq.full := false;
end;

rule "memory returns a beat"
  reading & mrsp_length < FIFO_DEPTH
==>
begin
  if fatal then
    mrsp[mrsp_length].kind := R_ERROR;
    mrsp[mrsp_length].last := true;
    undefine mrsp[mrsp_length].slot;
    undefine mrsp[mrsp_length].data;
    reading := false;
  else
    mrsp[mrsp_length].kind := R_DATA;
    mrsp[mrsp_length].slot := read_slot;
    mrsp[mrsp_length].last := read_slot = SLOTS-1;
    if isundefined(memory[read_slot].key) then
      undefine mrsp[mrsp_length].data;
    else
      mrsp[mrsp_length].data := memory[read_slot];
    endif;
    if read_slot = SLOTS-1 then
      reading := false;
    else
      read_slot := read_slot + 1;
    endif;
  endif;
  mrsp_length := mrsp_length + 1;
  if !reading then
    undefine read_slot;
  endif;
end;

rule "memory read fails"
  AXI_ERRORS & reading & mrsp_length < FIFO_DEPTH & !fatal
==>
begin
  fatal := true;
  mrsp[mrsp_length].kind := R_ERROR;
  mrsp[mrsp_length].last := true;
  undefine mrsp[mrsp_length].slot;
  undefine mrsp[mrsp_length].data;
  mrsp_length := mrsp_length + 1;
  reading := false;
  undefine read_slot;
end;

-- after a fatal error the links stay stopped until the core reset, which is not modelled
rule "stopped after a fatal error"
  fatal & chain_length = 0 & rob_length = 0 & result_length = 0 & record_length = 0
==>
begin
end;

-- results leave in header order

rule "reorder buffer retires"
  rob_length > 0 & rob[0].done & result_length < FIFO_DEPTH
==>
begin
  results[result_length].key := rob[0].key;
  results[result_length].kind := rob[0].kind;
  if rob[0].kind = UNEXPECTED then
    results[result_length].counted := rob[0].counted;
  endif;
  result_length := result_length + 1;
  for i: 0..LIVE_HEADERS-1 do
    if i < LIVE_HEADERS-1 then
      rob[i] := rob[i+1];
    endif;
  endfor;
  undefine rob[LIVE_HEADERS-1];
  rob_length := rob_length - 1;
  for i: chain_t do
    if i < chain_length & chain[i].kind = E_HEADER & !isundefined(chain[i].rob) then
      assert chain[i].rob > 0 "retired header still waits on a tracker";
      chain[i].rob := chain[i].rob - 1;
    endif;
  endfor;
end;

-- host takes results and records

rule "host takes a header result"
  result_length > 0
==>
var res: result_t; r: rank_t;
begin
  res := results[0];
  for i: fifo_t do
    if i < FIFO_DEPTH-1 then
      results[i] := results[i+1];
    endif;
  endfor;
  undefine results[FIFO_DEPTH-1];
  result_length := result_length - 1;

  assert res.kind = HIT | res.kind = OVERFLOW_HIT | res.kind = UNEXPECTED | res.kind = HEADER_ERROR "posting kind on the result link";
  if res.kind = UNEXPECTED then
    if res.key = 2 then
      record_taken(1, res.counted);
    else
      record_taken(0, res.counted);
      -- an older posting still on its way back as a refusal is matched when it arrives
      if location[res.key][0] = HELD | location[res.key][0] = UNSENT then
        remove_posting(res.key, 0);
      else
        unexpected_held[res.key] := unexpected_held[res.key] + 1;
      endif;
    endif;
  endif;
end;

rule "host takes a posting record"
  record_length > 0
==>
var rec: record_t;
begin
  rec := records[0];
  for i: fifo_t do
    if i < FIFO_DEPTH-1 then
      records[i] := records[i+1];
    endif;
  endfor;
  undefine records[FIFO_DEPTH-1];
  record_length := record_length - 1;

  assert location[rec.posting.key][rec.posting.rank] = IN_RECORD "record of a posting the engine did not return";
  if rec.kind = POSTING_ERROR then
    remove_posting(rec.posting.key, rec.posting.rank);
  else
    assert rec.kind = REFUSED "header kind on the record path";
    record_taken(0, rec.counted);
    if unexpected_held[rec.posting.key] > 0 then
      assert rec.posting.rank = 0 "host matched a posting that is not the oldest on its key";
      unexpected_held[rec.posting.key] := unexpected_held[rec.posting.key] - 1;
      remove_posting(rec.posting.key, rec.posting.rank);
    else
      location[rec.posting.key][rec.posting.rank] := HELD;
    endif;
  endif;
end;

ruleset s: set_t do
  rule "host reads POSTINGS_DONE equal to POSTINGS_ACCEPTED"
    gate[s] = G_DONE & postings_inside() = 0
  ==>
  begin
    gate[s] := G_OPEN;
  end;

  -- part of the count may go back while another record of the set is unreturned
  rule "host writes RELEASE"
    host_records[s] > 0 & (gate[s] = G_OPEN | (PARTIAL_RETURNS & outstanding[s] > 1))
  ==>
  begin
    host_records[s] := host_records[s] - 1;
    if host_records[s] = 0 then
      gate[s] := G_OPEN;
    endif;
    release(s);
  end;
endruleset;

startstate "after clear"
begin
  for k: posting_key_t do
    for r: rank_t do
      location[k][r] := NOWHERE;
    endfor;
    unexpected_held[k] := 0;
  endfor;
  post_full := false;
  undefine post_link;
  rx_full := false;
  undefine rx_key;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].posting;
  endfor;
  overflow := 0;
  for s: set_t do
    count[s] := 0;
    diverted[s] := false;
    outstanding[s] := 0;
    host_records[s] := 0;
    gate[s] := G_OPEN;
  endfor;
  fatal := false;
  undefine chain;
  chain_length := 0;
  tracker_state := T_START;
  undefine segment;
  beats := 0;
  undefine rob;
  rob_length := 0;
  undefine results;
  result_length := 0;
  undefine records;
  record_length := 0;
  undefine mreq;
  mreq.full := false;
  undefine mrsp;
  mrsp_length := 0;
  reading := false;
  undefine read_slot;
  undefine memory;
end;

-- properties

invariant "count never wraps"
  forall s: set_t do !COUNT_PER_SET | count[s] = outstanding[s] endforall;

invariant "a set is diverted only by its own records"
  forall s: set_t do !is_diverted(s) | outstanding[s] > 0 endforall;

invariant "cache full or overflow empty while no tracker runs"
  fatal | chain_length > 0 | overflow = 0 | free_way_count() = 0;

invariant "memory holds exactly the overflow while no tracker runs"
  chain_length > 0 | fatal
  | forall s: slot_t do
      (s < overflow & !isundefined(memory[s].key)) | (s >= overflow & isundefined(memory[s].key))
    endforall;

invariant "cached postings are older than overflow postings"
  fatal
  | forall w: way_t do forall s: slot_t do
      !ways[w].valid | s >= overflow | isundefined(memory[s].key) | chain_length > 0
      | memory[s].key != ways[w].posting.key | ways[w].posting.rank < memory[s].rank
    endforall endforall;

invariant "one request on the segment at a time"
  !(mreq.full & (reading | mrsp_length > 0));

-- after a fatal error a posting on the link stays there until the core reset
liveness "every operation can finish and every record can be returned"
  chain_length = 0 & rob_length = 0 & !mreq.full & !reading & mrsp_length = 0
  & (fatal | (outstanding[0] = 0 & outstanding[1] = 0));
