-- Bank write queues, index and one request slot, one rule per core cycle

const
  BANKS: 2;
  ENTRIES: 4;      -- stands for 256
  INDEX: 3;        -- stands for 128 crossings
  QUEUE: 4;
  READ_WAIT: 2;    -- stands for 4 cycles
  LONG_WAIT: 8;    -- stands for 16 cycles at the drop level
  PER_BANK: 2;     -- records of one crossing taken by one bank, below ENTRIES as 127 is below 256
  OVERLOAD_AFTER: 1;  -- stands for 21 records of the open crossing
  MOD: 12;
  HALF: 6;

  -- true: at the drop level a read takes the port only with the write queue
  -- empty or once it has waited LONG_WAIT cycles. false: the rule below the
  -- drop level holds at every level, as before release 1.4.
  DROP_LEVEL_READ: true;

  -- false: at the drop level a read waits for an empty write queue with no
  -- limit, so a busy queue can hold it back for good.
  LONG_WAIT_ESCAPE: true;

  -- true: an open ends the overload. false: it holds into the next crossing
  -- while shedding lasts.
  OPEN_CLEARS_OVERLOAD: true;

  -- false: a dropped record takes no write address. true: it takes one, as
  -- the write pointer would if it ignored the overload.
  DROP_ALLOCATES: false;

type
  Bank: 0..BANKS-1;
  Address: 0..ENTRIES-1;
  Bx: 0..MOD-1;
  Distance: 0..MOD-1;
  Slot: 0..INDEX-1;
  Count: 0..PER_BANK;

  -- Stored data is reduced to a label. 0 is a record of another crossing,
  -- and k is the k-th record written of the watched crossing in that bank.
  -- Only the watched crossing is requested, so no comparison needs more.
  Label: 0..PER_BANK;

  BankState: record
    memory: array [Address] of Label;
    queue: array [0..QUEUE-1] of Label;
    queued: 0..QUEUE;
    written: Address;               -- address of the next queue write
    drain: 0..QUEUE;                -- queued records of closed crossings
    stalled: 0..PER_BANK;           -- cycles in a row that a queued record was passed over
    overloaded: boolean;
    gone: Count;                    -- records of the watched crossing overwritten in memory
  end;

  Entry: record
    watched: boolean;
    start: array [Bank] of Address;
    count: array [Bank] of Count;
    lost: boolean;
  end;

  Phase: enum { FREE, WAITING, INDEXING, READING, SENDING };

  Request: record
    phase: Phase;
    start: array [Bank] of Address;
    count: array [Bank] of Count;
    bank: Bank;
    offset: Count;
    waited: 0..LONG_WAIT;
    delivered: 0..BANKS * PER_BANK;
    overwritten: 0..BANKS * PER_BANK;
  end;

var
  bank: array [Bank] of BankState;
  index: array [Slot] of Entry;
  valid: array [Slot] of boolean;

  current: Bx;                      -- crossing being released
  start: array [Bank] of Address;
  count: array [Bank] of Count;     -- records written of the open crossing
  taken: array [Bank] of Count;     -- records granted of the open crossing
  dropped: array [Bank] of Count;   -- records dropped of the open crossing
  lost: array [Bank] of boolean;    -- the bank dropped a record of the open crossing

  closed: Bx;                       -- newest closed crossing, 0 once any closed
  readable: Bx;                     -- newest readable crossing
  pending: boolean;                 -- newest closed crossing not readable yet
  closed_before: boolean;           -- a close happened in the previous cycle
  backlog: boolean;                 -- a lane taking part was at its drop level in the previous cycle

  watched: Bx;                      -- the crossing that triggers ask for
  watched_dropped: boolean;         -- a record of the watched crossing was dropped
  request: Request;

-- Helpers

function distance(base: Bx; target: Bx): Distance;
begin
  return (target + MOD - base) % MOD;
end;

function slot(c: Bx): Slot;
begin
  return c % INDEX;
end;

-- Crossing numbers are kept relative to the newest closed crossing, which
-- is 0 after every close, and the index turns with them.
procedure rebase(offset: Bx);
var
  entries: array [Slot] of Entry;
  bits: array [Slot] of boolean;
begin
  entries := index;
  bits := valid;
  for s: Slot do
    index[s] := entries[(s + offset) % INDEX];
    valid[s] := bits[(s + offset) % INDEX];
  end;
  current := (current + MOD - offset) % MOD;
  closed := (closed + MOD - offset) % MOD;
  if !isundefined(readable) then
    readable := (readable + MOD - offset) % MOD;
    if distance(readable, 0) >= HALF then
      readable := MOD - INDEX - 1;
    end;
  end;
  watched := (watched + MOD - offset) % MOD;
end;

-- A request whose crossing fell this far behind the newest closed one holds
-- back the closes, because more closes would wrap the crossing numbers.
function lagging(): boolean;
begin
  return distance(watched, closed) >= HALF - 2 & distance(watched, closed) < HALF;
end;

-- Addresses are kept relative to the bank's write pointer, which is 0. Every
-- allocation turns the bank's memory and moves every address down by one.
procedure allocate(b: Bank);
var
  oldest: Label;
begin
  oldest := bank[b].memory[0];
  for a: 0..ENTRIES-2 do
    bank[b].memory[a] := bank[b].memory[a + 1];
  end;
  bank[b].memory[ENTRIES-1] := oldest;
  bank[b].written := (bank[b].written + ENTRIES - 1) % ENTRIES;
  start[b] := (start[b] + ENTRIES - 1) % ENTRIES;
  for s: Slot do
    if !isundefined(index[s].start[b]) then
      index[s].start[b] := (index[s].start[b] + ENTRIES - 1) % ENTRIES;
    end;
  end;
  if !isundefined(request.start[b]) then
    request.start[b] := (request.start[b] + ENTRIES - 1) % ENTRIES;
  end;
end;

-- Crossbar grant of one record
procedure take(b: Bank);
begin
  if bank[b].overloaded then
    assert taken[b] >= OVERLOAD_AFTER "dropped one of the first records of a crossing";
    cover true "record dropped";
    cover !backlog "record dropped with no lane at the drop level";
    dropped[b] := dropped[b] + 1;
    lost[b] := true;
    if current = watched then
      watched_dropped := true;
    end;
    if DROP_ALLOCATES then
      allocate(b);
    end;
  else
    bank[b].queue[bank[b].queued] := (current = watched) ? count[b] + 1 : 0;
    bank[b].queued := bank[b].queued + 1;
    allocate(b);
    count[b] := count[b] + 1;
  end;
  taken[b] := taken[b] + 1;
end;

function next_bank(from: 0..BANKS): 0..BANKS;
var b: 0..BANKS;
begin
  b := from;
  while b < BANKS & request.count[b] = 0 do
    b := b + 1;
  end;
  return b;
end;

procedure finish_reads();
begin
  assert request.delivered + request.overwritten
    = (request.count[0] + request.count[1]) "request returned a wrong number of entries";
  request.phase := SENDING;
  undefine request.bank;
  undefine request.offset;
  undefine request.waited;
end;

-- Start state

ruleset first: 0..2 do
  startstate "reset"
  begin
    for b: Bank do
      for a: Address do
        bank[b].memory[a] := 0;
      end;
      undefine bank[b].queue;
      bank[b].queued := 0;
      bank[b].written := 0;
      bank[b].drain := 0;
      bank[b].stalled := 0;
      bank[b].overloaded := false;
      bank[b].gone := 0;
      start[b] := 0;
      count[b] := 0;
      taken[b] := 0;
      dropped[b] := 0;
      lost[b] := false;
    end;
    undefine index;
    for s: Slot do
      valid[s] := false;
    end;
    current := 0;
    closed := MOD - 1;
    undefine readable;
    pending := false;
    closed_before := false;
    backlog := false;
    watched := first;
    watched_dropped := false;
    undefine request;
    request.phase := FREE;
  end;
end;

-- One core cycle. The release stage offers one record (to bank 0 or 1), two
-- records to bank 0, a close with the next crossing 1 or 2 later, or nothing.
-- A trigger for the watched crossing can arrive at the same time. The drop
-- level is free in every cycle, and so is shedding (a lane held back by the
-- open crossing, or at its drop level), which the drop level implies. Two closes are at least two cycles
-- apart, so an index read waits at most one cycle. In the hub a crossing
-- lasts 25 cycles on average.

ruleset action: 0..5; trigger: boolean; level: boolean; held: boolean do
  rule "core cycle"
    (level -> held)
    & ((action = 0 | action = 1) -> (bank[action].overloaded | bank[action].queued < QUEUE)
                                  & taken[action] < PER_BANK)
    & (action = 5 -> (bank[0].overloaded | bank[0].queued < QUEUE - 1) & taken[0] < PER_BANK - 1)
    & (trigger -> request.phase = FREE)
    & ((action = 3 | action = 4) -> !closed_before & (request.phase = FREE | !lagging()))
  ==>
  var
    closing: boolean;
    skip: 1..2;
    reading: boolean;
    granted: boolean;
    read_bank: 0..BANKS;
    read_address: Address;
    label: Label;
    space_low: array [Bank] of boolean;
    enough: array [Bank] of boolean;
  begin
    closing := action = 3 | action = 4;
    skip := (action = 4) ? 2 : 1;

    -- Overload inputs from the registers of this cycle
    for b: Bank do
      space_low[b] := bank[b].queued >= QUEUE - 1;
      enough[b] := count[b] >= OVERLOAD_AFTER;
    end;

    -- Bank port: read or queue write, one read a cycle
    read_bank := (request.phase = READING) ? request.bank : BANKS;
    for b: Bank do
      reading := read_bank = b;
      granted := reading
        & (bank[b].queued = 0
           | (!backlog | !DROP_LEVEL_READ) & (bank[b].queued < 2 | request.waited >= READ_WAIT)
           | LONG_WAIT_ESCAPE & request.waited = LONG_WAIT);
      if granted then
        -- A queued record waits at most for the reads of one request, and at
        -- the drop level for one read
        if bank[b].queued > 0 then
          assert bank[b].stalled < PER_BANK "write queue passed over too often";
          assert !backlog | bank[b].stalled = 0 "write queue passed over twice in a row at the drop level";
          bank[b].stalled := bank[b].stalled + 1;
        end;
        cover backlog & bank[b].queued > 0 "read after the long wait at the drop level";
        cover backlog & bank[b].queued = 0 "read on an empty queue at the drop level";
        read_address := (request.start[b] + request.offset) % ENTRIES;
        for i: 0..QUEUE-1 do
          if i < bank[b].queued then
            assert !((bank[b].written + i) % ENTRIES = read_address & bank[b].queue[i] > 0)
              "read of an entry still in its write queue";
          end;
        end;
        label := bank[b].memory[read_address];
        if label = request.offset + 1 then
          request.delivered := request.delivered + 1;
        else
          assert label = 0 & request.offset < bank[b].gone "read of an entry that is not overwritten";
          cover true "overwritten entry read";
          request.overwritten := request.overwritten + 1;
        end;
        request.waited := 0;
        if request.offset + 1 = request.count[b] then
          if next_bank(b + 1) = BANKS then
            finish_reads();
          else
            request.bank := next_bank(b + 1);
            request.offset := 0;
          end;
        else
          request.offset := request.offset + 1;
        end;
      else
        if reading then
          assert request.waited < LONG_WAIT "read waited longer than the drop-level wait";
          request.waited := request.waited + 1;
        end;
        bank[b].stalled := 0;
        if bank[b].queued > 0 then
          label := bank[b].memory[bank[b].written];
          if label > 0 then
            assert label = bank[b].gone + 1 "watched entries overwritten out of ring order";
            bank[b].gone := label;
          end;
          bank[b].memory[bank[b].written] := bank[b].queue[0];
          bank[b].written := (bank[b].written + 1) % ENTRIES;
          for i: 0..QUEUE-2 do
            if i + 1 < bank[b].queued then
              bank[b].queue[i] := bank[b].queue[i + 1];
            end;
          end;
          bank[b].queued := bank[b].queued - 1;
          undefine bank[b].queue[bank[b].queued];
          if bank[b].drain > 0 then
            bank[b].drain := bank[b].drain - 1;
          end;
        end;
      end;
    end;

    -- Crossbar grant
    if action < BANKS then
      take(action);
    end;
    if action = 5 then
      take(0);
      take(0);
    end;

    -- Slot, using the index before this cycle's close
    switch request.phase
    case FREE:
      if trigger then
        request.phase := WAITING;
      end;
    case WAITING:
      if isundefined(readable) then
      elsif distance(readable, watched) >= 1 & distance(readable, watched) < HALF then
      elsif distance(watched, readable) >= INDEX then
        request.phase := SENDING;
      else
        request.phase := INDEXING;
      end;
    case INDEXING:
      -- A close writes the index first and the read waits one cycle
      if !closing then
        if distance(watched, closed) >= INDEX then
          request.phase := SENDING;
        elsif !valid[slot(watched)] then
          request.phase := SENDING;
        else
          assert index[slot(watched)].watched "index entry of another crossing";
          assert index[slot(watched)].lost = watched_dropped "lost flag differs from the drops of the crossing";
          cover index[slot(watched)].lost "lost flag read";
          request.start := index[slot(watched)].start;
          request.count := index[slot(watched)].count;
          request.delivered := 0;
          request.overwritten := 0;
          if next_bank(0) = BANKS then
            finish_reads();
          else
            request.phase := READING;
            request.bank := next_bank(0);
            request.offset := 0;
            request.waited := 0;
          end;
        end;
      end;
    case READING:
    case SENDING:
      undefine request;
      request.phase := FREE;
    end;

    -- Overload for the next cycle
    for b: Bank do
      bank[b].overloaded := (!closing | !OPEN_CLEARS_OVERLOAD)
                            & (bank[b].overloaded & (OPEN_CLEARS_OVERLOAD | held)
                               | held & space_low[b] & enough[b]);
    end;
    backlog := level;

    -- Close: index write, valid vector, next crossing
    if closing then
      for b: Bank do
        assert taken[b] = count[b] + dropped[b] "a record neither written nor counted as dropped";
      end;
      index[slot(current)].watched := current = watched;
      if current = watched then
        index[slot(current)].start := start;
        index[slot(current)].count := count;
        index[slot(current)].lost := exists b: Bank do lost[b] endexists;
      else
        undefine index[slot(current)].start;
        undefine index[slot(current)].count;
        undefine index[slot(current)].lost;
      end;
      valid[slot(current)] := true;
      for d: 1..INDEX-1 do
        if d < distance(closed, current) then
          valid[slot((closed + d) % MOD)] := false;
          undefine index[slot((closed + d) % MOD)];
        end;
      end;
      closed := current;
      pending := true;
      for b: Bank do
        bank[b].drain := bank[b].queued;
        start[b] := 0;
        count[b] := 0;
        taken[b] := 0;
        dropped[b] := 0;
        lost[b] := false;
      end;
      current := (current + skip) % MOD;
      rebase(closed);
    end;

    closed_before := closing;

    -- Readable once every queue has written the last record of the close
    if pending & forall b: Bank do bank[b].drain = 0 endforall then
      readable := closed;
      pending := false;
    end;

    -- Watch a later crossing once the watched one is too old to ask for.
    -- The next crossing after the open one is either opened or skipped.
    if request.phase = FREE & distance(watched, closed) >= INDEX & distance(watched, closed) < HALF then
      watched := (current + 1) % MOD;
      watched_dropped := false;
      for b: Bank do
        for a: Address do
          bank[b].memory[a] := 0;
        end;
        for i: 0..QUEUE-1 do
          if i < bank[b].queued then
            bank[b].queue[i] := 0;
          end;
        end;
        bank[b].gone := 0;
      end;
      for s: Slot do
        if !isundefined(index[s].watched) then
          index[s].watched := false;
          undefine index[s].start;
          undefine index[s].count;
          undefine index[s].lost;
        end;
      end;
    end;
  end;
end;

invariant "drain within queue"
  forall b: Bank do bank[b].drain <= bank[b].queued endforall;

liveness "every write queue can drain"
  forall b: Bank do bank[b].queued = 0 endforall;

liveness "every request can finish"
  request.phase = FREE;
