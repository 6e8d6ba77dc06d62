-- Merge buffer of one capture bank, one rule firing per clk_bist cycle

const
  ENTRIES: 3;
  KEYS: 4;
  AGE_LIMIT: 4;
  COUNT_MAX: 2;
  TRACKED: 2;

type
  key_t: scalarset(KEYS);
  slot_t: 0..ENTRIES - 1;
  bit_t: 0..TRACKED - 1;
  vector_t: array [bit_t] of boolean;
  age_t: 1..AGE_LIMIT;
  count_t: 0..COUNT_MAX;

  entry_t: record
    valid: boolean;
    key: key_t;
    vector: vector_t;
    count: count_t;
    age: age_t;
  end;

  record_t: record
    valid: boolean;
    key: key_t;
    vector: vector_t;
  end;

  -- what the capture log must receive for one key
  residency_t: record
    open: boolean;
    age: age_t;
    vector: vector_t;
    count: count_t;
  end;

var
  entry: array [slot_t] of entry_t;
  merge_in: record_t;
  drained: boolean;
  issued: 0..TRACKED;
  owner: array [bit_t] of key_t;
  logged: vector_t;
  resident: array [key_t] of residency_t;

-- Helpers

function full(): boolean;
begin
  return forall i: slot_t do entry[i].valid end;
end;

function empty(): boolean;
begin
  return forall i: slot_t do !entry[i].valid end;
end;

function copies(j: bit_t): 0..ENTRIES + 2;
var
  count: 0..ENTRIES + 2;
begin
  count := 0;
  for i: slot_t do
    if entry[i].valid & entry[i].vector[j] then
      count := count + 1;
    end;
  end;
  if merge_in.valid & merge_in.vector[j] then
    count := count + 1;
  end;
  if logged[j] then
    count := count + 1;
  end;
  return count;
end;

procedure clear_vector(var v: vector_t);
begin
  for j: bit_t do
    v[j] := false;
  end;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

-- Capture SRAM write

procedure capture_write(e: entry_t; evicted: boolean);
begin
  assert resident[e.key].open "write of a key with no residency";
  assert evicted | drained | resident[e.key].age = AGE_LIMIT "entry written before its age limit";
  assert e.vector = resident[e.key].vector "written fail vector is not the OR of its residency";
  assert e.count = resident[e.key].count "written merge count is wrong";
  for j: bit_t do
    if e.vector[j] then
      assert owner[j] = e.key "fail bit written under the wrong key";
      assert !logged[j] "fail bit written twice";
      logged[j] := true;
    end;
  end;
  undefine resident[e.key];
  resident[e.key].open := false;
end;

-- Reset

startstate "reset"
begin
  for i: slot_t do
    clear_entry(entry[i]);
  end;
  undefine merge_in;
  merge_in.valid := false;
  drained := false;
  issued := 0;
  undefine owner;
  clear_vector(logged);
  for k: key_t do
    undefine resident[k];
    resident[k].open := false;
  end;
end;

-- One clock cycle
--
-- The rule's parameters give the merge input register of the next cycle:
-- nothing, or a record for a key that may carry the next tracked fail bit.
-- After drain the record path is empty and stays empty, so the buffer
-- flushes.

ruleset arrival: 0..2; next_key: key_t; drain: boolean do
rule "cycle"
  (arrival = 0 | !drained & !drain) &
  (arrival != 2 | issued < TRACKED) &
  (!drain | !drained)
==>
var
  incoming: record_t;
  hit: 0..ENTRIES;
  free: 0..ENTRIES;
  victim: 0..ENTRIES;
  due: 0..ENTRIES;
  written: 0..ENTRIES;
  retiring: entry_t;
begin
  incoming := merge_in;

  -- expected residency for the incoming record
  if incoming.valid then
    if resident[incoming.key].open then
      for j: bit_t do
        resident[incoming.key].vector[j] := resident[incoming.key].vector[j] | incoming.vector[j];
      end;
      if resident[incoming.key].count < COUNT_MAX then
        resident[incoming.key].count := resident[incoming.key].count + 1;
      end;
    end;
  end;

  -- lookup
  hit := ENTRIES;
  free := ENTRIES;
  victim := ENTRIES;
  due := ENTRIES;
  for i: slot_t do
    if entry[i].valid then
      if incoming.valid then
        if entry[i].key = incoming.key then
          hit := i;
        end;
      end;
      if victim = ENTRIES then
        victim := i;
      elsif entry[i].age > entry[victim].age then
        victim := i;
      end;
      if entry[i].age = AGE_LIMIT then
        assert due = ENTRIES "two entries due in one cycle";
        due := i;
      end;
    elsif free = ENTRIES then
      free := i;
    end;
  end;

  if incoming.valid & resident[incoming.key].open then
    assert hit != ENTRIES "repeat within the age limit missed its entry";
  end;

  -- merge on hit
  if hit != ENTRIES then
    cover "back-to-back repeat merged" entry[hit].age = 1;
    for j: bit_t do
      entry[hit].vector[j] := entry[hit].vector[j] | incoming.vector[j];
    end;
    if entry[hit].count < COUNT_MAX then
      entry[hit].count := entry[hit].count + 1;
    end;
  end;

  -- one capture write: eviction, then age, then flush
  written := ENTRIES;
  if incoming.valid & hit = ENTRIES & free = ENTRIES then
    written := victim;
    cover "entry evicted by a miss into a full buffer" entry[victim].age < AGE_LIMIT;
    capture_write(entry[victim], true);
  elsif due != ENTRIES then
    written := due;
    cover "record merged into the retiring copy" hit = due;
    capture_write(entry[due], false);
  elsif drained & victim != ENTRIES then
    written := victim;
    capture_write(entry[victim], false);
  end;
  if written != ENTRIES then
    clear_entry(entry[written]);
  end;

  -- ageing
  for i: slot_t do
    if entry[i].valid then
      assert entry[i].age < AGE_LIMIT "entry outlived the age limit";
      entry[i].age := entry[i].age + 1;
    end;
  end;
  for k: key_t do
    if resident[k].open then
      resident[k].age := resident[k].age + 1;
    end;
  end;

  -- allocate on miss
  if incoming.valid & hit = ENTRIES then
    if free = ENTRIES then
      free := written;
    end;
    entry[free].valid := true;
    entry[free].key := incoming.key;
    entry[free].vector := incoming.vector;
    entry[free].count := 0;
    entry[free].age := 1;
    resident[incoming.key].open := true;
    resident[incoming.key].age := 1;
    resident[incoming.key].vector := incoming.vector;
    resident[incoming.key].count := 0;
  end;

  -- next merge input
  undefine merge_in;
  merge_in.valid := arrival != 0;
  if arrival != 0 then
    merge_in.key := next_key;
    clear_vector(merge_in.vector);
    if arrival = 2 then
      merge_in.vector[issued] := true;
      owner[issued] := next_key;
      issued := issued + 1;
    end;
  end;
  if drain then
    drained := true;
  end;
end;
end;

-- Checks

invariant "no key twice in the buffer"
  forall i: slot_t do
    forall j: slot_t do
      i != j & entry[i].valid & entry[j].valid -> entry[i].key != entry[j].key
    end
  end;

invariant "every fail bit held exactly once"
  forall j: bit_t do copies(j) = (j < issued ? 1 : 0) end;

invariant "buffer holds exactly the open residencies"
  forall k: key_t do
    resident[k].open = exists i: slot_t do entry[i].valid & entry[i].key = k end
  end;

invariant "log complete after flush"
  drained & !merge_in.valid & empty() -> forall j: bit_t do j < issued -> logged[j] end;

cover "buffer full"
  full();

cover "merge count saturated"
  exists i: slot_t do entry[i].valid & entry[i].count = COUNT_MAX end;

cover "both fail bits logged"
  issued = TRACKED & logged[0] & logged[1];
