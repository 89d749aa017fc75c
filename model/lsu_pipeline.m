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
  READY_LIMIT: 8;                       -- cycles a ready load may wait for an S0 slot

  -- Proposed rule: a head line request that cannot allocate waits for a resource event, and
  -- only one is in the pipeline at a time. With false, the model follows the rule as first written.
  HEAD_REQUEST_WAITS: true;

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

  tag_word_t: record
    valid: boolean;
    dirty: boolean;
    tag: tag_t;
  end;

  write_kind_t: enum { WRITE_NONE, WRITE_INVALIDATE, WRITE_DIRTY, WRITE_FILL };

  tag_write_t: record
    kind: write_kind_t;
    way: way_t;
    tag: tag_t;
  end;

  op_t: enum { OP_NONE, OP_LOAD, OP_STORE, OP_LINE, OP_COPY };

  stage_t: record
    op: op_t;
    load: lq_t;                                     -- OP_LOAD
    store: sq_t;                                    -- OP_STORE, OP_LINE
    buffer: fb_t;                                   -- OP_COPY
    tags: array[set_t] of array[way_t] of tag_word_t;   -- macro read data, S2 only
    line: line_t;                                   -- OP_COPY in S3
    data: array[half_t] of value_t;                 -- S3 only
  end;

  load_state_t: enum { LOAD_IDLE, LOAD_FLIGHT, LOAD_WAIT, LOAD_READY, LOAD_DONE };

  load_entry_t: record
    state: load_state_t;
    line: line_t;
    cross: boolean;
    store_mask: array[sq_t] of boolean;
    wait_fill: array[half_t] of fb_or_none_t;
    wait_resource: boolean;
    wait_drain: boolean;
    ready_cycles: 0..READY_LIMIT-1;
    expected: array[half_t] of value_t;
  end;

  store_entry_t: record
    valid: boolean;
    line: line_t;
    data: value_t;
    committed: boolean;
    pair: boolean;                      -- first entry of a crossing store
    hit: boolean;
    way: way_t;
    already_dirty: boolean;
    load_mask: array[lq_t] of boolean;
  end;

  fill_buffer_t: record
    busy: boolean;
    line: line_t;
    victim: way_t;
    victim_dirty: boolean;              -- dirty victim not yet in the eviction buffer
    copy_issued: boolean;
    requested: boolean;
    credits: beat_t;
    beats: beat_t;
    data: value_t;
    banks_written: boolean;
  end;

  bus_fill_t: record
    line: line_t;
    data: value_t;
    sent: beat_t;
  end;

  unit_t: record
    -- pipeline
    s1: stage_t;
    s2: stage_t;
    s3: stage_t;

    -- queues
    loads: array[lq_t] of load_entry_t;
    older: array[lq_t] of array[lq_t] of boolean;
    stores: array[sq_t] of store_entry_t;
    store_head: sq_t;
    store_count: sq_count_t;
    line_wait: boolean;                 -- head line request waits for a resource event

    -- cache
    tags: array[set_t] of array[way_t] of tag_word_t;
    banks: array[set_t] of array[way_t] of value_t;
    lru: array[set_t] of way_t;
    bypass: array[set_t] of tag_write_t;

    -- miss path
    buffers: array[fb_t] of fill_buffer_t;
    fill_order: array[fb_t] of fb_t;
    fill_order_count: 0..FB_COUNT;
    fill_request_valid: boolean;
    fill_request_buffer: fb_t;
    evict_valid: boolean;
    evict_line: line_t;
    evict_data: value_t;

    -- control register
    way_disable: array[way_t] of boolean;
    forward_disable: boolean;

    -- bus interface
    memory: array[line_t] of value_t;
    bus_fills: array[fb_t] of bus_fill_t;
    bus_fill_count: 0..FB_COUNT;
    bus_credits: credit_t;

    -- drained stores only
    drained: array[line_t] of value_t;
  end;

  request_kind_t: enum { REQUEST_NONE, REQUEST_LOAD, REQUEST_STORE };

  request_t: record
    kind: request_kind_t;
    slot: lq_t;
    line: line_t;
    cross: boolean;
    data: array[half_t] of value_t;
  end;

-- STATE

var
  now: unit_t;
  was: unit_t;                          -- copy taken at the start of a cycle, undefined between cycles

  -- run setup, fixed from the start state
  in_flight_limit: 1..3;
  crossing_stores: boolean;

  -- req_ready with the core's own in-flight limit, derived from the state after each cycle
  link_open: boolean;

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

function halves_of(entry: load_entry_t): half_t;
begin
  return entry.cross ? 1 : 0;
end;

function store_index(position: sq_count_t): sq_t;
begin
  return (was.store_head + position) % SQ_SIZE;
end;

-- QUERIES

function buffer_of(line: line_t): fb_or_none_t;
begin
  for buffer: fb_t do
    if was.buffers[buffer].busy & was.buffers[buffer].line = line then
      return buffer;
    endif;
  endfor;
  return FB_COUNT;
end;

-- A buffer freed in this cycle is taken again from the next one.
function free_buffer(): fb_or_none_t;
begin
  for buffer: fb_t do
    if !was.buffers[buffer].busy & !now.buffers[buffer].busy then
      return buffer;
    endif;
  endfor;
  return FB_COUNT;
end;

function pending_load(entry: lq_t): boolean;
begin
  return was.loads[entry].state != LOAD_IDLE & was.loads[entry].state != LOAD_DONE;
end;

function oldest_pending(entry: lq_t): boolean;
begin
  return pending_load(entry) &
    forall other: lq_t do
      other = entry | !pending_load(other) | !was.older[other][entry]
    endforall;
end;

-- Lines of the oldest pending load are never victims, unless it waits for a drain.
function protected_line(line: line_t): boolean;
begin
  return exists entry: lq_t do
    oldest_pending(entry) & !was.loads[entry].wait_drain &
    (was.loads[entry].line = line | (was.loads[entry].cross & next_line(was.loads[entry].line) = line))
  endexists;
end;

function claimed(set: set_t; way: way_t): boolean;
begin
  return exists buffer: fb_t do
    now.buffers[buffer].busy & set_of(now.buffers[buffer].line) = set & now.buffers[buffer].victim = way
  endexists;
end;

function dirty_victim_line(buffer: fb_t; line: line_t): boolean;
var set: set_t;
begin
  if !was.buffers[buffer].busy then
    return false;
  endif;
  set := set_of(was.buffers[buffer].line);
  return was.buffers[buffer].victim_dirty & line_of(set, was.tags[set][was.buffers[buffer].victim].tag) = line;
end;

function in_flight(): 0..LQ_SIZE+SQ_SIZE;
var count: 0..LQ_SIZE+SQ_SIZE;
begin
  count := 0;
  for load: lq_t do
    if was.loads[load].state != LOAD_IDLE then
      count := count + 1;
    endif;
  endfor;
  for position: sq_t do
    if position < was.store_count then
      if position = 0 | !was.stores[store_index(position - 1)].pair then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- S0 CANDIDATES

function copy_candidate(): fb_or_none_t;
begin
  if was.evict_valid | was.s1.op = OP_COPY | was.s2.op = OP_COPY | was.s3.op = OP_COPY then
    return FB_COUNT;
  endif;
  for buffer: fb_t do
    if was.buffers[buffer].busy & was.buffers[buffer].victim_dirty & !was.buffers[buffer].copy_issued then
      return buffer;
    endif;
  endfor;
  return FB_COUNT;
end;

-- First entry of the committed head store without a hit, whose line is in no buffer.
function line_candidate(): sq_count_t;
var entry: sq_t;
begin
  if was.store_count = 0 | forall buffer: fb_t do was.buffers[buffer].busy endforall then
    return SQ_SIZE;
  endif;
  entry := store_index(0);
  if !was.stores[entry].committed then
    return SQ_SIZE;
  endif;
  if HEAD_REQUEST_WAITS & (was.line_wait | was.s1.op = OP_LINE | was.s2.op = OP_LINE) then
    return SQ_SIZE;
  endif;
  if !was.stores[entry].hit & buffer_of(was.stores[entry].line) = FB_COUNT then
    return entry;
  endif;
  if was.stores[entry].pair then
    entry := store_index(1);
    if !was.stores[entry].hit & buffer_of(was.stores[entry].line) = FB_COUNT then
      return entry;
    endif;
  endif;
  return SQ_SIZE;
end;

function request_ready(): boolean;
begin
  return copy_candidate() = FB_COUNT & line_candidate() = SQ_SIZE &
    !exists entry: lq_t do was.loads[entry].state = LOAD_READY endexists &
    was.store_count + 2 <= SQ_SIZE;
end;

-- TAG VIEW AT S2

function stage_reads(stage: stage_t; set: set_t): boolean;
var entry: sq_t;
begin
  switch stage.op
    case OP_LOAD:
      return set_of(was.loads[stage.load].line) = set |
        (was.loads[stage.load].cross & set_of(next_line(was.loads[stage.load].line)) = set);
    case OP_STORE:
      entry := stage.store;
      return set_of(was.stores[entry].line) = set |
        (was.stores[entry].pair & set_of(was.stores[(entry + 1) % SQ_SIZE].line) = set);
    case OP_LINE:
      return was.stores[stage.store].valid & set_of(was.stores[stage.store].line) = set;
    case OP_COPY:
      return set_of(was.buffers[stage.buffer].line) = set;
  else
    return false;
  endswitch;
end;

-- Macro data read in S1, merged with the tag write made in that same cycle.
function view(set: set_t): array[way_t] of tag_word_t;
var words: array[way_t] of tag_word_t;
begin
  words := was.s2.tags[set];
  switch was.bypass[set].kind
    case WRITE_INVALIDATE:
      words[was.bypass[set].way].valid := false;
    case WRITE_DIRTY:
      words[was.bypass[set].way].dirty := true;
    case WRITE_FILL:
      words[was.bypass[set].way].valid := true;
      words[was.bypass[set].way].dirty := false;
      words[was.bypass[set].way].tag := was.bypass[set].tag;
  else
  endswitch;
  return words;
end;

function hit_in(words: array[way_t] of tag_word_t; line: line_t): way_or_none_t;
begin
  for way: way_t do
    if words[way].valid & words[way].tag = tag_of(line) then
      return way;
    endif;
  endfor;
  return WAY_COUNT;
end;

function eligible(words: array[way_t] of tag_word_t; set: set_t; way: way_t): boolean;
begin
  if now.way_disable[way] | claimed(set, way) then
    return false;
  endif;
  return !(words[way].valid & protected_line(line_of(set, words[way].tag)));
end;

function victim_way(words: array[way_t] of tag_word_t; set: set_t): way_or_none_t;
begin
  if eligible(words, set, was.lru[set]) then
    return was.lru[set];
  endif;
  if eligible(words, set, 1 - was.lru[set]) then
    return 1 - was.lru[set];
  endif;
  return WAY_COUNT;
end;

-- SMALL UPDATES

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.op := OP_NONE;
end;

procedure clear_load(entry: lq_t);
begin
  undefine now.loads[entry];
  now.loads[entry].state := LOAD_IDLE;
  for other: lq_t do
    undefine now.older[other][entry];
    undefine now.older[entry][other];
  endfor;
end;

procedure clear_buffer(buffer: fb_t);
begin
  undefine now.buffers[buffer];
  now.buffers[buffer].busy := false;
end;

procedure write_tag(set: set_t; kind: write_kind_t; way: way_t; tag: tag_t);
begin
  now.bypass[set].kind := kind;
  now.bypass[set].way := way;
  switch kind
    case WRITE_INVALIDATE:
      now.tags[set][way].valid := false;
      undefine now.bypass[set].tag;
    case WRITE_DIRTY:
      now.tags[set][way].dirty := true;
      undefine now.bypass[set].tag;
    case WRITE_FILL:
      now.tags[set][way].valid := true;
      now.tags[set][way].dirty := false;
      now.tags[set][way].tag := tag;
      now.bypass[set].tag := tag;
  else
  endswitch;
end;

-- Allocation at S2: claim the victim, flip LRU, invalidate, clear store hits on that way.
function allocate(words: array[way_t] of tag_word_t; line: line_t; port_busy: boolean): fb_or_none_t;
var buffer: fb_or_none_t;
var way: way_or_none_t;
var set: set_t;
var entry: sq_t;
begin
  set := set_of(line);
  buffer := free_buffer();
  if buffer = FB_COUNT | port_busy then
    return FB_COUNT;
  endif;
  way := victim_way(words, set);
  if way = WAY_COUNT then
    return FB_COUNT;
  endif;

  now.buffers[buffer].busy := true;
  now.buffers[buffer].line := line;
  now.buffers[buffer].victim := way;
  now.buffers[buffer].victim_dirty := words[way].valid & words[way].dirty;
  now.buffers[buffer].copy_issued := false;
  now.buffers[buffer].requested := false;
  now.buffers[buffer].credits := 0;
  now.buffers[buffer].beats := 0;
  undefine now.buffers[buffer].data;
  now.buffers[buffer].banks_written := false;
  now.lru[set] := 1 - way;
  write_tag(set, WRITE_INVALIDATE, way, 0);

  for position: sq_t do
    entry := position;
    if now.stores[entry].valid & set_of(now.stores[entry].line) = set then
      if now.stores[entry].hit & now.stores[entry].way = way then
        now.stores[entry].hit := false;
        undefine now.stores[entry].way;
        undefine now.stores[entry].already_dirty;
      endif;
    endif;
  endfor;
  return buffer;
end;

-- START

-- Two runs in one: both ways with one crossing store (lines 0 and 1), and way 1 disabled with
-- stores that do not cross a line.
ruleset setup: 0..1 do
  startstate "start"
  begin
    undefine now;
    undefine was;
    clear_stage(now.s1);
    clear_stage(now.s2);
    clear_stage(now.s3);
    for entry: lq_t do
      clear_load(entry);
    endfor;
    for entry: sq_t do
      now.stores[entry].valid := false;
    endfor;
    now.store_head := 0;
    now.store_count := 0;
    now.line_wait := false;
    for set: set_t do
      for way: way_t do
        now.tags[set][way].valid := false;
      endfor;
      now.lru[set] := 0;
      now.bypass[set].kind := WRITE_NONE;
    endfor;
    for buffer: fb_t do
      clear_buffer(buffer);
    endfor;
    now.fill_order_count := 0;
    now.fill_request_valid := false;
    now.evict_valid := false;
    now.way_disable[0] := false;
    now.way_disable[1] := setup = 1;
    now.forward_disable := false;
    crossing_stores := setup = 0;
    for line: line_t do
      now.memory[line] := 0;
      now.drained[line] := 0;
    endfor;
    now.bus_fill_count := 0;
    now.bus_credits := 0;
    in_flight_limit := 2;
    link_open := true;
  end;
endruleset;

-- ONE CLOCK CYCLE

procedure clock(request: request_t; commit: boolean; beat: boolean; evict_ready: boolean);
var completing: fb_or_none_t;                  -- fill whose tag is written this cycle
var completing_set: set_t;
var port_busy: array[set_t] of boolean;
var drained: boolean;
var freed: boolean;
var load_completed: boolean;
var evict_done: boolean;
var words: array[way_t] of tag_word_t;
var line: line_t;
var set: set_t;
var way: way_or_none_t;
var entry: sq_t;
var source: 0..SQ_SIZE;
var buffer: fb_or_none_t;
var hit: array[half_t] of way_or_none_t;
var overlap: boolean;
var data: array[half_t] of value_t;
var s2_load: boolean;
var s2_entry: lq_t;
var s2_wait: load_entry_t;
var head: sq_t;
var halves: sq_count_t;
var position: sq_count_t;
var candidate: fb_or_none_t;
var line_entry: sq_count_t;
var replay: boolean;
var replay_entry: lq_t;
var accept: boolean;
var tail: sq_t;
var line_wait: boolean;
begin
  was := now;
  for set_index: set_t do
    now.bypass[set_index].kind := WRITE_NONE;
    undefine now.bypass[set_index].way;
    undefine now.bypass[set_index].tag;
    port_busy[set_index] := false;
  endfor;
  freed := false;
  load_completed := false;
  evict_done := false;
  s2_load := false;
  line_wait := false;

  -- S0 decisions, taken from the start-of-cycle state
  candidate := copy_candidate();
  line_entry := line_candidate();
  replay := false;
  if candidate = FB_COUNT & line_entry = SQ_SIZE then
    for entry_index: lq_t do
      if was.loads[entry_index].state = LOAD_READY &
         forall other: lq_t do
           other = entry_index | was.loads[other].state != LOAD_READY | !was.older[other][entry_index]
         endforall then
        replay := true;
        replay_entry := entry_index;
      endif;
    endfor;
  endif;
  accept := request.kind != REQUEST_NONE;
  if accept then
    assert request_ready() "request accepted while req_ready is low";
  endif;

  -- FILL COMPLETION: tag write, which wins the port over claims and drains
  completing := FB_COUNT;
  for buffer_index: fb_t do
    if was.buffers[buffer_index].busy & was.buffers[buffer_index].banks_written then
      completing := buffer_index;
    endif;
  endfor;
  if completing != FB_COUNT then
    line := was.buffers[completing].line;
    completing_set := set_of(line);
    way := was.buffers[completing].victim;
    write_tag(completing_set, WRITE_FILL, way, tag_of(line));
    port_busy[completing_set] := true;
    for entry_index: sq_t do
      if now.stores[entry_index].valid & now.stores[entry_index].line = line then
        now.stores[entry_index].hit := true;
        now.stores[entry_index].way := way;
        now.stores[entry_index].already_dirty := false;
      endif;
    endfor;
    if was.fill_order[0] = completing & was.fill_order_count = 2 then
      now.fill_order[0] := was.fill_order[1];
    endif;
    now.fill_order_count := was.fill_order_count - 1;
    undefine now.fill_order[now.fill_order_count];
    clear_buffer(completing);
    freed := true;
  endif;

  -- S3: response or eviction buffer load
  switch was.s3.op
    case OP_LOAD:
      s2_entry := was.s3.load;
      for half: half_t do
        if half <= halves_of(was.loads[s2_entry]) then
          assert was.s3.data[half] = was.loads[s2_entry].expected[half] "load data differs from program order";
        endif;
      endfor;
      clear_load(s2_entry);
      for entry_index: sq_t do
        if now.stores[entry_index].valid then
          now.stores[entry_index].load_mask[s2_entry] := false;
        endif;
      endfor;
      load_completed := true;
    case OP_COPY:
      assert !was.evict_valid "victim copy into a busy eviction buffer";
      now.evict_valid := true;
      now.evict_line := was.s3.line;
      now.evict_data := was.s3.data[0];
      now.buffers[was.s3.buffer].victim_dirty := false;
  else
  endswitch;
  clear_stage(now.s3);

  -- S2
  switch was.s2.op
    case OP_LOAD:
      s2_entry := was.s2.load;
      s2_load := true;
      s2_wait := was.loads[s2_entry];
      overlap := false;
      undefine data;
      for half: half_t do
        if half <= halves_of(s2_wait) then
          line := half_line(s2_wait, half);
          words := view(set_of(line));
          hit[half] := hit_in(words, line);
          source := SQ_SIZE;
          for position_index: sq_t do
            if position_index < was.store_count then
              entry := store_index(position_index);
              if s2_wait.store_mask[entry] & was.stores[entry].line = line then
                source := entry;
              endif;
            endif;
          endfor;
          if source != SQ_SIZE then
            overlap := true;
            data[half] := was.stores[source].data;
          elsif hit[half] != WAY_COUNT then
            data[half] := was.banks[set_of(line)][hit[half]];
          endif;
        else
          hit[half] := 0;
        endif;
      endfor;

      if hit[0] != WAY_COUNT & hit[1] != WAY_COUNT & !(now.forward_disable & overlap) then
        now.s3.op := OP_LOAD;
        now.s3.load := s2_entry;
        now.s3.data := data;
        now.loads[s2_entry].state := LOAD_DONE;
        for half: half_t do
          if half <= halves_of(s2_wait) then
            now.lru[set_of(half_line(s2_wait, half))] := 1 - hit[half];
          endif;
        endfor;
        s2_load := false;
      else
        s2_wait.wait_drain := now.forward_disable & overlap;
        s2_wait.wait_resource := false;
        for half: half_t do
          s2_wait.wait_fill[half] := FB_COUNT;
          if half <= halves_of(s2_wait) & hit[half] = WAY_COUNT then
            line := half_line(s2_wait, half);
            set := set_of(line);
            buffer := buffer_of(line);
            if buffer = FB_COUNT then
              buffer := allocate(view(set), line, port_busy[set]);
              if buffer = FB_COUNT then
                s2_wait.wait_resource := true;
              else
                port_busy[set] := true;
                s2_wait.wait_fill[half] := buffer;
              endif;
            elsif buffer != completing then
              s2_wait.wait_fill[half] := buffer;
            endif;
          endif;
        endfor;
      endif;

    case OP_STORE, OP_LINE:
      head := was.s2.store;
      if was.s2.op = OP_STORE then
        assert was.stores[head].valid "store lookup of a free entry";
        halves := was.stores[head].pair ? 2 : 1;
      else
        halves := was.stores[head].valid ? 1 : 0;
      endif;
      for position_index: sq_t do
        if position_index < halves then
          entry := (head + position_index) % SQ_SIZE;
          line := was.stores[entry].line;
          set := set_of(line);
          words := view(set);
          way := hit_in(words, line);
          if way != WAY_COUNT then
            now.stores[entry].hit := true;
            now.stores[entry].way := way;
            now.stores[entry].already_dirty := words[way].dirty;
          elsif completing != FB_COUNT & was.buffers[completing].line = line then
            now.stores[entry].hit := true;
            now.stores[entry].way := was.buffers[completing].victim;
            now.stores[entry].already_dirty := false;
          else
            now.stores[entry].hit := false;
            undefine now.stores[entry].way;
            undefine now.stores[entry].already_dirty;
            buffer := FB_COUNT;
            if buffer_of(line) = FB_COUNT then
              buffer := allocate(words, line, port_busy[set]);
              if buffer != FB_COUNT then
                port_busy[set] := true;
              endif;
            endif;
            if was.s2.op = OP_LINE & buffer = FB_COUNT & HEAD_REQUEST_WAITS then
              line_wait := true;
            endif;
          endif;
        endif;
      endfor;

    case OP_COPY:
      set := set_of(was.buffers[was.s2.buffer].line);
      way := was.buffers[was.s2.buffer].victim;
      now.s3.op := OP_COPY;
      now.s3.buffer := was.s2.buffer;
      now.s3.line := line_of(set, was.s2.tags[set][way].tag);
      now.s3.data[0] := was.banks[set][way];
  else
  endswitch;

  -- S1: macro read, data seen at S2 next cycle
  now.s2 := was.s1;
  for set_index: set_t do
    if stage_reads(was.s1, set_index) then
      now.s2.tags[set_index] := was.tags[set_index];
    else
      undefine now.s2.tags[set_index];
    endif;
  endfor;
  clear_stage(now.s1);

  -- DRAIN: committed head, hit recorded, older loads done, tag port free if the dirty bit is written
  drained := false;
  if was.store_count > 0 then
    head := store_index(0);
    halves := was.stores[head].pair ? 2 : 1;
    drained := was.stores[head].committed;
    for position_index: sq_t do
      if position_index < halves then
        entry := (head + position_index) % SQ_SIZE;
        if !was.stores[entry].hit |
           exists load: lq_t do was.stores[entry].load_mask[load] endexists then
          drained := false;
        elsif !was.stores[entry].already_dirty & port_busy[set_of(was.stores[entry].line)] then
          drained := false;
        endif;
      endif;
    endfor;
  endif;
  if drained then
    for position_index: sq_t do
      if position_index < halves then
        entry := (head + position_index) % SQ_SIZE;
        line := was.stores[entry].line;
        set := set_of(line);
        way := was.stores[entry].way;
        now.banks[set][way] := was.stores[entry].data;
        now.drained[line] := was.stores[entry].data;
        if !was.stores[entry].already_dirty then
          write_tag(set, WRITE_DIRTY, way, 0);
        endif;
        for other: sq_t do
          if now.stores[other].valid & now.stores[other].line = line then
            now.stores[other].already_dirty := true;
          endif;
        endfor;
      endif;
    endfor;
    for position_index: sq_t do
      if position_index < halves then
        entry := (head + position_index) % SQ_SIZE;
        undefine now.stores[entry];
        now.stores[entry].valid := false;
        for load: lq_t do
          if now.loads[load].state != LOAD_IDLE then
            now.loads[load].store_mask[entry] := false;
          endif;
        endfor;
      endif;
    endfor;
    now.store_head := (was.store_head + halves) % SQ_SIZE;
    now.store_count := was.store_count - halves;
  endif;

  -- FILL BANK WRITE: all beats in, victim out, no drain on the banks
  for buffer_index: fb_t do
    if was.buffers[buffer_index].busy & was.buffers[buffer_index].beats = BEATS &
       !was.buffers[buffer_index].victim_dirty & !was.buffers[buffer_index].banks_written & !drained then
      set := set_of(was.buffers[buffer_index].line);
      now.banks[set][was.buffers[buffer_index].victim] := was.buffers[buffer_index].data;
      now.buffers[buffer_index].banks_written := true;
    endif;
  endfor;

  -- EVICTION BEAT
  if was.evict_valid & evict_ready then
    now.memory[was.evict_line] := was.evict_data;
    now.evict_valid := false;
    undefine now.evict_line;
    undefine now.evict_data;
    evict_done := true;
  endif;

  -- FILL REQUEST: the bus takes it at once, the next waits for its line to leave
  if was.fill_request_valid then
    buffer := was.fill_request_buffer;
    line := was.buffers[buffer].line;
    assert was.memory[line] = was.drained[line] &
      !(was.evict_valid & was.evict_line = line) &
      forall other: fb_t do !dirty_victim_line(other, line) endforall &
      forall way_index: way_t do
        !(was.tags[set_of(line)][way_index].valid & was.tags[set_of(line)][way_index].dirty &
          was.tags[set_of(line)][way_index].tag = tag_of(line))
      endforall "fill served with stale data";
    now.bus_fills[was.bus_fill_count].line := line;
    now.bus_fills[was.bus_fill_count].data := was.memory[line];
    now.bus_fills[was.bus_fill_count].sent := 0;
    now.bus_fill_count := was.bus_fill_count + 1;
    now.buffers[buffer].requested := true;
    now.fill_order[now.fill_order_count] := buffer;
    now.fill_order_count := now.fill_order_count + 1;
    now.fill_request_valid := false;
    undefine now.fill_request_buffer;
  else
    for buffer_index: fb_t do
      if !now.fill_request_valid & was.buffers[buffer_index].busy & !was.buffers[buffer_index].requested &
         now.buffers[buffer_index].busy &
         !(was.evict_valid & was.evict_line = was.buffers[buffer_index].line) &
         forall other: fb_t do
           other = buffer_index | !dirty_victim_line(other, was.buffers[buffer_index].line)
         endforall then
        now.fill_request_valid := true;
        now.fill_request_buffer := buffer_index;
      endif;
    endfor;
  endif;

  -- CREDIT: one a cycle, in request order
  buffer := FB_COUNT;
  for order_index: fb_t do
    if buffer = FB_COUNT & order_index < was.fill_order_count then
      if was.buffers[was.fill_order[order_index]].credits < BEATS then
        buffer := was.fill_order[order_index];
      endif;
    endif;
  endfor;
  if buffer != FB_COUNT then
    now.buffers[buffer].credits := was.buffers[buffer].credits + 1;
    now.bus_credits := was.bus_credits + 1;
  endif;

  -- FILL BEAT: lands in the oldest fill with beats outstanding
  if beat then
    buffer := FB_COUNT;
    for order_index: fb_t do
      if buffer = FB_COUNT & order_index < was.fill_order_count then
        if was.buffers[was.fill_order[order_index]].beats < BEATS then
          buffer := was.fill_order[order_index];
        endif;
      endif;
    endfor;
    if buffer = FB_COUNT then
      error "fill beat with no fill waiting";
    endif;
    assert was.buffers[buffer].line = was.bus_fills[0].line "fill beat lands in the wrong buffer";
    if was.buffers[buffer].beats = 0 then
      now.buffers[buffer].data := was.bus_fills[0].data;
    endif;
    now.buffers[buffer].beats := was.buffers[buffer].beats + 1;
    now.bus_credits := now.bus_credits - 1;
    if was.bus_fills[0].sent + 1 = BEATS then
      for order_index: fb_t do
        if order_index + 1 < now.bus_fill_count then
          now.bus_fills[order_index] := now.bus_fills[order_index + 1];
        endif;
      endfor;
      now.bus_fill_count := now.bus_fill_count - 1;
      undefine now.bus_fills[now.bus_fill_count];
    else
      now.bus_fills[0].sent := was.bus_fills[0].sent + 1;
    endif;
  endif;

  -- COMMIT: the oldest uncommitted store accepted in an earlier cycle
  if commit then
    position := 0;
    while position < was.store_count & was.stores[store_index(position)].committed do
      position := position + 1;
    endwhile;
    assert position < was.store_count "commit with no uncommitted store";
    entry := store_index(position);
    if now.stores[entry].valid then
      now.stores[entry].committed := true;
      if was.stores[entry].pair then
        now.stores[(entry + 1) % SQ_SIZE].committed := true;
      endif;
    endif;
  endif;

  -- S0: victim copy, head line request, replay, then the link
  if candidate != FB_COUNT then
    now.s1.op := OP_COPY;
    now.s1.buffer := candidate;
    now.buffers[candidate].copy_issued := true;
  elsif line_entry != SQ_SIZE then
    now.s1.op := OP_LINE;
    now.s1.store := line_entry;
  elsif replay then
    now.s1.op := OP_LOAD;
    now.s1.load := replay_entry;
    now.loads[replay_entry].state := LOAD_FLIGHT;
    undefine now.loads[replay_entry].ready_cycles;
  elsif accept & request.kind = REQUEST_LOAD then
    assert was.loads[request.slot].state = LOAD_IDLE "load to a busy slot";
    now.s1.op := OP_LOAD;
    now.s1.load := request.slot;
    now.loads[request.slot].state := LOAD_FLIGHT;
    now.loads[request.slot].line := request.line;
    now.loads[request.slot].cross := request.cross;
    for half: half_t do
      now.loads[request.slot].wait_fill[half] := FB_COUNT;
    endfor;
    now.loads[request.slot].wait_resource := false;
    now.loads[request.slot].wait_drain := false;
    undefine now.loads[request.slot].expected;
    for entry_index: sq_t do
      now.loads[request.slot].store_mask[entry_index] := now.stores[entry_index].valid;
    endfor;
    for half: half_t do
      if half = 0 | request.cross then
        line := half = 0 ? request.line : next_line(request.line);
        now.loads[request.slot].expected[half] := now.drained[line];
        for position_index: sq_t do
          if position_index < now.store_count then
            entry := (now.store_head + position_index) % SQ_SIZE;
            if now.stores[entry].line = line then
              now.loads[request.slot].expected[half] := now.stores[entry].data;
            endif;
          endif;
        endfor;
      endif;
    endfor;
    for other: lq_t do
      if other != request.slot & now.loads[other].state != LOAD_IDLE then
        now.older[other][request.slot] := true;
        now.older[request.slot][other] := false;
      endif;
    endfor;
  elsif accept & request.kind = REQUEST_STORE then
    tail := (was.store_head + was.store_count) % SQ_SIZE;
    now.s1.op := OP_STORE;
    now.s1.store := tail;
    halves := request.cross ? 2 : 1;
    for position_index: sq_t do
      if position_index < halves then
        entry := (tail + position_index) % SQ_SIZE;
        assert !now.stores[entry].valid "store allocated over a live entry";
        now.stores[entry].valid := true;
        now.stores[entry].line := position_index = 0 ? request.line : next_line(request.line);
        now.stores[entry].data := request.data[position_index];
        now.stores[entry].committed := false;
        now.stores[entry].pair := position_index = 0 & request.cross;
        now.stores[entry].hit := false;
        undefine now.stores[entry].way;
        undefine now.stores[entry].already_dirty;
        for load: lq_t do
          now.stores[entry].load_mask[load] := now.loads[load].state != LOAD_IDLE;
        endfor;
      endif;
    endfor;
    now.store_count := now.store_count + halves;
  endif;

  -- HEAD LINE REQUEST WAIT: cleared by a resource event or a new head
  now.line_wait := (was.line_wait | line_wait) & !(freed | load_completed | evict_done | drained);

  -- LOAD WAITS: events of this cycle are never lost
  if s2_load then
    now.loads[s2_entry].state := LOAD_WAIT;
    now.loads[s2_entry].wait_fill := s2_wait.wait_fill;
    now.loads[s2_entry].wait_resource := s2_wait.wait_resource;
    now.loads[s2_entry].wait_drain := s2_wait.wait_drain;
  endif;
  for load: lq_t do
    if now.loads[load].state = LOAD_WAIT then
      for half: half_t do
        if now.loads[load].wait_fill[half] = completing then
          now.loads[load].wait_fill[half] := FB_COUNT;
        endif;
      endfor;
      if freed | load_completed | evict_done then
        now.loads[load].wait_resource := false;
      endif;
      if drained then
        now.loads[load].wait_drain := false;
      endif;
      if now.loads[load].wait_fill[0] = FB_COUNT & now.loads[load].wait_fill[1] = FB_COUNT &
         !now.loads[load].wait_resource & !now.loads[load].wait_drain then
        now.loads[load].state := LOAD_READY;
        now.loads[load].ready_cycles := 0;
      endif;
    elsif now.loads[load].state = LOAD_READY then
      if now.loads[load].ready_cycles + 1 = READY_LIMIT then
        error "ready load starved of S0 slots";
      endif;
      now.loads[load].ready_cycles := now.loads[load].ready_cycles + 1;
    endif;
  endfor;

  was := now;
  link_open := request_ready() & in_flight() < in_flight_limit;
  undefine was;
end;

-- CYCLE RULES

-- At most one outside event a cycle: a request, a commit, a fill beat or an eviction beat.

rule "quiet cycle"
  true
==>
var request: request_t;
begin
  undefine request;
  request.kind := REQUEST_NONE;
  clock(request, false, false, false);
end;

rule "commit"
  exists entry: sq_t do now.stores[entry].valid & !now.stores[entry].committed endexists
==>
var request: request_t;
begin
  undefine request;
  request.kind := REQUEST_NONE;
  clock(request, true, false, false);
end;

rule "fill beat"
  now.bus_credits > 0 & now.bus_fill_count > 0
==>
var request: request_t;
begin
  undefine request;
  request.kind := REQUEST_NONE;
  clock(request, false, true, false);
end;

rule "eviction beat"
  now.evict_valid
==>
var request: request_t;
begin
  undefine request;
  request.kind := REQUEST_NONE;
  clock(request, false, false, true);
end;

ruleset slot: lq_t; line: line_t; cross: boolean do
  rule "load"
    link_open & (!cross | line % 2 = 0) & now.loads[slot].state = LOAD_IDLE
  ==>
  var request: request_t;
  begin
    undefine request;
    request.kind := REQUEST_LOAD;
    request.slot := slot;
    request.line := line;
    request.cross := cross;
    clock(request, false, false, false);
  end;
endruleset;

ruleset line: line_t; cross: boolean; first: value_t; second: value_t do
  rule "store"
    link_open & (!cross | (line = TRACKED_LINE & crossing_stores)) &
    (line = TRACKED_LINE | first = 0) &
    ((cross & next_line(line) = TRACKED_LINE) | second = 0)
  ==>
  var request: request_t;
  begin
    undefine request;
    request.kind := REQUEST_STORE;
    request.line := line;
    request.cross := cross;
    request.data[0] := first;
    if cross then
      request.data[1] := second;
    endif;
    clock(request, false, false, false);
  end;
endruleset;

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
      if now.tags[cache_set][way].valid then
        line := line_of(cache_set, now.tags[cache_set][way].tag);
        if copies[line] = 1 | now.banks[cache_set][way] != now.drained[line] then
          return false;
        endif;
        copies[line] := 1;
        if now.tags[cache_set][way].dirty then
          owners[line] := owners[line] + 1;
        endif;
      endif;
    endfor;
  endfor;

  for buffer: fb_t do
    if now.buffers[buffer].busy & now.buffers[buffer].victim_dirty then
      set := set_of(now.buffers[buffer].line);
      line := line_of(set, now.tags[set][now.buffers[buffer].victim].tag);
      if now.banks[set][now.buffers[buffer].victim] != now.drained[line] then
        return false;
      endif;
      owners[line] := owners[line] + 1;
    endif;
  endfor;

  if now.evict_valid then
    if now.evict_data != now.drained[now.evict_line] then
      return false;
    endif;
    owners[now.evict_line] := owners[now.evict_line] + 1;
  endif;

  for each: line_t do
    if owners[each] > 1 | (owners[each] = 0 & now.memory[each] != now.drained[each]) then
      return false;
    endif;
  endfor;
  return true;
end;

-- A fill buffer holds a line that is nowhere valid in the cache, with current data once a beat
-- is in, and no two buffers share a line or a victim way.
function fill_buffers_hold(): boolean;
var set: set_t;
begin
  for buffer: fb_t do
    if now.buffers[buffer].busy then
      set := set_of(now.buffers[buffer].line);
      for way: way_t do
        if now.tags[set][way].valid & now.tags[set][way].tag = tag_of(now.buffers[buffer].line) then
          return false;
        endif;
      endfor;
      if now.buffers[buffer].beats > 0 & now.buffers[buffer].data != now.drained[now.buffers[buffer].line] then
        return false;
      endif;
      for other: fb_t do
        if other != buffer & now.buffers[other].busy then
          if now.buffers[other].line = now.buffers[buffer].line then
            return false;
          endif;
          if set_of(now.buffers[other].line) = set & now.buffers[other].victim = now.buffers[buffer].victim then
            return false;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

-- A recorded hit names a valid way that holds the line, and a recorded dirty line is dirty.
function store_records_hold(): boolean;
var set: set_t;
begin
  for entry: sq_t do
    if now.stores[entry].valid & now.stores[entry].hit then
      set := set_of(now.stores[entry].line);
      if !now.tags[set][now.stores[entry].way].valid |
         now.tags[set][now.stores[entry].way].tag != tag_of(now.stores[entry].line) then
        return false;
      endif;
      if now.stores[entry].already_dirty & !now.tags[set][now.stores[entry].way].dirty then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "ownership and data" ownership_holds();

invariant "fill buffers" fill_buffers_hold();

invariant "store records" store_records_hold();
