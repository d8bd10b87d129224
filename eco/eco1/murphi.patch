diff -ruN a/murphi/messages.m b/murphi/messages.m
--- a/murphi/messages.m	2026-12-24 21:52:42.136589193 +0000
+++ b/murphi/messages.m	2026-12-24 21:53:01.937576055 +0000
@@ -6,7 +6,8 @@
 -- response channels hold two messages and the others one. One write opcode
 -- stands for ItoMWr, WOWrInv and DirtyEvict, because all three are answered
 -- alike. Each run has three write lines, one read line, one snoop and one
--- walk, and starts again once everything is quiet.
+-- walk, and starts again once everything is quiet. The host answers each
+-- write with a GO_WritePull or with a separate GO and WritePull.
 
 const
   ENTRIES       : 2;
@@ -27,6 +28,15 @@
   -- the data of the write that it waited for.
   HOST_ORDERS_AT_GO : true;
 
+  -- The bridge takes the pull half of a GO_WritePull. Set to false to see
+  -- the write wait for ever.
+  COMBINED_PULLS : true;
+
+  -- A GO that follows its entry's WritePull goes out as a GO_WritePull, as
+  -- a host might send a GO held behind its own snoop. Set to true to see the
+  -- bridge drop it.
+  HOST_LATE_COMBINED : false;
+
 type
   Entry    : 0..ENTRIES-1;
   Line     : 0..LINES-1;
@@ -40,7 +50,7 @@
     RspIHitI, RspIHitSE, RspIFwdM,
     WriteData,
     SnpInv,
-    GO, WritePull,
+    GO, WritePull, GO_WritePull,
     ReadData
   };
 
@@ -194,7 +204,7 @@
   undefine m;
   m.opcode := opcode;
   m.entry := e;
-  if opcode = WritePull then
+  if opcode = WritePull | opcode = GO_WritePull then
     m.uqid := uqid;
   endif;
   return m;
@@ -342,6 +352,16 @@
           endexists);
 end;
 
+function FreeTag() : Tag;
+begin
+  for t : Tag do
+    if !host_write[t].busy then
+      return t;
+    endif;
+  endfor;
+  error "no free write tag";
+end;
+
 procedure Close(e : Entry);
 begin
   undefine host_request[e];
@@ -627,6 +647,21 @@
       entry[e].pulled := true;
       entry[e].uqid := m.uqid;
     endif;
+  elsif m.opcode = GO_WritePull then
+    -- Taken whole or dropped whole
+    if entry[e].walk | entry[e].go | entry[e].pulled then
+      Drop();
+    else
+      cover "GO_WritePull taken while another entry has half of a separate answer"
+        exists f : Entry do
+          entry[f].state = Issued & !entry[f].walk & entry[f].go != entry[f].pulled
+        endexists;
+      entry[e].go := true;
+      if COMBINED_PULLS then
+        entry[e].pulled := true;
+        entry[e].uqid := m.uqid;
+      endif;
+    endif;
   else
     error "unknown response opcode";
   endif;
@@ -684,6 +719,12 @@
   Pop(h2d_req);
   line := m.line;
 
+  cover "snoop searched with a GO_WritePull for its line on the way"
+    exists p : Position do
+      p < h2d_rsp.fill & h2d_rsp.message[p].opcode = GO_WritePull &
+      entry[h2d_rsp.message[p].entry].line = line
+    endexists;
+
   if exists e : Entry do
        entry[e].state = Issued & !entry[e].walk & entry[e].line = line &
        entry[e].go & !entry[e].pulled
@@ -749,7 +790,11 @@
   ==>
   var t : Tag;
   begin
-    Send(h2d_rsp, Response(GO, e, 0));
+    if HOST_LATE_COMBINED & host_request[e].pull_sent then
+      Send(h2d_rsp, Response(GO_WritePull, e, host_request[e].uqid));
+    else
+      Send(h2d_rsp, Response(GO, e, 0));
+    endif;
     if host_request[e].walk then
       host_granted[host_request[e].line] := true;
       Close(e);
@@ -773,15 +818,10 @@
     exists t : Tag do !host_write[t].busy endexists
   ==>
   var chosen : Tag;
-  var found : boolean;
   begin
-    found := false;
-    for t : Tag do
-      if !found & !host_write[t].busy then
-        chosen := t;
-        found := true;
-      endif;
-    endfor;
+    cover "WritePull sent while its GO waits behind the host's own snoop"
+      !host_request[e].go_sent & SnoopPending(host_request[e].line);
+    chosen := FreeTag();
     Send(h2d_rsp, Response(WritePull, e, chosen));
     host_write[chosen].busy := true;
     host_write[chosen].line := host_request[e].line;
@@ -794,6 +834,26 @@
       host_request[e].uqid := chosen;
     endif;
   end;
+
+  -- The GO rules of the host hold for the combined form as well
+  rule "host sends GO_WritePull"
+    host_request[e].open & !host_request[e].walk &
+    !host_request[e].go_sent & !host_request[e].pull_sent &
+    !SnoopPending(host_request[e].line) &
+    !WriteOpen(host_request[e].line) &
+    h2d_rsp.fill < RSP_DEPTH &
+    exists t : Tag do !host_write[t].busy endexists
+  ==>
+  var chosen : Tag;
+  begin
+    chosen := FreeTag();
+    Send(h2d_rsp, Response(GO_WritePull, e, chosen));
+    host_write[chosen].busy := true;
+    host_write[chosen].line := host_request[e].line;
+    host_write[chosen].go_sent := true;
+    host_write[chosen].data_in := false;
+    Close(e);
+  end;
 endruleset;
 
 rule "host sends read data"
diff -ruN a/murphi/pipeline.m b/murphi/pipeline.m
--- a/murphi/pipeline.m	2026-12-24 21:52:42.136803511 +0000
+++ b/murphi/pipeline.m	2026-12-24 22:16:41.129149334 +0000
@@ -8,7 +8,10 @@
 -- snoop search port, the walker's share of the entries, and the turns of
 -- the issue arbiter and of the pull staging, which here take the lowest
 -- entry. A check that every run can still complete took over eight minutes,
--- so lost wake-ups are caught by the chain invariants instead.
+-- so lost wake-ups are caught by the chain invariants instead. The host
+-- may also send a stray response, naming the entry in the request head or
+-- a GO_WritePull that its entry cannot take. Such a response is dropped,
+-- and the checks show what it would break if it were taken.
 
 const
   ENTRIES    : 2;
@@ -20,10 +23,27 @@
   READS      : 1;
   WALKS      : 1;
 
+  -- Response opcodes
+  GO           : 0;
+  WritePull    : 1;
+  GO_WritePull : 2;
+
   -- Free a write entry as soon as it has its GO and its pull has gone out,
   -- before its payload is read at retire
   EARLY_FREE : false;
 
+  -- A response naming the entry in the request head is dropped, because
+  -- the entry is marked issued before its request leaves the pins
+  HEAD_EXCLUDED : true;
+
+  -- A GO_WritePull is taken only by an entry with neither its GO nor its
+  -- WritePull. Set to false to let it in after a WritePull.
+  COMBINED_WHOLE : true;
+
+  -- The UQID register of an entry is loaded by a GO_WritePull as by a
+  -- WritePull. Set to false to keep the enable of release 1.0.
+  COMBINED_UQID : true;
+
 type
   Entry    : 0..ENTRIES-1;
   Line     : 0..LINES-1;
@@ -33,6 +53,7 @@
   Id       : 1..WRITES;
   Seq      : 0..WRITES+WALKS;
   Phase    : 0..1;
+  Answer   : GO..GO_WritePull;
 
   Kind : enum { None, Write, Read, Walk };
 
@@ -62,6 +83,7 @@
     id       : Id;
     seq      : Seq;
     sent     : boolean;
+    uqid     : Id;
   end;
 
   RowRecord : record
@@ -217,6 +239,29 @@
          (decide.kind = Write & decide.line = line & decide.seq <= least);
 end;
 
+-- The host answers only requests that have left the pins, and never
+-- mixes the two forms on one entry
+function HostAnswer(answer : Answer; e : Entry) : boolean;
+begin
+  if !entry[e].valid | !entry[e].sent then
+    return false;
+  endif;
+  switch answer
+    case GO:        return !entry[e].go;
+    case WritePull: return entry[e].write & !entry[e].pulled;
+  else
+    return entry[e].write & !entry[e].go & !entry[e].pulled;
+  endswitch;
+end;
+
+-- Responses that the tracker must drop
+function Stray(answer : Answer; e : Entry) : boolean;
+begin
+  return entry[e].valid &
+         ((head_valid & head_entry = e) |
+          (answer = GO_WritePull & entry[e].sent & !HostAnswer(answer, e)));
+end;
+
 function Quiet() : boolean;
 begin
   return search.kind = None & decide.kind = None &
@@ -325,12 +370,12 @@
 -- Inputs of the cycle:
 --   request   0 none, then a write of each line, full and partial, a read of
 --             each line and a walk request for each line
---   response  0 none, 1 to ENTRIES GO, ENTRIES+1 to 2*ENTRIES WritePull
+--   response  0 none, then GO, WritePull and GO_WritePull for each entry
 --   link      0 no credit, 1 entry head first, 2 read FIFO first
 --   pull_ready, retire_ready
 
 ruleset request : 0..4*LINES;
-        response : 0..2*ENTRIES;
+        response : 0..3*ENTRIES;
         link : 0..2;
         pull_ready : boolean;
         retire_ready : boolean do
@@ -348,13 +393,9 @@
    (request > 2*LINES & request <= 3*LINES & phase = 0 & reads_left > 0 & ReadOpen()) |
    (request > 3*LINES & walks_left > 0 & Reserved() < ENTRIES)) &
 
-  -- The host answers only requests that have left the pins
   (response = 0 |
-   (response <= ENTRIES &
-    entry[response - 1].valid & entry[response - 1].sent & !entry[response - 1].go) |
-   (response > ENTRIES &
-    entry[response - ENTRIES - 1].valid & entry[response - ENTRIES - 1].sent &
-    entry[response - ENTRIES - 1].write & !entry[response - ENTRIES - 1].pulled))
+   HostAnswer((response - 1) / ENTRIES, (response - 1) % ENTRIES) |
+   Stray((response - 1) / ENTRIES, (response - 1) % ENTRIES))
 ==>
 var
   -- Requests
@@ -390,9 +431,12 @@
   head_load     : boolean;
 
   -- Responses
+  answer        : Answer;
   target        : Entry;
+  response_open : boolean;
   go_accept     : boolean;
   pull_accept   : boolean;
+  uqid_load     : boolean;
 
   -- Pulls
   any_pending   : boolean;
@@ -527,6 +571,11 @@
     endif;
   endif;
 
+  -- Request that leaves the pins
+  if head_taken then
+    assert entry[head_entry].valid & !entry[head_entry].sent "request sent for a free entry or sent twice";
+  endif;
+
   -- Same line order at the pins
   if head_taken then
     for f : Entry do
@@ -568,15 +617,39 @@
   -- ==========================================================================
   go_accept := false;
   pull_accept := false;
-  if response >= 1 & response <= ENTRIES then
-    target := response - 1;
-    go_accept := entry[target].valid & entry[target].issued & !entry[target].go;
-    assert go_accept "GO dropped";
-  elsif response > ENTRIES then
-    target := response - ENTRIES - 1;
-    pull_accept := entry[target].valid & entry[target].issued & entry[target].write &
-                   !entry[target].pulled;
-    assert pull_accept "WritePull dropped";
+  uqid_load := false;
+  if response != 0 then
+    answer := (response - 1) / ENTRIES;
+    target := (response - 1) % ENTRIES;
+    response_open := entry[target].valid & entry[target].issued &
+                     !(HEAD_EXCLUDED & head_valid & head_entry = target);
+    switch answer
+      case GO:
+        go_accept := response_open & !entry[target].go;
+      case WritePull:
+        pull_accept := response_open & entry[target].write & !entry[target].pulled;
+        uqid_load := pull_accept;
+      case GO_WritePull:
+        go_accept := response_open & entry[target].write & !entry[target].go &
+                     (!entry[target].pulled | !COMBINED_WHOLE);
+        pull_accept := go_accept;
+        uqid_load := pull_accept & COMBINED_UQID;
+    endswitch;
+
+    if HostAnswer(answer, target) then
+      switch answer
+        case GO:        assert go_accept "GO dropped";
+        case WritePull: assert pull_accept "WritePull dropped";
+      else
+        assert go_accept & pull_accept "GO_WritePull dropped";
+      endswitch;
+    endif;
+
+    cover "response naming the request head dropped"
+      head_valid & head_entry = target & !go_accept & !pull_accept;
+    cover "GO_WritePull for an entry with its GO or WritePull dropped"
+      answer = GO_WritePull & entry[target].sent & !go_accept &
+      (entry[target].go | entry[target].pulled);
   endif;
 
   -- ==========================================================================
@@ -592,8 +665,19 @@
     lookup := target;
   endif;
 
+  if pull_accept & answer = GO_WritePull then
+    cover "GO_WritePull pulled at once" load_fast;
+    cover "GO_WritePull left to wait for the pull stage" !load_fast;
+  endif;
+
   -- The byte enables leave with the pull command, and the row is free then
   if load_staged | load_fast then
+    assert !entry[lookup].pull_out & !(pull_valid & pull_entry = lookup) "write line pulled twice";
+    if load_staged then
+      assert !isundefined(entry[lookup].uqid) & entry[lookup].uqid = entry[lookup].id
+        "pull sent with the UQID of another write";
+    endif;
+
     found := false;
     for r : Row do
       if row[r].owned & row[r].owner = lookup then
@@ -720,6 +804,11 @@
     endif;
   endif;
 
+  -- An undefined UQID stands for whatever the entry's last write left
+  if uqid_load then
+    entry[target].uqid := entry[target].id;
+  endif;
+
   -- Pull command register and staging
   if pull_valid & pull_ready then
     entry[pull_entry].pull_out := true;
@@ -934,6 +1023,11 @@
        (wake_walk_valid & wake_walk = e))
   endforall;
 
+invariant "an entry issued outside the request head has left the pins"
+  forall e : Entry do
+    (entry[e].valid & entry[e].issued & !(head_valid & head_entry = e)) -> entry[e].sent
+  endforall;
+
 invariant "a blocked read waits on a live entry"
   forall w : WaitSlot do
     (waiting[w].valid & !waiting[w].woken) -> entry[waiting[w].entry].valid
