-- Match engine at the level of its messages, each taken whole in arrival order

const
  -- one set, so that every key meets every other
  WAYS : 2;
  WILDCARDS : 1;
  IDS : 2;
  MAX_LENGTH : 2;
  MAX_LIMIT : 2;
  RETIRE_DEPTH : 1;
  EVENT_DEPTH : 1;
  SEQUENCES : 8;

  -- Sequence rules as the interface words them: a sequence distance of
  -- exactly half the space counts as negative, and a refused post takes a value
  SERIAL_AS_WRITTEN : 0;
  REFUSAL_TAKES_SEQUENCE : 0;

  -- 1 retirement queued without an event slot, 2 table ways win over the
  -- list, 3 no unlink at a reservation that takes no ID
  FAULT : 0;

  ENTRIES : WAYS + WILDCARDS;
  QUARTER : SEQUENCES / 4;
  HALF : SEQUENCES / 2;
  ANY_KEY : 2;
  NONE : ENTRIES;

type
  handle_t : 0..ENTRIES - 1;
  choice_t : 0..ENTRIES;
  rank_t : 0..ENTRIES - 1;
  sequence_t : 0..SEQUENCES - 1;
  quarter_t : 0..3;
  key_t : 0..ANY_KEY;
  id_t : 0..IDS - 1;
  id_choice_t : 0..IDS;
  length_t : 0..MAX_LENGTH;
  offset_t : 0..MAX_LIMIT;
  count_t : 0..IDS;
  min_free_t : 0..1;

  entry_t : record
    in_use : boolean;
    exhausted : boolean;
    key : key_t;
    sequence : sequence_t;
    limit : offset_t;
    offset : offset_t;
    count : count_t;
    rank : rank_t;
  end;

  message_t : record
    in_flight : boolean;
    handle : handle_t;
    remaining : length_t;
  end;

  dma_t : record
    owned : boolean;
    left : length_t;
  end;

  retire_queue_t : record
    count : 0..RETIRE_DEPTH;
    handle : array [0..RETIRE_DEPTH - 1] of handle_t;
  end;

var
  entry : array [handle_t] of entry_t;
  message : array [id_t] of message_t;
  dma : array [id_t] of dma_t;
  retire_queue : retire_queue_t;
  events : 0..EVENT_DEPTH;
  reserved : 0..EVENT_DEPTH;
  enabled : boolean;
  min_free : min_free_t;
  sequence : sequence_t;

-- Posting order

function before(a : sequence_t; b : sequence_t) : boolean;
var
  distance : sequence_t;
begin
  distance := (b + SEQUENCES - a) % SEQUENCES;
  if SERIAL_AS_WRITTEN = 1 then
    return distance >= 1 & distance < HALF;
  end;
  return distance >= 1 & distance <= HALF;
end;

function quarter(s : sequence_t) : quarter_t;
begin
  return s / QUARTER;
end;

function live() : 0..ENTRIES;
var
  n : 0..ENTRIES;
begin
  n := 0;
  for h : handle_t do
    if entry[h].in_use then
      n := n + 1;
    end;
  end;
  return n;
end;

function valid(h : handle_t) : boolean;
begin
  return entry[h].in_use & !entry[h].exhausted;
end;

function key_match(entry_key : key_t; key : key_t) : boolean;
begin
  return entry_key = ANY_KEY | entry_key = key;
end;

function is_wildcard(h : handle_t) : boolean;
begin
  return h >= WAYS;
end;

-- Matching as the interface states it, by sequence against the snapshot
function engine_winner(key : key_t; snapshot : sequence_t) : choice_t;
var
  winner : choice_t;
begin
  winner := NONE;
  for h : handle_t do
    if valid(h) then
      if key_match(entry[h].key, key) & before(entry[h].sequence, snapshot) then
        if winner = NONE then
          winner := h;
        elsif FAULT = 2 & is_wildcard(h) != is_wildcard(winner) then
          if !is_wildcard(h) then
            winner := h;
          end;
        elsif before(entry[h].sequence, entry[winner].sequence) then
          winner := h;
        end;
      end;
    end;
  end;
  return winner;
end;

-- The entry that really was posted first, from the posting ranks
function true_winner(key : key_t) : choice_t;
var
  winner : choice_t;
begin
  winner := NONE;
  for h : handle_t do
    if valid(h) then
      if key_match(entry[h].key, key) then
        if winner = NONE then
          winner := h;
        elsif entry[h].rank < entry[winner].rank then
          winner := h;
        end;
      end;
    end;
  end;
  return winner;
end;

procedure reserve(limit : offset_t; offset : offset_t; length : length_t;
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

function granted_length(h : handle_t; length : length_t) : offset_t;
var
  granted : offset_t;
  truncated : boolean;
  exhausted : boolean;
begin
  reserve(entry[h].limit, entry[h].offset, length, granted, truncated, exhausted);
  return granted;
end;

function free_id() : id_choice_t;
begin
  for i : id_t do
    if !message[i].in_flight then
      return i;
    end;
  end;
  return IDS;
end;

function event_room() : boolean;
begin
  return events + reserved < EVENT_DEPTH;
end;

procedure push_event();
begin
  assert events < EVENT_DEPTH "event pushed into a full unlink queue";
  events := events + 1;
end;

procedure unlink(h : handle_t);
begin
  assert entry[h].exhausted "unlink of an entry that is not exhausted";
  assert entry[h].count = 0 "unlink of an entry with messages in flight";
  for k : handle_t do
    if entry[k].in_use & entry[k].rank > entry[h].rank then
      entry[k].rank := entry[k].rank - 1;
    end;
  end;
  undefine entry[h];
  entry[h].in_use := false;
  push_event();
end;

function retiring(h : handle_t) : 0..RETIRE_DEPTH;
var
  n : 0..RETIRE_DEPTH;
begin
  n := 0;
  for k : 0..RETIRE_DEPTH - 1 do
    if k < retire_queue.count then
      if retire_queue.handle[k] = h then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_flight_on(h : handle_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : id_t do
    if message[i].in_flight then
      if message[i].handle = h then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Turning every sequence by whole quarters changes no outcome, so the counter
-- is kept in the first quarter to fold those states together
procedure rotate();
var
  shift : sequence_t;
begin
  shift := quarter(sequence) * QUARTER;
  sequence := sequence - shift;
  for h : handle_t do
    if entry[h].in_use then
      entry[h].sequence := (entry[h].sequence + SEQUENCES - shift) % SEQUENCES;
    end;
  end;
end;

startstate "reset"
begin
  for h : handle_t do
    undefine entry[h];
    entry[h].in_use := false;
  end;
  for i : id_t do
    undefine message[i];
    message[i].in_flight := false;
    undefine dma[i];
    dma[i].owned := false;
  end;
  undefine retire_queue;
  retire_queue.count := 0;
  events := 0;
  reserved := 0;
  enabled := true;
  min_free := 0;
  sequence := 0;
end;

-- Posts from the command processor, all with the same limit
ruleset key : key_t do
  rule "post"
    event_room()
  ==>
  var
    slot : choice_t;
    refused : boolean;
  begin
    slot := NONE;
    refused := false;
    if !enabled then
      cover "a post is refused while matching is disabled" true;
      refused := true;
    else
      if key != ANY_KEY then
        for h : 0..WAYS - 1 do
          if slot = NONE & !entry[h].in_use then
            slot := h;
          end;
        end;
      end;
      for h : handle_t do
        if slot = NONE & is_wildcard(h) & !entry[h].in_use then
          slot := h;
        end;
      end;
      cover "an exact post goes to the wildcard list" slot != NONE & key != ANY_KEY & is_wildcard(slot);
      cover "a post finds no room" slot = NONE;
      if slot = NONE
         | exists h : handle_t do
             entry[h].in_use & quarter(sequence) = (quarter(entry[h].sequence) + 2) % 4
           end then
        cover "a post with room is refused by the quarter rule" slot != NONE;
        enabled := false;
        refused := true;
      end;
    end;

    if refused then
      push_event();
      if REFUSAL_TAKES_SEQUENCE = 1 then
        sequence := (sequence + 1) % SEQUENCES;
      end;
    else
      entry[slot].in_use := true;
      entry[slot].exhausted := false;
      entry[slot].key := key;
      entry[slot].sequence := sequence;
      entry[slot].limit := MAX_LIMIT;
      entry[slot].offset := 0;
      entry[slot].count := 0;
      entry[slot].rank := live() - 1;
      sequence := (sequence + 1) % SEQUENCES;
    end;
    rotate();
  end;
end;

-- Headers from the parser; a match waits for a free ID and an event slot
ruleset key : 0..1; length : length_t do
  rule "header"
    !enabled
    | engine_winner(key, sequence) = NONE
    | (event_room()
       & (granted_length(engine_winner(key, sequence), length) = 0 | free_id() != IDS))
  ==>
  var
    winner : choice_t;
    granted : offset_t;
    truncated : boolean;
    exhausted : boolean;
    id : id_choice_t;
  begin
    if enabled then
      winner := engine_winner(key, sequence);
      assert winner = true_winner(key) "header does not take the earliest-posted entry";
      cover "a header sees an entry posted half the sequence space before it"
        exists h : handle_t do
          valid(h) & (sequence + SEQUENCES - entry[h].sequence) % SEQUENCES = HALF
        end;
      if winner != NONE then
        cover "the wildcard list wins over a matching table way"
          is_wildcard(winner) & exists h : 0..WAYS - 1 do valid(h) & key_match(entry[h].key, key) end;
        alias e : entry[winner] do
          reserve(e.limit, e.offset, length, granted, truncated, exhausted);
          cover "a message is truncated" truncated & granted > 0;
          cover "a message is truncated to zero" truncated & granted = 0;
          cover "min-free exhausts an entry" exhausted & !truncated;
          cover "a zero-length message" length = 0;
          e.offset := e.offset + granted;
          e.exhausted := exhausted;
          if granted > 0 then
            id := free_id();
            assert !dma[id].owned "result names an ID that the DMA engine still holds";
            message[id].in_flight := true;
            message[id].handle := winner;
            message[id].remaining := granted;
            dma[id].owned := true;
            dma[id].left := granted;
            e.count := e.count + 1;
          end;
          cover "an exhausting reservation takes no ID" e.exhausted & e.count = 0;
          if e.exhausted & e.count = 0 & FAULT != 3 then
            unlink(winner);
          end;
        end;
      end;
    end;
  end;
end;

-- Completions; ID i belongs to channel i. Besides the DMA engine's own
-- packets, stale, misrouted and oversized ones may come at any time.
ruleset channel : id_t; id : id_t; bytes : 1..MAX_LENGTH + 1 do
  rule "completion"
    retire_queue.count < RETIRE_DEPTH & event_room()
    & ((dma[id].owned & channel = id & bytes <= dma[id].left)
       | channel != id
       | !message[id].in_flight
       | (dma[id].owned & bytes > message[id].remaining))
  ==>
  var
    retire : boolean;
    h : handle_t;
  begin
    if channel != id | !message[id].in_flight then
      cover "a completion on the wrong channel is dropped" message[id].in_flight;
      cover "a completion for an ID not in flight is dropped" !message[id].in_flight;
    else
      retire := false;
      if bytes > message[id].remaining then
        cover "an oversized completion retires its message" true;
        retire := true;
        dma[id].owned := false;
        undefine dma[id].left;
      else
        message[id].remaining := message[id].remaining - bytes;
        dma[id].left := dma[id].left - bytes;
        if message[id].remaining = 0 then
          retire := true;
          dma[id].owned := false;
          undefine dma[id].left;
        end;
      end;
      if retire then
        h := message[id].handle;
        undefine message[id];
        message[id].in_flight := false;
        retire_queue.handle[retire_queue.count] := h;
        retire_queue.count := retire_queue.count + 1;
        if FAULT != 1 then
          reserved := reserved + 1;
        end;
      end;
    end;
  end;
end;

-- Outstanding-count decrement on the offset bank
rule "retirement"
  retire_queue.count > 0
==>
var
  h : handle_t;
begin
  h := retire_queue.handle[0];
  for k : 0..RETIRE_DEPTH - 1 do
    if k + 1 < retire_queue.count then
      retire_queue.handle[k] := retire_queue.handle[k + 1];
    else
      undefine retire_queue.handle[k];
    end;
  end;
  retire_queue.count := retire_queue.count - 1;
  if FAULT != 1 then
    reserved := reserved - 1;
  end;

  assert entry[h].in_use "decrement for a free handle";
  assert entry[h].count > 0 "decrement for an entry with no outstanding message";
  entry[h].count := entry[h].count - 1;
  if entry[h].exhausted & entry[h].count = 0 then
    cover "an entry unlinks at a retirement" true;
    unlink(h);
  end;
end;

rule "event taken"
  events > 0
==>
begin
  events := events - 1;
end;

-- Register writes through the ring
ruleset value : min_free_t do
  rule "MIN_FREE write"
    min_free != value
  ==>
  begin
    min_free := value;
  end;
end;

rule "matching re-enabled"
  !enabled
==>
begin
  enabled := true;
end;

ruleset value : 0..QUARTER - 1 do
  rule "SEQUENCE write"
    live() = 0 & sequence != value
  ==>
  begin
    sequence := value;
  end;
end;

cover "a full unlink queue holds back a completion"
  !event_room() & exists i : id_t do dma[i].owned end;

cover "live entries span two quarters of the sequence space"
  exists h : handle_t do
    exists k : handle_t do
      entry[h].in_use & entry[k].in_use
      & quarter(entry[k].sequence) = (quarter(entry[h].sequence) + 1) % 4
    end
  end;

invariant "outstanding counts are exact"
  forall h : handle_t do
    entry[h].in_use -> entry[h].count = in_flight_on(h) + retiring(h)
  end;

invariant "a free handle has no work left"
  forall h : handle_t do
    !entry[h].in_use -> (in_flight_on(h) = 0 & retiring(h) = 0)
  end;

invariant "tracker and DMA engine agree on every message"
  forall i : id_t do
    message[i].in_flight = dma[i].owned
    & (message[i].in_flight -> message[i].remaining = dma[i].left)
  end;

invariant "posting ranks order the live entries"
  forall h : handle_t do
    entry[h].in_use ->
      (entry[h].rank < live()
       & forall k : handle_t do
           (k != h & entry[k].in_use) -> entry[k].rank != entry[h].rank
         end)
  end;

invariant "every queued retirement holds an event slot"
  FAULT = 1 | reserved = retire_queue.count;

liveness "every message retires, every idle exhausted entry unlinks and every event leaves"
  retire_queue.count = 0 & events = 0
  & (forall i : id_t do !message[i].in_flight end)
  & (forall h : handle_t do !(entry[h].in_use & entry[h].exhausted) end);
