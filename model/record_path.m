-- Record path from two tiles to two capture banks, one rule firing per clk_bist cycle

const
  FIFO_DEPTH: 3;
  HIGH_WATER: FIFO_DEPTH - 2;
  BUFFER_DEPTH: 4;
  READY_LIMIT: 1;
  STAGES: 2;
  ENTRIES: 2;
  TRACKED: 2;
  SOURCE: 1;
  SINK: 1;
  DRAIN_LIMIT: 32;

type
  tile_t: 0..1;
  bank_t: 0..1;
  address_t: 0..1;
  bit_t: 0..TRACKED - 1;
  vector_t: array [bit_t] of boolean;
  reserve_t: 0..FIFO_DEPTH + STAGES;

  record_t: record
    address: address_t;
    vector: vector_t;
  end;

  slot_t: record
    valid: boolean;
    tile: tile_t;
    address: address_t;
    vector: vector_t;
  end;

  tile_state_t: record
    stage: array [0..STAGES - 1] of boolean;
    reserved_q: reserve_t;
    hold: boolean;
    fifo: array [0..FIFO_DEPTH - 1] of record_t;
    fifo_count: 0..FIFO_DEPTH;
    out_valid: boolean;
    out: record_t;
    ready_copy: boolean;
  end;

  input_state_t: record
    ready: boolean;
    buffer: array [0..BUFFER_DEPTH - 1] of record_t;
    count: 0..BUFFER_DEPTH;
  end;

  capture_state_t: record
    last: tile_t;
    crossbar: slot_t;
    merge_in: slot_t;
    entry: array [0..ENTRIES - 1] of slot_t;
    entries: 0..ENTRIES;
  end;

var
  tile: array [tile_t] of tile_state_t;
  input: array [tile_t] of input_state_t;
  capture: array [bank_t] of capture_state_t;
  stopped: boolean;
  released: boolean;
  drain_cycles: 0..DRAIN_LIMIT;
  issued: 0..TRACKED;
  owner: array [bit_t] of slot_t;
  logged: vector_t;

-- Helpers

function target(t: tile_t; a: address_t): bank_t;
begin
  return t ^ a;
end;

function reserved(t: tile_t): reserve_t;
var
  count: reserve_t;
begin
  count := tile[t].fifo_count;
  for s: 0..STAGES - 1 do
    if tile[t].stage[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function requested(b: bank_t): boolean;
begin
  return exists t: tile_t do
    input[t].count > 0 & target(t, input[t].buffer[0].address) = b
  end;
end;

function path_empty(): boolean;
begin
  return forall t: tile_t do
           tile[t].fifo_count = 0 & !tile[t].out_valid & input[t].count = 0 &
           forall s: 0..STAGES - 1 do !tile[t].stage[s] end
         end &
         forall b: bank_t do
           !capture[b].crossbar.valid & !capture[b].merge_in.valid
         end;
end;

function merge_empty(): boolean;
begin
  return forall b: bank_t do capture[b].entries = 0 end;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_vector(var v: vector_t);
begin
  for j: bit_t do
    v[j] := false;
  end;
end;

-- Capture log

procedure log_write(s: slot_t);
begin
  for j: bit_t do
    if s.vector[j] then
      assert j < issued "unknown record logged";
      assert owner[j].tile = s.tile & owner[j].address = s.address "record merged under the wrong key";
      assert !logged[j] "record logged twice";
      for i: bit_t do
        if i < j & owner[i].tile = s.tile & owner[i].address = s.address then
          assert logged[i] | s.vector[i] "records of one key logged out of order";
        end;
      end;
    end;
  end;
  for j: bit_t do
    logged[j] := logged[j] | s.vector[j];
  end;
end;

-- Merge buffer

procedure write_oldest(b: bank_t);
begin
  log_write(capture[b].entry[0]);
  for i: 0..ENTRIES - 2 do
    capture[b].entry[i] := capture[b].entry[i + 1];
  end;
  clear_slot(capture[b].entry[ENTRIES - 1]);
  capture[b].entries := capture[b].entries - 1;
end;

-- No entry ages out here, so entries leave on eviction and flush only.
procedure merge_cycle(b: bank_t; flush: boolean);
var
  incoming: slot_t;
  hit: 0..ENTRIES;
begin
  incoming := capture[b].merge_in;
  if incoming.valid then
    hit := ENTRIES;
    for i: 0..ENTRIES - 1 do
      if i < capture[b].entries then
        if capture[b].entry[i].tile = incoming.tile & capture[b].entry[i].address = incoming.address then
          hit := i;
        end;
      end;
    end;

    if hit < ENTRIES then
      for j: bit_t do
        capture[b].entry[hit].vector[j] := capture[b].entry[hit].vector[j] | incoming.vector[j];
      end;
    else
      if capture[b].entries = ENTRIES then
        write_oldest(b);
      end;
      capture[b].entry[capture[b].entries] := incoming;
      capture[b].entries := capture[b].entries + 1;
    end;
  elsif flush & capture[b].entries > 0 then
    write_oldest(b);
  end;
end;

-- Reset

startstate "reset"
begin
  undefine tile;
  undefine input;
  undefine capture;
  for t: tile_t do
    for s: 0..STAGES - 1 do
      tile[t].stage[s] := false;
    end;
    tile[t].reserved_q := 0;
    tile[t].hold := false;
    tile[t].fifo_count := 0;
    tile[t].out_valid := false;
    tile[t].ready_copy := false;
    input[t].ready := false;
    input[t].count := 0;
  end;
  for b: bank_t do
    capture[b].last := 0;
    clear_slot(capture[b].crossbar);
    clear_slot(capture[b].merge_in);
    for i: 0..ENTRIES - 1 do
      clear_slot(capture[b].entry[i]);
    end;
    capture[b].entries := 0;
  end;
  stopped := false;
  released := false;
  drain_cycles := 0;
  issued := 0;
  for j: bit_t do
    clear_slot(owner[j]);
  end;
  clear_vector(logged);
end;

-- One clock cycle
--
-- Issue says whether tile 0 starts a read, and made0 what the read now in its
-- S4 makes: 0 none in S4, 1 no record, 2 a record, 3 a record carrying the
-- next tracked bit. Made1 says whether the source tile loads a record into its
-- output flop. Nothing before the input buffer looks at the address, so an
-- untracked record of tile 0 gets its address (pick) only as it enters the
-- buffer. Tracked records use address 0 and the source tile address 1, both
-- of which select capture bank 0. A stall keeps a capture bank's crossbar
-- output from taking a record. It stands for grants to the two tiles left out
-- and for a testbench holding the path, and ends once the path is released.

ruleset issue: 0..1; made0: 0..3; made1: 0..1; pick: 0..1; stall0: 0..1; stall1: 0..1 do
rule "cycle"
  tile[0].stage[STAGES - 1] = (made0 != 0) &
  (issue = 0 | !tile[0].hold & !stopped) &
  (made1 = 0 | !stopped & (!tile[SOURCE].out_valid | tile[SOURCE].ready_copy)) &
  (made0 != 3 | issued < TRACKED) &
  (pick = 0 | tile[0].out_valid & tile[0].ready_copy & isundefined(tile[0].out.address)) &
  (stall0 = 0 | !released & requested(0)) &
  (stall1 = 0 | !released & requested(1))
==>
var
  outcome: array [tile_t] of 0..5;
  stall: array [bank_t] of boolean;
  beat: array [tile_t] of boolean;
  granted: array [tile_t] of boolean;
  ready_next: array [tile_t] of boolean;
  hold_next: array [tile_t] of boolean;
  reserved_next: array [tile_t] of reserve_t;
  flush: boolean;
  winner: tile_t;
  made: record_t;
begin
  outcome[0] := made0;
  outcome[SOURCE] := made1 * 2;
  stall[0] := stall0 = 1;
  stall[1] := stall1 = 1;

  -- registered controls, sampled before the edge
  for t: tile_t do
    beat[t] := tile[t].out_valid & tile[t].ready_copy;
    ready_next[t] := input[t].count <= READY_LIMIT;
    -- the reserved count is a register of its own, and the hold is
    -- registered from it, as in the tile
    reserved_next[t] := reserved(t);
    hold_next[t] := tile[t].reserved_q >= HIGH_WATER;
    granted[t] := false;
  end;
  flush := stopped & path_empty();

  -- merge buffers
  for b: bank_t do
    if b != SINK then
      merge_cycle(b, flush);
      capture[b].merge_in := capture[b].crossbar;
    end;
  end;

  -- crossbar, round robin per capture bank
  for b: bank_t do
    clear_slot(capture[b].crossbar);
    if !stall[b] then
      for k: 1..2 do
        winner := (capture[b].last + k) % 2;
        if !capture[b].crossbar.valid & input[winner].count > 0 then
          if target(winner, input[winner].buffer[0].address) = b then
            capture[b].crossbar.valid := true;
            capture[b].crossbar.tile := winner;
            capture[b].crossbar.address := input[winner].buffer[0].address;
            capture[b].crossbar.vector := input[winner].buffer[0].vector;
            capture[b].last := winner;
            granted[winner] := true;
          end;
        end;
      end;
    end;
    if b = SINK then
      clear_slot(capture[b].crossbar);
    end;
  end;

  -- input buffers
  for t: tile_t do
    if beat[t] then
      assert input[t].count < BUFFER_DEPTH "beat into a full input buffer";
    end;
    if granted[t] then
      for i: 0..BUFFER_DEPTH - 2 do
        input[t].buffer[i] := input[t].buffer[i + 1];
      end;
      undefine input[t].buffer[BUFFER_DEPTH - 1];
      input[t].count := input[t].count - 1;
    end;
    if beat[t] then
      input[t].buffer[input[t].count] := tile[t].out;
      if isundefined(tile[t].out.address) then
        input[t].buffer[input[t].count].address := pick;
      end;
      input[t].count := input[t].count + 1;
    end;
  end;

  -- tiles
  for t: tile_t do
    if outcome[t] >= 2 then
      assert tile[t].fifo_count < FIFO_DEPTH "FIFO written while full";
    end;

    undefine made;
    if outcome[t] >= 2 then
      clear_vector(made.vector);
      if t = SOURCE then
        made.address := 1;
      elsif outcome[t] = 3 then
        made.address := 0;
      end;
      if outcome[t] = 3 then
        made.vector[issued] := true;
        owner[issued].valid := true;
        owner[issued].tile := t;
        owner[issued].address := made.address;
        clear_vector(owner[issued].vector);
        issued := issued + 1;
      end;
    end;

    if t = SOURCE then
      if !tile[t].out_valid | beat[t] then
        tile[t].out_valid := outcome[t] >= 2;
        tile[t].out := made;
      end;
    else
      if !tile[t].out_valid | beat[t] then
        if tile[t].fifo_count > 0 then
          tile[t].out := tile[t].fifo[0];
          tile[t].out_valid := true;
          for i: 0..FIFO_DEPTH - 2 do
            tile[t].fifo[i] := tile[t].fifo[i + 1];
          end;
          undefine tile[t].fifo[FIFO_DEPTH - 1];
          tile[t].fifo_count := tile[t].fifo_count - 1;
        else
          undefine tile[t].out;
          tile[t].out_valid := false;
        end;
      end;
      if outcome[t] >= 2 then
        tile[t].fifo[tile[t].fifo_count] := made;
        tile[t].fifo_count := tile[t].fifo_count + 1;
      end;
    end;

    for s: 1..STAGES - 1 do
      tile[t].stage[STAGES - s] := tile[t].stage[STAGES - 1 - s];
    end;
    tile[t].stage[0] := t != SOURCE & issue = 1;
    tile[t].ready_copy := input[t].ready;
    tile[t].reserved_q := reserved_next[t];
    tile[t].hold := hold_next[t];
  end;

  -- ready registers update last so the tile copies the old value
  for t: tile_t do
    input[t].ready := ready_next[t];
  end;

  if released & !(path_empty() & merge_empty()) then
    assert drain_cycles < DRAIN_LIMIT "record path did not drain after release";
    drain_cycles := drain_cycles + 1;
  end;
end;
end;

rule "stop"
  !stopped
==>
begin
  stopped := true;
end;

-- Once released, nothing blocks the crossbar, so every record must reach the
-- capture log within DRAIN_LIMIT cycles.
rule "release"
  stopped & !released
==>
begin
  released := true;
end;

-- Checks

invariant "reservations fit the FIFO"
  forall t: tile_t do reserved(t) <= FIFO_DEPTH end;

invariant "log complete when capture ends"
  stopped & path_empty() & merge_empty() ->
    forall j: bit_t do j < issued -> logged[j] end;

cover "tile held"
  tile[0].hold;

cover "FIFO filled to its last entry"
  tile[0].fifo_count = FIFO_DEPTH;

cover "input buffer full"
  input[0].count = BUFFER_DEPTH;

cover "both tracked records logged"
  issued = TRACKED & logged[0] & logged[1];
