-- ----------------------------------------------------------------------------
-- messages.m
-- Link messages of tracker, snoop responder, walker and host
-- ----------------------------------------------------------------------------
-- Two tracker entries, one read slot and a walked page of two lines. The
-- response channels hold two messages and the others one. One write opcode
-- stands for ItoMWr, WOWrInv and DirtyEvict, because all three are answered
-- alike. Each run has three write lines, one read line, one snoop and one
-- walk, and starts again once everything is quiet.

const
  ENTRIES       : 2;
  WALK_ENTRIES  : 1;
  LINES         : 2;
  DEPTH         : 2;
  REQ_DEPTH     : 1;
  RSP_DEPTH     : 2;
  DATA_DEPTH    : 1;
  TAGS          : 2;
  WRITES        : 3;
  READS         : 1;
  SNOOPS        : 1;
  WALKS         : 1;

  -- The host answers a request for a line only after the data of every write
  -- to that line whose GO it has sent. Set to false to see a read overtake
  -- the data of the write that it waited for.
  HOST_ORDERS_AT_GO : true;

type
  Entry    : 0..ENTRIES-1;
  Line     : 0..LINES-1;
  Tag      : 0..TAGS-1;
  Version  : 0..WRITES;
  Fill     : 0..DEPTH;
  Position : 0..DEPTH-1;

  Opcode : enum {
    RdCurr, RdOwnNoData, ItoMWr,
    RspIHitI, RspIHitSE, RspIFwdM,
    WriteData,
    SnpInv,
    GO, WritePull,
    ReadData
  };

  Message : record
    opcode  : Opcode;
    line    : Line;
    entry   : Entry;
    uqid    : Tag;
    version : Version;
  end;

  Channel : record
    fill    : Fill;
    message : array [Position] of Message;
  end;

  EntryState : enum { Free, Waiting, Ready, Issued };

  EntryRecord : record
    state   : EntryState;
    walk    : boolean;
    line    : Line;
    version : Version;
    go      : boolean;
    pulled  : boolean;
    handed  : boolean;
    uqid    : Tag;
    chain   : Entry;
  end;

  ReadState : enum { Idle, Blocked, Pending, Sent };

  ReadRecord : record
    state : ReadState;
    line  : Line;
    least : Version;
    wait  : Entry;
  end;

  WalkerRecord : record
    busy    : boolean;
    owned   : array [Line] of boolean;
    pending : array [Line] of boolean;
    stale   : array [Line] of boolean;
  end;

  SenderRecord : record
    full    : boolean;
    uqid    : Tag;
    version : Version;
  end;

  HostRequest : record
    open      : boolean;
    walk      : boolean;
    line      : Line;
    go_sent   : boolean;
    pull_sent : boolean;
    uqid      : Tag;
  end;

  HostWrite : record
    busy    : boolean;
    line    : Line;
    go_sent : boolean;
    data_in : boolean;
  end;

  HostRead : record
    open : boolean;
    line : Line;
  end;

var
  -- Link channels
  d2h_req       : Channel;
  d2h_rsp       : Channel;
  d2h_data      : Channel;
  h2d_req       : Channel;
  h2d_rsp       : Channel;
  h2d_data      : Channel;

  -- Bridge
  entry          : array [Entry] of EntryRecord;
  youngest       : array [Line] of Entry;
  youngest_write : array [Line] of Entry;
  read           : ReadRecord;
  walker         : WalkerRecord;
  sender         : SenderRecord;
  error_count    : 0..1;

  -- Host
  host_request  : array [Entry] of HostRequest;
  host_write    : array [Tag] of HostWrite;
  host_read     : HostRead;
  host_memory   : array [Line] of Version;
  host_granted  : array [Line] of boolean;
  host_snoop    : array [Tag] of Line;

  -- Stimulus
  written       : array [Line] of Version;
  writes_left   : 0..WRITES;
  reads_left    : 0..READS;
  snoops_left   : 0..SNOOPS;
  walks_left    : 0..WALKS;

-- ============================================================================
-- Channels and messages
-- ============================================================================

procedure Send(var channel : Channel; message : Message);
begin
  assert channel.fill < DEPTH "message sent without a credit";
  channel.message[channel.fill] := message;
  channel.fill := channel.fill + 1;
end;

procedure Pop(var channel : Channel);
begin
  for p : Position do
    if p + 1 < channel.fill then
      channel.message[p] := channel.message[p + 1];
    endif;
  endfor;
  channel.fill := channel.fill - 1;
  undefine channel.message[channel.fill];
end;

function Request(opcode : Opcode; line : Line; e : Entry) : Message;
var m : Message;
begin
  undefine m;
  m.opcode := opcode;
  m.line := line;
  m.entry := e;
  return m;
end;

function ReadRequest(line : Line) : Message;
var m : Message;
begin
  undefine m;
  m.opcode := RdCurr;
  m.line := line;
  return m;
end;

function Response(opcode : Opcode; e : Entry; uqid : Tag) : Message;
var m : Message;
begin
  undefine m;
  m.opcode := opcode;
  m.entry := e;
  if opcode = WritePull then
    m.uqid := uqid;
  endif;
  return m;
end;

function Snoop(line : Line; uqid : Tag) : Message;
var m : Message;
begin
  undefine m;
  m.opcode := SnpInv;
  m.line := line;
  m.uqid := uqid;
  return m;
end;

function SnoopResponse(opcode : Opcode; uqid : Tag) : Message;
var m : Message;
begin
  undefine m;
  m.opcode := opcode;
  m.uqid := uqid;
  return m;
end;

function Data(opcode : Opcode; uqid : Tag; version : Version) : Message;
var m : Message;
begin
  undefine m;
  m.opcode := opcode;
  if opcode = WriteData then
    m.uqid := uqid;
  endif;
  m.version := version;
  return m;
end;

-- ============================================================================
-- Bridge helpers
-- ============================================================================

function HasFree() : boolean;
begin
  return exists e : Entry do entry[e].state = Free endexists;
end;

function LowestFree() : Entry;
begin
  for e : Entry do
    if entry[e].state = Free then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

function Count(walk : boolean) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if entry[e].state != Free & entry[e].walk = walk then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function WriteLimit() : 0..ENTRIES;
begin
  if walker.busy then
    return ENTRIES - WALK_ENTRIES;
  endif;
  return ENTRIES;
end;

procedure Drop();
begin
  if error_count = 0 then
    error_count := 1;
  endif;
end;

-- Chain a new entry behind the youngest outstanding entry of its line
procedure Link(e : Entry; line : Line);
begin
  if isundefined(youngest[line]) then
    entry[e].state := Ready;
  else
    entry[e].state := Waiting;
    entry[e].chain := youngest[line];
  endif;
  youngest[line] := e;
end;

procedure Retire(e : Entry);
var line : Line;
begin
  line := entry[e].line;

  for f : Entry do
    if entry[f].state = Waiting & entry[f].chain = e then
      entry[f].state := Ready;
      undefine entry[f].chain;
    endif;
  endfor;

  if read.state = Blocked & read.wait = e then
    read.state := Pending;
    undefine read.wait;
  endif;

  if !isundefined(youngest[line]) & youngest[line] = e then
    undefine youngest[line];
  endif;
  if !isundefined(youngest_write[line]) & youngest_write[line] = e then
    undefine youngest_write[line];
  endif;

  undefine entry[e];
  entry[e].state := Free;
end;

-- ============================================================================
-- Host helpers
-- ============================================================================

function SnoopPending(line : Line) : boolean;
begin
  return exists t : Tag do
    !isundefined(host_snoop[t]) & host_snoop[t] = line
  endexists;
end;

-- A write whose GO the host has sent and whose data has not arrived
function WriteOpen(line : Line) : boolean;
begin
  return (exists f : Entry do
            host_request[f].open & !host_request[f].walk &
            host_request[f].line = line & host_request[f].go_sent &
            !host_request[f].pull_sent
          endexists) |
         (exists t : Tag do
            host_write[t].busy & host_write[t].line = line &
            host_write[t].go_sent & !host_write[t].data_in
          endexists);
end;

procedure Close(e : Entry);
begin
  undefine host_request[e];
  host_request[e].open := false;
end;

procedure Finish(t : Tag);
begin
  host_granted[host_write[t].line] := false;
  undefine host_write[t];
  host_write[t].busy := false;
end;

-- ============================================================================
-- Ownership
-- ============================================================================

function HostOwns(line : Line) : boolean;
begin
  return !host_granted[line] & !WriteOpen(line);
end;

function DeviceOwns(line : Line) : boolean;
begin
  return (walker.busy & walker.owned[line]) |
         exists e : Entry do
           entry[e].state = Issued & !entry[e].walk & entry[e].line = line &
           entry[e].go & !entry[e].pulled
         endexists;
end;

function Quiet() : boolean;
begin
  return d2h_req.fill = 0 & d2h_rsp.fill = 0 & d2h_data.fill = 0 &
         h2d_req.fill = 0 & h2d_rsp.fill = 0 & h2d_data.fill = 0 &
         (forall e : Entry do entry[e].state = Free endforall) &
         read.state = Idle & !sender.full & !walker.busy &
         (forall e : Entry do !host_request[e].open endforall) &
         (forall t : Tag do !host_write[t].busy endforall) &
         !host_read.open &
         (forall t : Tag do isundefined(host_snoop[t]) endforall);
end;

-- ============================================================================
-- Start state
-- ============================================================================

procedure Reset();
begin
  undefine d2h_req;
  undefine d2h_rsp;
  undefine d2h_data;
  undefine h2d_req;
  undefine h2d_rsp;
  undefine h2d_data;
  d2h_req.fill := 0;
  d2h_rsp.fill := 0;
  d2h_data.fill := 0;
  h2d_req.fill := 0;
  h2d_rsp.fill := 0;
  h2d_data.fill := 0;

  undefine entry;
  for e : Entry do
    entry[e].state := Free;
  endfor;
  undefine youngest;
  undefine youngest_write;
  undefine read;
  read.state := Idle;
  undefine sender;
  sender.full := false;
  walker.busy := false;
  for line : Line do
    walker.owned[line] := false;
    walker.pending[line] := false;
    walker.stale[line] := false;
  endfor;
  error_count := 0;

  undefine host_request;
  for e : Entry do
    host_request[e].open := false;
  endfor;
  undefine host_write;
  for t : Tag do
    host_write[t].busy := false;
  endfor;
  undefine host_read;
  host_read.open := false;
  for line : Line do
    host_memory[line] := 0;
    host_granted[line] := false;
    written[line] := 0;
  endfor;
  undefine host_snoop;

  writes_left := WRITES;
  reads_left := READS;
  snoops_left := SNOOPS;
  walks_left := WALKS;
end;

startstate "reset"
begin
  Reset();
end;

-- ============================================================================
-- AXI side
-- ============================================================================

ruleset line : Line do
  rule "write line allocated"
    writes_left > 0 & HasFree() & Count(false) < WriteLimit()
  ==>
  var e : Entry;
  begin
    e := LowestFree();
    writes_left := writes_left - 1;
    written[line] := written[line] + 1;

    undefine entry[e];
    entry[e].walk := false;
    entry[e].line := line;
    entry[e].version := written[line];
    entry[e].go := false;
    entry[e].pulled := false;
    entry[e].handed := false;
    Link(e, line);
    youngest_write[line] := e;

    -- A GO that answers a walk request allocated before this write must not
    -- set the owned bit, because the write leaves the line with the host.
    if walker.busy then
      walker.owned[line] := false;
      if walker.pending[line] then
        walker.stale[line] := true;
      endif;
    endif;
  end;

  rule "read line searched"
    reads_left > 0 & read.state = Idle
  ==>
  begin
    reads_left := reads_left - 1;
    read.line := line;
    read.least := written[line];
    if isundefined(youngest_write[line]) then
      read.state := Pending;
    else
      read.state := Blocked;
      read.wait := youngest_write[line];
    endif;
  end;
endruleset;

-- ============================================================================
-- Walker
-- ============================================================================

rule "walk started"
  walks_left > 0 & !walker.busy
==>
begin
  walks_left := walks_left - 1;
  walker.busy := true;
  for line : Line do
    walker.owned[line] := false;
    walker.stale[line] := false;
  endfor;
end;

-- Lowest line first, and a line again only once its last request has its GO
rule "walk line allocated"
  walker.busy & Count(true) < WALK_ENTRIES & HasFree() &
  exists line : Line do !walker.owned[line] & !walker.pending[line] endexists
==>
var e : Entry;
var chosen : Line;
var found : boolean;
begin
  found := false;
  for line : Line do
    if !found & !walker.owned[line] & !walker.pending[line] then
      chosen := line;
      found := true;
    endif;
  endfor;

  e := LowestFree();
  undefine entry[e];
  entry[e].walk := true;
  entry[e].line := chosen;
  entry[e].go := false;
  entry[e].pulled := false;
  entry[e].handed := false;
  Link(e, chosen);
  walker.pending[chosen] := true;
  walker.stale[chosen] := false;
end;

-- ============================================================================
-- Issue to the D2H request channel
-- ============================================================================

ruleset e : Entry do
  rule "entry issued"
    entry[e].state = Ready & d2h_req.fill < REQ_DEPTH
  ==>
  begin
    if entry[e].walk then
      Send(d2h_req, Request(RdOwnNoData, entry[e].line, e));
    else
      Send(d2h_req, Request(ItoMWr, entry[e].line, e));
    endif;
    entry[e].state := Issued;
  end;
endruleset;

rule "read issued"
  read.state = Pending & d2h_req.fill < REQ_DEPTH
==>
begin
  Send(d2h_req, ReadRequest(read.line));
  read.state := Sent;
end;

-- ============================================================================
-- Bridge receives responses, data and snoops
-- ============================================================================

rule "bridge takes response"
  h2d_rsp.fill > 0
==>
var m : Message;
var e : Entry;
var line : Line;
var done : boolean;
begin
  m := h2d_rsp.message[0];
  Pop(h2d_rsp);
  e := m.entry;

  if entry[e].state = Free then
    Drop();
  elsif entry[e].state != Issued then
    error "response for an entry that has not sent its request";
  elsif m.opcode = GO then
    if entry[e].go then
      Drop();
    elsif entry[e].walk then
      line := entry[e].line;
      if !walker.stale[line] then
        walker.owned[line] := true;
      endif;
      walker.pending[line] := false;
      walker.stale[line] := false;
      Retire(e);

      -- Walk complete
      done := forall l : Line do walker.owned[l] endforall;
      if done then
        for l : Line do
          assert !HostOwns(l) "DONE while the host holds a line of the page";
        endfor;
        walker.busy := false;
        for l : Line do
          walker.owned[l] := false;
        endfor;
      endif;
    else
      entry[e].go := true;
      if entry[e].handed then
        Retire(e);
      endif;
    endif;
  elsif m.opcode = WritePull then
    if entry[e].walk | entry[e].pulled then
      Drop();
    else
      entry[e].pulled := true;
      entry[e].uqid := m.uqid;
    endif;
  else
    error "unknown response opcode";
  endif;
end;

ruleset e : Entry do
  rule "line handed to data sender"
    entry[e].state = Issued & entry[e].pulled & !entry[e].handed & !sender.full
  ==>
  begin
    sender.full := true;
    sender.uqid := entry[e].uqid;
    sender.version := entry[e].version;
    entry[e].handed := true;
    undefine entry[e].uqid;
    if entry[e].go then
      Retire(e);
    endif;
  end;
endruleset;

rule "write data sent"
  sender.full & d2h_data.fill < DATA_DEPTH
==>
begin
  Send(d2h_data, Data(WriteData, sender.uqid, sender.version));
  undefine sender;
  sender.full := false;
end;

rule "bridge takes read data"
  h2d_data.fill > 0
==>
var m : Message;
begin
  m := h2d_data.message[0];
  Pop(h2d_data);
  if read.state != Sent then
    Drop();
  else
    assert m.version >= read.least "read returned data older than a write allocated before it";
    undefine read;
    read.state := Idle;
  endif;
end;

rule "bridge answers snoop"
  h2d_req.fill > 0 & d2h_rsp.fill < RSP_DEPTH
==>
var m : Message;
var line : Line;
var opcode : Opcode;
begin
  m := h2d_req.message[0];
  Pop(h2d_req);
  line := m.line;

  if exists e : Entry do
       entry[e].state = Issued & !entry[e].walk & entry[e].line = line &
       entry[e].go & !entry[e].pulled
     endexists then
    opcode := RspIFwdM;
  elsif walker.busy & walker.owned[line] then
    opcode := RspIHitSE;
  else
    opcode := RspIHitI;
  endif;

  -- A walk request already in the tracker, sent or not, gets a GO that no
  -- longer sets the owned bit
  if walker.busy then
    if walker.owned[line] then
      walker.owned[line] := false;
    elsif walker.pending[line] then
      walker.stale[line] := true;
    endif;
  endif;

  Send(d2h_rsp, SnoopResponse(opcode, m.uqid));
end;

-- ============================================================================
-- Host
-- ============================================================================

rule "host takes request"
  d2h_req.fill > 0
==>
var m : Message;
begin
  m := d2h_req.message[0];
  Pop(d2h_req);
  if m.opcode = RdCurr then
    if host_read.open then
      error "RdCurr on a read slot that is still outstanding";
    endif;
    host_read.open := true;
    host_read.line := m.line;
  else
    if host_request[m.entry].open then
      error "request on a CQID that is still outstanding";
    endif;
    undefine host_request[m.entry];
    host_request[m.entry].open := true;
    host_request[m.entry].walk := m.opcode = RdOwnNoData;
    host_request[m.entry].line := m.line;
    host_request[m.entry].go_sent := false;
    host_request[m.entry].pull_sent := false;
  endif;
end;

ruleset e : Entry do
  -- No GO for a line with a snoop outstanding, so that a late snoop
  -- response never takes back a line granted after the snoop was sent
  rule "host sends GO"
    host_request[e].open & !host_request[e].go_sent &
    !SnoopPending(host_request[e].line) &
    !WriteOpen(host_request[e].line) &
    h2d_rsp.fill < RSP_DEPTH
  ==>
  var t : Tag;
  begin
    Send(h2d_rsp, Response(GO, e, 0));
    if host_request[e].walk then
      host_granted[host_request[e].line] := true;
      Close(e);
    elsif host_request[e].pull_sent then
      t := host_request[e].uqid;
      host_write[t].go_sent := true;
      if host_write[t].data_in then
        Finish(t);
      endif;
      Close(e);
    else
      host_request[e].go_sent := true;
    endif;
  end;

  -- The CQID is free again once GO and WritePull are both sent, and the
  -- data that is still to come is found by its UQID
  rule "host sends WritePull"
    host_request[e].open & !host_request[e].walk & !host_request[e].pull_sent &
    h2d_rsp.fill < RSP_DEPTH &
    exists t : Tag do !host_write[t].busy endexists
  ==>
  var chosen : Tag;
  var found : boolean;
  begin
    found := false;
    for t : Tag do
      if !found & !host_write[t].busy then
        chosen := t;
        found := true;
      endif;
    endfor;
    Send(h2d_rsp, Response(WritePull, e, chosen));
    host_write[chosen].busy := true;
    host_write[chosen].line := host_request[e].line;
    host_write[chosen].go_sent := host_request[e].go_sent;
    host_write[chosen].data_in := false;
    if host_request[e].go_sent then
      Close(e);
    else
      host_request[e].pull_sent := true;
      host_request[e].uqid := chosen;
    endif;
  end;
endruleset;

rule "host sends read data"
  host_read.open &
  (!HOST_ORDERS_AT_GO | !WriteOpen(host_read.line)) &
  h2d_data.fill < DATA_DEPTH
==>
begin
  Send(h2d_data, Data(ReadData, 0, host_memory[host_read.line]));
  undefine host_read;
  host_read.open := false;
end;

ruleset line : Line do
  rule "host snoops"
    snoops_left > 0 & !SnoopPending(line) & h2d_req.fill < REQ_DEPTH &
    exists t : Tag do isundefined(host_snoop[t]) endexists
  ==>
  var chosen : Tag;
  var found : boolean;
  begin
    found := false;
    for t : Tag do
      if !found & isundefined(host_snoop[t]) then
        chosen := t;
        found := true;
      endif;
    endfor;
    snoops_left := snoops_left - 1;
    host_snoop[chosen] := line;
    Send(h2d_req, Snoop(line, chosen));
  end;
endruleset;

-- Every snoop response leaves the line with the host. After RspIFwdM the
-- data still arrives on the write pull, which keeps the write open.
rule "host takes snoop response"
  d2h_rsp.fill > 0
==>
var m : Message;
var line : Line;
begin
  m := d2h_rsp.message[0];
  Pop(d2h_rsp);
  if isundefined(host_snoop[m.uqid]) then
    error "snoop response with no snoop outstanding";
  endif;
  line := host_snoop[m.uqid];
  undefine host_snoop[m.uqid];
  host_granted[line] := false;
end;

rule "host takes write data"
  d2h_data.fill > 0
==>
var m : Message;
var t : Tag;
var line : Line;
begin
  m := d2h_data.message[0];
  Pop(d2h_data);
  t := m.uqid;
  if !host_write[t].busy | host_write[t].data_in then
    error "write data with no write pull outstanding";
  endif;

  line := host_write[t].line;
  assert m.version = host_memory[line] + 1 "write reached memory out of AXI order";
  host_memory[line] := m.version;
  host_write[t].data_in := true;
  if host_write[t].go_sent then
    Finish(t);
  endif;
end;

-- ============================================================================
-- Next run
-- ============================================================================

rule "run complete"
  Quiet()
==>
begin
  for line : Line do
    assert host_memory[line] = written[line] "write never reached memory";
  endfor;
  Reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "host and bridge never both own a line"
  forall line : Line do !(HostOwns(line) & DeviceOwns(line)) endforall;

invariant "no message dropped"
  error_count = 0;

invariant "a waiting entry waits on an older entry of its line"
  forall e : Entry do
    entry[e].state = Waiting ->
      (entry[entry[e].chain].state != Free &
       entry[entry[e].chain].line = entry[e].line)
  endforall;

invariant "a blocked read waits on a write of its line"
  read.state = Blocked ->
    (entry[read.wait].state != Free & !entry[read.wait].walk &
     entry[read.wait].line = read.line);

liveness "every run can complete"
  Quiet();
