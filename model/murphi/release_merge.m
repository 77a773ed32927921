-- Release merge of the lane FIFOs, one item per rule

const
  LANES: 2;
  MOD: 8;          -- crossing numbers modulo 8 stand for modulo 4096
  HALF: 4;
  WINDOW: 2;       -- start window 1..2 stands for 1..8
  DEPTH: 2;
  RECORDS: 1;

  -- false: the proposed rule, a crossing is opened only when it is the one
  -- after the last closed crossing or when every joined lane shows a start.
  -- true: the literal rule, the oldest start shown by any lane is opened.
  LITERAL_OPEN: false;

  -- true: a start at the head of a lane inside a frame cuts that frame.
  -- false: it is an error, as when the merge relies on every frame having
  -- its end item.
  CUT_ON_START: true;

  -- true: a joining or trailing lane's start at or before the last closed
  -- crossing counts as refused for the re-seed. false: it is discarded and
  -- not counted, and the hub cannot re-seed when every lane rejoins behind.
  COUNT_BEHIND: true;

type
  Lane: scalarset(LANES);
  Bx: 0..MOD-1;
  Distance: 0..MOD-1;
  Count: 0..RECORDS;

  Kind: enum { START, DATA, FINISH };

  Item: record
    kind: Kind;
    bx: Bx;          -- records and end items carry it for checking only
    records: Count;  -- end items only, for checking
  end;

  Fifo: record
    items: array [0..DEPTH-1] of Item;
    count: 0..DEPTH;
  end;

  Source: record
    inside: boolean;
    bx: Bx;
    records: Count;
  end;

  -- TRAILING: joining, but has shown a start at or before the last closed
  -- crossing, so the merge waits for it
  Mode: enum { JOINING, TRAILING, IDLE, INFRAME, DONE, DISCARDING };

  MergeLane: record
    mode: Mode;
    released: Count;
    refused: 0..2;   -- starts refused in a row, saturating
  end;

var
  fifo: array [Lane] of Fifo;
  source: array [Lane] of Source;
  jumped_back: boolean;   -- source starts are behind the last closed crossing
  enabled: array [Lane] of boolean;
  dropped: array [Lane] of boolean;
  merge: array [Lane] of MergeLane;

  seeded: boolean;
  last: Bx;
  open: boolean;
  current: Bx;

  -- checking state
  closed_any: boolean;
  calm: boolean;
  progressed: boolean;

-- Helpers

function distance(base: Bx; target: Bx): Distance;
begin
  return (target + MOD - base) % MOD;
end;

function takes_part(l: Lane): boolean;
begin
  return enabled[l] & !dropped[l];
end;

function head_is_start(l: Lane): boolean;
begin
  return fifo[l].count > 0 & fifo[l].items[0].kind = START;
end;

function head_bx(l: Lane): Bx;
begin
  return fifo[l].items[0].bx;
end;

-- A start is in the window when it is 1..WINDOW after the last closed
-- crossing. With a crossing open, the proposed rule also refuses starts
-- older than the open crossing.
function in_window(c: Bx): boolean;
begin
  if !seeded then
    return true;
  end;
  if distance(last, c) < 1 | distance(last, c) > WINDOW then
    return false;
  end;
  if open & !LITERAL_OPEN then
    return distance(last, c) >= distance(last, current);
  end;
  return true;
end;

-- A start at or before the last closed crossing, that is not after it
function behind(c: Bx): boolean;
begin
  return seeded & (distance(last, c) = 0 | distance(last, c) >= HALF);
end;

procedure push(l: Lane; kind: Kind; bx: Bx);
begin
  fifo[l].items[fifo[l].count].kind := kind;
  fifo[l].items[fifo[l].count].bx := bx;
  if kind = FINISH then
    fifo[l].items[fifo[l].count].records := source[l].records;
  end;
  fifo[l].count := fifo[l].count + 1;
end;

procedure pop(l: Lane);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < fifo[l].count then
      fifo[l].items[i] := fifo[l].items[i + 1];
    end;
  end;
  fifo[l].count := fifo[l].count - 1;
  undefine fifo[l].items[fifo[l].count];
end;

-- Crossings are kept relative to the last closed one (last is always 0
-- once seeded). This removes the rotations of the number range from the
-- state space and changes no comparison, since all of them are modulo.
procedure rebase(offset: Bx);
begin
  for l: Lane do
    for i: 0..DEPTH-1 do
      if !isundefined(fifo[l].items[i].bx) then
        fifo[l].items[i].bx := (fifo[l].items[i].bx + MOD - offset) % MOD;
      end;
    end;
    if !isundefined(source[l].bx) then
      source[l].bx := (source[l].bx + MOD - offset) % MOD;
    end;
  end;
  if !isundefined(current) then
    current := (current + MOD - offset) % MOD;
  end;
  if !isundefined(last) then
    last := (last + MOD - offset) % MOD;
  end;
end;

procedure leave(l: Lane);
begin
  merge[l].mode := JOINING;
  undefine merge[l].released;
  merge[l].refused := 0;
end;

-- A lane has finished the open crossing when it left, is joining and has
-- not fallen behind, delivered its end item, or shows a later start in the
-- window.
function finished(l: Lane): boolean;
begin
  if !takes_part(l) | merge[l].mode = JOINING | merge[l].mode = DONE then
    return true;
  end;
  return merge[l].mode = IDLE & head_is_start(l) & head_bx(l) != current & in_window(head_bx(l));
end;

-- Every lane in the merge shows a start at its head. Before seeding
-- that includes lanes still joining, and after it the trailing ones.
function all_shown(): boolean;
begin
  return forall l: Lane do
    !takes_part(l) | (seeded & merge[l].mode = JOINING) | (merge[l].mode = IDLE & head_is_start(l))
  endforall;
end;

-- A full FIFO stands for a deskew buffer at its drop level
function others_full(l: Lane): boolean;
begin
  return exists k: Lane do k != l & takes_part(k) & fifo[k].count = DEPTH endexists;
end;

function candidate(l: Lane): boolean;
begin
  return takes_part(l) & merge[l].mode = IDLE & head_is_start(l) & in_window(head_bx(l));
end;

function any_candidate(): boolean;
begin
  return exists l: Lane do candidate(l) endexists;
end;

-- Every lane in the merge had its last two starts refused. A joining lane
-- that the merge does not wait for (not trailing) does not hold the re-seed
-- back, so that a silent lane cannot keep the others stuck.
function reseed_due(): boolean;
begin
  return (exists l: Lane do takes_part(l) & merge[l].refused = 2 endexists)
    & (forall l: Lane do
         takes_part(l) -> merge[l].refused = 2 | merge[l].mode = JOINING
       endforall);
end;

-- Start state

ruleset quiet: boolean do
startstate "reset"
begin
  for l: Lane do
    fifo[l].count := 0;
    undefine fifo[l].items;
    source[l].inside := false;
    undefine source[l].bx;
    undefine source[l].records;
    enabled[l] := true;
    dropped[l] := false;
    leave(l);
  end;
  seeded := false;
  undefine last;
  open := false;
  undefine current;
  closed_any := false;
  calm := quiet;
  jumped_back := false;
  progressed := false;
end;
end;

-- Lane sources

-- Lanes stay within the deskew range of the merge. Once seeded, a start
-- is at most one crossing beyond the window, so out-of-window starts and
-- late lanes are both reached. Before seeding only differences between
-- lanes matter, and starts 0..HALF give every difference including the
-- tie at half the range. A lane may repeat or go back, as after a bit
-- error in the crossing number. Once the numbers have jumped back during a
-- pause, every start is at or before the last closed crossing until the
-- hub re-seeds, because coming round would take thousands of crossings.
ruleset l: Lane; c: Bx do
  rule "lane sends start"
    !source[l].inside & fifo[l].count < DEPTH
    & (seeded & !jumped_back -> (distance(last, c) >= 1 & distance(last, c) <= WINDOW + 1))
    & (seeded & jumped_back -> behind(c))
    & (!seeded -> c <= HALF)
  ==>
  begin
    source[l].inside := true;
    source[l].bx := c;
    source[l].records := 0;
    push(l, START, c);
  end;
end;

ruleset l: Lane do
  rule "lane sends record"
    source[l].inside & source[l].records < RECORDS & fifo[l].count < DEPTH
  ==>
  begin
    push(l, DATA, source[l].bx);
    source[l].records := source[l].records + 1;
  end;

  rule "lane sends end"
    source[l].inside & fifo[l].count < DEPTH
  ==>
  begin
    push(l, FINISH, source[l].bx);
    source[l].inside := false;
    undefine source[l].bx;
    undefine source[l].records;
  end;

  -- Lock loss, lane reset or disable. The lane partition cuts the frame
  -- and restarts at any crossing.
  rule "lane stops taking part"
    enabled[l] & !calm
  ==>
  begin
    enabled[l] := false;
    source[l].inside := false;
    undefine source[l].bx;
    undefine source[l].records;
    leave(l);
  end;

  rule "lane starts to take part"
    !enabled[l] & !calm
  ==>
  begin
    enabled[l] := true;
    leave(l);
  end;
end;

-- Pause of every lane

-- The lanes come back only after the hub has closed the crossing they left
-- open. A close after the jump would move the jumped starts, which are
-- kept modulo 8, ahead of the last closed crossing.
ruleset jump: boolean do
  rule "lanes come back"
    seeded & !open & !calm & forall l: Lane do !enabled[l] & fifo[l].count = 0 endforall
  ==>
  begin
    for l: Lane do
      enabled[l] := true;
      leave(l);
      source[l].inside := false;
      undefine source[l].bx;
      undefine source[l].records;
    end;
    jumped_back := jump;
    calm := true;
  end;
end;

-- Drop and rejoin

ruleset l: Lane do
  -- A lane with at most one item holds only what has just arrived, while a
  -- lane whose items wait for the crossbar has a backlog behind its head. A
  -- trailing lane discards all it holds, so it is dropped whatever its FIFO
  -- holds.
  rule "hub drops a lane"
    takes_part(l) & (fifo[l].count <= 1 | merge[l].mode = TRAILING) & merge[l].mode != JOINING
    & (open -> !finished(l))
    & others_full(l)
  ==>
  begin
    dropped[l] := true;
    leave(l);
  end;

  -- A dropped lane rejoins only while no other lane is full. Once it has been
  -- empty for a while it may rejoin with new items at its head, which the
  -- model allows at any FIFO level.
  rule "dropped lane rejoins"
    dropped[l] & !others_full(l)
  ==>
  begin
    dropped[l] := false;
    leave(l);
  end;

  rule "discard while not taking part"
    !takes_part(l) & fifo[l].count > 0
  ==>
  begin
    pop(l);
  end;
end;

-- Per-lane head handling

ruleset l: Lane do
  rule "joining lane"
    takes_part(l) & (merge[l].mode = JOINING | merge[l].mode = TRAILING) & fifo[l].count > 0
  ==>
  begin
    if head_is_start(l) & in_window(head_bx(l)) then
      merge[l].mode := IDLE;
      merge[l].refused := 0;
    else
      if head_is_start(l) & behind(head_bx(l)) then
        -- the wait starts only while no other lane is full
        if !others_full(l) then
          merge[l].mode := TRAILING;
        end;
        if COUNT_BEHIND & merge[l].refused < 2 then
          merge[l].refused := merge[l].refused + 1;
        end;
      end;
      pop(l);
    end;
  end;

  rule "discard rest of a rejected frame"
    takes_part(l) & merge[l].mode = DISCARDING & fifo[l].count > 0
  ==>
  begin
    if head_is_start(l) then
      merge[l].mode := IDLE;
    else
      pop(l);
    end;
  end;

  rule "item outside a frame"
    takes_part(l) & merge[l].mode = IDLE & fifo[l].count > 0 & !head_is_start(l)
  ==>
  begin
    error "record or end item at the head of a joined lane outside a frame";
  end;

  rule "accept start of the open crossing"
    takes_part(l) & merge[l].mode = IDLE & open & head_is_start(l) & head_bx(l) = current
  ==>
  begin
    assert !closed_any | (distance(last, current) >= 1 & distance(last, current) <= WINDOW)
      "start accepted for a closed crossing";
    pop(l);
    merge[l].mode := INFRAME;
    merge[l].released := 0;
    merge[l].refused := 0;
  end;

  rule "start older than the open crossing"
    takes_part(l) & merge[l].mode = IDLE & open & head_is_start(l) & head_bx(l) != current
    & in_window(head_bx(l)) & distance(last, head_bx(l)) < distance(last, current)
  ==>
  begin
    error "start in the window but older than the open crossing";
  end;

  rule "refuse start outside the window"
    takes_part(l) & merge[l].mode = IDLE & head_is_start(l) & seeded & !in_window(head_bx(l))
  ==>
  begin
    if merge[l].refused < 2 then
      merge[l].refused := merge[l].refused + 1;
    end;
    pop(l);
    merge[l].mode := DISCARDING;
  end;

  rule "release record"
    takes_part(l) & merge[l].mode = INFRAME & fifo[l].count > 0 & fifo[l].items[0].kind = DATA
  ==>
  begin
    assert open "record released with no crossing open";
    assert head_bx(l) = current "record released under another crossing";
    pop(l);
    merge[l].released := merge[l].released + 1;
  end;

  rule "end of frame"
    takes_part(l) & merge[l].mode = INFRAME & fifo[l].count > 0 & fifo[l].items[0].kind = FINISH
  ==>
  begin
    assert head_bx(l) = current "end item of another crossing";
    assert fifo[l].items[0].records = merge[l].released "records of the frame lost or repeated";
    pop(l);
    merge[l].mode := DONE;
    undefine merge[l].released;
  end;

  -- A lane that stopped taking part inside a frame and starts again
  -- before its FIFO drained leaves a frame without its end item.
  rule "start inside a frame"
    takes_part(l) & merge[l].mode = INFRAME & head_is_start(l)
  ==>
  begin
    assert CUT_ON_START "start item inside an accepted frame";
    merge[l].mode := IDLE;
    undefine merge[l].released;
  end;
end;

-- Opening and closing

rule "open crossing"
  seeded & !open & any_candidate()
  & (LITERAL_OPEN | all_shown() | exists l: Lane do candidate(l) & distance(last, head_bx(l)) = 1 endexists)
==>
var best: Distance;
begin
  best := MOD - 1;
  for l: Lane do
    if candidate(l) & distance(last, head_bx(l)) < best then
      best := distance(last, head_bx(l));
    end;
  end;
  current := (last + best) % MOD;
  open := true;
end;

-- The seed is the oldest start shown, that is the one that no other shown
-- start precedes within half the number range. The hub gives a tie at
-- exactly half to the lowest lane. The model lets either lane win a tie,
-- which keeps the lanes symmetric for the reduction.
ruleset l: Lane do
  rule "seed"
    !seeded & !open & all_shown() & candidate(l)
    & forall k: Lane do !candidate(k) | distance(head_bx(l), head_bx(k)) <= HALF endforall
  ==>
  begin
    current := head_bx(l);
    seeded := true;
    open := true;
    last := (current + MOD - 1) % MOD;
    rebase(last);
  end;
end;

-- No lane can be in a frame here, since an accepted start clears the
-- count, so an open crossing is simply given up.
rule "re-seed"
  seeded & reseed_due()
==>
begin
  for l: Lane do
    if merge[l].mode = TRAILING then
      merge[l].mode := JOINING;
    end;
  end;
  seeded := false;
  open := false;
  undefine current;
  undefine last;
  closed_any := false;
  jumped_back := false;
  for l: Lane do
    merge[l].refused := 0;
  end;
end;

rule "close crossing"
  open & forall l: Lane do finished(l) endforall
==>
begin
  assert !closed_any | (distance(last, current) >= 1 & distance(last, current) <= WINDOW)
    "crossing closed out of order or twice";
  closed_any := true;
  last := current;
  rebase(last);
  open := false;
  undefine current;
  for l: Lane do
    if merge[l].mode = DONE then
      merge[l].mode := IDLE;
    end;
  end;
  if calm then
    progressed := true;
  end;
end;

-- Progress check. A calm run starts at reset or when every lane comes back
-- after a pause, and from then on only the hub drops or rejoins lanes. From
-- every calm state a close must be reachable.

rule "re-arm progress"
  calm & progressed
==>
begin
  progressed := false;
end;

liveness "a crossing can always close once calm"
  !calm | progressed;

invariant "open crossing is after the last closed"
  open -> (seeded & distance(last, current) >= 1 & distance(last, current) <= WINDOW);

invariant "frame state only with a crossing open"
  forall l: Lane do
    (merge[l].mode = INFRAME | merge[l].mode = DONE) -> (open & takes_part(l))
  endforall;
