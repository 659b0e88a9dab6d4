-- Flow-table pipeline of port_flow, cycle by cycle, against an in-order reference

const
  ENTRIES: 2;
  FLOWS: 2;
  SEQ_MOD: 4;

  -- 1 makes the update when the frame end passes the F3 decision, 0 when it leaves the F3 register
  UPDATE_AT_DECISION: 1;

  -- 1 recomputes the F1 hit bit of an entry that software writes while the header sits in F1
  HIT_WRITE_BYPASS: 1;

  INPUT_CHOICES: 3 + FLOWS * SEQ_MOD;
  WRITE_CHOICES: 1 + ENTRIES * (2 * FLOWS + SEQ_MOD);

type
  entry_t: 0..ENTRIES - 1;
  index_t: 0..ENTRIES;
  flow_t: 0..FLOWS - 1;
  seq_t: 0..SEQ_MOD - 1;
  kind_t: enum { EMPTY, HEADER, END_GOOD, END_BAD };
  verdict_t: enum { MISS, IN_ORDER, GAP, DROP };
  input_t: 0..INPUT_CHOICES - 1;
  write_t: 0..WRITE_CHOICES - 1;

  entry_rec: record
    key: flow_t;
    enable: boolean;
    expected: seq_t;
  end;

  -- header fields per stage; fields a stage does not use stay undefined
  stage_rec: record
    kind: kind_t;
    flow: flow_t;
    seq: seq_t;
    hit: array [entry_t] of boolean;
    index: index_t;
    expected: seq_t;
    written: boolean;
    ref_index: index_t;
    ref_frozen: boolean;
    ref_expected: seq_t;
  end;

  frame_rec: record
    valid: boolean;
    index: index_t;
    seq: seq_t;
    accepted: boolean;
    written: boolean;
    ref_index: index_t;
    ref_accepted: boolean;
    ref_frozen: boolean;
  end;

var
  table: array [entry_t] of entry_rec;
  ref_expected: array [entry_t] of seq_t;
  f0: stage_rec;
  f1: stage_rec;
  f2: stage_rec;
  f3: stage_rec;
  record_reg: frame_rec;
  source_in_frame: boolean;
  mismatch: boolean;

function verdict(index: index_t; seq: seq_t; expected: seq_t): verdict_t;
var
  d: 0..SEQ_MOD - 1;
begin
  if index = ENTRIES then
    return MISS;
  end;
  d := (seq + SEQ_MOD - expected) % SEQ_MOD;
  if d = 0 then
    return IN_ORDER;
  elsif d < SEQ_MOD / 2 then
    return GAP;
  else
    return DROP;
  end;
end;

function lowest_hit(flow: flow_t): index_t;
begin
  for e: entry_t do
    if table[e].enable & table[e].key = flow then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure clear_stage(var s: stage_rec);
begin
  undefine s;
  s.kind := EMPTY;
end;

procedure clear_record();
begin
  undefine record_reg;
  record_reg.valid := false;
end;

-- Expected-sequence update of the frame in the record register, with its reference twin
procedure frame_update(good: boolean; var made: boolean; var made_index: index_t; var made_value: seq_t);
begin
  made := false;
  if record_reg.valid & good then
    if record_reg.index != ENTRIES & record_reg.accepted & !record_reg.written then
      made := true;
      made_index := record_reg.index;
      made_value := (record_reg.seq + 1) % SEQ_MOD;
      table[record_reg.index].expected := made_value;
    end;
    if record_reg.ref_index != ENTRIES & record_reg.ref_accepted & !record_reg.ref_frozen then
      ref_expected[record_reg.ref_index] := (record_reg.seq + 1) % SEQ_MOD;
    end;
  end;
  clear_record();
end;

startstate
begin
  for e: entry_t do
    table[e].key := e;
    table[e].enable := true;
    table[e].expected := 0;
    ref_expected[e] := 0;
  end;
  clear_stage(f0);
  clear_stage(f1);
  clear_stage(f2);
  clear_stage(f3);
  clear_record();
  source_in_frame := false;
  mismatch := false;
end;

ruleset advance: boolean; input: input_t; write: write_t do
rule "cycle"
  !mismatch
  & (advance | input = 0)
  & (input = 0 | (input <= 2 & source_in_frame) | (input > 2 & !source_in_frame))
==>
var
  write_valid: boolean;
  write_entry: entry_t;
  write_seq: boolean;
  write_key: flow_t;
  write_enable: boolean;
  write_value: seq_t;
  made: boolean;
  made_index: index_t;
  made_value: seq_t;
  pick: index_t;
  impl_verdict: verdict_t;
  ref_value: seq_t;
  ref_verdict: verdict_t;
  code: 0..WRITE_CHOICES;
begin
  -- decode the register write of this cycle
  write_valid := write != 0;
  if write_valid then
    code := write - 1;
    write_entry := code / (2 * FLOWS + SEQ_MOD);
    code := code % (2 * FLOWS + SEQ_MOD);
    write_seq := code >= 2 * FLOWS;
    if write_seq then
      write_value := code - 2 * FLOWS;
    else
      write_key := code / 2;
      write_enable := code % 2 = 1;
    end;
  end;

  made := false;

  if advance then
    -- F3 to port_unpack
    if f3.kind = END_GOOD | f3.kind = END_BAD then
      if UPDATE_AT_DECISION = 0 then
        frame_update(f3.kind = END_GOOD, made, made_index, made_value);
      end;
    end;
    clear_stage(f3);

    -- F2 to F3, decision
    if f2.kind = HEADER then
      impl_verdict := verdict(f2.index, f2.seq, f2.expected);
      if f2.ref_frozen then
        ref_value := f2.ref_expected;
      elsif f2.ref_index != ENTRIES then
        ref_value := ref_expected[f2.ref_index];
      end;
      if f2.ref_index = ENTRIES then
        ref_verdict := MISS;
      else
        ref_verdict := verdict(f2.ref_index, f2.seq, ref_value);
      end;
      if impl_verdict != ref_verdict | f2.index != f2.ref_index then
        mismatch := true;
      end;
      record_reg.valid := true;
      record_reg.index := f2.index;
      record_reg.seq := f2.seq;
      record_reg.accepted := impl_verdict = IN_ORDER | impl_verdict = GAP;
      record_reg.written := f2.written;
      record_reg.ref_index := f2.ref_index;
      record_reg.ref_accepted := ref_verdict = IN_ORDER | ref_verdict = GAP;
      record_reg.ref_frozen := f2.ref_frozen;
      f3.kind := HEADER;
    elsif f2.kind = END_GOOD | f2.kind = END_BAD then
      if UPDATE_AT_DECISION = 1 then
        frame_update(f2.kind = END_GOOD, made, made_index, made_value);
      end;
      f3.kind := f2.kind;
    end;
    clear_stage(f2);

    -- F1 to F2, priority encode and table read with the update bypass
    if f1.kind = HEADER then
      pick := ENTRIES;
      for e: entry_t do
        if pick = ENTRIES & f1.hit[e] then
          pick := e;
        end;
      end;
      f2.kind := HEADER;
      f2.seq := f1.seq;
      f2.index := pick;
      f2.written := false;
      if pick != ENTRIES then
        if made & made_index = pick then
          f2.expected := made_value;
        else
          f2.expected := table[pick].expected;
        end;
      end;
      f2.ref_index := lowest_hit(f1.flow);
      f2.ref_frozen := false;
    elsif f1.kind != EMPTY then
      f2.kind := f1.kind;
    end;
    clear_stage(f1);

    -- F0 to F1, key compare
    if f0.kind = HEADER then
      f1.kind := HEADER;
      f1.flow := f0.flow;
      f1.seq := f0.seq;
      for e: entry_t do
        f1.hit[e] := table[e].enable & table[e].key = f0.flow;
      end;
    elsif f0.kind != EMPTY then
      f1.kind := f0.kind;
    end;
    clear_stage(f0);

    -- port_parse to F0
    if input = 1 then
      f0.kind := END_GOOD;
      source_in_frame := false;
    elsif input = 2 then
      f0.kind := END_BAD;
      source_in_frame := false;
    elsif input > 2 then
      f0.kind := HEADER;
      f0.flow := (input - 3) / SEQ_MOD;
      f0.seq := (input - 3) % SEQ_MOD;
      source_in_frame := true;
    end;
  end;

  -- register write, after this cycle's reads and update
  if write_valid then
    if HIT_WRITE_BYPASS = 1 & f1.kind = HEADER & !write_seq then
      f1.hit[write_entry] := write_enable & write_key = f1.flow;
    end;
    if f2.kind = HEADER then
      if f2.index = write_entry then
        f2.written := true;
      end;
      if f2.ref_index = write_entry & !f2.ref_frozen then
        f2.ref_frozen := true;
        f2.ref_expected := ref_expected[write_entry];
      end;
    end;
    if record_reg.valid then
      if record_reg.index = write_entry then
        record_reg.written := true;
      end;
      if record_reg.ref_index = write_entry then
        record_reg.ref_frozen := true;
      end;
    end;
    if write_seq then
      table[write_entry].expected := write_value;
      ref_expected[write_entry] := write_value;
    else
      table[write_entry].key := write_key;
      table[write_entry].enable := write_enable;
    end;
  end;
end;
end;

invariant "decision equals the in-order reference"
  !mismatch;

invariant "expected sequence equals the reference"
  forall e: entry_t do
    table[e].expected = ref_expected[e]
  end;
