-- Update pipeline of one bank on one set, cycle by cycle, with lookups that
-- take the SRAM slot first.  Stages: read (the update's SRAM read), data (read
-- data registered), compare (correct, compare, choose the way, registered into
-- the write register), write (when the slot is free).  Updates carry their
-- arrival number as their mapping.
--
-- Left out: ECC (a corrected word is modelled as the word itself), the second
-- queue and its arbiter (update_order.m), the eviction queue and its credits,
-- other sets.  The set has two ways, so the tree is one bit.  The arrival
-- number stands for the bank's arrival stamp, whose width update_order.m
-- checks.

const
  NUM_UPDATES: 4;
  NUM_TAGS: 3;
  QUEUE_DEPTH: 2;

type
  tag_t: 0..NUM_TAGS - 1;
  way_t: 0..1;
  id_t: 0..NUM_UPDATES;
  choice_t: 0..NUM_TAGS;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    id: id_t;
  end;

  set_t: array[way_t] of entry_t;

  update_t: record
    valid: boolean;
    tag: tag_t;
    id: id_t;
  end;

  data_stage_t: record
    valid: boolean;
    tag: tag_t;
    id: id_t;
    ways: set_t;
    plru: way_t;
  end;

  write_stage_t: record
    valid: boolean;
    way: way_t;
    entry: entry_t;
    plru: way_t;
  end;

  written_t: record
    valid: boolean;
    way: way_t;
    entry: entry_t;
  end;

  lookup_t: record
    valid: boolean;
    tag: tag_t;
    cutoff: id_t;
    expected: id_t;
    ways: set_t;
  end;

  result_t: record
    way: way_t;
    evicted: entry_t;
    plru: way_t;
  end;

var
  sram: set_t;
  plru: way_t;
  queue: array[0..QUEUE_DEPTH - 1] of update_t;
  read_stage: update_t;
  data_stage: data_stage_t;
  write_stage: write_stage_t;
  last_write: written_t;
  lookup_read: lookup_t;
  lookup_data: lookup_t;
  lookup_compare: lookup_t;

  arrived: id_t;
  newest: array[tag_t] of id_t;
  evicted: array[1..NUM_UPDATES] of boolean;
  reference: set_t;
  reference_plru: way_t;

procedure clear_entry(var item: entry_t);
begin
  item.valid := false;
  undefine item.tag;
  undefine item.id;
end;

procedure clear_update(var item: update_t);
begin
  item.valid := false;
  undefine item.tag;
  undefine item.id;
end;

procedure clear_lookup(var item: lookup_t);
begin
  item.valid := false;
  undefine item;
  item.valid := false;
end;

function queue_count(): 0..QUEUE_DEPTH;
var
  count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for slot: 0..QUEUE_DEPTH - 1 do
    if queue[slot].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- way choice of one update on a view of the set: hit, lowest free way, victim
function choose(ways: set_t; tree: way_t; tag: tag_t): result_t;
var
  result: result_t;
  found: boolean;
begin
  found := false;
  for way: way_t do
    if !found & ways[way].valid then
      if ways[way].tag = tag then
        found := true;
        result.way := way;
      endif;
    endif;
  endfor;
  for way: way_t do
    if !found & !ways[way].valid then
      found := true;
      result.way := way;
    endif;
  endfor;
  if !found then
    result.way := tree;
  endif;
  result.evicted := ways[result.way];
  if result.evicted.valid then
    if result.evicted.tag = tag then
      clear_entry(result.evicted);
    endif;
  else
    clear_entry(result.evicted);
  endif;
  result.plru := 1 - result.way;
  return result;
end;

-- newest mapping of a tag in a view of the set
function set_match(ways: set_t; tag: tag_t): id_t;
begin
  for way: way_t do
    if ways[way].valid then
      if ways[way].tag = tag then
        return ways[way].id;
      endif;
    endif;
  endfor;
  return 0;
end;

-- lookup compare: queue, read, data and write stages (arrived up to the
-- lookup), the entry written in the cycle after the lookup's read, its data
function lookup_match(item: lookup_t): id_t;
var
  view: set_t;
begin
  for slot: 0..QUEUE_DEPTH - 1 do
    if queue[QUEUE_DEPTH - 1 - slot].valid then
      if queue[QUEUE_DEPTH - 1 - slot].tag = item.tag & queue[QUEUE_DEPTH - 1 - slot].id <= item.cutoff then
        return queue[QUEUE_DEPTH - 1 - slot].id;
      endif;
    endif;
  endfor;
  if read_stage.valid then
    if read_stage.tag = item.tag & read_stage.id <= item.cutoff then
      return read_stage.id;
    endif;
  endif;
  if data_stage.valid then
    if data_stage.tag = item.tag & data_stage.id <= item.cutoff then
      return data_stage.id;
    endif;
  endif;
  if write_stage.valid then
    if write_stage.entry.tag = item.tag & write_stage.entry.id <= item.cutoff then
      return write_stage.entry.id;
    endif;
  endif;
  view := item.ways;
  if last_write.valid then
    view[last_write.way] := last_write.entry;
  endif;
  return set_match(view, item.tag);
end;

ruleset update_choice: choice_t; lookup_choice: choice_t do
rule "cycle"
  true
==>
var
  lookup_slot: boolean;
  write_now: boolean;
  issue: boolean;
  advance: boolean;
  reply: id_t;
  view: set_t;
  result: result_t;
  expected: result_t;
  new_write: write_stage_t;
  written: written_t;
  head: update_t;
begin
  -- slot owner: lookup read, else write, else update read
  lookup_slot := lookup_read.valid;
  write_now := !lookup_slot & write_stage.valid;
  issue := !lookup_slot & !write_stage.valid & queue[0].valid
           & (!data_stage.valid | lookup_choice = NUM_TAGS);

  -- lookup compare
  if lookup_compare.valid then
    reply := lookup_match(lookup_compare);
    assert reply = lookup_compare.expected
      | (reply = 0 & lookup_compare.expected != 0 & evicted[lookup_compare.expected])
      "lookup reply is not the newest mapping";
  endif;

  -- compare stage with the pending write forwarded
  advance := !write_stage.valid | write_now;
  new_write.valid := false;
  undefine new_write.way;
  undefine new_write.entry;
  undefine new_write.plru;
  if data_stage.valid & advance then
    view := data_stage.ways;
    if write_stage.valid then
      view[write_stage.way] := write_stage.entry;
    endif;
    result := choose(view, (write_stage.valid ? write_stage.plru : data_stage.plru), data_stage.tag);
    expected := choose(reference, reference_plru, data_stage.tag);
    assert result.way = expected.way "update takes another way than in sequential order";
    assert result.evicted = expected.evicted "update evicts another entry than in sequential order";
    assert result.plru = expected.plru "tree differs from sequential order";
    reference[expected.way].valid := true;
    reference[expected.way].tag := data_stage.tag;
    reference[expected.way].id := data_stage.id;
    reference_plru := expected.plru;
    if result.evicted.valid then
      evicted[result.evicted.id] := true;
    endif;
    new_write.valid := true;
    new_write.way := result.way;
    new_write.entry.valid := true;
    new_write.entry.tag := data_stage.tag;
    new_write.entry.id := data_stage.id;
    new_write.plru := result.plru;
  endif;

  -- sram and tree write
  written.valid := false;
  undefine written.way;
  undefine written.entry;
  if write_now then
    sram[write_stage.way] := write_stage.entry;
    plru := write_stage.plru;
    written.valid := true;
    written.way := write_stage.way;
    written.entry := write_stage.entry;
  endif;

  -- data stage: new read data holds this cycle's write, a held stage takes it in
  if read_stage.valid then
    assert !data_stage.valid | advance "read data arrives at a stalled data stage";
    data_stage.valid := true;
    data_stage.tag := read_stage.tag;
    data_stage.id := read_stage.id;
    data_stage.ways := sram;
    data_stage.plru := plru;
  elsif data_stage.valid & advance then
    data_stage.valid := false;
    undefine data_stage;
    data_stage.valid := false;
  endif;

  if new_write.valid then
    write_stage := new_write;
  elsif write_now then
    write_stage.valid := false;
    undefine write_stage;
    write_stage.valid := false;
  endif;
  last_write := written;

  -- update read
  if issue then
    head := queue[0];
    for slot: 0..QUEUE_DEPTH - 2 do
      queue[slot] := queue[slot + 1];
    endfor;
    clear_update(queue[QUEUE_DEPTH - 1]);
    read_stage := head;
  else
    clear_update(read_stage);
  endif;

  -- lookup stages, the read takes the sram as it stands before this edge
  lookup_compare := lookup_data;
  lookup_data := lookup_read;
  if lookup_slot then
    lookup_data.ways := sram;
  endif;

  -- update arrival; the top holds back unless the queue has room
  if update_choice < NUM_TAGS & arrived < NUM_UPDATES & queue_count() < QUEUE_DEPTH then
    arrived := arrived + 1;
    newest[update_choice] := arrived;
    for slot: 0..QUEUE_DEPTH - 1 do
      if !queue[slot].valid & (slot = 0 | queue[slot - 1].valid) then
        queue[slot].valid := true;
        queue[slot].tag := update_choice;
        queue[slot].id := arrived;
      endif;
    endfor;
  endif;

  -- lookup at the pins
  if lookup_choice < NUM_TAGS then
    lookup_read.valid := true;
    lookup_read.tag := lookup_choice;
    lookup_read.cutoff := arrived;
    lookup_read.expected := newest[lookup_choice];
    undefine lookup_read.ways;
  else
    clear_lookup(lookup_read);
  endif;
end;
end;

startstate
begin
  for way: way_t do
    clear_entry(sram[way]);
    clear_entry(reference[way]);
  endfor;
  plru := 0;
  reference_plru := 0;
  for slot: 0..QUEUE_DEPTH - 1 do
    clear_update(queue[slot]);
  endfor;
  clear_update(read_stage);
  undefine data_stage;
  data_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine last_write;
  last_write.valid := false;
  clear_lookup(lookup_read);
  clear_lookup(lookup_data);
  clear_lookup(lookup_compare);
  arrived := 0;
  for tag: tag_t do
    newest[tag] := 0;
  endfor;
  for id: 1..NUM_UPDATES do
    evicted[id] := false;
  endfor;
end;

invariant "an idle pipeline leaves the set as sequential application does"
  (queue_count() = 0 & !read_stage.valid & !data_stage.valid & !write_stage.valid)
  -> (sram = reference & plru = reference_plru);

liveness "every update is applied"
  arrived = NUM_UPDATES & queue_count() = 0 & !read_stage.valid & !data_stage.valid & !write_stage.valid;
