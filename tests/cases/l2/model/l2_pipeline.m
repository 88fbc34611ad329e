-- sizes
const
  LINES: 3;
  WAYS: 2;
  WORDS: 2;
  MSHRS: 2;
  IDS: 2;
  CMD_DEPTH: 3;
  RSP_DEPTH: 2;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  word_t: 0..WORDS-1;
  value_t: 0..1;
  id_t: scalarset(IDS);
  cmd_kind_t: enum { WRITE_BACK, REFILL };

  request_t: record
    id: id_t;
    write: boolean;
    line: line_t;
    word: word_t;
    data: value_t;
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
  end;

  beat_t: record
    valid: boolean;
    word: word_t;
    data: value_t;
  end;

  response_t: record
    valid: boolean;
    id: id_t;
    data: value_t;
  end;

  outstanding_t: record
    busy: boolean;
    age: 0..IDS;
    request: request_t;
  end;

var
  -- lookup stage
  lookup_valid: boolean;
  lookup: request_t;
  tags_read: boolean;
  tag_read: array [way_t] of line_t;

  -- tag and data srams, valid, dirty and replacement flip-flops
  tag: array [way_t] of line_t;
  data: array [way_t] of array [word_t] of value_t;
  valid: array [way_t] of boolean;
  dirty: array [way_t] of boolean;
  victim_pointer: way_t;

  -- miss registers, oldest first
  mshr_count: 0..MSHRS;
  mshr: array [0..MSHRS-1] of mshr_t;

  -- data port, idle in the cycle after a read
  read_last: boolean;

  -- eviction engine: a word read, then waiting, then pushed, then the refill
  evict_busy: boolean;
  evict_way: way_t;
  evict_line: line_t;
  evict_reads: 0..WORDS;
  evict_wait: beat_t;
  evict_push: beat_t;
  evict_refill: boolean;

  -- refill writer, with the beat taken from the refill FIFO
  refill_valid: boolean;
  refill_data: value_t;
  refill_beat: word_t;

  -- response pipeline, loaded at the data access
  response_read: response_t;
  response_out: response_t;

  -- fifos and memory, seen from the core side
  cmd_count: 0..CMD_DEPTH;
  cmd: array [0..CMD_DEPTH-1] of command_t;
  rsp_count: 0..RSP_DEPTH;
  rsp: array [0..RSP_DEPTH-1] of value_t;
  memory: array [line_t] of value_t;
  memory_refills: 0..MSHRS;
  memory_refill_data: array [0..MSHRS-1] of value_t;
  memory_refill_beat: word_t;

  -- requester and reference
  outstanding: array [id_t] of outstanding_t;
  reference: array [line_t] of value_t;

-- word 1 of a line always holds 0, so only word 0 carries a value that changes
function word_value(word: word_t; value: value_t): value_t;
begin
  return word = 0 ? value : 0;
end;

procedure respond(response: response_t);
var request: request_t;
begin
  assert outstanding[response.id].busy "response to a request that is not in flight";
  request := outstanding[response.id].request;
  for other: id_t do
    if outstanding[other].busy & other != response.id & outstanding[other].request.line = request.line then
      assert outstanding[other].age > outstanding[response.id].age "response overtakes an earlier request for its line";
    endif;
  endfor;
  if request.write then
    if request.word = 0 then reference[request.line] := request.data; endif;
  else
    assert response.data = word_value(request.word, reference[request.line])
      "read returns a word other than the last written";
  endif;
  for other: id_t do
    if outstanding[other].busy & outstanding[other].age > outstanding[response.id].age then
      outstanding[other].age := outstanding[other].age - 1;
    endif;
  endfor;
  outstanding[response.id].busy := false;
  undefine outstanding[response.id].request;
  clear outstanding[response.id].age;
end;

function reserved(way: way_t): boolean;
begin
  for slot: 0..MSHRS-1 do
    if slot < mshr_count then
      if mshr[slot].way = way then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure push(kind: cmd_kind_t; line: line_t; word: word_t; value: value_t);
begin
  assert cmd_count < CMD_DEPTH "command FIFO overflow";
  cmd[cmd_count].kind := kind;
  cmd[cmd_count].line := line;
  if kind = WRITE_BACK then
    cmd[cmd_count].word := word;
    cmd[cmd_count].data := value;
  endif;
  cmd_count := cmd_count + 1;
end;

startstate
begin
  lookup_valid := false;
  undefine lookup;
  tags_read := false;
  undefine tag_read;
  undefine tag;
  undefine data;
  for way: way_t do
    valid[way] := false;
    dirty[way] := false;
  endfor;
  victim_pointer := 0;
  mshr_count := 0;
  undefine mshr;
  read_last := false;
  evict_busy := false;
  undefine evict_way;
  undefine evict_line;
  evict_reads := 0;
  evict_wait.valid := false;
  undefine evict_wait.word;
  undefine evict_wait.data;
  evict_push := evict_wait;
  evict_refill := false;
  refill_valid := false;
  undefine refill_data;
  refill_beat := 0;
  response_read.valid := false;
  undefine response_read.id;
  undefine response_read.data;
  response_out := response_read;
  cmd_count := 0;
  undefine cmd;
  rsp_count := 0;
  undefine rsp;
  for line: line_t do
    memory[line] := 0;
    reference[line] := 0;
  endfor;
  memory_refills := 0;
  undefine memory_refill_data;
  memory_refill_beat := 0;
  for id: id_t do
    outstanding[id].busy := false;
    clear outstanding[id].age;
    undefine outstanding[id].request;
  endfor;
end;

-- one clk_core edge, with the request that the requester presents or none
procedure clock_edge(present: boolean; var presented: request_t);
var tag_before: array [way_t] of line_t; valid_before: array [way_t] of boolean;
    evict_reading: boolean; refill_writing: boolean; writes_tags: boolean;
    pending: boolean; hit: boolean; hit_way: way_t; decide: boolean; hit_go: boolean;
    found: boolean; victim: way_t; candidate: way_t; victim_dirty: boolean; allocate: boolean;
    accept: boolean; reads_tags: boolean; pushes: 0..3; refill_next: boolean;
    beat: value_t; request: request_t; refill_way: way_t; age: 0..IDS;
begin
  -- srams and flip-flops as they stand before the edge
  for way: way_t do
    valid_before[way] := valid[way];
    if valid[way] then tag_before[way] := tag[way]; else undefine tag_before[way]; endif;
  endfor;

  -- response given at this edge
  if response_out.valid then
    respond(response_out);
  endif;

  -- data port: eviction read, refill write, hit, and nobody in the cycle after a read
  evict_reading := evict_busy & evict_reads < WORDS & !read_last;
  refill_writing := refill_valid & !evict_reading & !read_last;
  writes_tags := refill_writing & refill_beat = WORDS - 1;
  assert !refill_valid | mshr_count > 0 "refill beat arrives with no miss outstanding";

  -- lookup decision, first matching case
  pending := false;
  hit := false;
  if lookup_valid then
    for slot: 0..MSHRS-1 do
      if slot < mshr_count then
        if mshr[slot].request.line = lookup.line then pending := true; endif;
      endif;
    endfor;
  endif;
  decide := lookup_valid & tags_read & !evict_busy & !pending;
  if decide then
    for way: way_t do
      if valid[way] & tag_read[way] = lookup.line then
        hit := true;
        hit_way := way;
      endif;
    endfor;
  endif;
  hit_go := decide & hit & !evict_reading & !refill_writing;
  assert !(hit_go & read_last) "data SRAM used in the cycle after a read";

  found := false;
  if decide & !hit then
    for pass: 0..1 do
      for step: 0..WAYS-1 do
        candidate := (victim_pointer + step) % WAYS;
        if !reserved(candidate) & !found & (pass = 1 | !valid[candidate]) then
          victim := candidate;
          found := true;
        endif;
      endfor;
    endfor;
  endif;
  victim_dirty := found & valid[victim] & dirty[victim];
  allocate := decide & !hit & mshr_count < MSHRS & found
              & CMD_DEPTH - cmd_count >= (victim_dirty ? WORDS + 1 : 1);
  accept := present & !lookup_valid & !writes_tags;
  reads_tags := !writes_tags & (lookup_valid | accept);

  -- command FIFO, one push per edge
  pushes := 0;
  if evict_push.valid then
    push(WRITE_BACK, evict_line, evict_push.word, evict_push.data);
    pushes := pushes + 1;
  endif;
  if evict_refill then
    push(REFILL, mshr[mshr_count - 1].request.line, 0, 0);
    pushes := pushes + 1;
  endif;
  if allocate & !victim_dirty then
    push(REFILL, lookup.line, 0, 0);
    pushes := pushes + 1;
  endif;
  assert pushes <= 1 "two command pushes at one edge";

  -- response stages
  response_out := response_read;
  response_read.valid := false;
  undefine response_read.id;
  undefine response_read.data;

  -- eviction engine
  refill_next := evict_push.valid & evict_push.word = WORDS - 1;
  if evict_refill then
    evict_busy := false;
    undefine evict_way;
    undefine evict_line;
    evict_reads := 0;
  endif;
  evict_refill := refill_next;
  evict_push := evict_wait;
  if evict_reading then
    evict_wait.valid := true;
    evict_wait.word := evict_reads;
    evict_wait.data := data[evict_way][evict_reads];
    evict_reads := evict_reads + 1;
    if evict_reads = WORDS then
      undefine data[evict_way];
    endif;
  else
    evict_wait.valid := false;
    undefine evict_wait.word;
    undefine evict_wait.data;
  endif;

  -- refill writer, beats belong to the oldest miss
  if refill_writing then
    beat := refill_data;
    request := mshr[0].request;
    refill_way := mshr[0].way;
    if refill_beat = request.word then
      if request.write then beat := request.data; endif;
      response_read.valid := true;
      response_read.id := request.id;
      response_read.data := beat;
    endif;
    data[refill_way][refill_beat] := beat;
    if writes_tags then
      tag[refill_way] := request.line;
      valid[refill_way] := true;
      dirty[refill_way] := request.write;
      for slot: 0..MSHRS-1 do
        if slot + 1 < mshr_count then mshr[slot] := mshr[slot + 1]; endif;
      endfor;
      undefine mshr[mshr_count - 1];
      mshr_count := mshr_count - 1;
      refill_beat := 0;
    else
      refill_beat := refill_beat + 1;
    endif;
  endif;
  if rsp_count > 0 & (!refill_valid | refill_writing) then
    refill_valid := true;
    refill_data := rsp[0];
    for slot: 0..RSP_DEPTH-1 do
      if slot + 1 < rsp_count then rsp[slot] := rsp[slot + 1]; endif;
    endfor;
    undefine rsp[rsp_count - 1];
    rsp_count := rsp_count - 1;
  elsif refill_writing then
    refill_valid := false;
    undefine refill_data;
  endif;

  -- lookup stage acts
  read_last := evict_reading;
  if hit_go then
    assert !response_read.valid "two responses loaded at one edge";
    response_read.valid := true;
    response_read.id := lookup.id;
    if lookup.write then
      data[hit_way][lookup.word] := lookup.data;
      dirty[hit_way] := true;
      response_read.data := 0;
    else
      response_read.data := data[hit_way][lookup.word];
      read_last := true;
    endif;
  endif;
  if allocate then
    mshr[mshr_count].request := lookup;
    mshr[mshr_count].way := victim;
    mshr_count := mshr_count + 1;
    victim_pointer := (victim + 1) % WAYS;
    if victim_dirty then
      evict_busy := true;
      evict_way := victim;
      evict_line := tag_read[victim];
      evict_reads := 0;
    else
      undefine data[victim];
    endif;
    valid[victim] := false;
    dirty[victim] := false;
    undefine tag[victim];
  endif;
  if hit_go | allocate then
    lookup_valid := false;
    undefine lookup;
  endif;

  -- a request is accepted only into an empty stage, and not while the tags are written
  if accept then
    age := 0;
    for other: id_t do
      if outstanding[other].busy then age := age + 1; endif;
    endfor;
    lookup_valid := true;
    lookup := presented;
    outstanding[presented.id].busy := true;
    outstanding[presented.id].age := age;
    outstanding[presented.id].request := presented;
  endif;

  -- tags are read at every edge at which they are not written
  tags_read := reads_tags & !hit_go & !allocate;
  if tags_read then
    for way: way_t do
      if valid_before[way] then tag_read[way] := tag_before[way]; else undefine tag_read[way]; endif;
    endfor;
  else
    undefine tag_read;
  endif;
end;

ruleset id: id_t; write: boolean; line: line_t; word: word_t; value: value_t do
  rule "clock edge with a request"
    !outstanding[id].busy & (write & (word = 0 | value = 0) | !write & value = 0)
  ==>
  var presented: request_t;
  begin
    presented.id := id;
    presented.write := write;
    presented.line := line;
    presented.word := word;
    if write then presented.data := value; else undefine presented.data; endif;
    clock_edge(true, presented);
  end;
endruleset;

rule "clock edge"
  true
==>
begin
  clock_edge(false, lookup);
end;

-- memory side and memory, one ordered stream, in their own clock domain
rule "memory takes a command"
  cmd_count > 0
==>
var head: command_t;
begin
  head := cmd[0];
  for slot: 0..CMD_DEPTH-1 do
    if slot + 1 < cmd_count then cmd[slot] := cmd[slot + 1]; endif;
  endfor;
  undefine cmd[cmd_count - 1];
  cmd_count := cmd_count - 1;
  if head.kind = WRITE_BACK then
    if head.word = 0 then memory[head.line] := head.data; endif;
  else
    for slot: 0..CMD_DEPTH-1 do
      if slot < cmd_count then
        assert !(cmd[slot].kind = WRITE_BACK & cmd[slot].line = head.line)
          "refill overtakes a write-back of its line";
      endif;
    endfor;
    assert memory_refills < MSHRS "more refills outstanding at the memory than MSHRs";
    memory_refill_data[memory_refills] := memory[head.line];
    memory_refills := memory_refills + 1;
  endif;
end;

rule "memory gives a refill beat"
  memory_refills > 0 & rsp_count < RSP_DEPTH
==>
begin
  rsp[rsp_count] := word_value(memory_refill_beat, memory_refill_data[0]);
  rsp_count := rsp_count + 1;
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
    (first != second & valid[first] & valid[second]) -> tag[first] != tag[second]
  endforall endforall;

invariant "a line in a miss register is not valid in the cache"
  forall slot: 0..MSHRS-1 do forall way: way_t do
    (slot < mshr_count & valid[way]) -> tag[way] != mshr[slot].request.line
  endforall endforall;

invariant "one refill at most per line"
  forall first: 0..MSHRS-1 do forall second: 0..MSHRS-1 do
    (first < second & second < mshr_count) -> mshr[first].request.line != mshr[second].request.line
  endforall endforall;

invariant "each way is reserved by one miss at most"
  forall first: 0..MSHRS-1 do forall second: 0..MSHRS-1 do
    (first < second & second < mshr_count) -> mshr[first].way != mshr[second].way
  endforall endforall;

invariant "a valid line has no write-back waiting"
  forall way: way_t do forall slot: 0..CMD_DEPTH-1 do
    (valid[way] & slot < cmd_count) -> !(cmd[slot].kind = WRITE_BACK & cmd[slot].line = tag[way])
  endforall endforall;

-- progress, with fair back-pressure
liveness "every request is answered"
  forall id: id_t do !outstanding[id].busy endforall;
