-- CONSTANTS AND TYPES

const
  LINE_COUNT: 4;
  SET_COUNT: 2;
  WAY_COUNT: 2;
  SQ_SIZE: 3;
  LQ_SIZE: 2;
  FB_COUNT: 2;
  BEATS: 1;
  TRACKED_LINE: 0;

type
  line_t: 0..LINE_COUNT-1;
  set_t: 0..SET_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  way_or_none_t: 0..WAY_COUNT;          -- WAY_COUNT means none
  tag_t: 0..LINE_COUNT/SET_COUNT-1;
  value_t: 0..1;
  half_t: 0..1;
  sq_t: 0..SQ_SIZE-1;
  sq_count_t: 0..SQ_SIZE;
  lq_t: scalarset(LQ_SIZE);
  fb_t: 0..FB_COUNT-1;
  fb_or_none_t: 0..FB_COUNT;            -- FB_COUNT means none
  beat_t: 0..BEATS;
  credit_t: 0..FB_COUNT*BEATS;

  tag_entry_t: record
    valid: boolean;
    dirty: boolean;
    tag: tag_t;
  end;

  load_entry_t: record
    busy: boolean;
    line: line_t;
    cross: boolean;
    store_mask: array[sq_t] of boolean;
    wait_drain: boolean;
    ready: boolean;
  end;

  store_entry_t: record
    line: line_t;
    data: value_t;
    committed: boolean;
    pair: boolean;                      -- first entry of a crossing store
    load_mask: array[lq_t] of boolean;
  end;

  fill_buffer_t: record
    busy: boolean;
    line: line_t;
    victim: way_t;
    victim_dirty: boolean;              -- dirty victim not yet copied out
    requested: boolean;
    credits: beat_t;
    beats: beat_t;
    data: value_t;
  end;

  bus_fill_t: record
    line: line_t;
    data: value_t;
    sent: beat_t;
  end;

-- STATE

var
  -- core
  core_memory: array[line_t] of value_t;          -- program order
  core_slot_busy: array[lq_t] of boolean;
  core_expected: array[lq_t] of array[half_t] of value_t;
  core_uncommitted: sq_count_t;

  -- run setup, fixed from the start state
  core_reset_allowed: boolean;
  way_toggle_allowed: boolean;
  crossing_loads: boolean;
  crossing_from_two: boolean;
  crossing_stores: boolean;
  liveness_checked: boolean;
  in_flight_limit: 2..3;

  -- unit
  load_queue: array[lq_t] of load_entry_t;
  load_older: array[lq_t] of array[lq_t] of boolean;
  store_queue: array[sq_t] of store_entry_t;
  store_count: sq_count_t;
  tags: array[set_t] of array[way_t] of tag_entry_t;
  lru: array[set_t] of way_t;
  banks: array[set_t] of array[way_t] of value_t;
  fill_buffers: array[fb_t] of fill_buffer_t;
  fill_order: array[fb_t] of fb_t;
  fill_order_count: 0..FB_COUNT;
  way_disable: array[way_t] of boolean;
  forward_disable: boolean;

  -- fill request link
  fill_request_valid: boolean;
  fill_request_buffer: fb_t;

  -- eviction link
  evict_valid: boolean;
  evict_line: line_t;
  evict_data: value_t;

  -- bus interface
  memory: array[line_t] of value_t;
  bus_fills: array[fb_t] of bus_fill_t;
  bus_fill_count: 0..FB_COUNT;
  bus_credits: credit_t;

  -- drained stores only
  drained_memory: array[line_t] of value_t;

  -- derived from the rest of the state after every step
  unit_busy: boolean;

-- ADDRESS FUNCTIONS

function set_of(line: line_t): set_t;
begin
  return line % SET_COUNT;
end;

function tag_of(line: line_t): tag_t;
begin
  return line / SET_COUNT;
end;

function line_of(set: set_t; tag: tag_t): line_t;
begin
  return tag * SET_COUNT + set;
end;

function next_line(line: line_t): line_t;
begin
  return (line + 1) % LINE_COUNT;
end;

function half_line(entry: load_entry_t; half: half_t): line_t;
begin
  if half = 0 then
    return entry.line;
  endif;
  return next_line(entry.line);
end;

-- CACHE QUERIES

function hit_way(line: line_t): way_or_none_t;
begin
  for way: way_t do
    if tags[set_of(line)][way].valid & tags[set_of(line)][way].tag = tag_of(line) then
      return way;
    endif;
  endfor;
  return WAY_COUNT;
end;

function fill_buffer_of(line: line_t): fb_or_none_t;
begin
  for buffer: fb_t do
    if fill_buffers[buffer].busy & fill_buffers[buffer].line = line then
      return buffer;
    endif;
  endfor;
  return FB_COUNT;
end;

function free_fill_buffer(): fb_or_none_t;
begin
  for buffer: fb_t do
    if !fill_buffers[buffer].busy then
      return buffer;
    endif;
  endfor;
  return FB_COUNT;
end;

function claimed(set: set_t; way: way_t): boolean;
begin
  return exists buffer: fb_t do
    fill_buffers[buffer].busy & set_of(fill_buffers[buffer].line) = set & fill_buffers[buffer].victim = way
  endexists;
end;

function oldest_load(entry: lq_t): boolean;
begin
  return load_queue[entry].busy &
    forall other: lq_t do
      other = entry | !load_queue[other].busy | !load_older[other][entry]
    endforall;
end;

-- The oldest load keeps its lines unless it waits for a drain with forwarding disabled.
function protected_line(line: line_t): boolean;
begin
  return exists entry: lq_t do
    oldest_load(entry) & !load_queue[entry].wait_drain &
    (load_queue[entry].line = line | (load_queue[entry].cross & next_line(load_queue[entry].line) = line))
  endexists;
end;

function eligible(set: set_t; way: way_t): boolean;
begin
  if way_disable[way] | claimed(set, way) then
    return false;
  endif;
  return !(tags[set][way].valid & protected_line(line_of(set, tags[set][way].tag)));
end;

function victim_way(set: set_t): way_or_none_t;
begin
  if eligible(set, lru[set]) then
    return lru[set];
  endif;
  if eligible(set, 1 - lru[set]) then
    return 1 - lru[set];
  endif;
  return WAY_COUNT;
end;

-- Youngest store entry on the line among those masked, or SQ_SIZE.
function forward_entry(mask: array[sq_t] of boolean; line: line_t): 0..SQ_SIZE;
var found: 0..SQ_SIZE;
begin
  found := SQ_SIZE;
  for entry: sq_t do
    if entry < store_count & mask[entry] & store_queue[entry].line = line then
      found := entry;
    endif;
  endfor;
  return found;
end;

function dirty_victim_line(buffer: fb_t; line: line_t): boolean;
var set: set_t;
begin
  if !fill_buffers[buffer].busy then
    return false;
  endif;
  set := set_of(fill_buffers[buffer].line);
  return fill_buffers[buffer].victim_dirty & line_of(set, tags[set][fill_buffers[buffer].victim].tag) = line;
end;

function in_flight(): 0..LQ_SIZE+SQ_SIZE;
var count: 0..LQ_SIZE+SQ_SIZE;
begin
  count := 0;
  for entry: lq_t do
    if load_queue[entry].busy then
      count := count + 1;
    endif;
  endfor;
  for entry: sq_t do
    if entry < store_count then
      if entry = 0 | !store_queue[entry - 1].pair then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- OWNERSHIP

function owner_count(line: line_t): 0..5;
var count: 0..5;
begin
  count := 0;
  for way: way_t do
    if tags[set_of(line)][way].valid & tags[set_of(line)][way].dirty & tags[set_of(line)][way].tag = tag_of(line) then
      count := count + 1;
    endif;
  endfor;
  for buffer: fb_t do
    if dirty_victim_line(buffer, line) then
      count := count + 1;
    endif;
  endfor;
  if evict_valid & evict_line = line then
    count := count + 1;
  endif;
  return count;
end;

-- UNIT ACTIONS

function can_allocate(line: line_t): boolean;
begin
  return free_fill_buffer() != FB_COUNT & fill_buffer_of(line) = FB_COUNT & victim_way(set_of(line)) != WAY_COUNT;
end;

procedure allocate_fill(line: line_t);
var buffer: fb_t;
var way: way_t;
var set: set_t;
begin
  if !can_allocate(line) then
    return;
  endif;
  set := set_of(line);
  buffer := free_fill_buffer();
  way := victim_way(set);

  fill_buffers[buffer].busy := true;
  fill_buffers[buffer].line := line;
  fill_buffers[buffer].victim := way;
  fill_buffers[buffer].victim_dirty := tags[set][way].valid & tags[set][way].dirty;
  fill_buffers[buffer].requested := false;
  fill_buffers[buffer].credits := 0;
  fill_buffers[buffer].beats := 0;
  undefine fill_buffers[buffer].data;

  -- A clean victim is dropped at once, a dirty one keeps tag and data until copied.
  if tags[set][way].valid & tags[set][way].dirty then
    tags[set][way].valid := false;
  else
    undefine tags[set][way];
    tags[set][way].valid := false;
    undefine banks[set][way];
  endif;
  lru[set] := 1 - way;
end;

procedure wake_loads();
begin
  for entry: lq_t do
    if load_queue[entry].busy then
      load_queue[entry].ready := true;
    endif;
  endfor;
end;

procedure drop_store_entries(count: sq_count_t);
begin
  for entry: sq_t do
    if entry + count < store_count then
      store_queue[entry] := store_queue[entry + count];
    else
      undefine store_queue[entry];
    endif;
  endfor;
  store_count := store_count - count;

  for load: lq_t do
    if load_queue[load].busy then
      for entry: sq_t do
        if entry + count < SQ_SIZE then
          load_queue[load].store_mask[entry] := load_queue[load].store_mask[entry + count];
        else
          load_queue[load].store_mask[entry] := false;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure clear_load(entry: lq_t);
begin
  load_queue[entry].busy := false;
  undefine load_queue[entry].line;
  undefine load_queue[entry].cross;
  undefine load_queue[entry].store_mask;
  undefine load_queue[entry].wait_drain;
  undefine load_queue[entry].ready;
  for other: lq_t do
    undefine load_older[other][entry];
    undefine load_older[entry][other];
  endfor;
end;

procedure clear_fill_buffer(buffer: fb_t);
begin
  fill_buffers[buffer].busy := false;
  undefine fill_buffers[buffer].line;
  undefine fill_buffers[buffer].victim;
  undefine fill_buffers[buffer].victim_dirty;
  undefine fill_buffers[buffer].requested;
  undefine fill_buffers[buffer].credits;
  undefine fill_buffers[buffer].beats;
  undefine fill_buffers[buffer].data;
end;

procedure clear_unit();
begin
  for entry: lq_t do
    clear_load(entry);
    core_slot_busy[entry] := false;
    undefine core_expected[entry];
  endfor;
  undefine store_queue;
  store_count := 0;
  core_uncommitted := 0;

  for set: set_t do
    for way: way_t do
      undefine tags[set][way];
      tags[set][way].valid := false;
    endfor;
    lru[set] := 0;
  endfor;
  undefine banks;

  for buffer: fb_t do
    clear_fill_buffer(buffer);
  endfor;
  undefine fill_order;
  fill_order_count := 0;
  fill_request_valid := false;
  undefine fill_request_buffer;
  for way: way_t do
    way_disable[way] := false;
  endfor;
  forward_disable := false;

  evict_valid := false;
  undefine evict_line;
  undefine evict_data;

  undefine bus_fills;
  bus_fill_count := 0;
  bus_credits := 0;
end;

-- UNIT STEP CONDITIONS

function head_missing_line(): 0..SQ_SIZE;
begin
  if store_count = 0 then
    return SQ_SIZE;
  endif;
  if !store_queue[0].committed then
    return SQ_SIZE;
  endif;
  if hit_way(store_queue[0].line) = WAY_COUNT then
    return 0;
  endif;
  if store_queue[0].pair & hit_way(store_queue[1].line) = WAY_COUNT then
    return 1;
  endif;
  return SQ_SIZE;
end;

function head_request_ready(): boolean;
var entry: 0..SQ_SIZE;
begin
  entry := head_missing_line();
  return entry != SQ_SIZE & can_allocate(store_queue[entry].line);
end;

function drain_ready(): boolean;
begin
  return store_count > 0 & store_queue[0].committed & head_missing_line() = SQ_SIZE &
    forall load: lq_t do !store_queue[0].load_mask[load] endforall &
    (!store_queue[0].pair | forall load: lq_t do !store_queue[1].load_mask[load] endforall);
end;

function copy_ready(buffer: fb_t): boolean;
begin
  return fill_buffers[buffer].busy & fill_buffers[buffer].victim_dirty & !evict_valid;
end;

-- A fill request waits for the eviction of its line and for a dirty victim of the other buffer.
function raise_ready(buffer: fb_t): boolean;
begin
  return fill_buffers[buffer].busy & !fill_buffers[buffer].requested & !fill_request_valid &
    !(evict_valid & evict_line = fill_buffers[buffer].line) &
    forall other: fb_t do
      other = buffer | !dirty_victim_line(other, fill_buffers[buffer].line)
    endforall;
end;

function credit_ready(): boolean;
begin
  return exists position: fb_t do
    position < fill_order_count & fill_buffers[fill_order[position]].credits < BEATS
  endexists;
end;

function complete_ready(buffer: fb_t): boolean;
begin
  return fill_buffers[buffer].busy & fill_buffers[buffer].beats = BEATS & !fill_buffers[buffer].victim_dirty;
end;

function unit_idle(): boolean;
begin
  return !head_request_ready() & !drain_ready() & !credit_ready() &
    forall entry: lq_t do !(load_queue[entry].busy & load_queue[entry].ready) endforall &
    forall buffer: fb_t do
      !copy_ready(buffer) & !raise_ready(buffer) & !complete_ready(buffer)
    endforall;
end;

-- The unit finishes its own work before the next message arrives, so every message
-- rule waits for unit_busy to fall. The flag adds no states, since it follows from the others.
procedure settle();
begin
  unit_busy := !unit_idle();
end;

-- UNIT STEPS

ruleset slot: lq_t do
  rule "load pass"
    load_queue[slot].busy & load_queue[slot].ready
  ==>
  var hit: array[half_t] of boolean;
  var overlap: boolean;
  var data: array[half_t] of value_t;
  var source: 0..SQ_SIZE;
  var line: line_t;
  var halves: 1..2;
  begin
    halves := load_queue[slot].cross ? 2 : 1;
    overlap := false;
    undefine data;
    for half: half_t do
      if half < halves then
        line := half_line(load_queue[slot], half);
        hit[half] := hit_way(line) != WAY_COUNT;
        source := forward_entry(load_queue[slot].store_mask, line);
        if source != SQ_SIZE then
          overlap := true;
          data[half] := store_queue[source].data;
        elsif hit[half] then
          data[half] := banks[set_of(line)][hit_way(line)];
        endif;
      else
        hit[half] := true;
      endif;
    endfor;

    if hit[0] & hit[1] & !(forward_disable & overlap) then
      -- response
      if !core_slot_busy[slot] then
        error "response for an idle slot";
      endif;
      for half: half_t do
        if half < halves then
          assert data[half] = core_expected[slot][half] "load data differs from program order";
          line := half_line(load_queue[slot], half);
          lru[set_of(line)] := 1 - hit_way(line);
        endif;
      endfor;
      core_slot_busy[slot] := false;
      undefine core_expected[slot];

      clear_load(slot);
      for entry: sq_t do
        if entry < store_count then
          store_queue[entry].load_mask[slot] := false;
        endif;
      endfor;
      wake_loads();
    else
      load_queue[slot].ready := false;
      load_queue[slot].wait_drain := forward_disable & overlap;
      for half: half_t do
        if half < halves & !hit[half] then
          allocate_fill(half_line(load_queue[slot], half));
        endif;
      endfor;
    endif;
    settle();
  end;
endruleset;

rule "head line request"
  head_request_ready()
==>
begin
  allocate_fill(store_queue[head_missing_line()].line);
  settle();
end;

rule "drain"
  drain_ready()
==>
var halves: 1..2;
var line: line_t;
begin
  halves := store_queue[0].pair ? 2 : 1;
  for entry: sq_t do
    if entry < halves then
      line := store_queue[entry].line;
      banks[set_of(line)][hit_way(line)] := store_queue[entry].data;
      tags[set_of(line)][hit_way(line)].dirty := true;
      drained_memory[line] := store_queue[entry].data;
    endif;
  endfor;
  drop_store_entries(halves);
  wake_loads();
  settle();
end;

ruleset buffer: fb_t do
  rule "victim copy"
    copy_ready(buffer)
  ==>
  var set: set_t;
  var way: way_t;
  begin
    set := set_of(fill_buffers[buffer].line);
    way := fill_buffers[buffer].victim;
    evict_valid := true;
    evict_line := line_of(set, tags[set][way].tag);
    evict_data := banks[set][way];
    fill_buffers[buffer].victim_dirty := false;
    undefine tags[set][way];
    tags[set][way].valid := false;
    undefine banks[set][way];
    settle();
  end;

  rule "fill request raised"
    raise_ready(buffer)
  ==>
  begin
    fill_request_valid := true;
    fill_request_buffer := buffer;
    settle();
  end;

  rule "fill completes"
    complete_ready(buffer)
  ==>
  var set: set_t;
  var way: way_t;
  begin
    set := set_of(fill_buffers[buffer].line);
    way := fill_buffers[buffer].victim;
    banks[set][way] := fill_buffers[buffer].data;
    tags[set][way].valid := true;
    tags[set][way].dirty := false;
    tags[set][way].tag := tag_of(fill_buffers[buffer].line);

    if fill_order[0] = buffer & fill_order_count = 2 then
      fill_order[0] := fill_order[1];
    endif;
    fill_order_count := fill_order_count - 1;
    undefine fill_order[fill_order_count];
    clear_fill_buffer(buffer);
    wake_loads();
    settle();
  end;
endruleset;

-- Credits go back in request order, for requested fills only.
rule "credit returned"
  credit_ready()
==>
var buffer: fb_t;
var outstanding: credit_t;
begin
  buffer := fill_order[0];
  if fill_buffers[buffer].credits = BEATS then
    buffer := fill_order[1];
  endif;
  fill_buffers[buffer].credits := fill_buffers[buffer].credits + 1;

  outstanding := 0;
  for position: fb_t do
    if position < bus_fill_count then
      outstanding := outstanding + BEATS - bus_fills[position].sent;
    endif;
  endfor;
  if bus_credits + 1 > outstanding then
    error "credit for no outstanding beat";
  endif;
  bus_credits := bus_credits + 1;
  settle();
end;

-- START

-- Six runs in one:
--   0  three requests in flight, stores do not cross, loads cross only from line 0
--   1  core resets
--   2  way 1 disable written at any time, no access crosses a line
--   3  plain, with liveness
--   4  way 1 disabled, with liveness
--   5  forwarding disabled, with liveness
-- Runs 1 to 5 have two requests in flight. Liveness is judged without resets, since a reset
-- empties every queue.
ruleset setup: 0..5 do
  startstate "start"
  begin
    clear_unit();
    for line: line_t do
      memory[line] := 0;
      drained_memory[line] := 0;
      core_memory[line] := 0;
    endfor;
    in_flight_limit := setup = 0 ? 3 : 2;
    core_reset_allowed := setup = 1;
    way_toggle_allowed := setup = 2;
    crossing_loads := setup != 2;
    crossing_from_two := setup != 0;
    crossing_stores := setup != 0 & setup != 2;
    liveness_checked := setup >= 3;
    way_disable[1] := setup = 4;
    forward_disable := setup = 5;
    settle();
  end;
endruleset;

-- CORE

ruleset slot: lq_t; line: line_t; cross: boolean do
  rule "load accepted"
    !unit_busy & !core_slot_busy[slot] & (!cross | (crossing_loads & (line = 0 | (line = 2 & crossing_from_two)))) & in_flight() < in_flight_limit
  ==>
  begin
    core_slot_busy[slot] := true;
    core_expected[slot][0] := core_memory[line];
    if cross then
      core_expected[slot][1] := core_memory[next_line(line)];
    else
      undefine core_expected[slot][1];
    endif;

    if load_queue[slot].busy then
      error "load to a busy slot";
    endif;
    load_queue[slot].busy := true;
    load_queue[slot].line := line;
    load_queue[slot].cross := cross;
    load_queue[slot].wait_drain := false;
    load_queue[slot].ready := true;
    for entry: sq_t do
      load_queue[slot].store_mask[entry] := entry < store_count;
    endfor;
    for other: lq_t do
      if other != slot & load_queue[other].busy then
        load_older[other][slot] := true;
        load_older[slot][other] := false;
      endif;
    endfor;
    settle();
  end;
endruleset;

ruleset line: line_t; cross: boolean; first: value_t; second: value_t do
  rule "store accepted"
    !unit_busy & store_count + 2 <= SQ_SIZE & (!cross | (line % 2 = 0 & crossing_stores)) & in_flight() < in_flight_limit &
    (line = TRACKED_LINE | first = 0) &
    ((cross & next_line(line) = TRACKED_LINE) | second = 0)
  ==>
  var entry: sq_t;
  var halves: 1..2;
  begin
    halves := cross ? 2 : 1;
    core_memory[line] := first;
    if cross then
      core_memory[next_line(line)] := second;
    endif;
    core_uncommitted := core_uncommitted + 1;

    for half: half_t do
      if half < halves then
        entry := store_count + half;
        store_queue[entry].line := half = 0 ? line : next_line(line);
        store_queue[entry].data := half = 0 ? first : second;
        store_queue[entry].committed := false;
        store_queue[entry].pair := half = 0 & cross;
        for load: lq_t do
          store_queue[entry].load_mask[load] := load_queue[load].busy;
        endfor;
      endif;
    endfor;
    store_count := store_count + halves;

    -- own lookup and write-allocate
    for half: half_t do
      if half < halves then
        entry := store_count - halves + half;
        if hit_way(store_queue[entry].line) = WAY_COUNT then
          allocate_fill(store_queue[entry].line);
        endif;
      endif;
    endfor;
    settle();
  end;
endruleset;

rule "core commits"
  !unit_busy & core_uncommitted > 0
==>
var entry: sq_count_t;
begin
  entry := 0;
  while entry < store_count & store_queue[entry].committed do
    entry := entry + 1;
  endwhile;
  if entry = store_count then
    error "commit with no uncommitted store";
  endif;
  store_queue[entry].committed := true;
  if store_queue[entry].pair then
    store_queue[entry + 1].committed := true;
  endif;
  core_uncommitted := core_uncommitted - 1;
  settle();
end;

-- Memory keeps what the bus accepted, everything inside the unit is lost.
rule "core reset"
  !unit_busy & core_reset_allowed
==>
begin
  clear_unit();
  for line: line_t do
    drained_memory[line] := memory[line];
    core_memory[line] := memory[line];
  endfor;
  settle();
end;

-- Two lines share a set, so a valid line is only replaced while a way is disabled.
rule "register write"
  !unit_busy & way_toggle_allowed
==>
begin
  way_disable[1] := !way_disable[1];
  wake_loads();
  settle();
end;

-- BUS INTERFACE

rule "bus accepts fill request"
  !unit_busy & fill_request_valid
==>
var buffer: fb_t;
var line: line_t;
begin
  buffer := fill_request_buffer;
  line := fill_buffers[buffer].line;
  for position: fb_t do
    if position < bus_fill_count & bus_fills[position].line = line then
      error "second fill request for an outstanding line";
    endif;
  endfor;
  assert owner_count(line) = 0 & memory[line] = drained_memory[line] "fill served with stale data";
  bus_fills[bus_fill_count].line := line;
  bus_fills[bus_fill_count].data := memory[line];
  bus_fills[bus_fill_count].sent := 0;
  bus_fill_count := bus_fill_count + 1;

  fill_buffers[buffer].requested := true;
  fill_order[fill_order_count] := buffer;
  fill_order_count := fill_order_count + 1;
  fill_request_valid := false;
  undefine fill_request_buffer;
  settle();
end;

rule "bus sends beat"
  !unit_busy & bus_credits > 0 & bus_fill_count > 0
==>
var buffer: fb_or_none_t;
begin
  buffer := FB_COUNT;
  for position: fb_t do
    if buffer = FB_COUNT & position < fill_order_count then
      if fill_buffers[fill_order[position]].beats < BEATS then
        buffer := fill_order[position];
      endif;
    endif;
  endfor;
  if buffer = FB_COUNT then
    error "fill beat with no fill waiting";
  endif;
  assert fill_buffers[buffer].line = bus_fills[0].line "fill beat lands in the wrong buffer";
  if fill_buffers[buffer].beats = 0 then
    fill_buffers[buffer].data := bus_fills[0].data;
  endif;
  fill_buffers[buffer].beats := fill_buffers[buffer].beats + 1;

  bus_credits := bus_credits - 1;
  bus_fills[0].sent := bus_fills[0].sent + 1;
  if bus_fills[0].sent = BEATS then
    if bus_fill_count = 2 then
      bus_fills[0] := bus_fills[1];
    endif;
    bus_fill_count := bus_fill_count - 1;
    undefine bus_fills[bus_fill_count];
  endif;
  settle();
end;

-- The eight eviction beats are one step here, since memory changes only with the last one.
-- Stalls are the steps in which this rule does not fire.
rule "bus accepts eviction"
  !unit_busy & evict_valid
==>
begin
  memory[evict_line] := evict_data;
  evict_valid := false;
  undefine evict_line;
  undefine evict_data;
  wake_loads();
  settle();
end;

-- PROPERTIES

-- Every valid copy and every dirty owner of a line holds its latest drained data, at most one
-- place holds it dirty, and memory is current when nobody does.
function ownership_holds(): boolean;
var owners: array[line_t] of 0..5;
var copies: array[line_t] of 0..2;
var line: line_t;
var set: set_t;
begin
  for each: line_t do
    owners[each] := 0;
    copies[each] := 0;
  endfor;

  for cache_set: set_t do
    for way: way_t do
      if tags[cache_set][way].valid then
        line := line_of(cache_set, tags[cache_set][way].tag);
        if copies[line] = 1 | banks[cache_set][way] != drained_memory[line] then
          return false;
        endif;
        copies[line] := 1;
        if tags[cache_set][way].dirty then
          owners[line] := owners[line] + 1;
        endif;
      endif;
    endfor;
  endfor;

  for buffer: fb_t do
    if fill_buffers[buffer].busy & fill_buffers[buffer].victim_dirty then
      set := set_of(fill_buffers[buffer].line);
      line := line_of(set, tags[set][fill_buffers[buffer].victim].tag);
      if banks[set][fill_buffers[buffer].victim] != drained_memory[line] then
        return false;
      endif;
      owners[line] := owners[line] + 1;
    endif;
  endfor;

  if evict_valid then
    if evict_data != drained_memory[evict_line] then
      return false;
    endif;
    owners[evict_line] := owners[evict_line] + 1;
  endif;

  for each: line_t do
    if owners[each] > 1 | (owners[each] = 0 & memory[each] != drained_memory[each]) then
      return false;
    endif;
  endfor;
  return true;
end;

-- A fill buffer holds a line that is nowhere in the cache, with current data once a beat is in,
-- and no two buffers share a line or a victim way.
function fill_buffers_hold(): boolean;
begin
  for buffer: fb_t do
    if fill_buffers[buffer].busy then
      if hit_way(fill_buffers[buffer].line) != WAY_COUNT then
        return false;
      endif;
      if fill_buffers[buffer].beats > 0 & fill_buffers[buffer].data != drained_memory[fill_buffers[buffer].line] then
        return false;
      endif;
      for other: fb_t do
        if other != buffer & fill_buffers[other].busy then
          if fill_buffers[other].line = fill_buffers[buffer].line then
            return false;
          endif;
          if set_of(fill_buffers[other].line) = set_of(fill_buffers[buffer].line) &
             fill_buffers[other].victim = fill_buffers[buffer].victim then
            return false;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

invariant "ownership and data" ownership_holds();

invariant "fill buffers" fill_buffers_hold();

invariant "commits in program order"
  forall entry: sq_t do
    entry + 1 >= store_count | store_queue[entry].committed | !store_queue[entry + 1].committed
  endforall;

ruleset slot: lq_t do
  liveness "load completes"
    !liveness_checked | !load_queue[slot].busy;
endruleset;

liveness "store queue drains"
  !liveness_checked | store_count = 0;

liveness "fill buffers free"
  !liveness_checked | forall buffer: fb_t do !fill_buffers[buffer].busy endforall;
