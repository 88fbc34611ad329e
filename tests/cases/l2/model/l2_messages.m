-- sizes
const
  LINES: 2;
  WAYS: 1;
  WORDS: 2;
  MSHRS: 1;
  IDS: 1;
  CMD_DEPTH: 4;
  RSP_DEPTH: 2;
  RESETS: 1;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  word_t: 0..WORDS-1;
  value_t: 0..1;
  id_t: 0..IDS-1;
  code_t: 0..7;
  core_state_t: enum { C_DOWN, C_UP_WAIT, C_RUN };
  mem_state_t: enum { M_IDLE, M_RUN, M_DRAIN };
  cmd_kind_t: enum { WRITE_BACK, REFILL };

  request_t: record
    id: id_t;
    write: boolean;
    line: line_t;
    word: word_t;
    data: value_t;
  end;

  way_state_t: record
    valid: boolean;
    dirty: boolean;
    tag: line_t;
    data: array [word_t] of value_t;
  end;

  mshr_t: record
    request: request_t;
    way: way_t;
  end;

  command_t: record
    kind: cmd_kind_t;
    line: line_t;
    word: word_t;
    data: value_t;
    last: boolean;
  end;

  -- a register seen from the other clock domain, with its value before the last
  -- change and whether the other domain has clocked since that change
  source_t: record
    value: code_t;
    before: code_t;
    fresh: boolean;
  end;

  sync_t: record
    first: code_t;
    second: code_t;
  end;

  outstanding_t: record
    busy: boolean;
    age: 0..IDS;
    request: request_t;
  end;

var
  -- core side
  core_state: core_state_t;
  rst_core: boolean;
  core_reset: boolean;
  core_reset_fresh: boolean;
  rst_core_edges: 0..2;
  rst_core_mem_edges: 0..2;
  control_reset_first: boolean;
  control_reset: boolean;
  core_up: source_t;
  mem_up_sync: sync_t;
  lookup_busy: boolean;
  lookup: request_t;
  cache: array [way_t] of way_state_t;
  victim_pointer: way_t;
  mshr_count: 0..MSHRS;
  mshr: array [0..MSHRS-1] of mshr_t;
  evict_busy: boolean;
  evict_way: way_t;
  evict_beat: word_t;
  refill_beat: word_t;
  cmd_wr: source_t;
  cmd_rd_sync: sync_t;
  rsp_rd: source_t;
  rsp_wr_sync: sync_t;

  -- memory side
  mem_state: mem_state_t;
  rst_mem: boolean;
  core_link_reset: boolean;
  mem_link_reset: boolean;
  core_link_edges: 0..2;
  mem_link_edges: 0..2;
  mem_up: source_t;
  core_up_sync: sync_t;
  core_up_stage: code_t;
  cmd_rd: source_t;
  cmd_wr_sync: sync_t;
  rsp_wr: source_t;
  rsp_rd_sync: sync_t;
  out_valid: boolean;
  out: command_t;
  write_back_left: 0..WORDS;
  owed: 0..MSHRS*WORDS;

  -- fifo storage, which no reset clears
  cmd_storage: array [0..CMD_DEPTH-1] of command_t;
  rsp_storage: array [0..RSP_DEPTH-1] of value_t;

  -- memory
  memory: array [line_t] of array [word_t] of value_t;
  memory_write_back: boolean;
  memory_write_back_line: line_t;
  memory_write_back_word: word_t;
  memory_refills: 0..MSHRS;
  memory_refill_data: array [0..MSHRS-1] of array [word_t] of value_t;
  memory_refill_beat: word_t;

  -- requester and reference
  outstanding: array [id_t] of outstanding_t;
  reference: array [line_t] of array [word_t] of value_t;
  resets_left: 0..RESETS;

-- gray pointers
function to_gray(binary: code_t): code_t;
begin
  return binary ^ (binary >> 1);
end;

function from_gray(gray: code_t): code_t;
var binary: code_t;
begin
  binary := gray ^ (gray >> 1);
  binary := binary ^ (binary >> 2);
  return binary;
end;

function next_gray(gray: code_t; depth: code_t): code_t;
begin
  return to_gray((from_gray(gray) + 1) % (2 * depth));
end;

function fill(write: code_t; read: code_t; depth: code_t): code_t;
begin
  return (from_gray(write) + 2 * depth - from_gray(read)) % (2 * depth);
end;

-- registers crossing the domains
procedure drive(var source: source_t; value: code_t);
begin
  if value != source.value then
    source.before := source.value;
    source.value := value;
    source.fresh := true;
  endif;
end;

-- in the first edge after a change each bit is caught old or new, so a change of
-- several bits at once can be caught as a value that the source never had
function sample(source: source_t; mask: code_t): code_t;
var result: code_t; weight: code_t;
begin
  if !source.fresh then return source.value; endif;
  result := 0;
  weight := 1;
  for bit: 0..2 do
    if (mask / weight) % 2 = 1 then
      result := result + ((source.value / weight) % 2) * weight;
    else
      result := result + ((source.before / weight) % 2) * weight;
    endif;
    if bit < 2 then weight := weight * 2; endif;
  endfor;
  return result;
end;

procedure clock_sync(var sync: sync_t; var source: source_t; mask: code_t);
begin
  sync.second := sync.first;
  sync.first := sample(source, mask);
  source.fresh := false;
  undefine source.before;
end;

procedure set_core_state(state: core_state_t);
begin
  core_state := state;
  drive(core_up, state != C_DOWN & !core_reset ? 1 : 0);
end;

procedure set_mem_state(state: mem_state_t);
begin
  mem_state := state;
  drive(mem_up, state = M_RUN | state = M_DRAIN ? 1 : 0);
end;

-- requester checks
procedure respond(id: id_t; data: value_t);
var request: request_t;
begin
  assert outstanding[id].busy "response to a request that is not in flight";
  request := outstanding[id].request;
  for other: id_t do
    if outstanding[other].busy & other != id & outstanding[other].request.line = request.line then
      assert outstanding[other].age > outstanding[id].age "response overtakes an earlier request for its line";
    endif;
  endfor;
  if request.write then
    reference[request.line][request.word] := request.data;
  else
    assert data = reference[request.line][request.word] "read returns a word other than the last written";
  endif;
  for other: id_t do
    if outstanding[other].busy & outstanding[other].age > outstanding[id].age then
      outstanding[other].age := outstanding[other].age - 1;
    endif;
  endfor;
  outstanding[id].busy := false;
  undefine outstanding[id].request;
  clear outstanding[id].age;
end;

-- the reference is taken again from the memory when the port next opens
procedure drop_requests();
begin
  for id: id_t do
    outstanding[id].busy := false;
    undefine outstanding[id].request;
    clear outstanding[id].age;
  endfor;
  undefine reference;
end;

-- a core reset closes the port, and until it reaches the controller no answer gets
-- out and no new lookup reads the cache, so only what can still reach the memory
-- side is kept
procedure forget_dead_state();
begin
  if lookup_busy then
    undefine lookup.id;
    undefine lookup.write;
    undefine lookup.word;
    undefine lookup.data;
  else
    for way: way_t do
      if !evict_busy | way != evict_way then
        cache[way].valid := false;
        cache[way].dirty := false;
        undefine cache[way].tag;
        undefine cache[way].data;
      endif;
    endfor;
  endif;
  for slot: 0..MSHRS-1 do
    if slot < mshr_count then
      undefine mshr[slot].request.id;
      undefine mshr[slot].request.write;
      undefine mshr[slot].request.word;
      undefine mshr[slot].request.data;
    endif;
  endfor;
end;

-- core side cleared by its reset or by the link
procedure clear_core_state();
begin
  lookup_busy := false;
  undefine lookup;
  for way: way_t do
    cache[way].valid := false;
    cache[way].dirty := false;
    undefine cache[way].tag;
    undefine cache[way].data;
  endfor;
  victim_pointer := 0;
  mshr_count := 0;
  undefine mshr;
  evict_busy := false;
  undefine evict_way;
  undefine evict_beat;
  refill_beat := 0;
  drop_requests();
end;

procedure clear_core_fifo_halves();
begin
  drive(cmd_wr, 0);
  drive(rsp_rd, 0);
  cmd_rd_sync.first := 0;
  cmd_rd_sync.second := 0;
  rsp_wr_sync.first := 0;
  rsp_wr_sync.second := 0;
end;

procedure clear_mem_state();
begin
  out_valid := false;
  undefine out;
  write_back_left := 0;
  owed := 0;
end;

procedure clear_mem_fifo_halves();
begin
  drive(cmd_rd, 0);
  drive(rsp_wr, 0);
  cmd_wr_sync.first := 0;
  cmd_wr_sync.second := 0;
  rsp_rd_sync.first := 0;
  rsp_rd_sync.second := 0;
end;

procedure push_command(kind: cmd_kind_t; line: line_t; word: word_t; data: value_t; last: boolean);
var slot: 0..CMD_DEPTH-1;
begin
  assert fill(cmd_wr.value, cmd_rd_sync.second, CMD_DEPTH) < CMD_DEPTH "command FIFO overflow";
  slot := from_gray(cmd_wr.value) % CMD_DEPTH;
  cmd_storage[slot].kind := kind;
  cmd_storage[slot].line := line;
  if kind = WRITE_BACK then
    cmd_storage[slot].word := word;
    cmd_storage[slot].data := data;
  else
    undefine cmd_storage[slot].word;
    undefine cmd_storage[slot].data;
  endif;
  cmd_storage[slot].last := last;
  drive(cmd_wr, next_gray(cmd_wr.value, CMD_DEPTH));
end;

-- an entry is undefined once read, so reading it again shows up as a replay
procedure pop_command();
var slot: 0..CMD_DEPTH-1;
begin
  slot := from_gray(cmd_rd.value) % CMD_DEPTH;
  assert !isundefined(cmd_storage[slot].kind) "command FIFO gives an entry that was never written or was already sent";
  out_valid := true;
  out := cmd_storage[slot];
  undefine cmd_storage[slot];
  drive(cmd_rd, next_gray(cmd_rd.value, CMD_DEPTH));
end;

-- a flush moves the read pointer onto the write pointer as seen, and the words it
-- passes count as read
procedure flush_commands(seen: code_t);
begin
  while cmd_rd.value != seen do
    undefine cmd_storage[from_gray(cmd_rd.value) % CMD_DEPTH];
    drive(cmd_rd, next_gray(cmd_rd.value, CMD_DEPTH));
  endwhile;
end;

procedure flush_refills(seen: code_t);
begin
  while rsp_rd.value != seen do
    undefine rsp_storage[from_gray(rsp_rd.value) % RSP_DEPTH];
    drive(rsp_rd, next_gray(rsp_rd.value, RSP_DEPTH));
  endwhile;
end;

procedure forget_memory_commands();
begin
  memory_write_back := false;
  undefine memory_write_back_line;
  undefine memory_write_back_word;
  memory_refills := 0;
  undefine memory_refill_data;
  memory_refill_beat := 0;
end;

startstate
begin
  clear core_up;
  clear mem_up;
  clear cmd_wr;
  clear cmd_rd;
  clear rsp_wr;
  clear rsp_rd;
  undefine core_up.before;
  undefine mem_up.before;
  undefine cmd_wr.before;
  undefine cmd_rd.before;
  undefine rsp_wr.before;
  undefine rsp_rd.before;
  clear mem_up_sync;
  clear core_up_sync;
  core_up_stage := 0;
  clear cmd_rd_sync;
  clear rsp_wr_sync;
  clear cmd_wr_sync;
  clear rsp_rd_sync;
  set_core_state(C_DOWN);
  rst_core := false;
  core_reset := false;
  core_reset_fresh := false;
  rst_core_edges := 0;
  rst_core_mem_edges := 0;
  control_reset_first := false;
  control_reset := false;
  clear_core_state();
  set_mem_state(M_IDLE);
  rst_mem := false;
  core_link_reset := false;
  mem_link_reset := false;
  core_link_edges := 0;
  mem_link_edges := 0;
  clear_mem_state();
  undefine cmd_storage;
  undefine rsp_storage;
  for line: line_t do
    for word: word_t do
      memory[line][word] := 0;
    endfor;
  endfor;
  forget_memory_commands();
  resets_left := RESETS;
end;

-- resets, asserted between edges
-- a memory reset resets the core side too, so only a core reset comes alone. A core
-- reset clears core_up and closes the port at once, and rst_core_n itself clears the
-- memory side's core_up synchronizer. The rest of the controller runs on until the
-- reset reaches it through its own synchronizer, and its FIFO halves and mem_up
-- synchronizer run on through the reset
rule "core reset"
  !rst_core & !core_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  rst_core := true;
  core_reset := true;
  core_reset_fresh := true;
  rst_core_edges := 0;
  rst_core_mem_edges := 0;
  drive(core_up, 0);
  clear core_up_sync;
  drop_requests();
  forget_dead_state();
end;

-- each reset input is held for two edges of both clocks, as two cycles of the slower
-- clock give, and each domain leaves its reset two edges of its own clock after the
-- input is released
rule "core reset input released"
  rst_core & rst_core_edges = 2 & rst_core_mem_edges = 2
==>
begin
  rst_core := false;
  rst_core_edges := 0;
  rst_core_mem_edges := 0;
  core_up.fresh := false;
  undefine core_up.before;
end;

rule "core side leaves the core reset"
  !rst_core & core_reset & rst_core_edges = 2
==>
begin
  core_reset := false;
  rst_core_edges := 0;
end;

rule "memory reset"
  !rst_mem & !core_link_reset & !mem_link_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  rst_mem := true;
  core_link_reset := true;
  mem_link_reset := true;
  core_link_edges := 0;
  mem_link_edges := 0;
  control_reset_first := true;
  control_reset := true;
  set_core_state(C_DOWN);
  clear_core_state();
  clear core_up_sync;
  core_up_stage := 0;
  clear_core_fifo_halves();
  clear mem_up_sync;
  set_mem_state(M_IDLE);
  clear_mem_state();
  clear_mem_fifo_halves();
  undefine cmd_storage;
  undefine rsp_storage;
  forget_memory_commands();
  for line: line_t do
    for word: word_t do
      memory[line][word] := 0;
    endfor;
  endfor;
end;

rule "memory reset input released"
  rst_mem & core_link_edges = 2 & mem_link_edges = 2
==>
begin
  rst_mem := false;
  core_link_edges := 0;
  mem_link_edges := 0;
end;

rule "core side leaves the memory reset"
  !rst_mem & core_link_reset & core_link_edges = 2
==>
begin
  core_link_reset := false;
  core_link_edges := 0;
end;

rule "memory side leaves the memory reset"
  !rst_mem & mem_link_reset & mem_link_edges = 2
==>
begin
  mem_link_reset := false;
  mem_link_edges := 0;
end;

-- the clocks run in reset, so a level that changed before it is settled after it
rule "core clock edge in reset"
  core_link_reset
==>
begin
  if core_link_edges < 2 then core_link_edges := core_link_edges + 1; endif;
  if core_reset & rst_core_edges < 2 then rst_core_edges := rst_core_edges + 1; endif;
  core_reset_fresh := false;
  mem_up.fresh := false;
  undefine mem_up.before;
  cmd_rd.fresh := false;
  undefine cmd_rd.before;
  rsp_wr.fresh := false;
  undefine rsp_wr.before;
end;

rule "memory clock edge in reset"
  mem_link_reset
==>
begin
  if mem_link_edges < 2 then mem_link_edges := mem_link_edges + 1; endif;
  if rst_core & rst_core_mem_edges < 2 then rst_core_mem_edges := rst_core_mem_edges + 1; endif;
  core_up.fresh := false;
  undefine core_up.before;
  cmd_wr.fresh := false;
  undefine cmd_wr.before;
  rsp_rd.fresh := false;
  undefine rsp_rd.before;
end;

-- link and synchronizers, one clock edge of each side
ruleset up_mask: 0..1; write_mask: 0..7; read_mask: 0..3; reset_mask: 0..1 do
  rule "core clock edge"
    !core_link_reset
    & (mem_up.fresh | up_mask = 0) & (cmd_rd.fresh | write_mask = 0) & (rsp_wr.fresh | read_mask = 0)
    & (core_reset_fresh | reset_mask = 0)
  ==>
  var up: boolean; running: boolean; held: boolean;
  begin
    up := mem_up_sync.second = 1;
    running := core_state = C_RUN;
    held := control_reset;
    if core_reset & rst_core_edges < 2 then rst_core_edges := rst_core_edges + 1; endif;
    if held then
      -- controller in reset
    elsif core_state = C_DOWN & !up then
      set_core_state(C_UP_WAIT);
    elsif core_state = C_UP_WAIT & up then
      set_core_state(C_RUN);
      if !core_reset then
        for line: line_t do
          for word: word_t do
            reference[line][word] := memory[line][word];
          endfor;
        endfor;
      endif;
    elsif core_state = C_RUN & !up then
      set_core_state(C_DOWN);
      clear_core_state();
    endif;

    -- the refill FIFO is flushed outside RUN, with the write pointer seen before this edge
    if !running then
      flush_refills(rsp_wr_sync.second);
    endif;

    -- the controller's reset synchronizer may miss a core reset that came just
    -- before this edge, and the controller is cleared just after its second stage
    control_reset := control_reset_first;
    if core_reset_fresh & reset_mask = 0 then
      control_reset_first := false;
    else
      control_reset_first := core_reset;
    endif;
    core_reset_fresh := false;
    if control_reset & !held then
      set_core_state(C_DOWN);
      clear_core_state();
    endif;

    clock_sync(mem_up_sync, mem_up, up_mask);
    clock_sync(cmd_rd_sync, cmd_rd, write_mask);
    clock_sync(rsp_wr_sync, rsp_wr, read_mask);
  end;

  rule "memory clock edge"
    !mem_link_reset
    & (core_up.fresh & !rst_core | up_mask = 0) & (cmd_wr.fresh | write_mask = 0) & (rsp_rd.fresh | read_mask = 0)
    & reset_mask = 0
  ==>
  var up: boolean; idle: boolean;
  begin
    if rst_core & rst_core_mem_edges < 2 then rst_core_mem_edges := rst_core_mem_edges + 1; endif;
    up := core_up_stage = 1;
    idle := mem_state = M_IDLE;
    if mem_state = M_IDLE & up then
      set_mem_state(M_RUN);
    elsif mem_state = M_RUN & !up then
      set_mem_state(M_DRAIN);
    elsif mem_state = M_DRAIN & !out_valid & write_back_left = 0 & owed = 0 then
      set_mem_state(M_IDLE);
    endif;

    if idle then
      flush_commands(cmd_wr_sync.second);
    endif;

    -- the stage behind the cleared synchronizer is reset by the memory reset only,
    -- so the state machine may act on a high from before a core reset at this edge
    core_up_stage := core_up_sync.second;
    if rst_core then
      core_up.fresh := false;
      undefine core_up.before;
    else
      clock_sync(core_up_sync, core_up, up_mask);
    endif;
    clock_sync(cmd_wr_sync, cmd_wr, write_mask);
    clock_sync(rsp_rd_sync, rsp_rd, read_mask);
  end;
endruleset;

-- core port
ruleset id: id_t; write: boolean; line: line_t; word: word_t; data: value_t do
  rule "request accepted"
    !(core_reset | control_reset) & core_state = C_RUN & !lookup_busy & !outstanding[id].busy
    & (write & (word = 0 | data = 0) | !write & data = 0)
  ==>
  var age: 0..IDS;
  begin
    age := 0;
    for other: id_t do
      if outstanding[other].busy then age := age + 1; endif;
    endfor;
    lookup_busy := true;
    lookup.id := id;
    lookup.write := write;
    lookup.line := line;
    lookup.word := word;
    if write then lookup.data := data; else undefine lookup.data; endif;
    outstanding[id].busy := true;
    outstanding[id].age := age;
    outstanding[id].request := lookup;
  end;
endruleset;

-- lookup stage, the decision table in one step
rule "lookup"
  !control_reset & core_state = C_RUN & lookup_busy & !evict_busy
==>
var hit: boolean; hit_way: way_t; pending: boolean; victim: way_t; found: boolean;
    reserved: boolean; room: code_t; candidate: way_t; dirty: boolean;
begin
  pending := false;
  for slot: 0..MSHRS-1 do
    if slot < mshr_count then
      if mshr[slot].request.line = lookup.line then pending := true; endif;
    endif;
  endfor;

  hit := false;
  for way: way_t do
    if cache[way].valid & cache[way].tag = lookup.line then
      hit := true;
      hit_way := way;
    endif;
  endfor;

  if pending then
    -- case 3, wait
  elsif hit & core_reset then
    -- answer held back with core_up
    lookup_busy := false;
    undefine lookup;
  elsif hit then
    if lookup.write then
      cache[hit_way].data[lookup.word] := lookup.data;
      cache[hit_way].dirty := true;
      respond(lookup.id, lookup.data);
    else
      respond(lookup.id, cache[hit_way].data[lookup.word]);
    endif;
    lookup_busy := false;
    undefine lookup;
  elsif mshr_count < MSHRS then
    -- an invalid unreserved way first, else the first unreserved way at or after the pointer
    found := false;
    for pass: 0..1 do
      for step: 0..WAYS-1 do
        candidate := (victim_pointer + step) % WAYS;
        reserved := false;
        for slot: 0..MSHRS-1 do
          if slot < mshr_count then
            if mshr[slot].way = candidate then reserved := true; endif;
          endif;
        endfor;
        if !reserved & !found & (pass = 1 | !cache[candidate].valid) then
          victim := candidate;
          found := true;
        endif;
      endfor;
    endfor;

    if found then
      dirty := cache[victim].valid & cache[victim].dirty;
      room := CMD_DEPTH - fill(cmd_wr.value, cmd_rd_sync.second, CMD_DEPTH);
      if (dirty & room >= WORDS + 1) | (!dirty & room >= 1) then
        mshr[mshr_count].request := lookup;
        mshr[mshr_count].way := victim;
        mshr_count := mshr_count + 1;
        victim_pointer := (victim + 1) % WAYS;
        if dirty then
          evict_busy := true;
          evict_way := victim;
          evict_beat := 0;
        else
          undefine cache[victim].data;
          undefine cache[victim].tag;
          push_command(REFILL, lookup.line, 0, 0, true);
        endif;
        cache[victim].valid := false;
        cache[victim].dirty := false;
        lookup_busy := false;
        undefine lookup;
        if core_reset then forget_dead_state(); endif;
      endif;
    endif;
  endif;
end;

-- eviction engine, one word per step, then the refill of the youngest miss
rule "eviction beat"
  !control_reset & core_state = C_RUN & evict_busy
==>
begin
  push_command(WRITE_BACK, cache[evict_way].tag, evict_beat, cache[evict_way].data[evict_beat],
               evict_beat = WORDS - 1);
  if evict_beat = WORDS - 1 then
    push_command(REFILL, mshr[mshr_count - 1].request.line, 0, 0, true);
    undefine cache[evict_way].data;
    undefine cache[evict_way].tag;
    evict_busy := false;
    undefine evict_way;
    undefine evict_beat;
  else
    evict_beat := evict_beat + 1;
  endif;
end;

-- refill writer, beats belong to the oldest miss
rule "refill beat written"
  !control_reset & core_state = C_RUN & rsp_wr_sync.second != rsp_rd.value
==>
var beat: value_t; way: way_t; request: request_t; slot: 0..RSP_DEPTH-1;
begin
  slot := from_gray(rsp_rd.value) % RSP_DEPTH;
  assert !isundefined(rsp_storage[slot]) "refill FIFO gives a beat that was never written or was already taken";
  assert mshr_count > 0 "refill beat arrives with no miss outstanding";
  beat := rsp_storage[slot];
  undefine rsp_storage[slot];
  drive(rsp_rd, next_gray(rsp_rd.value, RSP_DEPTH));
  request := mshr[0].request;
  way := mshr[0].way;
  if core_reset then
    -- answer held back with core_up
  elsif refill_beat = request.word then
    if request.write then
      beat := request.data;
    endif;
    respond(request.id, beat);
  endif;
  if !core_reset then cache[way].data[refill_beat] := beat; endif;
  if refill_beat = WORDS - 1 then
    if !core_reset then
      cache[way].tag := request.line;
      cache[way].valid := true;
      cache[way].dirty := request.write;
    endif;
    for slot: 0..MSHRS-1 do
      if slot + 1 < mshr_count then mshr[slot] := mshr[slot + 1]; endif;
    endfor;
    undefine mshr[mshr_count - 1];
    mshr_count := mshr_count - 1;
    refill_beat := 0;
  else
    refill_beat := refill_beat + 1;
  endif;
end;

-- memory side, command channel
rule "memory side presents a command"
  !mem_link_reset & !out_valid
  & ((mem_state = M_RUN | mem_state = M_DRAIN) & write_back_left > 0
     | mem_state = M_RUN & write_back_left = 0 & cmd_wr_sync.second != cmd_rd.value)
==>
var head: 0..CMD_DEPTH-1;
begin
  head := from_gray(cmd_rd.value) % CMD_DEPTH;
  if write_back_left > 0 then
    pop_command();
    write_back_left := write_back_left - 1;
  elsif isundefined(cmd_storage[head].kind) then
    pop_command();
  elsif cmd_storage[head].kind = REFILL then
    pop_command();
  elsif fill(cmd_wr_sync.second, cmd_rd.value, CMD_DEPTH) >= WORDS then
    -- a write-back starts only with all of its beats in the FIFO
    pop_command();
    write_back_left := WORDS - 1;
  endif;
end;

rule "memory takes a command beat"
  !mem_link_reset & out_valid
==>
begin
  if out.kind = WRITE_BACK then
    if memory_write_back then
      assert out.line = memory_write_back_line & out.word = memory_write_back_word + 1
        "write-back beat out of sequence";
    else
      assert out.word = 0 "write-back starts at a word other than 0";
    endif;
    assert out.last = (out.word = WORDS - 1) "write-back last beat misplaced";
    memory[out.line][out.word] := out.data;
    if out.last then
      memory_write_back := false;
      undefine memory_write_back_line;
      undefine memory_write_back_word;
    else
      memory_write_back := true;
      memory_write_back_line := out.line;
      memory_write_back_word := out.word;
    endif;
  else
    assert !memory_write_back "refill command inside a write-back";
    assert memory_refills < MSHRS "more refills outstanding at the memory than MSHRs";
    for word: word_t do
      memory_refill_data[memory_refills][word] := memory[out.line][word];
    endfor;
    memory_refills := memory_refills + 1;
    owed := owed + WORDS;
  endif;
  out_valid := false;
  undefine out;
end;

-- memory side, refill channel
rule "memory side takes a refill beat"
  !mem_link_reset & memory_refills > 0
  & (mem_state = M_DRAIN | mem_state = M_RUN & fill(rsp_wr.value, rsp_rd_sync.second, RSP_DEPTH) < RSP_DEPTH)
==>
var slot: 0..RSP_DEPTH-1;
begin
  assert owed > 0 "refill beat that the memory side does not expect";
  if mem_state = M_RUN then
    slot := from_gray(rsp_wr.value) % RSP_DEPTH;
    rsp_storage[slot] := memory_refill_data[0][memory_refill_beat];
    drive(rsp_wr, next_gray(rsp_wr.value, RSP_DEPTH));
  endif;
  owed := owed - 1;
  if memory_refill_beat = WORDS - 1 then
    for slot: 0..MSHRS-1 do
      if slot + 1 < memory_refills then memory_refill_data[slot] := memory_refill_data[slot + 1]; endif;
    endfor;
    undefine memory_refill_data[memory_refills - 1];
    memory_refills := memory_refills - 1;
    memory_refill_beat := 0;
  else
    memory_refill_beat := memory_refill_beat + 1;
  endif;
end;

-- ownership
invariant "a line is valid in one way at most"
  forall first: way_t do forall second: way_t do
    (first != second & cache[first].valid & cache[second].valid) -> cache[first].tag != cache[second].tag
  endforall endforall;

invariant "a line in a miss register is not valid in the cache"
  forall slot: 0..MSHRS-1 do forall way: way_t do
    (slot < mshr_count & cache[way].valid) -> cache[way].tag != mshr[slot].request.line
  endforall endforall;

invariant "each way is reserved by one miss at most"
  forall first: 0..MSHRS-1 do forall second: 0..MSHRS-1 do
    (first < second & second < mshr_count) -> mshr[first].way != mshr[second].way
  endforall endforall;

-- resets
invariant "core_up is low while a reset holds it clear"
  (core_reset | core_link_reset) -> core_up.value = 0;

invariant "a core reset reaches the controller before it ends"
  (!rst_core & core_reset & rst_core_edges = 2) -> control_reset;

-- progress, with fair back-pressure
liveness "every request is answered"
  forall id: id_t do !outstanding[id].busy endforall;

liveness "the link comes up"
  core_state = C_RUN & mem_state = M_RUN;
