-- one set of one slice, cycle by cycle: admission with tag read and per-set state select (A),
-- fingerprint compare with data read or posting data write (B), key compare, select and
-- decision (C); keys A and B, two ways, two slots, and postings on other sets that share the
-- tag RAM port and the tag write buffer

const
  WAYS: 2;
  SLOTS: 2;
  LIST_MAX: 4;
  RANKS: 3;
  LIVE_POSTINGS: 4;
  BUFFER_DEPTH: 4;
  CHAIN: 5;

  -- false takes away the forwarding of the stage C tag word and placed ways into the
  -- fingerprint compare of stage B
  FORWARD_ONE_AHEAD: true;

  -- false lets the tracker give up the set when its segment arrives, writing the overflow
  -- count at once, before the completion has placed the postings it moves
  OWN_UNTIL_PLACED: true;

  -- postings on other sets, which fill the tag write buffer and take the tag RAM port
  OTHER_SETS: 1;

type
  key_t: 0..1;
  rank_t: 0..RANKS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  element_t: 0..SLOTS;
  chain_t: 0..CHAIN-1;

  posting_t: record
    key: key_t;
    rank: rank_t;
  end;

  status_t: enum {NOWHERE, IN_FLIGHT, ACCEPTED};
  op_kind_t: enum {OP_HEADER, OP_POSTING, OP_COMPLETE, OP_OTHER};
  entry_kind_t: enum {E_HEADER, E_POSTING, E_REFILL};
  head_state_t: enum {H_WAIT, H_RUNNING, H_FETCH, H_COMPLETE};

  -- fingerprint of each way, as written to the tag RAM
  tag_word_t: array [way_t] of key_t;
  ways_t: array [way_t] of boolean;

  set_state_t: record
    live: ways_t;
    overflow: 0..SLOTS;
  end;

  entry_t: record
    kind: entry_kind_t;
    key: key_t;
    posting: posting_t;
  end;

  stage_t: record
    valid: boolean;
    kind: op_kind_t;
    key: key_t;
    posting: posting_t;
    from_chain: boolean;
    job: entry_kind_t;
    slots: 0..SLOTS;
    tag: tag_word_t;
    state: set_state_t;
    candidates: ways_t;
    data: array [way_t] of posting_t;
    way: way_t;
    way_valid: boolean;
  end;

var
  status: array [key_t] of array [rank_t] of status_t;

  stage_a: stage_t;
  stage_b: stage_t;
  stage_c: stage_t;

  tag_ram: tag_word_t;
  data_ram: array [way_t] of posting_t;
  memory: array [slot_t] of posting_t;

  -- tag write buffer: the entry of this set and a count of entries of other sets
  buffer_valid: boolean;
  buffer_word: tag_word_t;
  others: 0..BUFFER_DEPTH;

  -- per-set flops and the stage C write on its way into them
  flops: set_state_t;
  pending_valid: boolean;
  pending: set_state_t;

  -- trackers
  chain: array [chain_t] of entry_t;
  chain_length: 0..CHAIN;
  head_state: head_state_t;
  complete_valid: boolean;
  complete_entry: entry_t;
  complete_slots: 0..SLOTS;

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

function free_count(live: ways_t): 0..WAYS;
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

function requests_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage_a.valid & (stage_a.kind = OP_HEADER | stage_a.kind = OP_POSTING) & !stage_a.from_chain then n := n + 1; endif;
  if stage_b.valid & (stage_b.kind = OP_HEADER | stage_b.kind = OP_POSTING) & !stage_b.from_chain then n := n + 1; endif;
  if stage_c.valid & (stage_c.kind = OP_HEADER | stage_c.kind = OP_POSTING) & !stage_c.from_chain then n := n + 1; endif;
  return n;
end;

function buffer_entries(): 0..BUFFER_DEPTH+1;
begin
  return others + (buffer_valid ? 1 : 0);
end;

function key_in_chain(k: key_t): boolean;
begin
  return exists i: chain_t do i < chain_length & chain[i].kind != E_REFILL & chain[i].key = k endexists;
end;

function refill_waiting(): boolean;
begin
  return exists i: chain_t do i < chain_length & chain[i].kind = E_REFILL & (i > 0 | head_state = H_WAIT) endexists;
end;

function same_state(x: set_state_t; y: set_state_t): boolean;
begin
  return x.overflow = y.overflow & forall w: way_t do x.live[w] = y.live[w] endforall;
end;

procedure current_state(var s: set_state_t);
begin
  if pending_valid then
    s := pending;
  else
    s := flops;
  endif;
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
  endfor;
  for s: slot_t do
    shift(memory[s], k, r);
  endfor;
  for i: chain_t do
    shift(chain[i].posting, k, r);
  endfor;
  shift(complete_entry.posting, k, r);
  shift_stage(stage_a, k, r);
  shift_stage(stage_b, k, r);
  shift_stage(stage_c, k, r);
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

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- stage C: every decision of an operation is taken here, from the registered per-set state
procedure decide(var write: boolean; var next: set_state_t;
                 var push: boolean; var push_word: tag_word_t; var push_ways: ways_t;
                 var late: ways_t; var late_data: array [way_t] of posting_t);
var view: set_state_t; now: set_state_t; k: key_t; p: posting_t; found: boolean; best: way_t;
    best_posting: posting_t; w: way_t; placed: boolean; matched: boolean; in_memory: 0..SLOTS;
    elements: array [element_t] of posting_t; count: 0..SLOTS+1; taken: 0..SLOTS+1;
begin
  view := stage_c.state;
  current_state(now);
  assert same_state(view, now) "per-set state in stage C differs from the per-set flops";

  write := true;
  next := view;
  if !isundefined(stage_c.key) then
    k := stage_c.key;
  endif;

  if stage_c.kind = OP_HEADER then
    found := false;
    for v: way_t do
      if stage_c.candidates[v] & view.live[v] then
        p := stage_c.data[v];
        assert !isundefined(p.key) "live candidate way holds no posting";
        if p.key = k then
          if !found | p.rank < best_posting.rank then
            found := true;
            best := v;
            best_posting := p;
          endif;
        endif;
      endif;
    endfor;

    if found then
      check_hit(best_posting);
      next.live[best] := false;
      remove_posting(best_posting.key, best_posting.rank);
      if stage_c.from_chain then
        pop_chain();
      endif;
      if view.overflow > 0 then
        start_refill();
      endif;
    elsif stage_c.from_chain then
      if view.overflow > 0 then
        head_state := H_FETCH;
      else
        check_unexpected(k);
        pop_chain();
      endif;
    elsif view.overflow > 0 | key_in_chain(k) then
      undefine p;
      append_chain(E_HEADER, k, p);
    else
      check_unexpected(k);
    endif;

  elsif stage_c.kind = OP_POSTING then
    p := stage_c.posting;
    if chain_length > 0 & !stage_c.from_chain then
      append_chain(E_POSTING, k, p);
    elsif WAYS - free_count(view.live) + view.overflow = LIST_MAX then
      remove_posting(p.key, p.rank);
      if stage_c.from_chain then
        pop_chain();
      endif;
    elsif view.overflow = 0 & free_count(view.live) > 0 then
      -- the way that stage B wrote, or else the first free way, written now
      if stage_c.way_valid then
        w := stage_c.way;
        assert !isundefined(data_ram[w].key) & data_ram[w].key = p.key & data_ram[w].rank = p.rank
          "posting data lost before its placement";
      else
        placed := false;
        for v: way_t do
          if !placed & !view.live[v] then
            w := v;
            placed := true;
          endif;
        endfor;
        late[w] := true;
        late_data[w] := p;
      endif;
      assert !view.live[w] "posting placed into a live way";
      next.live[w] := true;
      push := true;
      push_word[w] := p.key;
      push_ways[w] := true;
      status[p.key][p.rank] := ACCEPTED;
      if stage_c.from_chain then
        pop_chain();
      endif;
    elsif free_count(view.live) > 0 then
      -- a hit freed a way while this posting waited: refill first, then append
      assert stage_c.from_chain "free way and overflow with no tracker";
      head_state := H_FETCH;
    else
      memory[view.overflow] := p;
      next.overflow := view.overflow + 1;
      status[p.key][p.rank] := ACCEPTED;
      if stage_c.from_chain then
        pop_chain();
      endif;
    endif;

  else
    -- completion: match the segment, move the oldest postings into the free ways, write back the rest
    in_memory := stage_c.slots;
    matched := false;
    if stage_c.job = E_HEADER then
      for s: slot_t do
        if s < in_memory & !matched then
          if memory[s].key = k then
            p := memory[s];
            matched := true;
          endif;
        endif;
      endfor;
      if matched then
        check_hit(p);
        remove_posting(p.key, p.rank);
      else
        check_unexpected(k);
      endif;
    endif;

    undefine elements;
    count := 0;
    for s: slot_t do
      if s < in_memory then
        if !isundefined(memory[s].key) then
          elements[count] := memory[s];
          count := count + 1;
        endif;
      endif;
    endfor;
    if stage_c.job = E_POSTING then
      elements[count] := stage_c.posting;
      count := count + 1;
      status[stage_c.posting.key][stage_c.posting.rank] := ACCEPTED;
    endif;

    taken := 0;
    for v: way_t do
      if !view.live[v] & taken < count then
        late[v] := true;
        late_data[v] := elements[taken];
        next.live[v] := true;
        push := true;
        push_word[v] := elements[taken].key;
        push_ways[v] := true;
        taken := taken + 1;
      endif;
    endfor;

    undefine memory;
    for s: slot_t do
      if s + taken < count then
        memory[s] := elements[s + taken];
      endif;
    endfor;
    if OWN_UNTIL_PLACED then
      next.overflow := count - taken;
      pop_chain();
    endif;
  endif;
end;

-- the variant writes the overflow count when the segment arrives, into the flops and every view
procedure overflow_everywhere(n: 0..SLOTS);
begin
  flops.overflow := n;
  if pending_valid then pending.overflow := n; endif;
  if stage_b.valid & stage_b.kind != OP_OTHER then stage_b.state.overflow := n; endif;
  if stage_c.valid & stage_c.kind != OP_OTHER then stage_c.state.overflow := n; endif;
end;

ruleset input: 0..5 do
ruleset arrives: boolean do
  rule "clock"
    -- inputs: 0 none, 1 and 2 headers on A and B, 3 and 4 postings on A and B, 5 a posting on another set
    (input < 3 | (input = 5 & others < OTHER_SETS) | (input != 5 & live_postings(input - 3) < RANKS
                              & live_postings(0) + live_postings(1) < LIVE_POSTINGS))
    & (!arrives | head_state = H_FETCH)
  ==>
  var before: set_state_t; write: boolean; next: set_state_t; after: set_state_t;
      push: boolean; push_word: tag_word_t; push_ways: ways_t; late: ways_t;
      late_data: array [way_t] of posting_t; other_push: boolean; late_any: boolean;
      next_c: stage_t; next_b: stage_t; new_op: stage_t; word: tag_word_t; free_b: ways_t;
      seen: ways_t; b_write: boolean; b_way: way_t; found: boolean; k: key_t; bubble: boolean;
      present: 0..SLOTS; moving: 0..SLOTS+1;
  begin
    -- segment arrives for the head tracker
    if arrives then
      current_state(before);
      complete_valid := true;
      complete_entry := chain[0];
      complete_slots := before.overflow;
      if OWN_UNTIL_PLACED then
        head_state := H_COMPLETE;
      else
        present := before.overflow;
        if chain[0].kind = E_HEADER then
          if exists s: slot_t do s < present & memory[s].key = chain[0].key endexists then
            present := present - 1;
          endif;
        endif;
        moving := present + (chain[0].kind = E_POSTING ? 1 : 0);
        if moving > free_count(before.live) then
          overflow_everywhere(moving - free_count(before.live));
        else
          overflow_everywhere(0);
        endif;
        pop_chain();
      endif;
    endif;

    current_state(before);

    -- stage C
    write := false;
    push := false;
    other_push := false;
    undefine next;
    undefine push_word;
    for w: way_t do
      push_ways[w] := false;
      late[w] := false;
    endfor;
    undefine late_data;
    if stage_c.valid then
      if stage_c.kind = OP_OTHER then
        other_push := true;
      else
        push_word := stage_c.tag;
        decide(write, next, push, push_word, push_ways, late, late_data);
      endif;
    endif;
    late_any := exists w: way_t do late[w] endexists;
    if write then
      after := next;
    else
      after := before;
    endif;

    -- stage B
    b_write := false;
    next_c := stage_b;
    if stage_b.valid & stage_b.kind != OP_OTHER then
      -- newest tag word of the set: stage C, then the buffer, then the RAM
      if push & FORWARD_ONE_AHEAD then
        word := push_word;
      elsif buffer_valid then
        word := buffer_word;
      else
        word := stage_b.tag;
      endif;
      for w: way_t do
        free_b[w] := !(stage_b.state.live[w] | push_ways[w]);
        if FORWARD_ONE_AHEAD then
          seen[w] := !free_b[w];
        else
          seen[w] := stage_b.state.live[w];
        endif;
      endfor;

      undefine next_c.data;
      undefine next_c.way;
      next_c.way_valid := false;
      for w: way_t do
        next_c.candidates[w] := false;
      endfor;
      if stage_b.kind = OP_HEADER then
        for w: way_t do
          if seen[w] & !isundefined(word[w]) then
            if word[w] = stage_b.key then
              assert !late_any "data RAM read in stage B and written in stage C in one cycle";
              next_c.candidates[w] := true;
              next_c.data[w] := data_ram[w];
            endif;
          endif;
        endfor;
      elsif stage_b.kind = OP_POSTING then
        found := false;
        for w: way_t do
          if !found & free_b[w] then
            b_way := w;
            found := true;
          endif;
        endfor;
        if found then
          assert !late_any "data RAM written in stages B and C in one cycle";
          assert !after.live[b_way] "posting data written into a live way";
          b_write := true;
          next_c.way := b_way;
          next_c.way_valid := true;
        endif;
      else
        undefine next_c.candidates;
      endif;
      next_c.tag := word;
      if write then
        next_c.state := next;
      endif;
    endif;

    -- stage A: tag RAM read, per-set state selected and registered with the stage C write
    next_b := stage_a;
    if stage_a.valid & stage_a.kind != OP_OTHER then
      next_b.tag := tag_ram;
      if write then
        next_b.state := next;
      else
        next_b.state := before;
      endif;
    endif;

    -- tag RAM port: a buffered write in a cycle without a read, other sets first, which keeps the
    -- word of this set waiting longest
    if !stage_a.valid then
      if buffer_valid & others = 0 then
        tag_ram := buffer_word;
        buffer_valid := false;
        undefine buffer_word;
      elsif others > 0 then
        others := others - 1;
      endif;
    endif;

    -- a later write to the set replaces its waiting word
    if push then
      buffer_valid := true;
      buffer_word := push_word;
    endif;
    if other_push then
      others := others + 1;
    endif;
    assert buffer_entries() <= BUFFER_DEPTH "tag write buffer overflow";

    -- per-set flops
    if pending_valid then
      flops := pending;
    endif;
    pending_valid := write;
    if write then
      pending := next;
    else
      undefine pending;
    endif;

    -- data RAM writes
    for w: way_t do
      if late[w] then
        data_ram[w] := late_data[w];
      endif;
    endfor;
    if b_write then
      data_ram[b_way] := stage_b.posting;
    endif;

    -- a refill whose set needs nothing finishes at once; otherwise it fetches
    if chain_length > 0 & head_state = H_WAIT & chain[0].kind = E_REFILL then
      if after.overflow = 0 | free_count(after.live) = 0 then
        pop_chain();
      else
        head_state := H_FETCH;
      endif;
    endif;

    -- shift
    stage_c := next_c;
    stage_b := next_b;

    -- admission: a completion, or a posting that finds its set full, writes its data in stage C,
    -- so stage B stays empty behind it
    bubble := stage_b.valid & (stage_b.kind = OP_COMPLETE
              | (stage_b.kind = OP_POSTING & free_count(stage_b.state.live) = 0));
    clear_stage(new_op);
    if bubble | buffer_entries() = BUFFER_DEPTH then
      -- nothing taken
    elsif complete_valid then
      new_op.valid := true;
      new_op.kind := OP_COMPLETE;
      new_op.job := complete_entry.kind;
      if complete_entry.kind != E_REFILL then
        new_op.key := complete_entry.key;
      endif;
      if complete_entry.kind = E_POSTING then
        new_op.posting := complete_entry.posting;
      endif;
      new_op.slots := complete_slots;
      new_op.from_chain := true;
      complete_valid := false;
      undefine complete_entry;
      undefine complete_slots;
    elsif chain_length > 0 & head_state = H_WAIT & chain[0].kind != E_REFILL then
      -- the waiting operation runs again through the pipeline
      new_op.valid := true;
      new_op.key := chain[0].key;
      new_op.from_chain := true;
      if chain[0].kind = E_HEADER then
        new_op.kind := OP_HEADER;
      else
        new_op.kind := OP_POSTING;
        new_op.posting := chain[0].posting;
      endif;
      head_state := H_RUNNING;
    elsif input = 5 then
      new_op.valid := true;
      new_op.kind := OP_OTHER;
    elsif input > 0 & chain_length + requests_in_flight() + 3 <= CHAIN then
      -- trackers for every request in flight and for two refills
      new_op.valid := true;
      new_op.from_chain := false;
      if input <= 2 then
        new_op.kind := OP_HEADER;
        new_op.key := input - 1;
      else
        k := input - 3;
        new_op.kind := OP_POSTING;
        new_op.key := k;
        new_op.posting.key := k;
        new_op.posting.rank := live_postings(k);
        status[k][live_postings(k)] := IN_FLIGHT;
      endif;
    endif;
    stage_a := new_op;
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
  clear_stage(stage_a);
  clear_stage(stage_b);
  clear_stage(stage_c);
  undefine tag_ram;
  undefine data_ram;
  undefine memory;
  buffer_valid := false;
  undefine buffer_word;
  others := 0;
  for w: way_t do
    flops.live[w] := false;
  endfor;
  flops.overflow := 0;
  pending_valid := false;
  undefine pending;
  undefine chain;
  chain_length := 0;
  head_state := H_WAIT;
  complete_valid := false;
  undefine complete_entry;
  undefine complete_slots;
end;

invariant "cache full or overflow empty while no tracker runs"
  chain_length > 0 | complete_valid
  | (pending_valid ? (pending.overflow = 0 | free_count(pending.live) = 0)
                   : (flops.overflow = 0 | free_count(flops.live) = 0));

liveness "pipeline and trackers drain"
  !stage_a.valid & !stage_b.valid & !stage_c.valid & chain_length = 0 & !complete_valid;
