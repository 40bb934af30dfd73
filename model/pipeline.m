-- one set of one slice, cycle by cycle: input register with tag read (I), fingerprint
-- compare with data read (C), key compare and select (D); keys A and B, two ways, two slots

const
  WAYS: 2;
  SLOTS: 2;
  LIST_MAX: 4;
  RANKS: 3;
  LIVE_POSTINGS: 4;
  BUFFER_DEPTH: 2;
  CHAIN: 5;

  -- false gives the plan as first written: the select stage uses only the candidates of
  -- the compare stage and sees neither the consume nor the placement of the operation ahead
  FORWARD_ONE_AHEAD: true;

  -- false lets the tracker give up the set when it has read the segment, before the
  -- postings it moves are written into their ways
  OWN_UNTIL_PLACED: true;

type
  key_t: 0..1;
  rank_t: 0..RANKS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  chain_t: 0..CHAIN-1;
  buffer_t: 0..BUFFER_DEPTH-1;

  posting_t: record
    key: key_t;
    rank: rank_t;
  end;

  status_t: enum {NOWHERE, IN_FLIGHT, ACCEPTED};
  op_kind_t: enum {OP_HEADER, OP_POSTING, OP_PLACE};
  entry_kind_t: enum {E_HEADER, E_POSTING, E_REFILL};
  head_state_t: enum {H_WAIT, H_RUNNING, H_FETCH};

  -- fingerprint of each way, as written to the tag RAM
  tag_word_t: array [way_t] of key_t;

  stage_t: record
    valid: boolean;
    kind: op_kind_t;
    key: key_t;
    posting: posting_t;
    from_chain: boolean;
    from_overflow: boolean;
    tag: tag_word_t;
    candidates: array [way_t] of boolean;
    data: array [way_t] of posting_t;
  end;

  entry_t: record
    kind: entry_kind_t;
    key: key_t;
    posting: posting_t;
  end;

var
  status: array [key_t] of array [rank_t] of status_t;

  stage_i: stage_t;
  stage_c: stage_t;
  stage_d: stage_t;

  -- set state
  tag_ram: tag_word_t;
  tag_buffer: array [buffer_t] of tag_word_t;
  buffer_length: 0..BUFFER_DEPTH;
  data_ram: array [way_t] of posting_t;
  live: array [way_t] of boolean;
  overflow: 0..SLOTS;
  memory: array [slot_t] of posting_t;

  -- placement committed at the last edge, for the select stage
  last_way: way_t;
  last_posting: posting_t;
  last_valid: boolean;

  -- trackers
  chain: array [chain_t] of entry_t;
  chain_length: 0..CHAIN;
  head_state: head_state_t;
  inject: array [way_t] of posting_t;
  inject_moved: array [way_t] of boolean;
  inject_length: 0..WAYS;

function live_postings(k: key_t): 0..RANKS;
var n: 0..RANKS;
begin
  n := 0;
  for r: rank_t do
    if status[k][r] != NOWHERE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !live[w] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function placements_in_flight(): 0..4;
var n: 0..4;
begin
  n := inject_length;
  if stage_i.valid & stage_i.kind = OP_PLACE then n := n + 1; endif;
  if stage_c.valid & stage_c.kind = OP_PLACE then n := n + 1; endif;
  if stage_d.valid & stage_d.kind = OP_PLACE then n := n + 1; endif;
  return n;
end;

function moved_in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  for w: way_t do
    if w < inject_length & inject_moved[w] then n := n + 1; endif;
  endfor;
  if stage_i.valid & stage_i.kind = OP_PLACE & stage_i.from_overflow then n := n + 1; endif;
  if stage_c.valid & stage_c.kind = OP_PLACE & stage_c.from_overflow then n := n + 1; endif;
  if stage_d.valid & stage_d.kind = OP_PLACE & stage_d.from_overflow then n := n + 1; endif;
  return n;
end;

function requests_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage_i.valid & stage_i.kind != OP_PLACE & !stage_i.from_chain then n := n + 1; endif;
  if stage_c.valid & stage_c.kind != OP_PLACE & !stage_c.from_chain then n := n + 1; endif;
  if stage_d.valid & stage_d.kind != OP_PLACE & !stage_d.from_chain then n := n + 1; endif;
  return n;
end;

function writers_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage_i.valid & stage_i.kind != OP_HEADER then n := n + 1; endif;
  if stage_c.valid & stage_c.kind != OP_HEADER then n := n + 1; endif;
  if stage_d.valid & stage_d.kind != OP_HEADER then n := n + 1; endif;
  return n;
end;

function key_in_chain(k: key_t): boolean;
begin
  return exists i: chain_t do i < chain_length & chain[i].kind != E_REFILL & chain[i].key = k endexists;
end;

function refill_waiting(): boolean;
begin
  return exists i: chain_t do i < chain_length & chain[i].kind = E_REFILL & (i > 0 | head_state = H_WAIT) endexists;
end;

-- ranks stay dense
procedure shift(var p: posting_t; k: key_t; r: rank_t);
begin
  if !isundefined(p.key) then
    if p.key = k then
      if p.rank = r then
        undefine p;
      elsif p.rank > r then
        p.rank := p.rank - 1;
      endif;
    endif;
  endif;
end;

procedure shift_stage(var s: stage_t; k: key_t; r: rank_t);
begin
  shift(s.posting, k, r);
  for w: way_t do
    shift(s.data[w], k, r);
  endfor;
end;

procedure remove_posting(k: key_t; r: rank_t);
begin
  for i: rank_t do
    if i >= r then
      if i < RANKS-1 then
        status[k][i] := status[k][i+1];
      else
        status[k][i] := NOWHERE;
      endif;
    endif;
  endfor;
  for w: way_t do
    shift(data_ram[w], k, r);
    shift(inject[w], k, r);
  endfor;
  for s: slot_t do
    shift(memory[s], k, r);
  endfor;
  for i: chain_t do
    shift(chain[i].posting, k, r);
  endfor;
  shift_stage(stage_i, k, r);
  shift_stage(stage_c, k, r);
  shift_stage(stage_d, k, r);
  shift(last_posting, k, r);
end;

-- message-level outcome of a header on key k at this point
procedure check_hit(p: posting_t);
begin
  assert !isundefined(p.key) "header matched a consumed posting";
  assert status[p.key][p.rank] = ACCEPTED "header matched a posting that is not in the list";
  assert p.rank = 0 "header matched a posting that is not the oldest on its key";
end;

procedure check_unexpected(k: key_t);
begin
  assert forall r: rank_t do status[k][r] != ACCEPTED endforall
    "header found no posting although the list holds one on its key";
end;

procedure append_chain(kind: entry_kind_t; k: key_t; p: posting_t);
begin
  assert chain_length < CHAIN "chain overflow";
  chain[chain_length].kind := kind;
  chain[chain_length].key := k;
  chain[chain_length].posting := p;
  if kind != E_POSTING then
    undefine chain[chain_length].posting;
  endif;
  if kind = E_REFILL then
    undefine chain[chain_length].key;
  endif;
  chain_length := chain_length + 1;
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
  head_state := H_WAIT;
end;

procedure start_refill();
var none: posting_t;
begin
  undefine none;
  if !refill_waiting() then
    append_chain(E_REFILL, 0, none);
  endif;
end;

-- tag word with way w rewritten
procedure push_tag_write(w: way_t; k: key_t);
var word: tag_word_t;
begin
  if buffer_length > 0 then
    word := tag_buffer[buffer_length-1];
  else
    word := tag_ram;
  endif;
  word[w] := k;
  assert buffer_length < BUFFER_DEPTH "tag write buffer overflow";
  tag_buffer[buffer_length] := word;
  buffer_length := buffer_length + 1;
end;

procedure place(p: posting_t; var way: way_t);
var found: boolean;
begin
  found := false;
  for w: way_t do
    if !found & !live[w] then
      way := w;
      found := true;
    endif;
  endfor;
  assert found "placement without a free way";
  live[way] := true;
  data_ram[way] := p;
  status[p.key][p.rank] := ACCEPTED;
  push_tag_write(way, p.key);
end;

-- select stage: the decision of every operation is taken here and committed at the edge
procedure select(var placed: boolean; var placed_way: way_t; var placed_posting: posting_t);
var found: boolean; best: way_t; best_posting: posting_t; k: key_t; p: posting_t; candidate: boolean;
begin
  placed := false;
  k := stage_d.key;

  if stage_d.kind = OP_HEADER then
    found := false;
    for w: way_t do
      candidate := stage_d.candidates[w];
      if FORWARD_ONE_AHEAD then
        candidate := candidate & live[w];
      endif;
      if candidate then
        p := stage_d.data[w];
        if isundefined(p.key) then
          assert !FORWARD_ONE_AHEAD "stale data word selected";
          check_hit(p);
        endif;
        if p.key = k then
          if !found | p.rank < best_posting.rank then
            found := true;
            best := w;
            best_posting := p;
          endif;
        endif;
      endif;
    endfor;
    if FORWARD_ONE_AHEAD & last_valid & !stage_d.candidates[last_way] & live[last_way] then
      if last_posting.key = k & !found then
        found := true;
        best := last_way;
        best_posting := last_posting;
      endif;
    endif;

    if found then
      check_hit(best_posting);
      live[best] := false;
      remove_posting(best_posting.key, best_posting.rank);
      if stage_d.from_chain then
        pop_chain();
      endif;
      if overflow > 0 then
        start_refill();
      endif;
    elsif stage_d.from_chain then
      if overflow > 0 then
        head_state := H_FETCH;
      else
        check_unexpected(k);
        pop_chain();
      endif;
    elsif overflow > 0 | key_in_chain(k) then
      undefine p;
      append_chain(E_HEADER, k, p);
    else
      check_unexpected(k);
    endif;

  elsif stage_d.kind = OP_POSTING then
    p := stage_d.posting;
    if (chain_length > 0 | (OWN_UNTIL_PLACED & placements_in_flight() > 0)) & !stage_d.from_chain then
      append_chain(E_POSTING, k, p);
    elsif WAYS - free_ways() + overflow = LIST_MAX then
      remove_posting(p.key, p.rank);
      if stage_d.from_chain then
        pop_chain();
      endif;
    elsif overflow = 0 & free_ways() > 0 then
      place(p, placed_way);
      placed := true;
      placed_posting := p;
      if stage_d.from_chain then
        pop_chain();
      endif;
    elsif free_ways() > 0 then
      -- a hit freed a way while this posting waited: refill first, then append
      assert stage_d.from_chain "free way and overflow with no tracker";
      head_state := H_FETCH;
    else
      assert !OWN_UNTIL_PLACED | moved_in_flight() = 0 "spill while a refill places";
      memory[overflow] := p;
      overflow := overflow + 1;
      status[p.key][p.rank] := ACCEPTED;
      if stage_d.from_chain then
        pop_chain();
      endif;
    endif;

  else
    p := stage_d.posting;
    place(p, placed_way);
    placed := true;
    placed_posting := p;
    if stage_d.from_overflow & OWN_UNTIL_PLACED then
      overflow := overflow - 1;
    endif;
  endif;
end;

-- compare stage: fingerprint compare on the newest tag word, data read of the candidates
procedure compare(var next: stage_t; flops: array [way_t] of boolean; buffered: boolean;
                  newest: tag_word_t; writing: boolean; write_way: way_t);
var word: tag_word_t;
begin
  next := stage_c;
  undefine next.tag;
  if buffered then
    word := newest;
  else
    word := stage_c.tag;
  endif;
  for w: way_t do
    next.candidates[w] := false;
    undefine next.data[w];
    if stage_c.kind = OP_HEADER & flops[w] then
      if !isundefined(word[w]) then
        if word[w] = stage_c.key then
          next.candidates[w] := true;
          assert !(writing & write_way = w) "data RAM read and write in one cycle";
          if !isundefined(data_ram[w].key) then
            next.data[w] := data_ram[w];
          endif;
        endif;
      endif;
    endif;
  endfor;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

ruleset input: 0..4 do
ruleset arrives: boolean do
  rule "clock"
    -- inputs: 0 none, 1 and 2 headers on A and B, 3 and 4 postings on A and B
    (input < 3 | (live_postings(input - 3) < RANKS
                  & live_postings(0) + live_postings(1) < LIVE_POSTINGS))
    & (!arrives | head_state = H_FETCH)
  ==>
  var placed: boolean; placed_way: way_t; placed_posting: posting_t;
      next_c: stage_t; next_d: stage_t; port_used: boolean; old_live: array [way_t] of boolean;
      new_op: stage_t; k: key_t; p: posting_t; matched: boolean; rest: array [slot_t] of posting_t;
      kept: 0..SLOTS; free: -4..WAYS; moved: 0..WAYS; in_memory: 0..SLOTS; buffered: boolean; newest: tag_word_t;
  begin
    -- segment arrives for the head tracker: match, recount free ways, write back the rest
    if arrives then
      undefine rest;
      kept := 0;
      matched := false;
      if OWN_UNTIL_PLACED then
        in_memory := overflow - moved_in_flight();
      else
        in_memory := overflow;
      endif;
      for s: slot_t do
        if s < in_memory then
          if chain[0].kind = E_HEADER & !matched & memory[s].key = chain[0].key then
            p := memory[s];
            matched := true;
          else
            rest[kept] := memory[s];
            kept := kept + 1;
          endif;
        endif;
      endfor;
      undefine memory;
      if chain[0].kind = E_HEADER then
        if matched then
          check_hit(p);
          remove_posting(p.key, p.rank);
          for s: slot_t do
            shift(rest[s], p.key, p.rank);
          endfor;
        else
          check_unexpected(chain[0].key);
        endif;
      endif;
      free := free_ways() - placements_in_flight();
      moved := 0;
      while free > 0 & kept > 0 do
        inject[inject_length] := rest[0];
        inject_moved[inject_length] := true;
        inject_length := inject_length + 1;
        moved := moved + 1;
        for s: slot_t do
          if s < SLOTS-1 then
            rest[s] := rest[s+1];
          endif;
        endfor;
        undefine rest[SLOTS-1];
        kept := kept - 1;
        free := free - 1;
      endwhile;
      if chain[0].kind = E_POSTING then
        if kept = 0 & free > 0 then
          inject[inject_length] := chain[0].posting;
          inject_moved[inject_length] := false;
          inject_length := inject_length + 1;
        else
          rest[kept] := chain[0].posting;
          status[rest[kept].key][rest[kept].rank] := ACCEPTED;
          kept := kept + 1;
        endif;
      endif;
      for s: slot_t do
        if s < kept then
          memory[s] := rest[s];
        endif;
      endfor;
      -- a moved posting counts as overflow until it is written into its way
      if OWN_UNTIL_PLACED then
        overflow := kept + moved + overflow - in_memory;
      else
        overflow := kept;
      endif;
      pop_chain();
    endif;

    -- compare sees the flops and the tag write buffer as they were during the cycle
    old_live := live;
    buffered := buffer_length > 0;
    if buffered then
      newest := tag_buffer[buffer_length-1];
    else
      undefine newest;
    endif;

    -- select and commit
    placed := false;
    if stage_d.valid then
      select(placed, placed_way, placed_posting);
      stage_d.valid := false;
    endif;

    if stage_c.valid then
      compare(next_c, old_live, buffered, newest, placed, placed_way);
    else
      clear_stage(next_c);
    endif;

    -- tag RAM port: the read of stage I, or else the oldest buffered write
    port_used := false;
    if stage_i.valid then
      stage_i.tag := tag_ram;
      port_used := true;
    endif;
    if !port_used & buffer_length > 0 then
      tag_ram := tag_buffer[0];
      for b: buffer_t do
        if b < BUFFER_DEPTH-1 then
          tag_buffer[b] := tag_buffer[b+1];
        endif;
      endfor;
      undefine tag_buffer[BUFFER_DEPTH-1];
      buffer_length := buffer_length - 1;
      port_used := true;
    endif;

    last_valid := placed;
    if placed then
      last_way := placed_way;
      last_posting := placed_posting;
    else
      undefine last_way;
      undefine last_posting;
    endif;

    -- a refill whose set needs nothing finishes at once; otherwise it fetches
    if chain_length > 0 & head_state = H_WAIT & chain[0].kind = E_REFILL then
      if overflow - (OWN_UNTIL_PLACED ? moved_in_flight() : 0) = 0 | free_ways() - placements_in_flight() <= 0 then
        pop_chain();
      else
        head_state := H_FETCH;
      endif;
    endif;

    -- shift
    stage_d := next_c;
    stage_c := stage_i;
    undefine stage_c.candidates;
    undefine stage_c.data;
    clear_stage(new_op);
    stage_i.valid := false;
    if buffer_length + writers_in_flight() >= BUFFER_DEPTH then
      -- no room for one more tag write: a bubble lets the buffer drain
    elsif inject_length > 0 then
      new_op.valid := true;
      new_op.kind := OP_PLACE;
      new_op.key := inject[0].key;
      new_op.posting := inject[0];
      new_op.from_chain := false;
      new_op.from_overflow := inject_moved[0];
      if inject_length > 1 then
        inject[0] := inject[1];
        inject_moved[0] := inject_moved[1];
      endif;
      undefine inject[WAYS-1];
      undefine inject_moved[WAYS-1];
      inject_length := inject_length - 1;
    elsif chain_length > 0 & head_state = H_WAIT & chain[0].kind != E_REFILL then
      -- the waiting operation runs again through the pipeline
      new_op.valid := true;
      new_op.key := chain[0].key;
      new_op.from_chain := true;
      new_op.from_overflow := false;
      if chain[0].kind = E_HEADER then
        new_op.kind := OP_HEADER;
        undefine new_op.posting;
      else
        new_op.kind := OP_POSTING;
        new_op.posting := chain[0].posting;
      endif;
      head_state := H_RUNNING;
    elsif input > 0 & chain_length + requests_in_flight() + 3 <= CHAIN then
      -- trackers for every request in flight and for two refills
      new_op.valid := true;
      new_op.from_chain := false;
      new_op.from_overflow := false;
      if input <= 2 then
        new_op.kind := OP_HEADER;
        new_op.key := input - 1;
        undefine new_op.posting;
      else
        k := input - 3;
        new_op.kind := OP_POSTING;
        new_op.key := k;
        new_op.posting.key := k;
        new_op.posting.rank := live_postings(k);
        status[k][live_postings(k)] := IN_FLIGHT;
      endif;
    endif;
    stage_i := new_op;
  end;
endruleset;
endruleset;

startstate "after clear"
begin
  for k: key_t do
    for r: rank_t do
      status[k][r] := NOWHERE;
    endfor;
  endfor;
  clear_stage(stage_i);
  clear_stage(stage_c);
  clear_stage(stage_d);
  undefine tag_ram;
  undefine tag_buffer;
  buffer_length := 0;
  undefine data_ram;
  for w: way_t do
    live[w] := false;
  endfor;
  overflow := 0;
  undefine memory;
  undefine last_way;
  undefine last_posting;
  last_valid := false;
  undefine chain;
  chain_length := 0;
  head_state := H_WAIT;
  undefine inject;
  undefine inject_moved;
  inject_length := 0;
end;

invariant "cache full or overflow empty while no tracker runs"
  chain_length > 0 | inject_length > 0 | placements_in_flight() > 0 | overflow = 0 | free_ways() = 0;

liveness "pipeline and trackers drain"
  !stage_i.valid & !stage_c.valid & !stage_d.valid & chain_length = 0 & inject_length = 0;
