-- One set of one bank, cycle by cycle as mje_bank runs it: the input
-- registers, both queues and their arbiter, the shared SRAM slot, the read,
-- data and way select stages, the write buffer, the eviction queue, and the
-- lookup path with its compare against the input registers and the queues.
-- The mapping an update writes is its arrival number, which also orders the
-- queue entries as their stamps do (host first within a cycle).
--
-- Left out: ECC and poison (a word reads back as written), other sets (the
-- sweep writes them in its first cycle, and their updates and lookups only
-- take slots), ways 2 and 3 (the two ways are one pair of the tree, and only
-- that pair's bit is kept), stamp wrap (update_order.m checks it), the
-- eviction credit counter (the top may take the head record in any cycle),
-- and a second checked lookup in flight. A lookup that is not checked still
-- takes its slot, so lookups can fill every cycle.

const
  NUM_UPDATES: 4;
  NUM_TAGS: 3;
  QUEUE_DEPTH: 2;
  WRITE_DEPTH: 2;
  EVICT_DEPTH: 2;
  INIT_CYCLES: 2;
  HOST: 0;
  GC: 1;
  LOOKUP_NONE: NUM_TAGS;

type
  tag_t: 0..NUM_TAGS - 1;
  way_t: 0..1;
  port_t: 0..1;
  id_t: 0..NUM_UPDATES;
  slot_t: 0..QUEUE_DEPTH - 1;
  send_t: 0..NUM_TAGS;
  lookup_t: 0..NUM_TAGS + 1;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    id: id_t;
  end;

  set_t: array[way_t] of entry_t;

  queued_t: record
    valid: boolean;
    tag: tag_t;
    id: id_t;
  end;

  queue_t: array[slot_t] of queued_t;

  pending_t: record
    valid: boolean;
    way: way_t;
    entry: entry_t;
  end;

  choice_t: record
    hit: boolean;
    free: boolean;
    way: way_t;
    victim: entry_t;
    tree: way_t;
  end;

  lookup_a_t: record
    valid: boolean;
    checked: boolean;
    tag: tag_t;
    expected: id_t;
  end;

  lookup_b_t: record
    valid: boolean;
    skip: boolean;
    tag: tag_t;
    expected: id_t;
    port_hit: boolean;
    port_value: id_t;
    host_match: array[slot_t] of boolean;
    gc_match: array[slot_t] of boolean;
  end;

  lookup_c_t: record
    valid: boolean;
    skip: boolean;
    tag: tag_t;
    expected: id_t;
    forward_hit: boolean;
    forward_value: id_t;
  end;

  lookup_d_t: record
    valid: boolean;
    skip: boolean;
    expected: id_t;
    hit_value: id_t;
    forward_hit: boolean;
    forward_value: id_t;
  end;

  update_b_t: record
    valid: boolean;
    tag: tag_t;
    id: id_t;
  end;

  update_c_t: record
    valid: boolean;
    tag: tag_t;
    id: id_t;
    tree: way_t;
  end;

var
  init_busy: boolean;
  init_count: 0..INIT_CYCLES - 1;
  st_ready: boolean;

  sram: set_t;
  read_data: set_t;
  plru: way_t;

  port_in: array[port_t] of update_b_t;
  queue: array[port_t] of queue_t;
  credit_out: array[port_t] of boolean;
  top_credits: array[port_t] of 0..QUEUE_DEPTH;

  lookup_a: lookup_a_t;
  lookup_b: lookup_b_t;
  lookup_c: lookup_c_t;
  lookup_d: lookup_d_t;

  update_b: update_b_t;
  update_c: update_c_t;
  c_ways: set_t;
  write_buffer: array[0..WRITE_DEPTH - 1] of pending_t;

  evict_queue: array[0..EVICT_DEPTH - 1] of entry_t;

  arrived: id_t;
  tags_used: 0..NUM_TAGS;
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

procedure clear_queued(var item: queued_t);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_pending(var item: pending_t);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_update_b(var item: update_b_t);
begin
  undefine item;
  item.valid := false;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.tag = b.tag & a.id = b.id;
end;

function same_set(a: set_t; b: set_t): boolean;
begin
  for way: way_t do
    if !same_entry(a[way], b[way]) then
      return false;
    endif;
  endfor;
  return true;
end;

function queue_count(port: port_t): 0..QUEUE_DEPTH;
var
  count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for slot: slot_t do
    if queue[port][slot].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function write_count(): 0..WRITE_DEPTH;
var
  count: 0..WRITE_DEPTH;
begin
  count := 0;
  for slot: 0..WRITE_DEPTH - 1 do
    if write_buffer[slot].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function evict_count(): 0..EVICT_DEPTH;
var
  count: 0..EVICT_DEPTH;
begin
  count := 0;
  for slot: 0..EVICT_DEPTH - 1 do
    if evict_queue[slot].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function hit_count(ways: set_t; tag: tag_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for way: way_t do
    if ways[way].valid then
      if ways[way].tag = tag then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function updates_in_bank(): boolean;
begin
  return port_in[HOST].valid | port_in[GC].valid | queue_count(HOST) > 0 | queue_count(GC) > 0
         | update_b.valid | update_c.valid | write_count() > 0;
end;

function lookup_in_flight(): boolean;
begin
  return (lookup_a.valid & lookup_a.checked) | lookup_b.valid | lookup_c.valid | lookup_d.valid;
end;

-- tags are interchangeable, so they are taken into use in order
function after_use(used: 0..NUM_TAGS; tag: send_t): 0..NUM_TAGS;
begin
  if tag = used & used < NUM_TAGS then
    return used + 1;
  endif;
  return used;
end;

-- tree of the pair: state 0 picks way 0, a fill points it at the other way
function plru_victim(tree: way_t): way_t;
begin
  return tree;
end;

function plru_touch(way: way_t): way_t;
begin
  return (way = 0 ? 1 : 0);
end;

-- hit way, else lowest free way, else the victim
function choose(ways: set_t; tree: way_t; tag: tag_t): choice_t;
var
  result: choice_t;
begin
  result.hit := false;
  result.free := false;
  for way: way_t do
    if !result.hit & ways[way].valid then
      if ways[way].tag = tag then
        result.hit := true;
        result.way := way;
      endif;
    endif;
  endfor;
  if !result.hit then
    for way: way_t do
      if !result.free & !ways[way].valid then
        result.free := true;
        result.way := way;
      endif;
    endfor;
  endif;
  if !result.hit & !result.free then
    result.way := plru_victim(tree);
    result.victim := ways[result.way];
  else
    clear_entry(result.victim);
  endif;
  result.tree := plru_touch(result.way);
  return result;
end;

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

ruleset host_send: send_t; gc_send: send_t; lookup: lookup_t; evict_ready: boolean do
rule "cycle"
  (host_send = NUM_TAGS | (st_ready & top_credits[HOST] > 0 & arrived < NUM_UPDATES & host_send <= tags_used))
  & (gc_send = NUM_TAGS | (st_ready & top_credits[GC] > 0 & arrived + (host_send < NUM_TAGS ? 1 : 0) < NUM_UPDATES
                           & gc_send <= after_use(tags_used, host_send)))
  & (lookup >= NUM_TAGS | (!lookup_in_flight() & lookup <= after_use(after_use(tags_used, host_send), gc_send)))
  & (!evict_ready | evict_queue[0].valid)
==>
var
  pick_host: boolean;
  waiting: boolean;
  head: queued_t;
  evict_room: boolean;
  init_slot: boolean;
  lookup_slot: boolean;
  write_slot: boolean;
  read_slot: boolean;
  read_word: set_t;
  view: set_t;
  result: choice_t;
  expected: choice_t;
  write_push: boolean;
  pushed: pending_t;
  evict_push: boolean;
  evict_send: boolean;
  lookup_value: id_t;
  reply: id_t;
  newest_slot: array[port_t] of slot_t;
  match_found: array[port_t] of boolean;
  forward_value: id_t;
  queue_hit: boolean;
  plru_read: way_t;
  pop: array[port_t] of boolean;
  credit_in: array[port_t] of boolean;
  next_b: lookup_b_t;
  next_c: lookup_c_t;
  next_d: lookup_d_t;
  slot_free: boolean;
  send: array[port_t] of send_t;
  progress: boolean;
begin
  -- older head first, host on equal stamps
  waiting := queue[HOST][0].valid | queue[GC][0].valid;
  pick_host := queue[HOST][0].valid;
  if queue[HOST][0].valid & queue[GC][0].valid then
    pick_host := queue[HOST][0].id < queue[GC][0].id;
  endif;
  if pick_host then
    head := queue[HOST][0];
  else
    head := queue[GC][0];
  endif;

  -- room for the eviction in way select and for the one to be read
  if update_c.valid then
    evict_room := !evict_queue[EVICT_DEPTH - 2].valid;
  else
    evict_room := !evict_queue[EVICT_DEPTH - 1].valid;
  endif;

  -- slot: init write, lookup read, buffered write, update read
  init_slot := init_busy;
  lookup_slot := lookup_a.valid & !init_busy;
  write_slot := !init_busy & !lookup_a.valid & write_buffer[0].valid;
  read_slot := !init_busy & !lookup_a.valid & !write_buffer[0].valid & !update_b.valid & waiting & evict_room;
  pop[HOST] := read_slot & pick_host;
  pop[GC] := read_slot & !pick_host;
  cover "update read held for the eviction queue"
    !init_busy & !lookup_a.valid & !write_buffer[0].valid & !update_b.valid & waiting & !evict_room;
  cover "older gc head taken before the host head" pop[GC] & queue[HOST][0].valid;

  -- a write in the cycle after the read replaces the word read
  if update_b.valid | (lookup_b.valid & !lookup_b.skip) then
    read_word := read_data;
    if write_slot then
      read_word[write_buffer[0].way] := write_buffer[0].entry;
    endif;
    cover "update read patched by the write after it" update_b.valid & write_slot;
    cover "lookup read patched by the write after it" lookup_b.valid & write_slot;
  else
    undefine read_word;
  endif;
  plru_read := plru;

  -- buffered writes replace the ways they will write, newer first
  if update_c.valid | (lookup_c.valid & !lookup_c.skip) then
    view := c_ways;
    for slot: 0..WRITE_DEPTH - 1 do
      if write_buffer[slot].valid then
        view[write_buffer[slot].way] := write_buffer[slot].entry;
      endif;
    endfor;
    cover "way select takes a buffered write" update_c.valid & write_buffer[0].valid;
    assert !update_c.valid | !write_buffer[1].valid "way select finds two writes waiting";
    cover "lookup takes a buffered write" lookup_c.valid & write_buffer[0].valid;
    cover "lookup takes the newer of two buffered writes" lookup_c.valid & write_buffer[1].valid;
  else
    undefine view;
  endif;

  -- way select against sequential application
  write_push := false;
  evict_push := false;
  undefine pushed;
  if update_c.valid then
    assert hit_count(view, update_c.tag) <= 1 "update sees its tag in two ways";
    result := choose(view, update_c.tree, update_c.tag);
    expected := choose(reference, reference_plru, update_c.tag);
    assert result.way = expected.way "update fills another way than sequential order";
    assert result.tree = expected.tree "tree differs from sequential order";
    assert same_entry(result.victim, expected.victim) "update evicts another entry than sequential order";
    reference[expected.way].valid := true;
    reference[expected.way].tag := update_c.tag;
    reference[expected.way].id := update_c.id;
    reference_plru := expected.tree;
    write_push := true;
    pushed.valid := true;
    pushed.way := result.way;
    pushed.entry.valid := true;
    pushed.entry.tag := update_c.tag;
    pushed.entry.id := update_c.id;
    evict_push := !result.hit & !result.free;
    if evict_push then
      evicted[result.victim.id] := true;
    endif;
  endif;

  -- lookup result from the sram view
  lookup_value := 0;
  if lookup_c.valid & !lookup_c.skip then
    assert hit_count(view, lookup_c.tag) <= 1 "lookup sees its tag in two ways";
    lookup_value := set_match(view, lookup_c.tag);
  endif;

  -- reply: newest pending update, else the sram view
  if lookup_d.valid then
    if lookup_d.skip then
      reply := 0;
    elsif lookup_d.forward_hit then
      reply := lookup_d.forward_value;
    else
      reply := lookup_d.hit_value;
    endif;
    assert reply = lookup_d.expected
      | (reply = 0 & lookup_d.expected != 0 & evicted[lookup_d.expected])
      "lookup reply is not the newest mapping presented up to the lookup";
    cover "lookup misses an evicted mapping" reply = 0 & lookup_d.expected != 0;
    cover "lookup hits a mapping already evicted" reply != 0 & evicted[reply];
    cover "lookup answered from the pending updates" lookup_d.forward_hit;
    cover "lookup during the sweep" lookup_d.skip;
  endif;

  -- queue compare: newest match of each queue, gc newer on equal stamps
  undefine next_c;
  next_c.valid := false;
  if lookup_b.valid then
    for port: port_t do
      match_found[port] := false;
      newest_slot[port] := 0;
      for slot: slot_t do
        if (port = HOST & lookup_b.host_match[slot]) | (port = GC & lookup_b.gc_match[slot]) then
          match_found[port] := true;
          newest_slot[port] := slot;
        endif;
      endfor;
    endfor;
    queue_hit := match_found[HOST] | match_found[GC];
    forward_value := 0;
    if match_found[GC] & (!match_found[HOST]
         | queue[HOST][newest_slot[HOST]].id < queue[GC][newest_slot[GC]].id) then
      forward_value := queue[GC][newest_slot[GC]].id;
    elsif match_found[HOST] then
      forward_value := queue[HOST][newest_slot[HOST]].id;
    endif;
    next_c.valid := true;
    next_c.skip := lookup_b.skip;
    next_c.tag := lookup_b.tag;
    next_c.expected := lookup_b.expected;
    next_c.forward_hit := lookup_b.port_hit | queue_hit;
    cover "lookup matches an input register" lookup_b.port_hit;
    cover "lookup matches both queues" match_found[HOST] & match_found[GC] & !lookup_b.port_hit;
    if lookup_b.port_hit then
      next_c.forward_value := lookup_b.port_value;
    else
      next_c.forward_value := forward_value;
    endif;
  endif;

  -- input register and queue compare in the read slot
  undefine next_b;
  next_b.valid := false;
  if lookup_a.valid & lookup_a.checked then
    next_b.valid := true;
    next_b.skip := init_busy;
    next_b.tag := lookup_a.tag;
    next_b.expected := lookup_a.expected;
    next_b.port_hit := false;
    next_b.port_value := 0;
    for port: port_t do
      if port_in[port].valid then
        if port_in[port].tag = lookup_a.tag then
          next_b.port_hit := true;
          next_b.port_value := port_in[port].id;
        endif;
      endif;
      for slot: slot_t do
        if queue[port][slot].valid then
          if port = HOST then
            next_b.host_match[slot] := queue[port][slot].tag = lookup_a.tag;
          else
            next_b.gc_match[slot] := queue[port][slot].tag = lookup_a.tag;
          endif;
        else
          if port = HOST then
            next_b.host_match[slot] := false;
          else
            next_b.gc_match[slot] := false;
          endif;
        endif;
      endfor;
    endfor;
  endif;

  undefine next_d;
  next_d.valid := false;
  if lookup_c.valid then
    next_d.valid := true;
    next_d.skip := lookup_c.skip;
    next_d.expected := lookup_c.expected;
    next_d.hit_value := lookup_value;
    next_d.forward_hit := lookup_c.forward_hit;
    next_d.forward_value := lookup_c.forward_value;
  endif;

  -- eviction output
  evict_send := evict_queue[0].valid & evict_ready;

  -- deadlock: without a lookup, work in the bank moves every cycle unless
  -- the top takes no eviction; each move brings the bank nearer the end, so
  -- it drains
  progress := port_in[HOST].valid | port_in[GC].valid | read_slot | update_b.valid | update_c.valid
              | write_slot | evict_send;
  if (updates_in_bank() | evict_count() > 0) & !init_busy & !lookup_a.valid & !progress then
    assert evict_queue[0].valid & !evict_ready "bank is stuck";
  endif;

  -- sram: the read returns the set as it was before this edge
  if lookup_slot | read_slot then
    read_data := sram;
  else
    undefine read_data;
  endif;
  if init_slot & init_count = INIT_CYCLES - 1 then
    for way: way_t do
      clear_entry(sram[way]);
    endfor;
  endif;
  if write_slot then
    sram[write_buffer[0].way] := write_buffer[0].entry;
  endif;
  if update_c.valid then
    plru := result.tree;
  endif;

  -- write buffer
  if write_slot then
    for slot: 0..WRITE_DEPTH - 2 do
      write_buffer[slot] := write_buffer[slot + 1];
    endfor;
    clear_pending(write_buffer[WRITE_DEPTH - 1]);
  endif;
  if write_push then
    slot_free := false;
    for slot: 0..WRITE_DEPTH - 1 do
      if !slot_free & !write_buffer[slot].valid then
        write_buffer[slot] := pushed;
        slot_free := true;
      endif;
    endfor;
    assert slot_free "write buffer overflow";
  endif;

  -- eviction queue
  if evict_send then
    for slot: 0..EVICT_DEPTH - 2 do
      evict_queue[slot] := evict_queue[slot + 1];
    endfor;
    clear_entry(evict_queue[EVICT_DEPTH - 1]);
  endif;
  if evict_push then
    slot_free := false;
    for slot: 0..EVICT_DEPTH - 1 do
      if !slot_free & !evict_queue[slot].valid then
        evict_queue[slot] := result.victim;
        slot_free := true;
      endif;
    endfor;
    assert slot_free "eviction queue overflow";
  endif;
  cover "eviction queue full" evict_queue[EVICT_DEPTH - 1].valid;

  -- pipeline registers
  if update_b.valid | lookup_b.valid then
    c_ways := read_word;
  else
    undefine c_ways;
  endif;
  lookup_d := next_d;
  lookup_c := next_c;
  lookup_b := next_b;
  if update_b.valid then
    update_c.valid := true;
    update_c.tag := update_b.tag;
    update_c.id := update_b.id;
    update_c.tree := plru_read;
  else
    undefine update_c;
    update_c.valid := false;
  endif;
  if read_slot then
    update_b.valid := true;
    update_b.tag := head.tag;
    update_b.id := head.id;
  else
    clear_update_b(update_b);
  endif;

  -- queues: pop the picked head, push the input registers
  for port: port_t do
    if pop[port] then
      for slot: 0..QUEUE_DEPTH - 2 do
        queue[port][slot] := queue[port][slot + 1];
      endfor;
      clear_queued(queue[port][QUEUE_DEPTH - 1]);
    endif;
    if port_in[port].valid then
      slot_free := false;
      for slot: slot_t do
        if !slot_free & !queue[port][slot].valid then
          queue[port][slot].valid := true;
          queue[port][slot].tag := port_in[port].tag;
          queue[port][slot].id := port_in[port].id;
          slot_free := true;
        endif;
      endfor;
      assert slot_free "update reaches a full queue";
    endif;
    cover "queue full" queue[port][QUEUE_DEPTH - 1].valid;
  endfor;

  -- credits to the top
  for port: port_t do
    credit_in[port] := credit_out[port];
    credit_out[port] := pop[port];
  endfor;

  -- updates at the pins, host first in a cycle
  send[HOST] := host_send;
  send[GC] := gc_send;
  for port: port_t do
    if credit_in[port] then
      top_credits[port] := top_credits[port] + 1;
    endif;
    if send[port] < NUM_TAGS then
      tags_used := after_use(tags_used, send[port]);
      top_credits[port] := top_credits[port] - 1;
      arrived := arrived + 1;
      newest[send[port]] := arrived;
      port_in[port].valid := true;
      port_in[port].tag := send[port];
      port_in[port].id := arrived;
    else
      clear_update_b(port_in[port]);
    endif;
  endfor;

  -- init sweep, one set a cycle
  st_ready := !init_busy;
  if init_busy then
    if init_count = INIT_CYCLES - 1 then
      init_busy := false;
    else
      init_count := init_count + 1;
    endif;
  endif;

  -- lookup at the pins
  undefine lookup_a;
  lookup_a.valid := lookup != LOOKUP_NONE;
  lookup_a.checked := lookup < NUM_TAGS;
  if lookup < NUM_TAGS then
    tags_used := after_use(tags_used, lookup);
    lookup_a.tag := lookup;
    lookup_a.expected := newest[lookup];
  endif;
end;
end;

startstate
begin
  init_busy := true;
  init_count := 0;
  st_ready := false;
  undefine sram;
  undefine read_data;
  plru := 0;
  for port: port_t do
    clear_update_b(port_in[port]);
    for slot: slot_t do
      clear_queued(queue[port][slot]);
    endfor;
    credit_out[port] := false;
    top_credits[port] := QUEUE_DEPTH;
  endfor;
  undefine lookup_a;
  lookup_a.valid := false;
  undefine lookup_b;
  lookup_b.valid := false;
  undefine lookup_c;
  lookup_c.valid := false;
  undefine lookup_d;
  lookup_d.valid := false;
  clear_update_b(update_b);
  undefine update_c;
  update_c.valid := false;
  undefine c_ways;
  for slot: 0..WRITE_DEPTH - 1 do
    clear_pending(write_buffer[slot]);
  endfor;
  for slot: 0..EVICT_DEPTH - 1 do
    clear_entry(evict_queue[slot]);
  endfor;
  -- a record of another set waits, so that a few updates meet a full queue
  evict_queue[0].valid := true;
  evict_queue[0].id := 0;
  arrived := 0;
  tags_used := 0;
  for tag: tag_t do
    newest[tag] := 0;
  endfor;
  for id: 1..NUM_UPDATES do
    evicted[id] := false;
  endfor;
  for way: way_t do
    clear_entry(reference[way]);
  endfor;
  reference_plru := 0;
end;

invariant "an idle bank holds the set as sequential application leaves it"
  (!init_busy & !updates_in_bank()) -> (same_set(sram, reference) & plru = reference_plru);

invariant "queue credits are conserved"
  forall port: port_t do
    top_credits[port] + queue_count(port) + (port_in[port].valid ? 1 : 0) + (credit_out[port] ? 1 : 0) = QUEUE_DEPTH
  endforall;
