-- Posting sequence with reserved blocks and renumbering of the quarter before

const
  ENTRIES : 3;
  SEQUENCES : 32;
  RESERVED : 3;
  DEPTH : 2;

  -- Re-enable as the interface words it: once an entry lies two quarters or
  -- more behind the counter, matching may be enabled again and SEQUENCE
  -- written
  STUCK_AS_WRITTEN : 0;

  -- 0 drops the guard term for a post at the last value of a quarter
  GUARD_LAST_VALUE : 1;

  -- 1 oldest entry first with rising numbers, 2 a move while a header with a
  -- snapshot in the quarter before is in flight, 3 no reserved block
  FAULT : 0;

  QUARTER : SEQUENCES / 4;
  HALF : SEQUENCES / 2;
  NONE : ENTRIES;

type
  handle_t : 0..ENTRIES - 1;
  choice_t : 0..ENTRIES;
  rank_t : 0..ENTRIES - 1;
  sequence_t : 0..SEQUENCES - 1;
  quarter_t : 0..3;
  block_t : 0..RESERVED;
  pipe_index_t : 0..DEPTH - 1;
  pipe_count_t : 0..DEPTH;
  scan_t : 0..ENTRIES;
  kind_t : enum { HEADER, POST };

  entry_t : record
    in_use : boolean;
    sequence : sequence_t;
    rank : rank_t;
  end;

  -- a header carries its snapshot and a post its sequence
  operation_t : record
    kind : kind_t;
    sequence : sequence_t;
  end;

var
  entry : array [handle_t] of entry_t;
  counter : sequence_t;
  pipe : array [pipe_index_t] of operation_t;
  pipe_count : pipe_count_t;
  enabled : boolean;
  scan : scan_t;
  kept : choice_t;
  given : block_t;
  jumped : boolean;

function quarter(s : sequence_t) : quarter_t;
begin
  return s / QUARTER;
end;

function previous(q : quarter_t) : quarter_t;
begin
  return (q + 3) % 4;
end;

function before(a : sequence_t; b : sequence_t) : boolean;
var
  distance : sequence_t;
begin
  distance := (b + SEQUENCES - a) % SEQUENCES;
  return distance >= 1 & distance <= HALF;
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

function in_quarter(q : quarter_t) : 0..ENTRIES;
var
  n : 0..ENTRIES;
begin
  n := 0;
  for h : handle_t do
    if entry[h].in_use then
      if quarter(entry[h].sequence) = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- The counter skips the reserved block at the start of every quarter
function next_value(s : sequence_t) : sequence_t;
var
  n : sequence_t;
begin
  n := (s + 1) % SEQUENCES;
  if n % QUARTER = 0 & FAULT != 3 then
    n := n + RESERVED;
  end;
  return n;
end;

-- Headers and posts from an older quarter hold the engine
function held() : boolean;
begin
  return exists i : pipe_index_t do
           i < pipe_count
           & quarter(pipe[i].sequence) != quarter(counter)
           & (pipe[i].kind = POST | FAULT != 2)
         end;
end;

procedure restart();
begin
  scan := 0;
  kept := NONE;
end;

-- Turning every sequence by whole quarters changes no outcome, so the
-- counter is kept in quarter 0 and the quarter before it is quarter 3
procedure rotate();
var
  shift : sequence_t;
begin
  shift := quarter(counter) * QUARTER;
  if shift != 0 then
    restart();
    given := RESERVED;
    jumped := false;
  end;
  counter := counter - shift;
  for h : handle_t do
    if entry[h].in_use then
      entry[h].sequence := (entry[h].sequence + SEQUENCES - shift) % SEQUENCES;
    end;
  end;
  for i : pipe_index_t do
    if i < pipe_count then
      pipe[i].sequence := (pipe[i].sequence + SEQUENCES - shift) % SEQUENCES;
    end;
  end;
end;

procedure push(kind : kind_t; s : sequence_t);
begin
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].sequence := s;
  pipe_count := pipe_count + 1;
end;

procedure unlink(h : handle_t);
begin
  for k : handle_t do
    if entry[k].in_use & entry[k].rank > entry[h].rank then
      entry[k].rank := entry[k].rank - 1;
    end;
  end;
  undefine entry[h];
  entry[h].in_use := false;
  if kept = h then
    cover "the kept entry unlinks before its rewrite" true;
    restart();
  end;
end;

startstate "reset"
begin
  for h : handle_t do
    undefine entry[h];
    entry[h].in_use := false;
  end;
  counter := RESERVED;
  undefine pipe;
  pipe_count := 0;
  enabled := true;
  restart();
  given := RESERVED;
  jumped := false;
end;

-- An entry left two quarters or more behind the counter is never renumbered
-- and can be more than half the space behind new snapshots. Software then
-- waits for it to unlink before it enables matching or writes SEQUENCE, and
-- the 2^30 refused posts that would take the counter into the next quarter
-- are left out.
function stranded(h : handle_t) : boolean;
begin
  return entry[h].in_use
       & quarter(entry[h].sequence) != quarter(counter)
       & quarter(entry[h].sequence) != previous(quarter(counter));
end;

function stuck() : boolean;
begin
  return STUCK_AS_WRITTEN = 0 & exists h : handle_t do stranded(h) end;
end;

-- Headers and posts enter the pipeline in arrival order

rule "header"
  pipe_count < DEPTH
==>
begin
  push(HEADER, counter);
end;

-- At full size the engine empties the quarter before long before posts fill
-- a quarter, so posts alone cross into a new quarter only once it is empty.
-- Only a sequence write with entries live can bring the counter there first.
rule "post"
  pipe_count < DEPTH
  & (quarter(next_value(counter)) = quarter(counter)
     | ((in_quarter(previous(quarter(counter))) = 0 | jumped) & !stuck()))
==>
begin
  push(POST, counter);
  counter := next_value(counter);
  rotate();
end;

-- Stage 2 places or refuses a post, and stage 3 compares a header
rule "pipeline"
  pipe_count > 0
==>
var
  operation : operation_t;
  slot : choice_t;
begin
  operation := pipe[0];
  for i : pipe_index_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    else
      undefine pipe[i];
    end;
  end;
  pipe_count := pipe_count - 1;

  if operation.kind = HEADER then
    if enabled then
      for h : handle_t do
        if entry[h].in_use then
          assert before(entry[h].sequence, operation.sequence) "a header misses an entry posted before it";
        end;
      end;
      cover "a header sees a renumbered entry and a later post"
        exists h : handle_t do
          exists k : handle_t do
            entry[h].in_use & entry[k].in_use
            & entry[h].sequence % QUARTER < RESERVED & entry[k].sequence % QUARTER >= RESERVED
            & quarter(entry[h].sequence) = quarter(entry[k].sequence)
          end
        end;
    end;
  else
    slot := NONE;
    for h : handle_t do
      if slot = NONE & !entry[h].in_use then
        slot := h;
      end;
    end;
    if !enabled then
      cover "a post is refused while matching is disabled" true;
    elsif slot = NONE then
      enabled := false;
    -- The first term fires only once matching is enabled again with an entry
    -- stranded, which software never does here, so it has no cover point.
    -- The last-value term refuses the post before such a one.
    elsif exists h : handle_t do
            entry[h].in_use
            & quarter(operation.sequence) = (quarter(entry[h].sequence) + 2) % 4
          end then
      enabled := false;
    elsif GUARD_LAST_VALUE = 1
          & operation.sequence % QUARTER = QUARTER - 1
          & in_quarter(previous(quarter(operation.sequence))) > 0 then
      cover "the guard refuses a post at the last value of a quarter" true;
      enabled := false;
    else
      entry[slot].in_use := true;
      entry[slot].sequence := operation.sequence;
      entry[slot].rank := live() - 1;
    end;
  end;
end;

-- Renumbering engine. A pass scans every handle, one a step, and keeps the
-- youngest entry of the quarter before. The rewrite then gives it the number
-- below the count of entries left there.

rule "scan"
  scan < ENTRIES & in_quarter(previous(quarter(counter))) > 0 & !held()
==>
begin
  alias e : entry[scan] do
    if e.in_use then
      if quarter(e.sequence) = previous(quarter(counter)) then
        if kept = NONE then
          kept := scan;
        elsif FAULT = 1 then
          if before(e.sequence, entry[kept].sequence) then
            kept := scan;
          end;
        elsif before(entry[kept].sequence, e.sequence) then
          kept := scan;
        end;
      end;
    end;
  end;
  scan := scan + 1;
end;

rule "rewrite"
  scan = ENTRIES & !held()
==>
var
  count : 0..ENTRIES;
  offset : block_t;
begin
  if kept != NONE then
    assert entry[kept].in_use & quarter(entry[kept].sequence) = previous(quarter(counter))
      "the kept entry is not live in the quarter before";
    count := in_quarter(previous(quarter(counter)));
    assert count <= RESERVED "the reserved block overflows";
    if FAULT = 1 then
      offset := given = RESERVED ? 0 : given + 1;
    else
      offset := count - 1;
      assert given = RESERVED | offset < given "numbers given in a quarter do not fall";
    end;
    cover "a second entry is renumbered in one quarter" given != RESERVED;
    entry[kept].sequence := quarter(counter) * QUARTER + offset;
    given := offset;
  end;
  restart();
end;

-- Entries unlink at any time
ruleset h : handle_t do
  rule "unlink"
    entry[h].in_use
  ==>
  begin
    unlink(h);
  end;
end;

rule "matching re-enabled"
  !enabled & !stuck()
==>
begin
  enabled := true;
end;

-- A write of SEQUENCE with no post in flight
ruleset value : sequence_t do
  rule "SEQUENCE write"
    value != counter & !stuck()
    & !(exists i : pipe_index_t do i < pipe_count & pipe[i].kind = POST end)
  ==>
  var
    applied : boolean;
    changes_quarter : boolean;
  begin
    if live() = 0 then
      applied := true;
    else
      applied := value % QUARTER >= RESERVED
                 & (value + SEQUENCES - counter) % SEQUENCES < HALF
                 & forall h : handle_t do
                     entry[h].in_use ->
                       (quarter(entry[h].sequence) = quarter(value)
                        | quarter(entry[h].sequence) = previous(quarter(value)))
                   end;
      cover "a sequence write with entries live is applied" applied;
      cover "a sequence write leaves an entry in the reserved block before"
        applied
        & exists h : handle_t do
            entry[h].in_use
            & quarter(entry[h].sequence) = previous(quarter(value))
            & entry[h].sequence % QUARTER < RESERVED
          end;
    end;
    if applied then
      changes_quarter := quarter(value) != quarter(counter);
      assert !changes_quarter | in_quarter(previous(quarter(counter))) = 0
        "a sequence write changes the quarter while renumbering is unfinished";
      counter := value;
      rotate();
      if live() > 0 then
        jumped := true;
      end;
    end;
  end;
end;

-- A stranded entry from the reserved block can lie more than half the space
-- behind an entry renumbered after the guard fired. Matching stays disabled
-- until it unlinks, so the order check leaves it out.
invariant "live entries keep their posting order"
  forall h : handle_t do
    forall k : handle_t do
      (entry[h].in_use & entry[k].in_use & entry[h].rank < entry[k].rank
       & !stranded(h) & !stranded(k))
        -> before(entry[h].sequence, entry[k].sequence)
    end
  end;

invariant "posting ranks are distinct"
  forall h : handle_t do
    entry[h].in_use ->
      (entry[h].rank < live()
       & forall k : handle_t do
           (k != h & entry[k].in_use) -> entry[k].rank != entry[h].rank
         end)
  end;
