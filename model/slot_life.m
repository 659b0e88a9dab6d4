-- Slot life cycle of the grid: ports, crossbar queues, tracker, tick and drain as messages

const
  PORTS: 2;
  SLOTS: 2;
  SYMBOLS: 4;
  PRBS: 2;
  CREDITS: 2;
  QUEUE: 2;

  -- 1 treats a close marker for a symbol that owns no open slot as an error, 0 drops it
  STRICT_MARKERS: 0;

  -- 1 keeps a PRB lost for the rest of its symbol once a frame has invalidated it
  STICKY_INVALIDATE: 1;

type
  port_t: scalarset(PORTS);
  slot_t: 0..SLOTS - 1;
  tag_t: 0..SYMBOLS - 1;
  prb_t: 0..PRBS - 1;
  queue_t: 0..QUEUE - 1;
  queue_count_t: 0..QUEUE;
  credit_t: 0..CREDITS - 1;
  credit_count_t: 0..CREDITS;
  mask_t: 1..3;
  item_kind_t: enum { FRAME, LATE, CLOSE };
  slot_state_t: enum { EMPTY, OPEN, CLOSED };

  item_rec: record
    kind: item_kind_t;
    tag: tag_t;
    mask: array [prb_t] of boolean;
    good: boolean;
    issued: array [prb_t] of boolean;
  end;

  write_rec: record
    prb: prb_t;
    tag: tag_t;
    good: boolean;
  end;

  slot_rec: record
    state: slot_state_t;
    owner: tag_t;
    received: array [prb_t] of boolean;
    invalidated: array [prb_t] of boolean;
    marker: array [port_t] of boolean;
  end;

  -- grid word as seen by the slot owner; a tick makes every word stale
  word_t: enum { STALE, GOOD, BAD };

var
  started: boolean;
  accepting: tag_t;
  items: array [port_t] of array [queue_t] of item_rec;
  item_count: array [port_t] of queue_count_t;
  writes: array [port_t] of array [credit_t] of write_rec;
  write_count: array [port_t] of credit_count_t;
  slots: array [slot_t] of slot_rec;
  grid: array [slot_t] of array [prb_t] of word_t;
  drain_busy: boolean;
  drain_tag: tag_t;
  drain_prb: prb_t;

function older(tag: tag_t; back: tag_t): tag_t;
begin
  return (tag + SYMBOLS - back) % SYMBOLS;
end;

function slot_of(tag: tag_t): slot_t;
begin
  return tag % SLOTS;
end;

-- A symbol may be a tag of anything in flight only while it is at most two ticks old.
-- Ticks wait for older traffic, so the small tag range never aliases.
function traffic_of(tag: tag_t): boolean;
begin
  for p: port_t do
    for i: queue_t do
      if i < item_count[p] then
        if items[p][i].tag = tag then
          return true;
        end;
      end;
    end;
    for c: credit_t do
      if c < write_count[p] then
        if writes[p][c].tag = tag then
          return true;
        end;
      end;
    end;
  end;
  if drain_busy & drain_tag = tag then
    return true;
  end;
  return false;
end;

procedure push_item(p: port_t; kind: item_kind_t; tag: tag_t; mask: mask_t; good: boolean);
var
  n: queue_t;
begin
  n := item_count[p];
  items[p][n].kind := kind;
  items[p][n].tag := tag;
  if kind != CLOSE then
    for q: prb_t do
      items[p][n].mask[q] := (mask / (q + 1)) % 2 = 1;
      items[p][n].issued[q] := false;
    end;
  end;
  if kind = FRAME then
    items[p][n].good := good;
  end;
  item_count[p] := n + 1;
end;

procedure pop_item(p: port_t);
begin
  for i: queue_t do
    if i + 1 < item_count[p] then
      items[p][i] := items[p][i + 1];
    end;
  end;
  undefine items[p][item_count[p] - 1];
  item_count[p] := item_count[p] - 1;
end;

-- Symbol report: every PRB marked received holds a good word of its own symbol
procedure symbol_report(s: slot_t);
begin
  for q: prb_t do
    if slots[s].received[q] then
      assert grid[s][q] = GOOD "received PRB holds a word of another symbol or of a bad frame";
    end;
  end;
  for p: port_t do
    for i: queue_t do
      if i < item_count[p] then
        assert !(items[p][i].kind = FRAME & items[p][i].tag = slots[s].owner)
          "symbol report ahead of an event of its own symbol";
      end;
    end;
  end;
end;

-- Tracker, one event from port p
procedure deliver(p: port_t);
var
  tag: tag_t;
  s: slot_t;
  all_in: boolean;
begin
  tag := items[p][0].tag;
  s := slot_of(tag);
  assert write_count[p] = 0 "event sent ahead of its writes";

  switch items[p][0].kind
  case FRAME:
    if slots[s].state = OPEN & slots[s].owner = tag then
      for q: prb_t do
        if items[p][0].mask[q] then
          if !items[p][0].good then
            slots[s].received[q] := false;
            if STICKY_INVALIDATE = 1 then
              slots[s].invalidated[q] := true;
            end;
          elsif !slots[s].invalidated[q] then
            slots[s].received[q] := true;
          end;
        end;
      end;
    elsif slots[s].state = CLOSED & slots[s].owner = tag then
      error "commit or invalidate after its own symbol closed";
    end;

  case LATE:

  case CLOSE:
    if slots[s].state = OPEN & slots[s].owner = tag then
      assert !slots[s].marker[p] "second close marker from one port";
      slots[s].marker[p] := true;
      all_in := true;
      for r: port_t do
        all_in := all_in & slots[s].marker[r];
      end;
      if all_in then
        slots[s].state := CLOSED;
        symbol_report(s);
      end;
    elsif STRICT_MARKERS = 1 then
      error "close marker for a symbol that owns no open slot";
    end;
  end;

  pop_item(p);
end;

startstate
begin
  undefine accepting;
  undefine items;
  undefine writes;
  for s: slot_t do
    for q: prb_t do
      grid[s][q] := STALE;
    end;
  end;
  undefine drain_tag;
  undefine drain_prb;
  started := false;
  drain_busy := false;
  for p: port_t do
    item_count[p] := 0;
    write_count[p] := 0;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := EMPTY;
  end;
end;

-- Tick: the next symbol takes its slot, and every port queues a close marker for the symbol before it
rule "tick"
  (!started | !traffic_of(older(accepting, 2)))
  & forall p: port_t do item_count[p] < QUEUE end
==>
var
  next: tag_t;
  s: slot_t;
begin
  if started then
    next := (accepting + 1) % SYMBOLS;
  else
    next := 0;
  end;
  s := slot_of(next);

  -- an owner still open here ends with a forced report
  slots[s].state := OPEN;
  slots[s].owner := next;
  for q: prb_t do
    slots[s].received[q] := false;
    slots[s].invalidated[q] := false;
    grid[s][q] := STALE;
  end;
  for p: port_t do
    slots[s].marker[p] := false;
  end;

  for p: port_t do
    push_item(p, CLOSE, older(next, 1), 1, false);
  end;

  accepting := next;
  started := true;
end;

-- Port accepts a frame on time (good or bad) or late for the symbol before
ruleset p: port_t; mask: mask_t; kind: 0..2 do
rule "accept frame"
  started
  & item_count[p] < QUEUE - 1
  & (kind != 2 | mask = 1)
==>
begin
  if kind = 2 then
    push_item(p, LATE, older(accepting, 1), 1, false);
  else
    push_item(p, FRAME, accepting, mask, kind = 0);
  end;
end;
end;

-- Port issues one write of its head frame while it holds a credit
ruleset p: port_t; q: prb_t do
rule "issue write"
  item_count[p] > 0
  & write_count[p] < CREDITS
==>
var
  n: credit_t;
begin
  if items[p][0].kind = FRAME & items[p][0].mask[q] & !items[p][0].issued[q] then
    n := write_count[p];
    writes[p][n].prb := q;
    writes[p][n].tag := items[p][0].tag;
    writes[p][n].good := items[p][0].good;
    write_count[p] := n + 1;
    items[p][0].issued[q] := true;
  end;
end;
end;

-- A bad frame may end before all of its PRBs are written
ruleset p: port_t do
rule "truncate frame"
  item_count[p] > 0
==>
begin
  if items[p][0].kind = FRAME & !items[p][0].good then
    for q: prb_t do
      items[p][0].issued[q] := true;
    end;
  end;
end;
end;

-- Port sends the event of its head item once all credits are home
ruleset p: port_t do
rule "send event"
  item_count[p] > 0
  & write_count[p] = 0
  & (items[p][0].kind != FRAME
     | forall q: prb_t do !items[p][0].mask[q] | items[p][0].issued[q] end)
==>
begin
  deliver(p);
end;
end;

-- Bank grants one queued write; writes to one bank keep their order
ruleset p: port_t; c: credit_t do
rule "grant write"
  c < write_count[p]
  & forall older_c: credit_t do
      older_c >= c | writes[p][older_c].prb != writes[p][c].prb
    end
==>
var
  s: slot_t;
  q: prb_t;
begin
  s := slot_of(writes[p][c].tag);
  q := writes[p][c].prb;
  if slots[s].state = OPEN & slots[s].owner = writes[p][c].tag then
    if writes[p][c].good then
      grid[s][q] := GOOD;
    else
      grid[s][q] := BAD;
    end;
  end;

  for i: credit_t do
    if i >= c & i + 1 < write_count[p] then
      writes[p][i] := writes[p][i + 1];
    end;
  end;
  undefine writes[p][write_count[p] - 1];
  write_count[p] := write_count[p] - 1;
end;
end;

-- Drain request for any tag; a refused one leaves no state
ruleset tag: tag_t; q: prb_t do
rule "drain request"
  !drain_busy
  & slots[slot_of(tag)].state = CLOSED
  & slots[slot_of(tag)].owner = tag
==>
begin
  drain_busy := true;
  drain_tag := tag;
  drain_prb := q;
end;
end;

-- Drain beat, flagged unless the slot still belongs to the request
rule "drain beat"
  drain_busy
==>
var
  s: slot_t;
begin
  s := slot_of(drain_tag);
  if slots[s].state = CLOSED & slots[s].owner = drain_tag then
    if slots[s].received[drain_prb] then
      assert grid[s][drain_prb] = GOOD "unflagged drain beat of a received PRB with foreign or bad data";
    end;
  end;
  drain_busy := false;
  undefine drain_tag;
  undefine drain_prb;
end;

invariant "writes and events stay within the tag range"
  !started
  | forall p: port_t do
      forall i: queue_t do
        i >= item_count[p]
        | items[p][i].tag = accepting
        | items[p][i].tag = older(accepting, 1)
        | items[p][i].tag = older(accepting, 2)
      end
    end;
