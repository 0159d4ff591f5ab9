-- Match pipeline, stages 1 to 7 cycle by cycle, against an atomic reference

const
  ENTRIES : 2;
  BANKS : 1;
  HEADERS : 3;
  POSTS : 1;
  IDS : 3;
  MAX_LENGTH : 2;
  MAX_LIMIT : 3;
  RETIRE_DEPTH : 2;
  STALLS : 1;
  SLOT_CREDIT : 3;

  -- 1 forwarding off, 3 post written while the pipeline is held,
  -- 4 retirement queue stuck, 5 a younger header reselects without the
  -- older one's new valid clear, 6 stages 0 to 4 not held for a
  -- reselection, 7 carried hits not masked with a stage-6 exhaustion,
  -- 8 a reselected header reads its runner-up a cycle late
  FAULT : 0;

  GHOSTS : ENTRIES + POSTS;
  STREAM_DEPTH : HEADERS + POSTS;
  NONE : ENTRIES;
  ANY_KEY : 2;

type
  handle_t : 0..ENTRIES - 1;
  choice_t : 0..ENTRIES;
  bank_t : 0..BANKS - 1;
  ghost_t : 0..GHOSTS - 1;
  snapshot_t : 0..GHOSTS;
  header_t : 0..HEADERS - 1;
  header_count_t : 0..HEADERS;
  post_count_t : 0..POSTS;
  id_t : 0..IDS - 1;
  id_choice_t : 0..IDS;
  length_t : 0..MAX_LENGTH;
  offset_t : 0..MAX_LIMIT;
  count_t : 0..HEADERS + 1;
  min_free_t : 0..1;
  key_t : 0..ANY_KEY;
  stage_t : 1..7;
  stream_index_t : 0..STREAM_DEPTH - 1;
  stream_count_t : 0..STREAM_DEPTH;
  retire_index_t : 0..RETIRE_DEPTH - 1;
  retire_count_t : 0..RETIRE_DEPTH;
  kind_t : enum { EMPTY, HEADER, POST };
  phase_t : enum { GO, SELECT, PRESENT };
  status_t : enum { MATCHED, TRUNCATED, NO_MATCH };
  flags_t : array [handle_t] of boolean;
  id_flags_t : array [id_t] of boolean;
  entries_t : array [handle_t] of ghost_t;

  word_t : record
    offset : offset_t;
    count : count_t;
    exhausted : boolean;
  end;

  result_t : record
    status : status_t;
    entry : ghost_t;
    offset : offset_t;
    granted : length_t;
  end;

  -- A post keeps its limit in length and its handle in selected
  slot_t : record
    kind : kind_t;
    header : header_t;
    key : key_t;
    length : offset_t;
    snapshot : snapshot_t;
    entry : ghost_t;
    hits : flags_t;
    fresh_bits : flags_t;
    selected : handle_t;
    runner : choice_t;
    runner_fresh : boolean;
    fresh : boolean;
    predicted : boolean;
    id : id_t;
    data : word_t;
    written : boolean;
    phase : phase_t;
    again : boolean;
    result : result_t;
  end;

  write_t : record
    valid : boolean;
    handle : handle_t;
    data : word_t;
  end;

  retire_queue_t : record
    count : retire_count_t;
    handle : array [retire_index_t] of handle_t;
  end;

  message_t : record
    in_flight : boolean;
    handle : handle_t;
    entry : ghost_t;
  end;

  dut_t : record
    stage : array [stage_t] of slot_t;
    stream : array [stream_index_t] of slot_t;
    stream_count : stream_count_t;
    in_use : flags_t;
    valid : flags_t;
    fresh : flags_t;
    key : array [handle_t] of key_t;
    limit : array [handle_t] of offset_t;
    entry : entries_t;
    word : array [handle_t] of word_t;
    last_write : array [bank_t] of write_t;
    retire_queue : array [bank_t] of retire_queue_t;
    retire_write : array [bank_t] of write_t;
    id_free : id_flags_t;
    message : array [id_t] of message_t;
    unlinked : array [ghost_t] of boolean;
    results : header_count_t;
    exhausted_last : choice_t;
    unforeseen_last : boolean;
  end;

  atomic_t : record
    posted : array [ghost_t] of boolean;
    unlinked : array [ghost_t] of boolean;
    fresh : array [ghost_t] of boolean;
    key : array [ghost_t] of key_t;
    limit : array [ghost_t] of offset_t;
    word : array [ghost_t] of word_t;
    expected : array [header_t] of result_t;
  end;

var
  dut : dut_t;
  atomic : atomic_t;
  min_free : min_free_t;
  headers_taken : header_count_t;
  posts_taken : post_count_t;
  stalls_left : 0..STALLS;
  slot_allowance : 0..SLOT_CREDIT;

function bank_of(h : handle_t) : bank_t;
begin
  return h % BANKS;
end;

function key_match(entry_key : key_t; header_key : key_t) : boolean;
begin
  return entry_key = ANY_KEY | entry_key = header_key;
end;

function empty_slot() : slot_t;
var
  s : slot_t;
begin
  undefine s;
  s.kind := EMPTY;
  return s;
end;

-- Grant, truncation and exhaustion
procedure reserve(limit : offset_t; offset : offset_t; length : offset_t;
                  var granted : offset_t; var truncated : boolean;
                  var exhausted : boolean);
begin
  if length <= limit - offset then
    granted := length;
    truncated := false;
  else
    granted := limit - offset;
    truncated := true;
  end;
  exhausted := truncated | limit - offset - granted < min_free;
end;

function same_result(a : result_t; b : result_t) : boolean;
begin
  if a.status != b.status then
    return false;
  end;
  if a.status = NO_MATCH then
    return true;
  end;
  return a.entry = b.entry & a.offset = b.offset & a.granted = b.granted;
end;

-- Atomic reference

procedure atomic_header(header : header_t; key : key_t; length : offset_t;
                        snapshot : snapshot_t);
var
  found : boolean;
  winner : ghost_t;
  granted : offset_t;
  truncated : boolean;
  exhausted : boolean;
  result : result_t;
begin
  found := false;
  for g : ghost_t do
    if !found & atomic.posted[g] & g < snapshot then
      if !atomic.unlinked[g] & !atomic.word[g].exhausted then
        if key_match(atomic.key[g], key) then
          found := true;
          winner := g;
        end;
      end;
    end;
  end;

  undefine result;
  if !found then
    result.status := NO_MATCH;
  else
    reserve(atomic.limit[winner], atomic.word[winner].offset, length,
            granted, truncated, exhausted);
    result.status := truncated ? TRUNCATED : MATCHED;
    result.entry := winner;
    result.offset := atomic.word[winner].offset;
    result.granted := granted;
    atomic.word[winner].offset := atomic.word[winner].offset + granted;
    atomic.word[winner].exhausted := exhausted;
    if granted > 0 then
      atomic.word[winner].count := atomic.word[winner].count + 1;
    end;
    atomic.fresh[winner] := false;
    if exhausted & atomic.word[winner].count = 0 then
      atomic.unlinked[winner] := true;
    end;
  end;
  atomic.expected[header] := result;
end;

procedure atomic_retire(g : ghost_t);
begin
  assert atomic.word[g].count > 0 "reference retires a message it does not hold";
  atomic.word[g].count := atomic.word[g].count - 1;
  if atomic.word[g].exhausted & atomic.word[g].count = 0 then
    atomic.unlinked[g] := true;
  end;
end;

-- Offset words and flags

function forward(last : write_t; h : handle_t; data : word_t) : word_t;
begin
  if FAULT != 1 & last.valid then
    if last.handle = h then
      return last.data;
    end;
  end;
  return data;
end;

procedure write_word(b : bank_t; h : handle_t; word : word_t);
begin
  assert !dut.last_write[b].valid "two writes to one offset bank in a cycle";
  dut.word[h] := word;
  dut.last_write[b].valid := true;
  dut.last_write[b].handle := h;
  dut.last_write[b].data := word;
end;

procedure unlink(h : handle_t; word : word_t);
var
  g : ghost_t;
begin
  assert dut.in_use[h] "unlink of a free handle";
  g := dut.entry[h];
  assert !dut.unlinked[g] "entry unlinked twice";
  assert atomic.unlinked[g] "unlink that the reference does not make";
  assert word.offset = atomic.word[g].offset "final offset differs from the reference";
  dut.unlinked[g] := true;
  undefine atomic.word[g];
  undefine atomic.key[g];
  undefine atomic.limit[g];
  undefine atomic.fresh[g];
  dut.in_use[h] := false;
  dut.valid[h] := false;
  dut.fresh[h] := false;
  undefine dut.key[h];
  undefine dut.limit[h];
  undefine dut.entry[h];
end;

function oldest(hits : flags_t; valid : flags_t; entry : entries_t) : choice_t;
var
  choice : choice_t;
begin
  choice := NONE;
  for h : handle_t do
    if hits[h] & valid[h] then
      if choice = NONE then
        choice := h;
      elsif entry[h] < entry[choice] then
        choice := h;
      end;
    end;
  end;
  return choice;
end;

function free_id(id_free : id_flags_t) : id_choice_t;
begin
  for i : id_t do
    if id_free[i] then
      return i;
    end;
  end;
  return IDS;
end;

-- Stage-4 work on a winner: fresh bit cleared, and the valid bit too when
-- the message will exhaust the fresh entry
procedure take_winner(var op : slot_t; h : handle_t; fresh : boolean;
                      limit : offset_t; var valid_clear : choice_t;
                      var fresh_clear : choice_t);
var
  granted : offset_t;
  truncated : boolean;
  exhausted : boolean;
begin
  op.selected := h;
  op.fresh := fresh;
  op.predicted := false;
  if fresh then
    dut.fresh[h] := false;
    fresh_clear := h;
    reserve(limit, 0, op.length, granted, truncated, exhausted);
    if exhausted then
      op.predicted := true;
      dut.valid[h] := false;
      valid_clear := h;
    end;
  end;
end;

function without(hits : flags_t; h : handle_t) : flags_t;
var
  rest : flags_t;
begin
  rest := hits;
  rest[h] := false;
  return rest;
end;

-- One clock cycle of the pipeline and its tables
procedure clock(stall : boolean; retire : id_choice_t);
var
  now : dut_t;
  op : slot_t;
  word : word_t;
  h : handle_t;
  choice : choice_t;
  id : id_choice_t;
  granted : offset_t;
  truncated : boolean;
  exhausted : boolean;
  advance : boolean;
  hold : boolean;
  moving : boolean;
  reselect : boolean;
  waiting : boolean;
  late : boolean;
  leave6 : boolean;
  leave5 : boolean;
  read5 : boolean;
  last : choice_t;
  valid_clear : choice_t;
  fresh_clear : choice_t;
  unused_clear : choice_t;
  claim : array [bank_t] of boolean;
  stage6 : slot_t;
  stage5 : slot_t;
  stage4 : slot_t;
  stage3 : slot_t;
  stage2 : slot_t;
  stage1 : slot_t;
  found : boolean;
  reader : boolean;
  g : ghost_t;
begin
  now := dut;
  for k : bank_t do
    undefine dut.last_write[k];
    dut.last_write[k].valid := false;
  end;
  dut.exhausted_last := NONE;
  dut.unforeseen_last := false;

  -- stage 7, result out
  op := now.stage[7];
  if op.kind = HEADER then
    assert op.header = now.results "results leave out of arrival order";
    assert same_result(op.result, atomic.expected[op.header]) "result differs from the atomic reference";
    cover "a header reserves from the entry posted during the run"
      op.result.status != NO_MATCH & op.result.entry = ENTRIES;
    undefine atomic.expected[op.header];
    dut.results := now.results + 1;
  end;

  -- retirement decrements, write half
  for b : bank_t do
    if now.retire_write[b].valid then
      h := now.retire_write[b].handle;
      word := forward(now.last_write[b], h, now.retire_write[b].data);
      cover "a retirement takes a forwarded word" word != now.retire_write[b].data;
      assert word.count > 0 "decrement of an entry with no outstanding message";
      word.count := word.count - 1;
      write_word(b, h, word);
      if word.exhausted & word.count = 0 then
        cover "an entry unlinks at a retirement" true;
        unlink(h, word);
      end;
    end;
  end;

  -- carried hits lose last cycle's stage-6 exhaustion
  last := now.exhausted_last;
  stage6 := now.stage[6];
  stage5 := now.stage[5];
  if last != NONE & FAULT != 7 then
    if stage5.kind = HEADER then
      stage5.hits[last] := false;
      stage5.fresh_bits[last] := false;
    end;
    if stage6.kind = HEADER & stage6.phase = GO then
      if stage6.runner = last then
        stage6.runner := NONE;
      end;
    end;
  end;

  -- Reselection when an exhaustion that stage 4 did not foresee took the
  -- winner of the header now at stage 6 (it read its winner last cycle) or
  -- of the header at stage 5
  reselect := false;
  if last != NONE & now.unforeseen_last then
    if stage6.kind = HEADER & stage6.phase = GO & !isundefined(stage6.selected) then
      if stage6.selected = last then
        reselect := true;
        stage6.phase := SELECT;
      end;
    end;
    if stage5.kind = HEADER & !isundefined(stage5.selected) then
      if stage5.selected = last then
        reselect := true;
        cover "a reselection takes the winner of the header at stage 5"
          stage5.phase = GO;
        cover "a stage-5 header loses its new winner before it reads"
          stage5.phase = PRESENT;
      end;
    end;
  end;

  -- bank claims of queued retirements
  leave6 := !(stage6.kind = HEADER & stage6.phase != GO);
  read5 := leave6 & !reselect & stage5.kind = HEADER & stage5.phase = GO
           & !isundefined(stage5.selected);
  for b : bank_t do
    claim[b] := now.retire_queue[b].count > 0 & FAULT != 4;
  end;
  if read5 then
    claim[bank_of(stage5.selected)] := false;
  end;
  if stage5.kind = POST then
    claim[bank_of(stage5.selected)] := false;
  end;

  -- stage 6, forward, add, compare, write back
  waiting := false;
  late := false;
  valid_clear := NONE;
  fresh_clear := NONE;
  op := stage6;
  if op.kind = POST then
    word.offset := 0;
    word.count := 0;
    word.exhausted := false;
    write_word(bank_of(op.selected), op.selected, word);
    op := empty_slot();
  elsif op.kind = HEADER & op.phase = GO then
    undefine op.result;
    if isundefined(op.selected) then
      op.result.status := NO_MATCH;
      if !isundefined(op.id) then
        cover "a reselected header ends with no match" true;
        dut.id_free[op.id] := true;
      end;
    else
      h := op.selected;
      assert now.in_use[h] "reservation on a free handle";
      word := forward(now.last_write[bank_of(h)], h, op.data);
      cover "a reservation takes a forwarded word" word != op.data;
      assert !word.exhausted "reservation on an exhausted entry";
      reserve(now.limit[h], word.offset, op.length, granted, truncated, exhausted);
      assert !op.predicted | exhausted "stage 4 predicted an exhaustion that stage 6 does not make";
      assert !op.fresh | op.predicted | !exhausted "fresh entry exhausted without a prediction";
      op.result.status := truncated ? TRUNCATED : MATCHED;
      op.result.entry := now.entry[h];
      op.result.offset := word.offset;
      op.result.granted := granted;
      word.offset := word.offset + granted;
      word.exhausted := exhausted;
      if granted > 0 then
        word.count := word.count + 1;
        dut.message[op.id].in_flight := true;
        dut.message[op.id].handle := h;
        dut.message[op.id].entry := now.entry[h];
      else
        dut.id_free[op.id] := true;
      end;
      write_word(bank_of(h), h, word);
      if exhausted then
        dut.valid[h] := false;
        dut.exhausted_last := h;
        dut.unforeseen_last := !op.predicted;
      end;
      if exhausted & word.count = 0 then
        cover "an entry unlinks at a reservation that takes no ID" true;
        unlink(h, word);
      end;
    end;
    cover "a reselected header reserves" op.again & op.result.status != NO_MATCH;
    op.kind := HEADER;
    undefine op.key;
    undefine op.length;
    undefine op.snapshot;
    undefine op.hits;
    undefine op.fresh_bits;
    undefine op.selected;
    undefine op.runner;
    undefine op.fresh;
    undefine op.predicted;
    undefine op.id;
    undefine op.data;
    undefine op.phase;
    undefine op.again;
  elsif op.kind = HEADER then
    -- The header's first read is dropped and it reads its runner-up in
    -- place of stage 5. Its flag clears are seen by stage 5 in this cycle.
    if op.phase = SELECT then
      op.again := true;
      if op.runner = NONE then
        undefine op.selected;
        undefine op.fresh;
        undefine op.predicted;
      else
        cover "a reselected header takes its runner-up" true;
        take_winner(op, op.runner, op.runner_fresh, now.limit[op.runner],
                    valid_clear, fresh_clear);
        cover "a reselected header clears the valid bit of a fresh runner-up"
          valid_clear != NONE;
      end;
      op.runner := NONE;
      undefine op.runner_fresh;
      op.phase := PRESENT;
      late := FAULT = 8;
    end;
    if isundefined(op.selected) then
      op.phase := GO;
    elsif late then
      op.phase := PRESENT;
    elsif claim[bank_of(op.selected)] then
      cover "a reselected header at stage 6 waits for a retirement" true;
      waiting := true;
    else
      op.data := now.word[op.selected];
      op.phase := GO;
    end;
    stage6 := op;
    op := empty_slot();
  end;
  dut.stage[7] := op;

  -- stage 5, bank read, or a new selection from the carried hits
  leave5 := true;
  if stage5.kind = POST then
    leave5 := leave6;
  elsif stage5.kind = HEADER & reselect then
    leave5 := false;
    stage5.again := true;
    if fresh_clear != NONE then
      stage5.fresh_bits[fresh_clear] := false;
    end;
    if valid_clear != NONE & FAULT != 5 then
      stage5.hits[valid_clear] := false;
    end;
    if !isundefined(stage5.selected) then
      if stage5.hits[stage5.selected] then
        cover "a younger header keeps its winner through a reselection" true;
        if fresh_clear = stage5.selected then
          cover "the older header's new winner is the younger one's winner" true;
          stage5.fresh := false;
        end;
      else
        choice := oldest(stage5.hits, stage5.hits, now.entry);
        if choice = NONE then
          undefine stage5.selected;
          undefine stage5.fresh;
          undefine stage5.predicted;
        else
          cover "a younger header takes a new winner" true;
          cover "a younger header takes a new winner that stage 6 exhausts in the same cycle"
            choice = dut.exhausted_last;
          unused_clear := NONE;
          take_winner(stage5, choice, stage5.fresh_bits[choice], now.limit[choice],
                      unused_clear, unused_clear);
        end;
      end;
    end;
    stage5.phase := PRESENT;
  elsif stage5.kind = HEADER then
    if !leave6 then
      leave5 := false;
    elsif isundefined(stage5.selected) then
      leave5 := true;
    elsif stage5.phase = PRESENT & claim[bank_of(stage5.selected)] then
      cover "a reselected header at stage 5 waits for a retirement" true;
      waiting := true;
      leave5 := false;
    else
      stage5.data := now.word[stage5.selected];
      leave5 := true;
    end;
  end;

  -- the runner-up and its fresh bit go on to stage 6
  if stage5.kind = HEADER & leave5 then
    if isundefined(stage5.selected) then
      stage5.runner := NONE;
    else
      stage5.runner := oldest(without(stage5.hits, stage5.selected), stage5.hits, now.entry);
    end;
    if stage5.runner != NONE then
      stage5.runner_fresh := stage5.fresh_bits[stage5.runner];
    end;
    undefine stage5.hits;
    undefine stage5.fresh_bits;
    stage5.phase := GO;
  end;

  -- retirement reads on claimed banks
  for b : bank_t do
    undefine dut.retire_write[b];
    dut.retire_write[b].valid := false;
    if claim[b] then
      h := now.retire_queue[b].handle[0];
      dut.retire_write[b].valid := true;
      dut.retire_write[b].handle := h;
      dut.retire_write[b].data := now.word[h];
      for i : retire_index_t do
        if i + 1 < now.retire_queue[b].count then
          dut.retire_queue[b].handle[i] := now.retire_queue[b].handle[i + 1];
        else
          undefine dut.retire_queue[b].handle[i];
        end;
      end;
      dut.retire_queue[b].count := now.retire_queue[b].count - 1;
    end;
  end;

  -- Stage 4, select and decide whether to wait. A waiting header selects
  -- again every cycle and does its stage-4 work only in the cycle it leaves.
  stage4 := now.stage[4];
  advance := true;
  choice := NONE;
  if stage4.kind = HEADER then
    choice := oldest(stage4.hits, now.valid, now.entry);
    if stall then
      advance := false;
      stalls_left := stalls_left - 1;
    elsif choice != NONE then
      if free_id(now.id_free) = IDS then
        cover "a header waits for a message ID" true;
        advance := false;
      elsif now.retire_queue[bank_of(choice)].count > 0 then
        cover "a header waits for a retirement on its bank" true;
        advance := false;
      end;
    end;
  elsif stage4.kind = POST then
    -- the initial word needs the bank's write port at stage 6
    if now.retire_queue[bank_of(stage4.selected)].count > 0 then
      advance := false;
    end;
  end;

  -- Stages 0 to 4 hold in the cycle after the exhaustion, so that the header
  -- at stage 4 selects only after the reselected headers' flag clears
  hold := !leave5 | waiting | (reselect & FAULT != 6);
  moving := advance & !hold;
  cover "stage 4 is held for a reselection with stage 5 empty"
    reselect & leave5 & stage4.kind = HEADER;

  -- lost header slots, one for each reselection and each wait for a bank
  if reselect & slot_allowance < SLOT_CREDIT then
    slot_allowance := slot_allowance + 1;
  end;
  if waiting & slot_allowance < SLOT_CREDIT then
    slot_allowance := slot_allowance + 1;
  end;
  if !hold then
    slot_allowance := 0;
  elsif advance then
    assert slot_allowance > 0 "a reselection costs more than one header slot";
    slot_allowance := slot_allowance - 1;
  end;

  -- stage 4 work: message ID, fresh-entry prediction, hits carried on
  if stage4.kind = HEADER & moving then
    if choice != NONE then
      id := free_id(now.id_free);
      dut.id_free[id] := false;
      stage4.id := id;
      cover "a header selects the entry placed by the post just ahead"
        stage5.kind = POST & stage5.selected = choice;
      unused_clear := NONE;
      take_winner(stage4, choice, now.fresh[choice], now.limit[choice],
                  unused_clear, unused_clear);
      for k : handle_t do
        stage4.hits[k] := stage4.hits[k] & now.valid[k];
        stage4.fresh_bits[k] := stage4.hits[k] & now.fresh[k];
      end;
    else
      for k : handle_t do
        stage4.hits[k] := false;
        stage4.fresh_bits[k] := false;
      end;
    end;
    stage4.phase := GO;
    stage4.again := false;
  end;

  stage3 := now.stage[3];
  stage2 := now.stage[2];
  stage1 := now.stage[1];

  -- stage 3, compare against valid flags as they stand
  if stage3.kind = HEADER then
    for h : handle_t do
      stage3.hits[h] := false;
      if now.valid[h] then
        if key_match(now.key[h], stage3.key) & now.entry[h] < stage3.snapshot then
          stage3.hits[h] := true;
        end;
      end;
    end;
  end;

  -- Stage 2, post writes its entry. It writes only in the cycle it leaves
  -- stage 2, because a write while stage 4 holds can revive a stale hit there.
  if stage2.kind = POST & !stage2.written & (moving | FAULT = 3) then
    found := false;
    for k : handle_t do
      if !found & !now.in_use[k] then
        found := true;
        h := k;
      end;
    end;
    assert found "post finds no free handle";
    dut.in_use[h] := true;
    dut.valid[h] := true;
    dut.fresh[h] := true;
    dut.key[h] := stage2.key;
    dut.limit[h] := stage2.length;
    dut.entry[h] := stage2.entry;
    stage2.selected := h;
    stage2.written := true;
  end;

  -- advance or hold stages 1 to 6
  if leave6 then
    if leave5 then
      dut.stage[6] := stage5;
    else
      dut.stage[6] := empty_slot();
    end;
  else
    dut.stage[6] := stage6;
  end;
  if moving then
    dut.stage[5] := stage4;
    dut.stage[4] := stage3;
    dut.stage[3] := stage2;
    dut.stage[2] := stage1;
    if dut.stream_count > 0 then
      dut.stage[1] := dut.stream[0];
      for i : stream_index_t do
        if i + 1 < dut.stream_count then
          dut.stream[i] := dut.stream[i + 1];
        else
          undefine dut.stream[i];
        end;
      end;
      dut.stream_count := dut.stream_count - 1;
    else
      dut.stage[1] := empty_slot();
    end;
  else
    dut.stage[5] := leave5 ? empty_slot() : stage5;
    dut.stage[4] := stage4;
    dut.stage[3] := stage3;
    dut.stage[2] := stage2;
    dut.stage[1] := stage1;
  end;

  -- the forwarding register matters only to the next cycle's writers
  for k : bank_t do
    reader := dut.retire_write[k].valid;
    if dut.stage[6].kind = HEADER & dut.stage[6].phase = GO
       & !isundefined(dut.stage[6].selected) then
      reader := reader | bank_of(dut.stage[6].selected) = k;
    end;
    if dut.last_write[k].valid & !reader then
      undefine dut.last_write[k];
      dut.last_write[k].valid := false;
    end;
  end;

  -- completion that retires a message: ID freed, decrement queued
  if retire != IDS then
    h := now.message[retire].handle;
    g := now.message[retire].entry;
    undefine dut.message[retire];
    dut.message[retire].in_flight := false;
    dut.id_free[retire] := true;
    alias queue : dut.retire_queue[bank_of(h)] do
      queue.handle[queue.count] := h;
      queue.count := queue.count + 1;
    end;
    atomic_retire(g);
  end;
end;

function can_retire(retire : id_choice_t) : boolean;
begin
  if retire = IDS then
    return true;
  end;
  if !dut.message[retire].in_flight then
    return false;
  end;
  return dut.retire_queue[bank_of(dut.message[retire].handle)].count < RETIRE_DEPTH;
end;

procedure take(s : slot_t);
begin
  dut.stream[dut.stream_count] := s;
  dut.stream_count := dut.stream_count + 1;
end;

function quiescent() : boolean;
begin
  return dut.stream_count = 0
       & (forall s : stage_t do dut.stage[s].kind = EMPTY end)
       & (forall b : bank_t do
            dut.retire_queue[b].count = 0 & !dut.retire_write[b].valid
          end)
       & (forall i : id_t do !dut.message[i].in_flight end);
end;

function agrees(h : handle_t) : boolean;
var
  g : ghost_t;
begin
  g := dut.entry[h];
  return atomic.posted[g] & !atomic.unlinked[g]
       & dut.word[h] = atomic.word[g]
       & dut.valid[h] = !atomic.word[g].exhausted
       & dut.fresh[h] = atomic.fresh[g];
end;

-- Start: E0 (key 0, maybe carved, maybe one message out) and E1 (any key, fresh)
procedure start(limit0 : offset_t; offset0 : offset_t; pending : boolean;
                limit1 : offset_t; carved1 : boolean; threshold : min_free_t);
  var
    s : slot_t;
    w : word_t;
  begin
    undefine dut;
    undefine atomic;
    min_free := threshold;
    headers_taken := 0;
    posts_taken := 0;
    stalls_left := STALLS;

    s := empty_slot();
    for k : stage_t do
      dut.stage[k] := s;
    end;
    dut.stream_count := 0;
    for b : bank_t do
      dut.last_write[b].valid := false;
      dut.retire_queue[b].count := 0;
      dut.retire_write[b].valid := false;
    end;
    for i : id_t do
      dut.id_free[i] := true;
      dut.message[i].in_flight := false;
    end;
    for g : ghost_t do
      dut.unlinked[g] := false;
      atomic.posted[g] := false;
      atomic.unlinked[g] := false;
    end;
    dut.results := 0;
    dut.exhausted_last := NONE;
    dut.unforeseen_last := false;
    slot_allowance := 0;

    w.offset := (offset0 + min_free <= limit0) ? offset0 : 0;
    w.count := (pending & w.offset > 0) ? 1 : 0;
    w.exhausted := false;
    dut.in_use[0] := true;
    dut.valid[0] := true;
    dut.fresh[0] := w.offset = 0;
    dut.key[0] := 0;
    dut.limit[0] := limit0;
    dut.entry[0] := 0;
    dut.word[0] := w;
    if w.count = 1 then
      dut.id_free[IDS - 1] := false;
      dut.message[IDS - 1].in_flight := true;
      dut.message[IDS - 1].handle := 0;
      dut.message[IDS - 1].entry := 0;
    end;

    dut.in_use[1] := true;
    dut.valid[1] := true;
    dut.key[1] := ANY_KEY;
    dut.limit[1] := limit1;
    dut.entry[1] := 1;
    dut.word[1].offset := (carved1 & 1 + min_free <= limit1) ? 1 : 0;
    dut.fresh[1] := dut.word[1].offset = 0;
    dut.word[1].count := 0;
    dut.word[1].exhausted := false;

    for h : handle_t do
      atomic.posted[h] := true;
      atomic.key[h] := dut.key[h];
      atomic.limit[h] := dut.limit[h];
      atomic.word[h] := dut.word[h];
      atomic.fresh[h] := dut.fresh[h];
    end;
  end;

ruleset limit0 : 2..MAX_LIMIT; offset0 : 0..2; pending : boolean;
        limit1 : 1..2; carved1 : boolean; threshold : min_free_t do
  startstate "entries"
  begin
    start(limit0, offset0, pending, limit1, carved1, threshold);
  end;
end;

function finished() : boolean;
begin
  return quiescent() & headers_taken = HEADERS
       & (posts_taken = POSTS | forall h : handle_t do dut.in_use[h] end);
end;

-- A finished run starts again, so that only a run that cannot drain is a deadlock
rule "restart"
  finished()
==>
begin
  start(MAX_LIMIT, 1, true, 1, false, 1);
end;

ruleset stall : boolean; retire : id_choice_t do
  rule "cycle"
    can_retire(retire) & (!stall | stalls_left > 0)
  ==>
  begin
    clock(stall, retire);
  end;

  ruleset key : 0..1; length : length_t do
    rule "header"
      headers_taken < HEADERS & can_retire(retire) & (!stall | stalls_left > 0)
    ==>
    var
      s : slot_t;
    begin
      clock(stall, retire);
      s := empty_slot();
      s.kind := HEADER;
      s.header := headers_taken;
      s.key := key;
      s.length := length;
      s.snapshot := ENTRIES + posts_taken;
      atomic_header(headers_taken, key, length, s.snapshot);
      take(s);
      headers_taken := headers_taken + 1;
    end;
  end;

  -- A post is offered only while a handle is free, so that placement is certain
  ruleset key : 0..1; limit : 1..2 do
    rule "post"
      posts_taken < POSTS & can_retire(retire) & (!stall | stalls_left > 0)
      & (exists h : handle_t do !dut.in_use[h] end)
    ==>
    var
      s : slot_t;
      g : ghost_t;
    begin
      clock(stall, retire);
      g := ENTRIES + posts_taken;
      s := empty_slot();
      s.kind := POST;
      s.key := key;
      s.length := limit;
      s.entry := g;
      s.written := false;
      take(s);
      atomic.posted[g] := true;
      atomic.key[g] := key;
      atomic.limit[g] := limit;
      atomic.word[g].offset := 0;
      atomic.word[g].count := 0;
      atomic.word[g].exhausted := false;
      atomic.fresh[g] := true;
      posts_taken := posts_taken + 1;
    end;
  end;
end;

invariant "each message ID has exactly one owner"
  forall i : id_t do
    (dut.id_free[i] ? 0 : 1) =
      (dut.message[i].in_flight ? 1 : 0)
      + ((dut.stage[5].kind = HEADER & !isundefined(dut.stage[5].id)) ? ((dut.stage[5].id = i) ? 1 : 0) : 0)
      + ((dut.stage[6].kind = HEADER & !isundefined(dut.stage[6].id)) ? ((dut.stage[6].id = i) ? 1 : 0) : 0)
  end;

invariant "a valid entry is in use"
  forall h : handle_t do dut.valid[h] -> dut.in_use[h] end;

invariant "a drained pipeline agrees with the reference"
  quiescent() ->
    (dut.results = headers_taken
     & (forall g : ghost_t do dut.unlinked[g] = atomic.unlinked[g] end)
     & (forall i : id_t do dut.id_free[i] end)
     & (forall h : handle_t do dut.in_use[h] -> agrees(h) end)
     & (forall g : ghost_t do
          (atomic.posted[g] & !atomic.unlinked[g]) ->
            exists h : handle_t do dut.in_use[h] & dut.entry[h] = g end
        end));

