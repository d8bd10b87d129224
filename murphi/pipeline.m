-- ----------------------------------------------------------------------------
-- pipeline.m
-- Tracker pipeline cycle by cycle
-- ----------------------------------------------------------------------------
-- Two entries, two lines, one byte-enable row, one blocked-read slot and a
-- read FIFO of two, with three write lines, one read and one walk request
-- in each run. Every entry keeps its payload in the macro. Left out: the
-- snoop search port, the walker's share of the entries, and the turns of
-- the issue arbiter and of the pull staging, which here take the lowest
-- entry. A check that every run can still complete took over eight minutes,
-- so lost wake-ups are caught by the chain invariants instead.

const
  ENTRIES    : 2;
  LINES      : 2;
  ROWS       : 1;
  WAIT_SLOTS : 1;
  READ_FIFO  : 2;
  WRITES     : 3;
  READS      : 1;
  WALKS      : 1;

  -- Free a write entry as soon as it has its GO and its pull has gone out,
  -- before its payload is read at retire
  EARLY_FREE : false;

type
  Entry    : 0..ENTRIES-1;
  Line     : 0..LINES-1;
  Row      : 0..ROWS-1;
  WaitSlot : 0..WAIT_SLOTS-1;
  FifoSlot : 0..READ_FIFO-1;
  Id       : 1..WRITES;
  Seq      : 0..WRITES+WALKS;
  Phase    : 0..1;

  Kind : enum { None, Write, Read, Walk };

  -- Request entering the pipeline, with the checker's bookkeeping
  Stage : record
    kind    : Kind;
    line    : Line;
    partial : boolean;
    id      : Id;
    seq     : Seq;
    row     : Row;
  end;

  EntryRecord : record
    valid    : boolean;
    issued   : boolean;
    waiting  : boolean;
    go       : boolean;
    pulled   : boolean;
    pending  : boolean;
    pull_out : boolean;
    has_next : boolean;
    next     : Entry;
    write    : boolean;
    line     : Line;
    partial  : boolean;
    id       : Id;
    seq      : Seq;
    sent     : boolean;
  end;

  RowRecord : record
    busy  : boolean;
    owned : boolean;
    owner : Entry;
    bytes : Id;
  end;

  WaitRecord : record
    valid : boolean;
    woken : boolean;
    entry : Entry;
    line  : Line;
    least : Seq;
  end;

  FifoRecord : record
    line  : Line;
    least : Seq;
  end;

var
  phase          : Phase;

  -- Search and decide stages
  search         : Stage;
  decide         : Stage;
  decide_match   : array [Entry] of boolean;
  decide_hit     : boolean;
  decide_bypass  : boolean;
  decide_bypass_write : boolean;
  decide_bypass_entry : Entry;
  free_entry     : Entry;

  -- Entry state, CAM and chain
  entry          : array [Entry] of EntryRecord;

  -- Payload macro, one row for each entry
  payload        : array [Entry] of Id;
  payload_out    : Id;

  -- Byte-enable rows
  row            : array [Row] of RowRecord;

  -- Blocked reads and read FIFO
  waiting        : array [WaitSlot] of WaitRecord;
  fifo_count     : 0..READ_FIFO;
  fifo           : array [FifoSlot] of FifoRecord;

  -- Issue head
  head_valid     : boolean;
  head_entry     : Entry;

  -- Free and wake
  walk_free_valid   : boolean;
  walk_free_entry   : Entry;
  wake_retire_valid : boolean;
  wake_retire       : Entry;
  wake_walk_valid   : boolean;
  wake_walk         : Entry;

  -- Pull commands
  pull_valid     : boolean;
  pull_entry     : Entry;
  staged_valid   : boolean;
  staged_entry   : Entry;

  -- Retire
  retire_wait    : array [Entry] of boolean;
  retire_expect  : array [Entry] of Id;
  retire_staged  : boolean;
  retire_entry   : Entry;
  landing_valid  : boolean;
  landing_expect : Id;
  retire_valid   : boolean;
  spare_valid    : boolean;

  -- Stimulus and checker
  allocated      : array [Line] of Seq;
  retired        : array [Id] of boolean;
  writes_left    : 0..WRITES;
  reads_left     : 0..READS;
  walks_left     : 0..WALKS;

-- ============================================================================
-- Helpers
-- ============================================================================

function Reserved() : 0..ENTRIES+2;
var n : 0..ENTRIES+2;
begin
  n := 0;
  for e : Entry do
    if entry[e].valid then
      n := n + 1;
    endif;
  endfor;
  if search.kind = Write | search.kind = Walk then
    n := n + 1;
  endif;
  if decide.kind = Write | decide.kind = Walk then
    n := n + 1;
  endif;
  return n;
end;

function RowFree() : boolean;
begin
  return exists r : Row do !row[r].busy endexists;
end;

function WaitCount() : 0..WAIT_SLOTS;
var n : 0..WAIT_SLOTS;
begin
  n := 0;
  for w : WaitSlot do
    if waiting[w].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function ReadsInFlight() : 0..2;
var n : 0..2;
begin
  n := 0;
  if search.kind = Read then
    n := n + 1;
  endif;
  if decide.kind = Read then
    n := n + 1;
  endif;
  return n;
end;

-- A read accepted now finds a wait slot and a FIFO place
function ReadOpen() : boolean;
begin
  return WaitCount() + ReadsInFlight() < WAIT_SLOTS &
         fifo_count + ReadsInFlight() < READ_FIFO;
end;

-- No write of the line allocated before the read may still be outstanding
function WriteBefore(line : Line; least : Seq) : boolean;
begin
  return (exists e : Entry do
            entry[e].valid & entry[e].write & entry[e].line = line &
            entry[e].seq <= least
          endexists) |
         (search.kind = Write & search.line = line & search.seq <= least) |
         (decide.kind = Write & decide.line = line & decide.seq <= least);
end;

function Quiet() : boolean;
begin
  return search.kind = None & decide.kind = None &
         (forall e : Entry do !entry[e].valid & !retire_wait[e] endforall) &
         (forall r : Row do !row[r].busy endforall) &
         (forall w : WaitSlot do !waiting[w].valid endforall) &
         fifo_count = 0 & !head_valid &
         !walk_free_valid & !wake_retire_valid & !wake_walk_valid &
         !pull_valid & !staged_valid &
         !retire_staged & !landing_valid & !retire_valid & !spare_valid;
end;

procedure ClearEntry(e : Entry);
begin
  undefine entry[e];
  entry[e].valid := false;
  entry[e].issued := false;
  entry[e].waiting := false;
  entry[e].go := false;
  entry[e].pulled := false;
  entry[e].pending := false;
  entry[e].pull_out := false;
  entry[e].has_next := false;
  entry[e].sent := false;
end;

procedure ClearStage(var stage : Stage);
begin
  undefine stage;
  stage.kind := None;
end;

procedure Reset();
begin
  phase := 0;
  ClearStage(search);
  ClearStage(decide);
  undefine decide_match;
  undefine decide_hit;
  undefine decide_bypass;
  undefine decide_bypass_write;
  undefine decide_bypass_entry;
  undefine free_entry;

  for e : Entry do
    ClearEntry(e);
    retire_wait[e] := false;
  endfor;
  undefine retire_expect;
  undefine payload;
  undefine payload_out;

  undefine row;
  for r : Row do
    row[r].busy := false;
    row[r].owned := false;
  endfor;

  undefine waiting;
  for w : WaitSlot do
    waiting[w].valid := false;
  endfor;
  fifo_count := 0;
  undefine fifo;

  head_valid := false;
  undefine head_entry;
  walk_free_valid := false;
  undefine walk_free_entry;
  wake_retire_valid := false;
  undefine wake_retire;
  wake_walk_valid := false;
  undefine wake_walk;

  pull_valid := false;
  undefine pull_entry;
  staged_valid := false;
  undefine staged_entry;

  retire_staged := false;
  undefine retire_entry;
  landing_valid := false;
  undefine landing_expect;
  retire_valid := false;
  spare_valid := false;

  for l : Line do
    allocated[l] := 0;
  endfor;
  for i : Id do
    retired[i] := false;
  endfor;
  writes_left := WRITES;
  reads_left := READS;
  walks_left := WALKS;
end;

startstate "reset"
begin
  Reset();
end;

-- ============================================================================
-- One core cycle
-- ============================================================================
-- Inputs of the cycle:
--   request   0 none, then a write of each line, full and partial, a read of
--             each line and a walk request for each line
--   response  0 none, 1 to ENTRIES GO, ENTRIES+1 to 2*ENTRIES WritePull
--   link      0 no credit, 1 entry head first, 2 read FIFO first
--   pull_ready, retire_ready

ruleset request : 0..4*LINES;
        response : 0..2*ENTRIES;
        link : 0..2;
        pull_ready : boolean;
        retire_ready : boolean do
rule "core cycle"
  -- Stall inputs only where they change something
  (!pull_ready | pull_valid) &
  (!retire_ready | retire_valid) &
  (link = 0 | (link = 1 & (head_valid | fifo_count > 0)) |
   (link = 2 & head_valid & fifo_count > 0)) &

  -- Requests that the pipeline accepts in this phase
  (request = 0 |
   (request <= 2*LINES & phase = 1 & writes_left > 0 & Reserved() < ENTRIES &
    (RowFree() | (request - 1) % 2 = 0)) |
   (request > 2*LINES & request <= 3*LINES & phase = 0 & reads_left > 0 & ReadOpen()) |
   (request > 3*LINES & walks_left > 0 & Reserved() < ENTRIES)) &

  -- The host answers only requests that have left the pins
  (response = 0 |
   (response <= ENTRIES &
    entry[response - 1].valid & entry[response - 1].sent & !entry[response - 1].go) |
   (response > ENTRIES &
    entry[response - ENTRIES - 1].valid & entry[response - ENTRIES - 1].sent &
    entry[response - ENTRIES - 1].write & !entry[response - ENTRIES - 1].pulled))
==>
var
  -- Requests
  accept        : Kind;
  accept_line   : Line;
  accept_partial : boolean;
  pick_row      : Row;

  -- Search
  hits          : array [Entry] of boolean;
  write_hit     : boolean;
  bypass        : boolean;
  bypass_write  : boolean;

  -- Decide
  allocating    : boolean;
  alloc         : Entry;
  chained       : boolean;
  predecessor   : Entry;
  read_blocked  : boolean;
  payload_write : boolean;

  -- Free
  free          : array [Entry] of boolean;
  complete      : array [Entry] of boolean;
  retire_read   : boolean;

  -- Issue
  issue_pick    : Entry;
  issue_found   : boolean;
  head_taken    : boolean;
  read_pop      : boolean;
  head_load     : boolean;

  -- Responses
  target        : Entry;
  go_accept     : boolean;
  pull_accept   : boolean;

  -- Pulls
  any_pending   : boolean;
  pull_open     : boolean;
  load_staged   : boolean;
  load_fast     : boolean;
  lookup        : Entry;
  stage_open    : boolean;
  pending_pick  : Entry;

  -- Retire
  retire_room   : boolean;
  retire_open   : boolean;

  -- Next values
  next_search   : Stage;
  next_free     : Entry;
  found         : boolean;
  slot          : WaitSlot;
  least         : Seq;
  new_entry     : EntryRecord;
  n             : 0..3;
begin
  -- ==========================================================================
  -- Admission
  -- ==========================================================================
  accept := None;
  if request >= 1 & request <= 2*LINES then
    accept := Write;
    accept_line := (request - 1) / 2;
    accept_partial := (request - 1) % 2 = 1;
  elsif request > 2*LINES & request <= 3*LINES then
    accept := Read;
    accept_line := request - 2*LINES - 1;
  elsif request > 3*LINES then
    accept := Walk;
    accept_line := request - 3*LINES - 1;
  endif;

  ClearStage(next_search);
  next_search.kind := accept;
  if accept != None then
    next_search.line := accept_line;
  endif;
  if accept = Write then
    writes_left := writes_left - 1;
    allocated[accept_line] := allocated[accept_line] + 1;
    next_search.seq := allocated[accept_line];
    next_search.id := WRITES - writes_left;
    next_search.partial := accept_partial;
  elsif accept = Walk then
    walks_left := walks_left - 1;
    allocated[accept_line] := allocated[accept_line] + 1;
    next_search.seq := allocated[accept_line];
  elsif accept = Read then
    reads_left := reads_left - 1;
    next_search.seq := allocated[accept_line];
  endif;

  -- ==========================================================================
  -- Free of this cycle
  -- ==========================================================================
  retire_room := (retire_valid ? 1 : 0) + (spare_valid ? 1 : 0) + (landing_valid ? 1 : 0) < 2;
  payload_write := decide.kind = Write;
  retire_read := retire_staged & phase = 0 & retire_room & !payload_write;

  for e : Entry do
    free[e] := false;
    complete[e] := entry[e].valid & entry[e].write & entry[e].go &
                   entry[e].pull_out & !retire_wait[e];
    if EARLY_FREE & complete[e] then
      free[e] := true;
    endif;
  endfor;
  if retire_read & !EARLY_FREE then
    free[retire_entry] := true;
  endif;
  if walk_free_valid then
    free[walk_free_entry] := true;
  endif;

  -- ==========================================================================
  -- Search stage
  -- ==========================================================================
  write_hit := false;
  for e : Entry do
    hits[e] := search.kind != None & entry[e].valid & entry[e].line = search.line;
    if hits[e] & entry[e].write then
      write_hit := true;
    endif;
  endfor;
  bypass := search.kind != None & (decide.kind = Write | decide.kind = Walk) &
            decide.line = search.line;
  bypass_write := bypass & decide.kind = Write;

  -- ==========================================================================
  -- Decide stage
  -- ==========================================================================
  allocating := decide.kind = Write | decide.kind = Walk;
  chained := false;
  read_blocked := false;
  if decide.kind != None then
    if decide_bypass then
      chained := true;
      predecessor := decide_bypass_entry;
    else
      for e : Entry do
        if decide_match[e] & entry[e].valid & !entry[e].has_next & !free[e] then
          chained := true;
          predecessor := e;
        endif;
      endfor;
    endif;
    read_blocked := decide_bypass_write | (decide_hit & chained);
  endif;

  if allocating then
    assert !isundefined(free_entry) "allocation without a free entry";
    alloc := free_entry;
  endif;

  -- ==========================================================================
  -- Issue head and D2H request arbiter
  -- ==========================================================================
  head_taken := false;
  read_pop := false;
  if link != 0 then
    if head_valid & (fifo_count = 0 | link = 1 | !entry[head_entry].write) then
      head_taken := true;
    elsif fifo_count > 0 then
      read_pop := true;
    endif;
  endif;

  -- Same line order at the pins
  if head_taken then
    for f : Entry do
      if f != head_entry & entry[f].valid & entry[f].line = entry[head_entry].line then
        assert entry[f].seq > entry[head_entry].seq "request sent before an older one of its line retired";
      endif;
    endfor;
  endif;
  if read_pop then
    assert !WriteBefore(fifo[0].line, fifo[0].least) "RdCurr sent before a write allocated ahead of it retired";
  endif;

  -- Walk entries first, then the lowest entry, then the allocation itself
  head_load := !head_valid | head_taken;
  issue_found := false;
  for e : Entry do
    if !issue_found & entry[e].valid & !entry[e].issued & !entry[e].waiting & !entry[e].write then
      issue_pick := e;
      issue_found := true;
    endif;
  endfor;
  if !issue_found & decide.kind = Walk & !chained then
    issue_pick := alloc;
    issue_found := true;
  endif;
  for e : Entry do
    if !issue_found & entry[e].valid & !entry[e].issued & !entry[e].waiting then
      issue_pick := e;
      issue_found := true;
    endif;
  endfor;
  if !issue_found & decide.kind = Write & !chained then
    issue_pick := alloc;
    issue_found := true;
  endif;

  -- ==========================================================================
  -- H2D response match
  -- ==========================================================================
  go_accept := false;
  pull_accept := false;
  if response >= 1 & response <= ENTRIES then
    target := response - 1;
    go_accept := entry[target].valid & entry[target].issued & !entry[target].go;
    assert go_accept "GO dropped";
  elsif response > ENTRIES then
    target := response - ENTRIES - 1;
    pull_accept := entry[target].valid & entry[target].issued & entry[target].write &
                   !entry[target].pulled;
    assert pull_accept "WritePull dropped";
  endif;

  -- ==========================================================================
  -- Pull commands
  -- ==========================================================================
  any_pending := exists e : Entry do entry[e].valid & entry[e].pending endexists;
  pull_open := !pull_valid | pull_ready;
  load_staged := pull_open & staged_valid;
  load_fast := pull_open & !staged_valid & !any_pending & pull_accept;
  if load_staged then
    lookup := staged_entry;
  elsif load_fast then
    lookup := target;
  endif;

  -- The byte enables leave with the pull command, and the row is free then
  if load_staged | load_fast then
    found := false;
    for r : Row do
      if row[r].owned & row[r].owner = lookup then
        assert entry[lookup].partial "full line pulled with a byte-enable row";
        assert row[r].bytes = entry[lookup].id "byte enables of another write";
        found := true;
        undefine row[r];
        row[r].busy := false;
        row[r].owned := false;
      endif;
    endfor;
    assert found | !entry[lookup].partial "partial line pulled without its byte enables";
  endif;

  stage_open := !staged_valid | load_staged;
  found := false;
  for e : Entry do
    if !found & entry[e].valid & entry[e].pending then
      pending_pick := e;
      found := true;
    endif;
  endfor;

  -- ==========================================================================
  -- Retire read, landing and output
  -- ==========================================================================
  if landing_valid then
    assert payload_out = landing_expect "retired a payload written by a later allocation";
    assert !retired[landing_expect] "write retired twice";
    retired[landing_expect] := true;
  endif;

  retire_open := !retire_valid | retire_ready;
  if retire_open then
    n := (spare_valid ? 1 : 0) + (landing_valid ? 1 : 0);
    retire_valid := n >= 1;
    spare_valid := n = 2;
  else
    spare_valid := spare_valid | landing_valid;
  endif;

  landing_valid := retire_read;
  if retire_read then
    if EARLY_FREE then
      landing_expect := retire_expect[retire_entry];
    else
      landing_expect := entry[retire_entry].id;
    endif;
    if isundefined(payload[retire_entry]) then
      undefine payload_out;
    else
      payload_out := payload[retire_entry];
    endif;
    retire_wait[retire_entry] := false;
    undefine retire_expect[retire_entry];
    retire_staged := false;
    undefine retire_entry;
  else
    undefine landing_expect;
  endif;

  -- ==========================================================================
  -- Register updates
  -- ==========================================================================

  -- Wake one cycle after the free
  for e : Entry do
    if (wake_retire_valid & wake_retire = e) | (wake_walk_valid & wake_walk = e) then
      entry[e].waiting := false;
    endif;
  endfor;
  wake_retire_valid := false;
  undefine wake_retire;
  wake_walk_valid := false;
  undefine wake_walk;
  for e : Entry do
    if free[e] & entry[e].has_next then
      if walk_free_valid & walk_free_entry = e then
        wake_walk_valid := true;
        wake_walk := entry[e].next;
      else
        wake_retire_valid := true;
        wake_retire := entry[e].next;
      endif;
    endif;
  endfor;

  -- Blocked reads woken by the free itself
  for w : WaitSlot do
    if waiting[w].valid & !waiting[w].woken & free[waiting[w].entry] then
      waiting[w].woken := true;
    endif;
  endfor;

  -- Next free entry, not counting the allocation of this cycle
  found := false;
  for e : Entry do
    if !found & !entry[e].valid & !(allocating & alloc = e) then
      next_free := e;
      found := true;
    endif;
  endfor;
  if found then
    free_entry := next_free;
  else
    undefine free_entry;
  endif;

  -- Responses
  if go_accept then
    entry[target].go := true;
  endif;
  if go_accept & !entry[target].write then
    walk_free_valid := true;
    walk_free_entry := target;
  else
    walk_free_valid := false;
    undefine walk_free_entry;
  endif;
  if pull_accept then
    entry[target].pulled := true;
    if !load_fast then
      entry[target].pending := true;
    endif;
  endif;

  -- Pull command register and staging
  if pull_valid & pull_ready then
    entry[pull_entry].pull_out := true;
  endif;
  if load_staged | load_fast then
    pull_valid := true;
    pull_entry := lookup;
  elsif pull_ready then
    pull_valid := false;
    undefine pull_entry;
  endif;
  if stage_open then
    staged_valid := any_pending;
    if any_pending then
      staged_entry := pending_pick;
      entry[pending_pick].pending := false;
    else
      undefine staged_entry;
    endif;
  endif;

  -- Retire requests
  for e : Entry do
    if complete[e] then
      retire_wait[e] := true;
      if EARLY_FREE then
        retire_expect[e] := entry[e].id;
      endif;
    endif;
  endfor;
  if !retire_staged & !retire_read then
    found := false;
    for e : Entry do
      if !found & retire_wait[e] then
        retire_staged := true;
        retire_entry := e;
        found := true;
      endif;
    endfor;
  endif;

  -- Issue head
  if head_taken then
    entry[head_entry].sent := true;
  endif;
  if head_load then
    head_valid := issue_found;
    if issue_found then
      head_entry := issue_pick;
      if !(allocating & issue_pick = alloc) then
        entry[issue_pick].issued := true;
      endif;
    else
      undefine head_entry;
    endif;
  endif;

  -- Read FIFO
  if read_pop then
    for p : FifoSlot do
      if p + 1 < fifo_count then
        fifo[p] := fifo[p + 1];
      endif;
    endfor;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  endif;
  if decide.kind = Read & !read_blocked then
    assert fifo_count < READ_FIFO "read FIFO overflow";
    fifo[fifo_count].line := decide.line;
    fifo[fifo_count].least := decide.seq;
    fifo_count := fifo_count + 1;
  else
    found := false;
    for w : WaitSlot do
      if !found & waiting[w].valid & waiting[w].woken & fifo_count < READ_FIFO then
        fifo[fifo_count].line := waiting[w].line;
        fifo[fifo_count].least := waiting[w].least;
        fifo_count := fifo_count + 1;
        undefine waiting[w];
        waiting[w].valid := false;
        found := true;
      endif;
    endfor;
  endif;
  if decide.kind = Read & read_blocked then
    found := false;
    for w : WaitSlot do
      if !found & !waiting[w].valid then
        slot := w;
        found := true;
      endif;
    endfor;
    assert found "blocked-read queue overflow";
    waiting[slot].valid := true;
    waiting[slot].woken := false;
    waiting[slot].entry := predecessor;
    waiting[slot].line := decide.line;
    waiting[slot].least := decide.seq;
  endif;

  -- Entries freed in this cycle
  for e : Entry do
    if free[e] then
      if pull_valid & pull_entry = e & !EARLY_FREE then
        error "entry freed with its pull command still out";
      endif;
      ClearEntry(e);
    endif;
  endfor;

  -- Allocation, chain and payload write
  if allocating then
    ClearEntry(alloc);
    entry[alloc].valid := true;
    entry[alloc].waiting := chained;
    entry[alloc].write := decide.kind = Write;
    entry[alloc].line := decide.line;
    entry[alloc].seq := decide.seq;
    if decide.kind = Write then
      entry[alloc].partial := decide.partial;
      entry[alloc].id := decide.id;
    else
      entry[alloc].partial := false;
    endif;
    if head_load & issue_found & issue_pick = alloc then
      entry[alloc].issued := true;
    endif;
    if chained then
      entry[predecessor].has_next := true;
      entry[predecessor].next := alloc;
    endif;
    if payload_write then
      if isundefined(payload[alloc]) then
        undefine payload_out;
      else
        payload_out := payload[alloc];
      endif;
      payload[alloc] := decide.id;
    endif;
    if decide.kind = Write & decide.partial then
      row[decide.row].owned := true;
      row[decide.row].owner := alloc;
    endif;
  endif;

  -- Decide stage loads
  if search.kind = None then
    ClearStage(decide);
    undefine decide_match;
    undefine decide_hit;
    undefine decide_bypass;
    undefine decide_bypass_write;
    undefine decide_bypass_entry;
  else
    decide := search;
    decide_match := hits;
    decide_hit := write_hit;
    decide_bypass := bypass;
    decide_bypass_write := bypass_write;
    if bypass then
      decide_bypass_entry := alloc;
    else
      undefine decide_bypass_entry;
    endif;
  endif;

  -- Search stage loads, and a partial line takes its row at acceptance
  if accept = Write & accept_partial then
    found := false;
    for r : Row do
      if !found & !row[r].busy then
        pick_row := r;
        found := true;
      endif;
    endfor;
    row[pick_row].busy := true;
    row[pick_row].bytes := next_search.id;
    next_search.row := pick_row;
  endif;
  search := next_search;

  phase := 1 - phase;
end;
endruleset;

-- ============================================================================
-- Next run
-- ============================================================================

rule "run complete"
  Quiet() & writes_left = 0 & reads_left = 0 & walks_left = 0
==>
begin
  for i : Id do
    assert retired[i] "write never retired";
  endfor;
  Reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a waiting entry has a predecessor or a wake on its way"
  forall e : Entry do
    (entry[e].valid & entry[e].waiting) ->
      ((exists f : Entry do
          entry[f].valid & entry[f].has_next & entry[f].next = e
        endexists) |
       (wake_retire_valid & wake_retire = e) |
       (wake_walk_valid & wake_walk = e))
  endforall;

invariant "a blocked read waits on a live entry"
  forall w : WaitSlot do
    (waiting[w].valid & !waiting[w].woken) -> entry[waiting[w].entry].valid
  endforall;

invariant "a successor is live and waiting"
  forall e : Entry do
    (entry[e].valid & entry[e].has_next) ->
      (entry[entry[e].next].valid & entry[entry[e].next].waiting)
  endforall;

invariant "an entry has at most one predecessor"
  forall e : Entry do
    forall f : Entry do
      (e != f & entry[e].valid & entry[f].valid & entry[e].has_next & entry[f].has_next) ->
        entry[e].next != entry[f].next
    endforall
  endforall;

