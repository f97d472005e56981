-- Lane insert and probe pipeline of the as-of join probe engine, one set

const
  KEYS: 3;
  WAYS: 2;
  BLOCK: 4;
  RING: 8;
  OFFSET_MAX: 0;
  TOLERANCE: 0;
  INSERT_BUDGET: 8;
  MUTANT: 0;

type
  key_t: 0..KEYS - 1;
  key_choice_t: 0..KEYS;
  way_t: 0..WAYS - 1;
  position_t: 0..RING - 1;
  fill_t: 0..RING;
  entry_index_t: 0..BLOCK - 1;
  entry_count_t: 0..BLOCK;
  block_t: 0..1;
  offset_t: 0..OFFSET_MAX;
  stage_t: 0..9;
  status_t: enum { HIT, STALE, NO_SERIES, BEFORE_HISTORY };

  row_t: record
    key: key_t;
    sequence: position_t;
  end;

  entry_t: record
    offset: offset_t;
    row: row_t;
  end;

  directory_way_t: record
    key: key_t;
    newer: offset_t;
  end;

  directory_row_t: record
    way: array [way_t] of directory_way_t;
    unknown: boolean;
  end;

  head_t: record
    valid: boolean;
    head: position_t;
    fill: fill_t;
    older: offset_t;
  end;

  result_t: record
    status: status_t;
    entry: entry_t;
  end;

  insert_stage_t: record
    valid: boolean;
    key: key_t;
    offset: offset_t;
    row: row_t;
    victim_expected: boolean;
    victim_key: key_t;
    read_data: directory_row_t;
    row_write: directory_row_t;
    way: way_t;
    position: position_t;
  end;

  probe_t: record
    stage: stage_t;
    key: key_t;
    target: offset_t;
    expected: result_t;
    read_data: directory_row_t;
    matched: boolean;
    way: way_t;
    block: block_t;
    first: entry_index_t;
    count: entry_count_t;
    run_data: array [entry_index_t] of entry_t;
    run_unknown: array [entry_index_t] of boolean;
    forward_valid: boolean;
    forward_index: entry_index_t;
    forward_entry: entry_t;
    result: result_t;
  end;

  series_t: record
    held: boolean;
    count: fill_t;
    next_sequence: position_t;
    entries: array [position_t] of entry_t;
  end;

var
  -- macros
  directory_insert: directory_row_t;
  directory_probe: directory_row_t;
  run_memory: array [way_t] of array [block_t] of array [entry_index_t] of entry_t;

  -- flops
  head_array: array [way_t] of head_t;
  replace_way: way_t;

  -- pipeline registers
  insert3: insert_stage_t;
  insert4: insert_stage_t;
  insert5: insert_stage_t;
  insert6: insert_stage_t;
  probe: probe_t;

  -- abstract store of granted inserts
  series: array [key_t] of series_t;
  least_recent_key: key_t;
  inserts_left: 0..INSERT_BUDGET;

function held_count(): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: key_t do
    if series[k].held then
      n := n + 1;
    end;
  end;
  return n;
end;

function last_offset(k: key_t): offset_t;
begin
  return series[k].entries[series[k].count - 1].offset;
end;

function insert_allowed(k: key_choice_t; o: offset_t): boolean;
begin
  if k = KEYS then
    return o = 0;
  end;
  if inserts_left = 0 then
    return false;
  end;
  if series[k].held then
    return o >= last_offset(k);
  end;
  return true;
end;

-- one probe in flight
function probe_allowed(k: key_choice_t; t: offset_t): boolean;
begin
  if k = KEYS then
    return t = 0;
  end;
  return probe.stage = 0;
end;

function pipeline_empty(): boolean;
begin
  return !insert3.valid & !insert4.valid & !insert5.valid & !insert6.valid & probe.stage = 0;
end;

-- expected result from the abstract store
function expected_result(k: key_t; target: offset_t): result_t;
var r: result_t;
begin
  undefine r;
  if !series[k].held then
    r.status := NO_SERIES;
    return r;
  end;
  for i := RING - 1 to 0 by -1 do
    if i < series[k].count then
      if series[k].entries[i].offset <= target then
        r.entry := series[k].entries[i];
        if target - r.entry.offset <= TOLERANCE then
          r.status := HIT;
        else
          r.status := STALE;
        end;
        return r;
      end;
    end;
  end;
  r.status := BEFORE_HISTORY;
  return r;
end;

-- abstract insert, at the grant
procedure abstract_insert(k: key_t; o: offset_t; var victim_expected: boolean; var victim_key: key_t);
begin
  victim_expected := false;
  undefine victim_key;
  if !series[k].held then
    if held_count() = WAYS then
      victim_expected := true;
      victim_key := least_recent_key;
      undefine series[least_recent_key];
      series[least_recent_key].held := false;
    end;
    undefine series[k];
    series[k].held := true;
    series[k].count := 0;
    series[k].next_sequence := 0;
  end;
  if series[k].count = RING then
    for i := 0 to RING - 2 do
      series[k].entries[i] := series[k].entries[i + 1];
    end;
  else
    series[k].count := series[k].count + 1;
  end;
  series[k].entries[series[k].count - 1].offset := o;
  series[k].entries[series[k].count - 1].row.key := k;
  series[k].entries[series[k].count - 1].row.sequence := series[k].next_sequence;
  series[k].next_sequence := (series[k].next_sequence + 1) % RING;

  undefine least_recent_key;
  for j: key_t do
    if j != k & series[j].held then
      least_recent_key := j;
    end;
  end;
end;

procedure clear_abstract();
begin
  for k: key_t do
    undefine series[k];
    series[k].held := false;
  end;
  undefine least_recent_key;
end;

procedure clear_insert(var s: insert_stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_probe();
begin
  undefine probe;
  probe.stage := 0;
end;

-- directory row as the reader sees it, newest write first
function forward_row(newest: insert_stage_t; older: insert_stage_t; macro: directory_row_t; use_newest: boolean; use_older: boolean): directory_row_t;
begin
  if newest.valid & use_newest then
    return newest.row_write;
  elsif older.valid & use_older then
    return older.row_write;
  else
    return macro;
  end;
end;

-- insert loop, edge 4 to edge 5
procedure insert_loop(var result: insert_stage_t);
var
  row: directory_row_t;
  hit: boolean;
  way: way_t;
  found_invalid: boolean;
  position: position_t;
begin
  result := insert4;
  row := forward_row(insert5, insert6, insert4.read_data, true, MUTANT != 1);
  assert !row.unknown "insert loop used a directory row read on its write edge";

  hit := false;
  found_invalid := false;
  for w: way_t do
    if !hit & head_array[w].valid then
      if row.way[w].key = insert4.key then
        hit := true;
        way := w;
      end;
    end;
  end;
  if !hit then
    for w := WAYS - 1 to 0 by -1 do
      if !head_array[w].valid then
        found_invalid := true;
        way := w;
      end;
    end;
    if !found_invalid then
      way := replace_way;
      if MUTANT = 5 then
        way := 1 - replace_way;
      end;
    end;
  end;

  -- victim against the abstract least recently inserted key
  if insert4.victim_expected then
    assert !hit & !found_invalid "no replacement where the abstract store evicts";
    assert row.way[way].key = insert4.victim_key "replaced way is not the least recently inserted";
  else
    assert hit | found_invalid "replacement where the abstract store has room";
  end;

  if hit then
    position := head_array[way].head;
    head_array[way].head := (position + 1) % RING;
    if head_array[way].fill < RING then
      head_array[way].fill := head_array[way].fill + 1;
    end;
    if position % BLOCK = 0 then
      head_array[way].older := row.way[way].newer;
      row.way[way].newer := insert4.offset;
    end;
  else
    position := 0;
    row.way[way].key := insert4.key;
    row.way[way].newer := insert4.offset;
    head_array[way].valid := true;
    head_array[way].head := 1;
    head_array[way].fill := 1;
    undefine head_array[way].older;
  end;

  if WAYS = 2 then
    replace_way := 1 - way;
  end;

  row.unknown := false;
  result.row_write := row;
  result.way := way;
  result.position := position;
  undefine result.read_data;
end;

-- probe edge 6: key compare, head array, block choice
procedure probe_block_choice();
var
  row: directory_row_t;
  h: position_t;
  f: fill_t;
  last: position_t;
  before: entry_count_t;
  newer_block: block_t;
  older_exists: boolean;
  after_exists: boolean;
begin
  row := forward_row(insert5, insert6, probe.read_data, MUTANT != 2, MUTANT != 6);
  probe.matched := false;
  for w: way_t do
    if !probe.matched & head_array[w].valid then
      assert !row.unknown "probe key compare used a directory row read on its write edge";
      if row.way[w].key = probe.key then
        probe.matched := true;
        probe.way := w;
      end;
    end;
  end;
  undefine probe.read_data;

  if !probe.matched then
    undefine probe.way;
    return;
  end;

  h := head_array[probe.way].head;
  f := head_array[probe.way].fill;
  last := (h + RING - 1) % RING;
  newer_block := last / BLOCK;
  before := last % BLOCK + 1;
  older_exists := f > before;
  after_exists := f = RING & before < BLOCK;

  if probe.target >= row.way[probe.way].newer then
    probe.block := newer_block;
    probe.first := 0;
    probe.count := before;
  elsif older_exists & MUTANT != 3 & probe.target >= head_array[probe.way].older then
    probe.block := 1 - newer_block;
    probe.first := 0;
    probe.count := BLOCK;
  elsif after_exists & MUTANT != 3 then
    probe.block := newer_block;
    probe.first := before;
    probe.count := BLOCK - before;
  else
    probe.block := newer_block;
    undefine probe.first;
    probe.count := 0;
  end;
end;

-- probe edge 7: run memory read and same-cycle insert forwarding
procedure probe_run_read();
var writes_row: boolean;
begin
  writes_row := false;
  if insert6.valid then
    writes_row := insert6.way = probe.way & insert6.position / BLOCK = probe.block;
  end;
  for e: entry_index_t do
    probe.run_data[e] := run_memory[probe.way][probe.block][e];
    probe.run_unknown[e] := writes_row & insert6.position % BLOCK = e;
  end;
  probe.forward_valid := writes_row & MUTANT != 4;
  if probe.forward_valid then
    probe.forward_index := insert6.position % BLOCK;
    probe.forward_entry.offset := insert6.offset;
    probe.forward_entry.row := insert6.row;
  end;
end;

-- probe edge 8: entry compares, latest match
procedure probe_entry_search();
var
  data: entry_t;
  found: boolean;
  index: entry_index_t;
begin
  found := false;
  undefine probe.result;
  if probe.count > 0 then
    for i := BLOCK - 1 to 0 by -1 do
      if !found & i >= probe.first & i < probe.first + probe.count then
        index := i;
        if probe.forward_valid & probe.forward_index = index then
          data := probe.forward_entry;
        else
          assert !probe.run_unknown[index] "entry compare used a run-memory entry read on its write edge";
          data := probe.run_data[index];
        end;
        if data.offset <= probe.target then
          found := true;
          probe.result.entry := data;
        end;
      end;
    end;
  end;
  if found then
    if probe.target - probe.result.entry.offset <= TOLERANCE then
      probe.result.status := HIT;
    else
      probe.result.status := STALE;
    end;
  else
    probe.result.status := BEFORE_HISTORY;
  end;
  undefine probe.run_data;
  undefine probe.run_unknown;
  undefine probe.forward_index;
  undefine probe.forward_entry;
  undefine probe.forward_valid;
end;

procedure check_result();
begin
  assert probe.result.status = probe.expected.status "result status differs from the abstract store";
  if probe.expected.status = HIT | probe.expected.status = STALE then
    assert probe.result.entry = probe.expected.entry "result entry differs from the abstract store";
  end;
end;

-- one clk edge
procedure clock_edge(ik: key_choice_t; io: offset_t; pk: key_choice_t; pt: offset_t);
var
  next4: insert_stage_t;
  next5: insert_stage_t;
  directory_write: boolean;
begin
  directory_write := insert5.valid;

  -- probe stages
  switch probe.stage
  case 8:
    check_result();
    clear_probe();
  case 7:
    probe_entry_search();
    probe.stage := 8;
  case 6:
    if probe.matched then
      probe_run_read();
      probe.stage := 7;
    else
      probe.result.status := NO_SERIES;
      undefine probe.result.entry;
      probe.stage := 8;
    end;
  case 5:
    probe_block_choice();
    probe.stage := 6;
  case 4:
    probe.read_data := directory_probe;
    probe.read_data.unknown := directory_write;
    probe.stage := 5;
  case 3:
    probe.stage := 4;
  case 0:
  else
    error "probe in an unexpected stage";
  end;

  -- run memory write, edge 7 of an insert
  if insert6.valid then
    run_memory[insert6.way][insert6.position / BLOCK][insert6.position % BLOCK].offset := insert6.offset;
    run_memory[insert6.way][insert6.position / BLOCK][insert6.position % BLOCK].row := insert6.row;
  end;

  -- insert loop, registered at edge 5
  clear_insert(next5);
  if insert4.valid then
    insert_loop(next5);
  end;

  -- insert-copy directory read, edge 4
  next4 := insert3;
  if insert3.valid then
    next4.read_data := directory_insert;
    next4.read_data.unknown := directory_write;
  end;

  -- directory writes, edge 6 of an insert
  if directory_write then
    directory_insert := insert5.row_write;
    directory_probe := insert5.row_write;
  end;

  insert6 := insert5;
  insert5 := next5;
  if insert5.valid then
    undefine insert5.victim_expected;
    undefine insert5.victim_key;
  end;
  insert4 := next4;

  -- new grants, insert before probe of the same cycle
  clear_insert(insert3);
  if ik != KEYS then
    inserts_left := inserts_left - 1;
    insert3.valid := true;
    insert3.key := ik;
    insert3.offset := io;
    abstract_insert(ik, io, insert3.victim_expected, insert3.victim_key);
    insert3.row := series[ik].entries[series[ik].count - 1].row;
  end;
  if pk != KEYS then
    probe.stage := 3;
    probe.key := pk;
    probe.target := pt;
    probe.expected := expected_result(pk, pt);
  end;
end;

procedure reset_lane();
begin
  for w: way_t do
    undefine head_array[w];
    head_array[w].valid := false;
  end;
  replace_way := 0;
  clear_insert(insert3);
  clear_insert(insert4);
  clear_insert(insert5);
  clear_insert(insert6);
  clear_probe();
  clear_abstract();
end;

startstate "power up"
begin
  undefine directory_insert;
  directory_insert.unknown := false;
  undefine directory_probe;
  directory_probe.unknown := false;
  undefine run_memory;
  inserts_left := INSERT_BUDGET;
  reset_lane();
end;

ruleset ik: key_choice_t; io: offset_t; pk: key_choice_t; pt: offset_t do
  rule "clock edge"
    insert_allowed(ik, io) & probe_allowed(pk, pt)
  ==>
  begin
    clock_edge(ik, io, pk, pt);
  end;
end;

-- flush only reaches a drained lane
rule "flush"
  pipeline_empty()
==>
begin
  for w: way_t do
    undefine head_array[w];
    head_array[w].valid := false;
  end;
  replace_way := 0;
  clear_abstract();
end;

rule "core reset"
  true
==>
begin
  reset_lane();
end;

function store_matches(): boolean;
var n: 0..WAYS;
begin
  if insert3.valid | insert4.valid | insert5.valid | insert6.valid then
    return true;
  end;
  n := 0;
  for w: way_t do
    if head_array[w].valid then
      if !series[directory_insert.way[w].key].held then
        return false;
      end;
      n := n + 1;
    end;
  end;
  return n = held_count();
end;

invariant "held series match the abstract store"
  store_matches();
