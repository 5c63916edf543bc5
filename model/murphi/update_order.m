-- Updates and lookups of two pages that share one set of one bank, one clock
-- cycle per rule.  Updates carry their acceptance number, which is also the
-- mapping they write, so the order and the newest mapping can be checked.
--
-- Left out: the second and later banks, the hash (pages are given by index),
-- ECC, reset and initialisation.  The set has one way, so a write of the other
-- page evicts.  The bank applies a picked update in its pick cycle, and its
-- arbiter may pick in every cycle: the slot rules that hold a read back
-- (lookup read and buffered write first, one read in the read data stage) and
-- the pipeline behind the pick are checked cycle by cycle in bank_pipeline.m.
-- The lookup compare is taken in the cycle the lookup reaches the bank pins,
-- against the updates at the pins, both queues and the set, with no stamp
-- filter.  Every register station is one cycle; only equal update and lookup
-- paths matter.

const
  NUM_UPDATES: 5;
  BUFFER_DEPTH: 2;
  QUEUE_DEPTH: 2;
  EVICT_CREDITS: 1;
  STAMP_RANGE: 8;
  HOST: 0;
  GC: 1;

type
  page_t: 0..1;
  port_t: 0..1;
  id_t: 0..NUM_UPDATES;
  stamp_t: 0..STAMP_RANGE - 1;
  choice_t: 0..2;

  update_t: record
    valid: boolean;
    page: page_t;
    id: id_t;
  end;

  entry_t: record
    valid: boolean;
    page: page_t;
    id: id_t;
    stamp: stamp_t;
  end;

  lookup_t: record
    valid: boolean;
    page: page_t;
    expected: id_t;
    top: id_t;
  end;

var
  buffer: array[port_t] of array[0..BUFFER_DEPTH - 1] of update_t;
  credits: array[port_t] of 0..QUEUE_DEPTH;
  station: array[port_t] of update_t;
  credit_return: array[port_t] of boolean;
  lookup_input: lookup_t;
  lookup_station: lookup_t;

  queue: array[port_t] of array[0..QUEUE_DEPTH - 1] of entry_t;
  arrival_count: stamp_t;
  cache: update_t;
  bank_eviction: update_t;

  evict_credits: 0..EVICT_CREDITS;
  evict_station: update_t;
  evict_credit_return: boolean;
  merge_count: 0..EVICT_CREDITS;

  accepted: id_t;
  newest: array[page_t] of id_t;
  applied: array[page_t] of id_t;
  evicted: array[1..NUM_UPDATES] of boolean;

procedure clear_update(var item: update_t);
begin
  item.valid := false;
  undefine item.page;
  undefine item.id;
end;

procedure clear_entry(var item: entry_t);
begin
  item.valid := false;
  undefine item.page;
  undefine item.id;
  undefine item.stamp;
end;

procedure clear_lookup(var item: lookup_t);
begin
  item.valid := false;
  undefine item.page;
  undefine item.expected;
  undefine item.top;
end;

-- a is older than b or arrived in the same cycle
function older(a: stamp_t; b: stamp_t): boolean;
begin
  return (b + STAMP_RANGE - a) % STAMP_RANGE < STAMP_RANGE / 2;
end;

function buffer_count(port: port_t): 0..BUFFER_DEPTH;
var
  count: 0..BUFFER_DEPTH;
begin
  count := 0;
  for slot: 0..BUFFER_DEPTH - 1 do
    if buffer[port][slot].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function queue_count(port: port_t): 0..QUEUE_DEPTH;
var
  count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for slot: 0..QUEUE_DEPTH - 1 do
    if queue[port][slot].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- newest update to the page in both input buffers, by acceptance number
function top_match(page: page_t): id_t;
var
  best: id_t;
begin
  best := 0;
  for port: port_t do
    for slot: 0..BUFFER_DEPTH - 1 do
      if buffer[port][slot].valid then
        if buffer[port][slot].page = page & buffer[port][slot].id > best then
          best := buffer[port][slot].id;
        endif;
      endif;
    endfor;
  endfor;
  return best;
end;

-- a head waits while the other buffer holds an older update to its page
function other_holds_older(port: port_t): boolean;
var
  other: port_t;
begin
  other := 1 - port;
  for slot: 0..BUFFER_DEPTH - 1 do
    if buffer[other][slot].valid then
      if buffer[other][slot].page = buffer[port][0].page & buffer[other][slot].id < buffer[port][0].id then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- bank compare: queues and pins newest first by stamp, GC newer on a tie, then the set
function bank_match(page: page_t): id_t;
var
  found: boolean;
  best: id_t;
  best_stamp: stamp_t;
begin
  found := false;
  best := 0;
  best_stamp := 0;
  for port: port_t do
    for slot: 0..QUEUE_DEPTH - 1 do
      if queue[port][slot].valid then
        if queue[port][slot].page = page & (!found | older(best_stamp, queue[port][slot].stamp)) then
          found := true;
          best := queue[port][slot].id;
          best_stamp := queue[port][slot].stamp;
        endif;
      endif;
    endfor;
  endfor;
  for port: port_t do
    if station[port].valid then
      if station[port].page = page then
        found := true;
        best := station[port].id;
      endif;
    endif;
  endfor;
  if found then
    return best;
  endif;
  if cache.valid then
    if cache.page = page then
      return cache.id;
    endif;
  endif;
  return 0;
end;

procedure pop_buffer(port: port_t);
begin
  for slot: 0..BUFFER_DEPTH - 2 do
    buffer[port][slot] := buffer[port][slot + 1];
  endfor;
  clear_update(buffer[port][BUFFER_DEPTH - 1]);
end;

procedure push_buffer(port: port_t; page: page_t; id: id_t);
var
  done: boolean;
begin
  done := false;
  for slot: 0..BUFFER_DEPTH - 1 do
    if !done & !buffer[port][slot].valid then
      buffer[port][slot].valid := true;
      buffer[port][slot].page := page;
      buffer[port][slot].id := id;
      done := true;
    endif;
  endfor;
  assert done "input buffer overflow";
end;

procedure pop_queue(port: port_t);
begin
  for slot: 0..QUEUE_DEPTH - 2 do
    queue[port][slot] := queue[port][slot + 1];
  endfor;
  clear_entry(queue[port][QUEUE_DEPTH - 1]);
end;

procedure push_queue(port: port_t; item: update_t; stamp: stamp_t);
var
  done: boolean;
begin
  done := false;
  for slot: 0..QUEUE_DEPTH - 1 do
    if !done & !queue[port][slot].valid then
      queue[port][slot].valid := true;
      queue[port][slot].page := item.page;
      queue[port][slot].id := item.id;
      queue[port][slot].stamp := stamp;
      done := true;
    endif;
  endfor;
  assert done "update reaches a full bank queue";
end;

procedure apply_update(item: entry_t);
begin
  assert item.id > applied[item.page] "updates to one page applied out of acceptance order";
  applied[item.page] := item.id;
  if cache.valid & cache.page = item.page then
    cache.id := item.id;
  else
    if cache.valid then
      bank_eviction := cache;
      evicted[cache.id] := true;
    endif;
    cache.valid := true;
    cache.page := item.page;
    cache.id := item.id;
  endif;
end;

ruleset host_choice: choice_t; gc_choice: choice_t; lookup_choice: choice_t; sink_ready: boolean do
rule "cycle"
  true
==>
var
  reply: id_t;
  dispatch: array[port_t] of boolean;
  returned: array[port_t] of boolean;
  leaving: array[port_t] of boolean;
  arrived: boolean;
  evict_space: boolean;
  evict_returned: boolean;
  pick_host: boolean;
  pick_gc: boolean;
  ready: array[port_t] of boolean;
  offer: array[port_t] of choice_t;
begin
  -- lookup reply at the bank pins, top match first
  if lookup_station.valid then
    reply := lookup_station.top;
    if reply = 0 then
      reply := bank_match(lookup_station.page);
    endif;
    assert reply = lookup_station.expected
      | (reply = 0 & lookup_station.expected != 0 & evicted[lookup_station.expected])
      "lookup reply is not the newest accepted mapping";
  endif;

  -- eviction path to the merge
  evict_returned := evict_credit_return;
  evict_credit_return := false;
  if merge_count > 0 & sink_ready then
    merge_count := merge_count - 1;
    evict_credit_return := true;
  endif;
  if evict_station.valid then
    assert merge_count < EVICT_CREDITS "eviction reaches a full merge buffer";
    merge_count := merge_count + 1;
  endif;
  evict_space := !bank_eviction.valid;
  clear_update(evict_station);
  if bank_eviction.valid & evict_credits > 0 then
    evict_station := bank_eviction;
    clear_update(bank_eviction);
    evict_credits := evict_credits - 1;
  endif;
  if evict_returned then
    assert evict_credits < EVICT_CREDITS "eviction credit above its limit";
    evict_credits := evict_credits + 1;
  endif;

  -- bank arbiter, older head first, host on a tie
  pick_host := false;
  pick_gc := false;
  if evict_space then
    if queue[HOST][0].valid then
      if !queue[GC][0].valid then
        pick_host := true;
      elsif older(queue[HOST][0].stamp, queue[GC][0].stamp) then
        pick_host := true;
      else
        pick_gc := true;
      endif;
    elsif queue[GC][0].valid then
      pick_gc := true;
    endif;
  endif;
  leaving[HOST] := pick_host;
  leaving[GC] := pick_gc;
  if pick_host then
    apply_update(queue[HOST][0]);
    pop_queue(HOST);
  endif;
  if pick_gc then
    apply_update(queue[GC][0]);
    pop_queue(GC);
  endif;

  -- arrivals at the bank pins
  arrived := false;
  for port: port_t do
    if station[port].valid then
      push_queue(port, station[port], arrival_count);
      arrived := true;
    endif;
  endfor;
  if arrived then
    arrival_count := (arrival_count + 1) % STAMP_RANGE;
  endif;

  -- credits back to the top
  for port: port_t do
    returned[port] := credit_return[port];
    credit_return[port] := leaving[port];
  endfor;

  -- dispatch from the input buffers
  for port: port_t do
    dispatch[port] := false;
    if buffer[port][0].valid & credits[port] > 0 then
      dispatch[port] := !other_holds_older(port);
    endif;
  endfor;
  for port: port_t do
    ready[port] := buffer_count(port) < BUFFER_DEPTH;
  endfor;
  if lookup_input.valid then
    lookup_station := lookup_input;
    lookup_station.top := top_match(lookup_input.page);
  else
    clear_lookup(lookup_station);
  endif;
  for port: port_t do
    if dispatch[port] then
      station[port] := buffer[port][0];
      pop_buffer(port);
      credits[port] := credits[port] - 1;
    else
      clear_update(station[port]);
    endif;
    if returned[port] then
      assert credits[port] < QUEUE_DEPTH "queue credit above its limit";
      credits[port] := credits[port] + 1;
    endif;
  endfor;

  -- acceptance, host first within a cycle
  offer[HOST] := host_choice;
  offer[GC] := gc_choice;
  for port: port_t do
    if offer[port] < 2 & ready[port] & accepted < NUM_UPDATES then
      accepted := accepted + 1;
      push_buffer(port, offer[port], accepted);
      newest[offer[port]] := accepted;
    endif;
  endfor;

  -- lookup input register
  if lookup_choice < 2 then
    lookup_input.valid := true;
    lookup_input.page := lookup_choice;
    lookup_input.expected := newest[lookup_choice];
    undefine lookup_input.top;
  else
    clear_lookup(lookup_input);
  endif;
end;
end;

startstate
begin
  for port: port_t do
    for slot: 0..BUFFER_DEPTH - 1 do
      clear_update(buffer[port][slot]);
    endfor;
    for slot: 0..QUEUE_DEPTH - 1 do
      clear_entry(queue[port][slot]);
    endfor;
    credits[port] := QUEUE_DEPTH;
    clear_update(station[port]);
    credit_return[port] := false;
  endfor;
  clear_lookup(lookup_input);
  clear_lookup(lookup_station);
  arrival_count := 0;
  clear_update(cache);
  clear_update(bank_eviction);
  evict_credits := EVICT_CREDITS;
  clear_update(evict_station);
  evict_credit_return := false;
  merge_count := 0;
  accepted := 0;
  for page: page_t do
    newest[page] := 0;
    applied[page] := 0;
  endfor;
  for id: 1..NUM_UPDATES do
    evicted[id] := false;
  endfor;
end;

invariant "queue credits are conserved"
  forall port: port_t do
    credits[port] + queue_count(port) + (station[port].valid ? 1 : 0) + (credit_return[port] ? 1 : 0) = QUEUE_DEPTH
  endforall;

invariant "eviction credits are conserved"
  evict_credits + (evict_station.valid ? 1 : 0) + merge_count + (evict_credit_return ? 1 : 0) = EVICT_CREDITS;

invariant "an idle engine holds the newest mapping of every page or has evicted it"
  (accepted = NUM_UPDATES & buffer_count(HOST) = 0 & buffer_count(GC) = 0
   & !station[HOST].valid & !station[GC].valid & queue_count(HOST) = 0 & queue_count(GC) = 0)
  ->
  forall page: page_t do
    newest[page] = 0 | evicted[newest[page]] | (cache.valid & cache.page = page & cache.id = newest[page])
  endforall;

liveness "every update is accepted and the engine drains"
  accepted = NUM_UPDATES & buffer_count(HOST) = 0 & buffer_count(GC) = 0
  & !station[HOST].valid & !station[GC].valid & queue_count(HOST) = 0 & queue_count(GC) = 0
  & !bank_eviction.valid & !evict_station.valid & merge_count = 0;
