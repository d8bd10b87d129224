--- a/tb/dcb_apb_driver.sv
+++ b/tb/dcb_apb_driver.sv
@@ -19,6 +19,11 @@
 
   int accesses = 0;
 
+  // An access called in the time step in which the previous one ended starts
+  // its setup phase at once, so that accesses complete every two pclk cycles.
+  bit      back_to_back = 1'b0;
+  realtime ended_at     = -1.0;
+
   initial begin
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
@@ -36,8 +41,10 @@
                         output logic [31:0] rdata, output logic slverr, output bit done,
                         input int limit = 2000);
     int waited;
-    @(posedge pclk);
-    #1;
+    if (!back_to_back || $realtime != ended_at) begin
+      @(posedge pclk);
+      #1;
+    end
     apb_psel    = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite  = write;
@@ -66,6 +73,7 @@
     #1;
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
+    ended_at    = $realtime;
     accesses++;
   endtask
 
--- a/tb/dcb_axi_master.sv
+++ b/tb/dcb_axi_master.sv
@@ -73,6 +73,7 @@
   localparam int STROBE_PARTIAL = 1;
   localparam int STROBE_NONE    = 2;
   localparam int STROBE_MIXED   = 3;
+  localparam int STROBE_SHARE   = 4;
 
   // Knobs, set by the tests
   int  bready_percent = 100;
@@ -81,6 +82,9 @@
   int  aw_gap         = 0;
   int  ar_gap         = 0;
 
+  // Share of partial beats in STROBE_SHARE, drawn for each beat
+  int  partial_share  = 0;
+
   // Progress
   int     write_serial   = 0;
   int     aw_done        = 0;
@@ -103,6 +107,13 @@
           strobes[0] = 1'b0;
         end
       end
+      STROBE_SHARE: begin
+        strobes = '1;
+        if (rng_percent(partial_share, STREAM_DATA)) begin
+          strobes = rng_next(STREAM_DATA);
+          strobes[0] = 1'b0;
+        end
+      end
       default: begin
         if (rng_percent(50, STREAM_DATA)) begin
           strobes = '1;
--- a/tb/dcb_host_model.sv
+++ b/tb/dcb_host_model.sv
@@ -234,6 +234,17 @@
     schedule_response(now_cycle + after - 1, H2D_WRITEPULL, cqid, uqid);
   endfunction
 
+  // H2D data for one read slot, with the line as memory holds it when the data leaves
+  function automatic void send_read(logic [CQID_W-1:0] cqid, logic [LINE_ADDR_W-1:0] addr, int after = 1);
+    read_t item;
+    item.due     = now_cycle + after - 1;
+    item.cqid    = cqid;
+    item.addr    = addr;
+    item.raw     = 1'b0;
+    item.payload = '0;
+    reads.push_back(item);
+  endfunction
+
   // GO_WritePull for one write entry; returns the UQID of its D2H data
   function automatic logic [UQID_W-1:0] send_combined(logic [CQID_W-1:0] cqid, int after = 1);
     logic [UQID_W-1:0] uqid;
--- a/tb/dcb_scoreboard.sv
+++ b/tb/dcb_scoreboard.sv
@@ -269,6 +269,11 @@
   longint      walk_done_data   = 0;
   bit          done_seen       = 1'b0;
   int          clear_source    = 0;
+  bit          stray_reported  = 1'b0;
+
+  // Set by a test that judges the walk's page itself: the walk then follows
+  // the page of its first RdOwnNoData.
+  bit          walk_page_free  = 1'b0;
 
   // Counters for the tests and figures
   int       expected_errors  = 0;
@@ -950,6 +955,7 @@
     walk_outstanding = 0;
     done_seen        = 1'b0;
     walk_first_request = -1;
+    stray_reported   = 1'b0;
     for (int line = 0; line < WALK_LINES; line++) begin
       walk_seen_once[line] = 1'b0;
       walk_requests[line].delete();
@@ -957,6 +963,13 @@
     end
   endfunction
 
+  // A start that the test has found lost sends nothing, so the next start
+  // must begin a walk of its own.
+  function automatic void drop_walk();
+    walk_running     = 1'b0;
+    walk_outstanding = 0;
+  endfunction
+
   function automatic void on_walk_request(logic [LINE_ADDR_W-1:0] addr, logic [CQID_W-1:0] cqid);
     int            line;
     int            entry;
@@ -964,9 +977,15 @@
     walk_request_t request;
     walk_requests_total++;
     if (!walk_running) begin
-      bench_fail($sformatf("RdOwnNoData for 0x%0h with no walk started", addr));
+      if (!stray_reported) begin
+        bench_fail($sformatf("RdOwnNoData for 0x%0h with no walk started", addr));
+      end
+      stray_reported = 1'b1;
       return;
     end
+    if (walk_page_free && walk_first_request < 0) begin
+      walk_page = addr[LINE_ADDR_W-1:6];
+    end
     if (!in_walk_page(addr)) begin
       bench_fail($sformatf("RdOwnNoData for 0x%0h, outside the page 0x%0h being walked", addr, walk_page));
       return;
@@ -1086,14 +1105,19 @@
   // that it may follow the cycle in which DONE rose.
   function automatic void check_done(longint seen_cycle, string how);
     int last;
+    int missing;
+    int first_missing;
     if (done_seen || !walk_started) begin
       return;
     end
     done_seen = 1'b1;
+    missing   = 0;
+    first_missing = -1;
     for (int line = 0; line < WALK_LINES; line++) begin
       last = walk_requests[line].size() - 1;
       if (last < 0 || !walk_requests[line][last].has_go) begin
-        bench_fail($sformatf("%s shows DONE while walk line %0d has no GO", how, line));
+        first_missing = (missing == 0) ? line : first_missing;
+        missing++;
         continue;
       end
       if (walk_requests[line][last].invalid_definite) begin
@@ -1107,6 +1131,10 @@
         end
       end
     end
+    if (missing > 0) begin
+      bench_fail($sformatf("%s shows DONE while %0d walk lines have no GO, the lowest line %0d", how, missing,
+                           first_missing));
+    end
     walk_running = 1'b0;
     walks_completed++;
   endfunction
@@ -1598,10 +1626,15 @@
 
   function automatic void on_aw();
     wburst_t burst;
+    bit      b_offered;
     trace($sformatf("AW id=%0h addr=%0h len=%0d size=%0d burst=%0d user=%0d", axi_awid, axi_awaddr, axi_awlen,
                     axi_awsize, axi_awburst, axi_awuser));
-    if (b_order.size() >= BURST_TAGS) begin
-      bench_fail($sformatf("AW accepted with %0d write bursts already waiting for B", b_order.size()));
+    // A burst leaves the count once its B is offered, so a B that waits for
+    // BREADY in the output register makes room for one more.
+    b_offered = axi_bvalid && !axi_bready;
+    if (b_order.size() >= BURST_TAGS + int'(b_offered)) begin
+      bench_fail($sformatf("interface specification, section 3.3: AW accepted with %0d write bursts waiting for B, %0d of them with no B offered, the limit is %0d",
+                           b_order.size(), b_order.size() - int'(b_offered), BURST_TAGS));
     end
     burst.id           = axi_awid;
     burst.addr         = axi_awaddr;
--- a/tb/sivash_dcb_tb.sv
+++ b/tb/sivash_dcb_tb.sv
@@ -266,6 +266,19 @@
     rst_apb_n = 1'b1;
   endtask
 
+  // rst_apb_n falls after the given number of pclk edges, or at once for 0,
+  // so that it can follow the edge that completed the last access.
+  task automatic reset_apb_at(int edges, int cycles);
+    if (edges > 0) begin
+      wait_pclk(edges);
+      #1;
+    end
+    rst_apb_n = 1'b0;
+    wait_pclk(cycles);
+    #1;
+    rst_apb_n = 1'b1;
+  endtask
+
   // All three at once, each released after its own length
   task automatic reset_all(int core_cycles, int fab_cycles, int pclk_cycles);
     fork
@@ -291,6 +304,17 @@
     u_apb.read(addr, data, slverr);
   endtask
 
+  // A write that starts its setup phase idle pclk cycles after the previous
+  // access ended, or at once for 0
+  task automatic reg_write_after(int idle, logic [11:0] addr, logic [31:0] data);
+    u_apb.back_to_back = (idle == 0);
+    if (idle > 1) begin
+      wait_pclk(idle - 1);
+    end
+    reg_write(addr, data);
+    u_apb.back_to_back = 1'b0;
+  endtask
+
   task automatic set_page(logic [PAGE_ADDR_W-1:0] page);
     logic [31:0] value;
     reg_write(REG_WALK_PAGE_LO, page[31:0]);
@@ -350,6 +374,7 @@
   int     read_len_min    = 8;
   int     read_len_max    = 16;
   int     partial_percent = 10;
+  bit     partial_by_line = 1'b0;
   int     evict_percent   = 10;
   int     write_lines_span = 4096;
   int     read_lines_span  = 4096;
@@ -373,7 +398,13 @@
       int len;
       int mode;
       len  = burst_length(write_next, write_len_min, write_len_max);
-      mode = rng_percent(partial_percent, STREAM_TRAFFIC) ? 1 : 0;
+      // Drawn for each burst, or for each line by the master
+      if (partial_by_line) begin
+        u_axi.partial_share = partial_percent;
+        mode = u_axi.STROBE_SHARE;
+      end else begin
+        mode = rng_percent(partial_percent, STREAM_TRAFFIC) ? 1 : 0;
+      end
       u_axi.queue_write(AXI_ID_W'(write_id_base + rng_range(0, 15, STREAM_TRAFFIC)), byte_addr(write_region, write_next),
                         len, rng_percent(evict_percent, STREAM_TRAFFIC), mode);
       for (int index = 0; index < len; index++) begin
--- a/tb/sivash_dcb_tests.svh
+++ b/tb/sivash_dcb_tests.svh
@@ -645,6 +645,7 @@
       bench_fail($sformatf("%0d WritePulls of their own in the run that answers every write by GO_WritePull, %0d split",
                            u_board.responses_seen[H2D_WRITEPULL], u_host.split_responses));
     end
+    case_partial_rate();
   endtask
 
   // ==========================================================================
@@ -870,6 +871,7 @@
     case_partial_lines_held();
     case_chain_every_entry();
     case_read_behind_read_of_id();
+    case_read_order();
   endtask
 
   // ==========================================================================
@@ -1492,6 +1494,8 @@
     case_walk_write_sweep();
     case_walk_shares_slots();
     case_walk_scarce_credits();
+    case_page_after_start();
+    case_status_walk_end();
   endtask
 
   // ==========================================================================
@@ -2291,6 +2295,7 @@
       end
       settle(what, 8000);
     end
+    case_done_w1c_apb_reset();
   endtask
 
   // ==========================================================================
@@ -2461,6 +2466,7 @@
     wait_walk_done(4000, "after back-to-back core resets", seen);
     clear_done();
     settle("reset sweep");
+    case_apb_reset_start();
   endtask
 
   // ==========================================================================
@@ -2515,8 +2521,893 @@
   endtask
 
   // ==========================================================================
+  // Reads of one ID and one line
+  // ==========================================================================
+  // Values that the host's copy of one line has held, oldest first
+  logic [LINE_ADDR_W-1:0] history_line;
+  bit                     history_on = 1'b0;
+  logic [DATA_W-1:0]      history[$];
+
+  // R data of one ID in the order of its beats
+  int                     order_id = -1;
+  logic [DATA_W-1:0]      order_data[$];
+  bit                     read_answered[longint];
+
+  always @(posedge clk_core) begin
+    if (history_on && (history.size() == 0 || u_host.read_line(history_line) != history[history.size() - 1])) begin
+      history.push_back(u_host.read_line(history_line));
+    end
+  end
+
+  always @(posedge clk_fab) begin
+    if (axi_rvalid && axi_rready && int'(axi_rid) == order_id) begin
+      order_data.push_back(axi_rdata);
+    end
+  end
+
+  function automatic void follow_line(int id, logic [LINE_ADDR_W-1:0] addr);
+    history.delete();
+    order_data.delete();
+    history_line = addr;
+    order_id     = id;
+    history_on   = 1'b1;
+  endfunction
+
+  function automatic int version_of(logic [DATA_W-1:0] data);
+    for (int index = history.size() - 1; index >= 0; index--) begin
+      if (history[index] == data) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Serial of the nth RdCurr for one line since serial first, or -1
+  function automatic longint nth_read(logic [LINE_ADDR_W-1:0] addr, longint first, int nth);
+    longint oldest;
+    int     count;
+    oldest = longint'(u_host.requests_seen) - longint'(u_host.requests.size());
+    count  = 0;
+    for (int index = 0; index < u_host.requests.size(); index++) begin
+      if (oldest + longint'(index) >= first && u_host.requests[index].opcode == D2H_RDCURR
+          && u_host.requests[index].addr == addr) begin
+        if (count == nth) begin
+          return oldest + longint'(index);
+        end
+        count++;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic void answer_read(longint serial, int after = 1);
+    int index;
+    index = int'(serial - (longint'(u_host.requests_seen) - longint'(u_host.requests.size())));
+    if (serial < 0 || read_answered.exists(serial) || index < 0) begin
+      return;
+    end
+    u_host.send_read(u_host.requests[index].cqid, u_host.requests[index].addr, after);
+    read_answered[serial] = 1'b1;
+  endfunction
+
+  // Answers every RdCurr of the line from the nth to the last of count, as
+  // each arrives, until the ID has all count beats on R since it had before.
+  task automatic answer_reads_until(logic [LINE_ADDR_W-1:0] addr, longint first, int nth, int id, int earlier,
+                                    int count, string what);
+    int waited;
+    waited = 0;
+    while (r_count_by_id[id] < earlier + count && waited < 6000) begin
+      for (int index = nth; index < count; index++) begin
+        answer_read(nth_read(addr, first, index), 1);
+      end
+      @(posedge clk_core);
+      waited++;
+    end
+    if (r_count_by_id[id] < earlier + count) begin
+      bench_fail($sformatf("%s: ID %0d got %0d of %0d read beats", what, id, r_count_by_id[id] - earlier, count));
+    end
+  endtask
+
+  // A later read of one ID and one line never returns an older value of the line.
+  function automatic void check_read_order(string what);
+    int    previous;
+    int    current;
+    string seen;
+    previous = -1;
+    seen     = "";
+    foreach (order_data[index]) begin
+      current = version_of(order_data[index]);
+      seen    = {seen, $sformatf(" %0d", current)};
+      if (current < 0) begin
+        bench_fail($sformatf("%s: read %0d of ID %0d returned a value that line 0x%0h never held", what, index,
+                             order_id, history_line));
+      end else if (current < previous) begin
+        bench_fail($sformatf("%s: AXI ordering, read %0d of ID %0d on line 0x%0h returned value %0d of the line after an earlier read returned value %0d",
+                             what, index, order_id, history_line, current, previous));
+      end
+      previous = (current > previous) ? current : previous;
+    end
+    note($sformatf("%s: ID %0d read values%s of line 0x%0h, in AR order", what, order_id, seen, history_line));
+  endfunction
+
+  function automatic logic [BE_W-1:0] partial_strobes();
+    logic [BE_W-1:0] strobes;
+    strobes    = rng_next();
+    strobes[0] = 1'b0;
+    return strobes;
+  endfunction
+
+  task automatic wait_line_value(logic [LINE_ADDR_W-1:0] addr, logic [DATA_W-1:0] value, string what);
+    int waited;
+    waited = 0;
+    while (u_host.read_line(addr) != value && waited < 3000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (u_host.read_line(addr) != value) begin
+      note($sformatf("%s: the write of line 0x%0h had not reached the host after %0d core cycles", what, addr, waited));
+    end
+  endtask
+
+  // Two reads of one line, the first answered after a write to the line has
+  // landed and the second at once
+  task automatic read_order_held(int round, int gap);
+    logic [LINE_ADDR_W-1:0] target;
+    logic [DATA_W-1:0]      data;
+    logic [BE_W-1:0]        strobes;
+    logic [DATA_W-1:0]      expected;
+    longint                 first;
+    longint                 held;
+    int                     reads;
+    int                     waited;
+    string                  what;
+    what   = $sformatf("held read %0d, ARs %0d fabric cycles apart", round, gap);
+    target = line_addr(19, 4 * round);
+    first  = longint'(u_host.requests_seen);
+    follow_line(210, target);
+    u_host.answer_reads = 1'b0;
+    u_host.go_delay     = 7;
+    u_host.pull_delay   = 8;
+    reads = r_count_by_id[210];
+
+    u_axi.queue_read(8'd210, byte_addr(19, 4 * round), 1);
+    held = -1;
+    for (waited = 0; waited < 2000 && held < 0; waited++) begin
+      @(posedge clk_core);
+      held = nth_read(target, first, 0);
+    end
+    if (held < 0) begin
+      bench_fail($sformatf("%s: no RdCurr for the first read", what));
+    end
+    wait_fab(gap);
+    u_axi.queue_read(8'd210, byte_addr(19, 4 * round), 1);
+    // The second RdCurr may wait for the first read's data.
+    for (waited = 0; waited < 100 && nth_read(target, first, 1) < 0; waited++) begin
+      @(posedge clk_core);
+    end
+    answer_read(nth_read(target, first, 1), 8);
+    if (nth_read(target, first, 1) < 0) begin
+      note($sformatf("%s: the second RdCurr waits for the first read's data", what));
+    end
+
+    data     = line_pattern(64'hD100 + round);
+    strobes  = partial_strobes();
+    expected = merge(u_host.read_line(target), data, strobes);
+    wait_fab(40);
+    u_axi.queue_write_data(8'd141, byte_addr(19, 4 * round), data, strobes, 1'b0);
+    wait_line_value(target, expected, what);
+
+    answer_read(held, 1);
+    answer_reads_until(target, first, 1, 210, reads, 2, what);
+    check_read_order(what);
+    history_on = 1'b0;
+    u_host.answer_reads = 1'b1;
+    settle(what);
+  endtask
+
+  // Three reads of line X wait behind a write of X, the third in the
+  // blocked-read place that a read of line Y has just left. The first RdCurr
+  // of X is answered at once, the others after a second write of X.
+  task automatic read_order_woken(int round);
+    logic [LINE_ADDR_W-1:0] line_x;
+    logic [LINE_ADDR_W-1:0] line_y;
+    logic [DATA_W-1:0]      data [3];
+    logic [BE_W-1:0]        strobes;
+    longint                 first;
+    int                     cqid_x;
+    int                     cqid_y;
+    int                     reads;
+    int                     reads_x;
+    int                     waited;
+    string                  what;
+    what   = $sformatf("woken reads %0d", round);
+    line_x = line_addr(19, 100 + 4 * round);
+    line_y = line_addr(19, 101 + 4 * round);
+    first  = longint'(u_host.requests_seen);
+    follow_line(32, line_x);
+    u_host.answer_reads  = 1'b0;
+    u_host.answer_writes = 1'b0;
+    for (int index = 0; index < 3; index++) begin
+      data[index] = line_pattern(64'hD200 + 4 * round + index);
+    end
+    strobes = partial_strobes();
+
+    // Writes of X and Y held by the host
+    u_axi.queue_write_data(8'd61, byte_addr(19, 100 + 4 * round), data[0], strobes, 1'b0);
+    wait_request(D2H_WOWRINV, line_x, 2000, what, cqid_x);
+    u_axi.queue_write_data(8'd187, byte_addr(19, 101 + 4 * round), data[1], '1, 1'b0);
+    wait_request(D2H_ITOMWR, line_y, 2000, what, cqid_y);
+
+    // Read of Y, then reads A and B of X, all blocked
+    reads_x = r_count_by_id[32];
+    u_axi.queue_read(8'd207, byte_addr(19, 101 + 4 * round), 1);
+    wait_fab(8);
+    u_axi.queue_read(8'd32, byte_addr(19, 100 + 4 * round), 1);
+    wait_fab(11);
+    u_axi.queue_read(8'd32, byte_addr(19, 100 + 4 * round), 1);
+    wait_fab(30);
+
+    // Y retires and its read leaves the blocked-read queue.
+    reads = r_count_by_id[207];
+    u_host.send_pull(CQID_W'(cqid_y), 1);
+    u_host.send_go(CQID_W'(cqid_y), 2);
+    for (waited = 0; waited < 2000 && r_count_by_id[207] == reads; waited++) begin
+      answer_read(nth_read(line_y, first, 0), 6);
+      @(posedge clk_core);
+    end
+
+    // Read C of X, then X retires and wakes A, B and C.
+    u_axi.queue_read(8'd32, byte_addr(19, 100 + 4 * round), 1);
+    wait_fab(30);
+    u_host.send_pull(CQID_W'(cqid_x), 1);
+    u_host.send_go(CQID_W'(cqid_x), 2);
+    for (waited = 0; waited < 2000 && nth_read(line_x, first, 0) < 0; waited++) begin
+      @(posedge clk_core);
+    end
+    answer_read(nth_read(line_x, first, 0), 7);
+
+    // A second write of X lands before the other two reads are answered.
+    u_host.answer_writes = 1'b1;
+    u_host.go_delay      = 8;
+    u_host.pull_delay    = 9;
+    wait_fab(4);
+    u_axi.queue_write_data(8'd251, byte_addr(19, 100 + 4 * round), data[2], '1, 1'b0);
+    wait_line_value(line_x, data[2], what);
+    note($sformatf("%s: %0d RdCurr of line X sent before the second write landed", what,
+                   int'(nth_read(line_x, first, 0) >= 0) + int'(nth_read(line_x, first, 1) >= 0)
+                   + int'(nth_read(line_x, first, 2) >= 0)));
+    answer_reads_until(line_x, first, 0, 32, reads_x, 3, what);
+    check_read_order(what);
+    history_on = 1'b0;
+    u_host.answer_reads = 1'b1;
+    settle(what);
+  endtask
+
+  int read_gaps[4] = '{8, 2, 16, 30};
+
+  task automatic case_read_order();
+    set_round_trip(40);
+    begin_case("AXI ordering on one ID and one line: the host answers the first of two reads after a write to the line, the second at once");
+    foreach (read_gaps[round]) begin
+      read_order_held(round, read_gaps[round]);
+    end
+    begin_case("AXI ordering on one ID and one line: three reads woken together by a write, answered in arrival order around a second write");
+    for (int round = 0; round < 2; round++) begin
+      read_order_woken(round);
+    end
+  endtask
+
+  // ==========================================================================
+  // Phase of the status handshake
+  // ==========================================================================
+  // The core sends a status word to the pclk side every 3 pclk cycles, each
+  // with the other value of its toggle. After a release of rst_apb_n, with
+  // the core running, the first word is taken at a fixed edge, and apb_irq
+  // rises at an edge at which a word was taken. A case that races an access or a reset against
+  // this handshake counts pclk cycles from one of these edges: phases 0 to 2
+  // meet each position of the handshake, and phases 0 to 5 counted from a
+  // release meet each with either value of the toggle.
+  longint pclk_edges   = 0;
+  longint irq_edge     = -1;
+  longint release_edge = -1;
+  logic   irq_before   = 1'b0;
+
+  always @(posedge pclk) begin
+    pclk_edges++;
+  end
+
+  always @(posedge rst_apb_n) begin
+    release_edge = pclk_edges;
+  end
+
+  // Sampled on the falling edge, where apb_irq has settled
+  always @(negedge pclk) begin
+    if (apb_irq && !irq_before) begin
+      irq_edge = pclk_edges;
+    end
+    irq_before = apb_irq;
+  end
+
+  // Returns 1 ns after a pclk edge at the given phase from the reference
+  // edge, so that an access called then starts its setup phase at the next
+  // edge.
+  task automatic wait_handshake_phase(longint reference, int phase);
+    do begin
+      wait_pclk(1);
+      #1;
+    end while ((pclk_edges - reference) % 6 != phase);
+  endtask
+
+  // A walk that ends with the interrupt enabled gives the phase.
+  task automatic phase_walk(logic [PAGE_ADDR_W-1:0] page, string what);
+    longint seen;
+    longint earlier_rise;
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    start_walk(page);
+    earlier_rise = irq_edge;
+    wait_walk_done(4000, what, seen);
+    wait_pclk(2);
+    if (irq_edge == earlier_rise || !apb_irq) begin
+      bench_fail($sformatf("%s: apb_irq did not rise with DONE", what));
+    end
+  endtask
+
+  // ==========================================================================
+  // Page registers written just after WALK_CMD
+  // ==========================================================================
+  int page_step       = 0;
+  int page_exact      = 0;
+  int page_partly_old = 0;
+  int page_late       = 0;
+
+  // Page of the first RdOwnNoData since walk_scan_from, or all ones
+  task automatic wait_walk_page(int limit, string what, output logic [PAGE_ADDR_W-1:0] page);
+    longint first;
+    page = '1;
+    for (int waited = 0; waited < limit; waited++) begin
+      first = longint'(u_host.requests_seen) - longint'(u_host.requests.size());
+      for (int index = 0; index < u_host.requests.size(); index++) begin
+        if (first + longint'(index) >= walk_scan_from && u_host.requests[index].opcode == D2H_RDOWNNODATA) begin
+          page = u_host.requests[index].addr[LINE_ADDR_W-1:6];
+          return;
+        end
+      end
+      @(posedge clk_core);
+    end
+    bench_fail($sformatf("%s: no RdOwnNoData within %0d core cycles of WALK_CMD", what, limit));
+  endtask
+
+  // One walk: the page written, WALK_CMD lead idle pclk cycles later, and
+  // the late registers written again lag idle pclk cycles after WALK_CMD
+  // (0 LO, 1 HI, 2 both). The page is written at the given phase of the
+  // status handshake.
+  task automatic page_after_start_trial(int late_register, int lead, int lag, int phase);
+    logic [PAGE_ADDR_W-1:0] old_page;
+    logic [PAGE_ADDR_W-1:0] new_page;
+    logic [PAGE_ADDR_W-1:0] late_page;
+    logic [PAGE_ADDR_W-1:0] taken;
+    longint                 lo_edge;
+    longint                 hi_edge;
+    longint                 cmd_edge;
+    longint                 late_lo_edge;
+    longint                 late_hi_edge;
+    longint                 seen;
+    string                  what;
+    string                  written;
+    old_page  = {8'h1D, 32'h0100_0000 + 32'(page_step)};
+    new_page  = {8'hB2, 32'h1770_3C00 + 32'(page_step)};
+    late_page = {8'h5E, 32'h128E_5700 + 32'(page_step)};
+    if (late_register == 0) begin
+      written = "LO";
+    end else if (late_register == 1) begin
+      written = "HI";
+    end else begin
+      written = "LO and HI";
+    end
+    what = $sformatf("page step %0d: WALK_CMD %0d idle pclk cycles after the page, %s written again %0d after it, handshake phase %0d",
+                     page_step, lead, written, lag, phase);
+    set_page(old_page);
+    wait_pclk(16);
+
+    walk_scan_from = longint'(u_host.requests_seen);
+    wait_handshake_phase(irq_edge, phase);
+    reg_write(REG_WALK_PAGE_LO, new_page[31:0]);
+    lo_edge = pclk_edges;
+    reg_write_after(0, REG_WALK_PAGE_HI, {24'h0, new_page[39:32]});
+    hi_edge = pclk_edges;
+    reg_write_after(lead, REG_WALK_CMD, 32'h1);
+    cmd_edge = pclk_edges;
+    late_lo_edge = -1;
+    late_hi_edge = -1;
+    if (late_register != 1) begin
+      reg_write_after(lag, REG_WALK_PAGE_LO, late_page[31:0]);
+      late_lo_edge = pclk_edges;
+    end
+    if (late_register != 0) begin
+      reg_write_after((late_register == 1) ? lag : 0, REG_WALK_PAGE_HI, {24'h0, late_page[39:32]});
+      late_hi_edge = pclk_edges;
+    end
+
+    wait_walk_page(4000, what, taken);
+    wait_walk_done(4000, what, seen);
+    clear_done();
+
+    // Either half written less than 12 pclk cycles before the start may be old.
+    if (taken == new_page) begin
+      page_exact++;
+    end else if ((taken[31:0] == new_page[31:0] || (taken[31:0] == old_page[31:0] && cmd_edge - lo_edge < 12))
+                 && (taken[39:32] == new_page[39:32]
+                     || (taken[39:32] == old_page[39:32] && cmd_edge - hi_edge < 12))) begin
+      page_partly_old++;
+    end else if (taken[31:0] == late_page[31:0] || taken[39:32] == late_page[39:32]) begin
+      page_late++;
+      bench_fail($sformatf("%s: interface specification, section 4, the walk took page 0x%010h with a write that completed %0d pclk cycles after WALK_CMD, expected 0x%010h",
+                           what, taken, ((taken[31:0] == late_page[31:0]) ? late_lo_edge : late_hi_edge) - cmd_edge,
+                           new_page));
+    end else begin
+      bench_fail($sformatf("%s: interface specification, section 4, the walk took page 0x%010h, expected 0x%010h",
+                           what, taken, new_page));
+    end
+    page_step++;
+  endtask
+
+  // Points as the registers written again, the idle pclk cycles from the
+  // page to WALK_CMD and from WALK_CMD to the late write. A start that waits
+  // behind the change of HI is launched when that handshake ends, so a write
+  // just after WALK_CMD can still reach the walk. The race does not depend
+  // on the toggle, so each point runs at phases 0 to 2.
+  int page_points[9] = '{0, 4, 0, 1, 0, 0, 1, 2, 0};
+
+  task automatic case_page_after_start();
+    set_round_trip(20);
+    u_host.walk_delay = 10;
+    u_board.walk_page_free = 1'b1;
+    begin_case("interface specification, section 4: page registers written again just after WALK_CMD, at each phase of the status handshake");
+    phase_walk(40'h1D_0100_00FF, "page sweep, first walk");
+    clear_done();
+    for (int point = 0; point < 9; point += 3) begin
+      for (int phase = 0; phase < 3; phase++) begin
+        page_after_start_trial(page_points[point], page_points[point + 1], page_points[point + 2], phase);
+      end
+    end
+    note($sformatf("page sweep: %0d walks of the page written before WALK_CMD, %0d with a half from before that, %0d with a later write",
+                   page_exact, page_partly_old, page_late));
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    u_board.walk_page_free = 1'b0;
+    settle("page sweep");
+  endtask
+
+  // ==========================================================================
+  // STATUS at the end of a walk
+  // ==========================================================================
+  // BUSY falls in the pclk cycle in which DONE rises, so STATUS still reads
+  // BUSY alone in the cycle before. Reads 3 pclk cycles apart, placed at the
+  // phase of the status handshake, take their value at every edge at which
+  // a status word can end the walk, so one of them falls in that cycle.
+  task automatic case_status_walk_end();
+    logic [31:0] status;
+    logic [1:0]  previous;
+    logic [1:0]  before_done;
+    longint      taken_at [$];
+    logic [1:0]  values [$];
+    bit          busy_seen;
+    bit          failed;
+    bit          found;
+    longint      seen;
+    string       what;
+    set_round_trip(20);
+    u_host.walk_delay = 20;
+    begin_case("interface specification, section 5: STATUS read in the pclk cycle before DONE rises at the end of a walk");
+    phase_walk(40'h00_0000_5DFF, "STATUS at the walk's end, first walk");
+    clear_done();
+    for (int walk = 0; walk < 2; walk++) begin
+      what = $sformatf("walk %0d", walk);
+      start_walk(40'h00_0000_5E00 + PAGE_ADDR_W'(walk));
+      wait_handshake_phase(irq_edge, 1);
+      taken_at.delete();
+      values.delete();
+      busy_seen = 1'b0;
+      failed    = 1'b0;
+      previous  = 2'b00;
+      while (values.size() < 400) begin
+        reg_read(REG_STATUS, status);
+        // The slave registers the read value at the edge before the one that ends the access.
+        taken_at.push_back(pclk_edges - 1);
+        values.push_back(status[1:0]);
+        if (status[1:0] == 2'b11 || (busy_seen && status[1:0] == 2'b00)) begin
+          bench_fail($sformatf("%s: interface specification, section 5, BUSY falls and DONE rises in one cycle, STATUS reads 0x%0h after 0x%0h",
+                               what, status[1:0], previous));
+          failed = 1'b1;
+          break;
+        end
+        busy_seen |= status[0];
+        previous   = status[1:0];
+        if (status[1]) begin
+          break;
+        end
+      end
+      if (!failed && (!busy_seen || !status[1])) begin
+        bench_fail($sformatf("%s: STATUS never read BUSY then DONE in %0d reads", what, values.size()));
+      end
+      wait_walk_done(4000, what, seen);
+      wait_pclk(2);
+
+      // The read taken at the edge at which apb_irq rose
+      found       = 1'b0;
+      before_done = 2'b00;
+      foreach (taken_at[index]) begin
+        if (taken_at[index] == irq_edge) begin
+          found       = 1'b1;
+          before_done = values[index];
+        end
+      end
+      if (!failed && !found) begin
+        bench_fail($sformatf("%s: no STATUS read fell in the pclk cycle before DONE rose, the reads missed the phase of the status handshake",
+                             what));
+      end else if (!failed && before_done != 2'b01) begin
+        bench_fail($sformatf("%s: interface specification, section 5, STATUS reads 0x%0h in the pclk cycle before DONE rose, expected BUSY alone",
+                             what, before_done));
+      end
+      clear_done();
+    end
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    settle("STATUS at the walk's end");
+  endtask
+
+  // ==========================================================================
+  // rst_apb_n just after WALK_CMD
+  // ==========================================================================
+  // Core cycle in which the host had sent the GO of every line of the
+  // watched page, and the pclk edge count then
+  logic [PAGE_ADDR_W-1:0] grant_page;
+  bit                     grant_watch = 1'b0;
+  longint                 grant_end   = -1;
+  longint                 grant_edge  = -1;
+
+  // Only a cycle with an H2D response can give the last GO.
+  always @(posedge clk_core) begin
+    if (grant_watch && grant_end < 0 && h2d_rsp_valid) begin
+      int held;
+      held = 0;
+      for (int line = 0; line < WALK_LINES; line++) begin
+        held += int'(u_host.line_granted({grant_page, 6'(line)}));
+      end
+      if (held == WALK_LINES) begin
+        grant_end  = now_cycle;
+        grant_edge = pclk_edges;
+      end
+    end
+  end
+
+  function automatic void watch_grants(logic [PAGE_ADDR_W-1:0] page);
+    grant_page  = page;
+    grant_end   = -1;
+    grant_edge  = -1;
+    grant_watch = 1'b1;
+  endfunction
+
+  // Trial outcomes, by kind
+  localparam int TRIAL_PASSED     = 0;
+  localparam int TRIAL_LOST       = 1;
+  localparam int TRIAL_STALE_DONE = 2;
+  localparam int TRIAL_BOTH_BITS  = 3;
+  localparam int TRIAL_NEITHER    = 4;
+  localparam int TRIAL_NO_END     = 5;
+
+  int apb_outcomes[6] = '{default: 0};
+  int apb_unchecked   = 0;
+  int apb_page_next   = 0;
+  bit apb_done_set    = 1'b0;
+
+  // Polls STATUS from the release of rst_apb_n until DONE is read after the
+  // walk's last GO, and returns the first read that breaks a rule. The first
+  // 12 pclk cycles after the release may show an earlier state. A DONE
+  // before the last GO is a stale one, whatever the walk does.
+  task automatic judge_status_after_reset(longint released, output int kind, output string failure,
+                                          output int busy_reads);
+    logic [31:0] status;
+    longint      read_edge;
+    bit          ended;
+    kind       = TRIAL_PASSED;
+    failure    = "";
+    busy_reads = 0;
+    ended      = 1'b0;
+    while (!ended && kind == TRIAL_PASSED && pclk_edges - released < 400) begin
+      reg_read(REG_STATUS, status);
+      read_edge = pclk_edges;
+      if (status[1:0] == 2'b11) begin
+        kind    = TRIAL_BOTH_BITS;
+        failure = $sformatf("interface specification, section 5, STATUS reads 0x3 %0d pclk cycles after the release",
+                            read_edge - released);
+      end else if (read_edge - released <= 12) begin
+        continue;
+      end else if (grant_end < 0 || now_cycle - 2 <= grant_end) begin
+        busy_reads += int'(status[1:0] == 2'b01);
+        if (status[1]) begin
+          kind    = TRIAL_STALE_DONE;
+          failure = $sformatf("interface specification, section 4, a start clears DONE: STATUS reads DONE %0d pclk cycles after the release, before the walk's last GO",
+                              read_edge - released);
+        end else if (!status[0]) begin
+          kind    = TRIAL_NEITHER;
+          failure = $sformatf("interface specification, section 7.1, STATUS reads 0x0 %0d pclk cycles after the release, before the walk's last GO",
+                              read_edge - released);
+        end
+      end else if (status[1:0] == 2'b10 || read_edge - grant_edge > 16) begin
+        ended = 1'b1;
+        if (status[1:0] != 2'b10) begin
+          kind    = TRIAL_NO_END;
+          failure = $sformatf("interface specification, section 5, STATUS reads 0x%0h %0d pclk cycles after the walk's last GO",
+                              status[1:0], read_edge - grant_edge);
+        end
+      end else if (status[1:0] == 2'b00) begin
+        kind    = TRIAL_NEITHER;
+        failure = $sformatf("interface specification, section 5, STATUS reads 0x0 %0d pclk cycles after the walk's last GO",
+                            read_edge - grant_edge);
+      end
+    end
+    if (kind == TRIAL_PASSED && !ended) begin
+      kind    = TRIAL_NO_END;
+      failure = "interface specification, section 5, the walk did not end within 400 pclk cycles of the release";
+    end
+  endtask
+
+  task automatic apb_reset_trial(bit keep_done, bit read_back, int spacing, int offset, int length, int phase);
+    logic [PAGE_ADDR_W-1:0] page;
+    logic [31:0]            value;
+    longint                 released;
+    longint                 seen;
+    int                     kind;
+    int                     busy_reads;
+    string                  done_state;
+    string                  page_state;
+    string                  what;
+    string                  failure;
+    done_state = "cleared";
+    page_state = "the page";
+    if (keep_done) begin
+      done_state = "left set";
+    end
+    if (read_back) begin
+      page_state = "the page and its read-back";
+    end
+    what = $sformatf("DONE %s, WALK_CMD %0d idle pclk cycles after %s written at handshake phase %0d, rst_apb_n %0d pclk cycles after it for %0d",
+                     done_state, spacing, page_state, phase, offset, length);
+
+    // The previous walk has ended with DONE set.
+    if (!apb_done_set) begin
+      u_host.walk_delay = 10;
+      start_walk(40'h00_0000_E000 + PAGE_ADDR_W'(apb_page_next));
+      apb_page_next++;
+      wait_walk_done(4000, $sformatf("%s: walk before the trial", what), seen);
+    end
+    if (!keep_done) begin
+      clear_done();
+    end
+
+    // The walk lasts beyond the first 12 pclk cycles after the release.
+    u_host.walk_delay = 16 + 3 * (offset + length) / 2;
+    page = 40'h00_0000_D000 + PAGE_ADDR_W'(apb_page_next);
+    apb_page_next++;
+    walk_scan_from = longint'(u_host.requests_seen);
+    watch_grants(page);
+    wait_handshake_phase(release_edge, phase);
+    reg_write(REG_WALK_PAGE_LO, page[31:0]);
+    reg_write_after(0, REG_WALK_PAGE_HI, {24'h0, page[39:32]});
+    if (read_back) begin
+      reg_read(REG_WALK_PAGE_LO, value);
+      reg_read(REG_WALK_PAGE_HI, value);
+    end
+    reg_write_after(spacing, REG_WALK_CMD, 32'h1);
+    reset_apb_at(offset, length);
+    released = pclk_edges;
+
+    judge_status_after_reset(released, kind, failure, busy_reads);
+    if (kind != TRIAL_PASSED) begin
+      // A start that is never taken sends nothing, whatever STATUS showed.
+      for (int waited = 0; waited < 1000 && grant_end < 0; waited++) begin
+        @(posedge clk_core);
+      end
+      if (walk_requests_seen() == 0) begin
+        kind    = TRIAL_LOST;
+        failure = $sformatf("specification, section 7.3, the start is lost: no RdOwnNoData within %0d pclk cycles of the release, and %s",
+                            pclk_edges - released, failure);
+      end else begin
+        wait_pclk(16);
+        reg_read(REG_STATUS, value);
+      end
+      bench_fail($sformatf("%s: %s", what, failure));
+    end
+    apb_outcomes[kind]++;
+    apb_unchecked += int'(kind == TRIAL_PASSED && busy_reads == 0);
+    apb_done_set   = kind == TRIAL_PASSED;
+    if (u_board.walk_running) begin
+      u_board.drop_walk();
+    end
+    grant_watch = 1'b0;
+  endtask
+
+  task automatic apb_outcome_note(string what);
+    note($sformatf("%s: %0d trials passed (%0d with no BUSY read after the first 12 pclk cycles), %0d lost the start, %0d showed a stale DONE, %0d read 0x3, %0d read 0x0, %0d showed no DONE at the end",
+                   what, apb_outcomes[TRIAL_PASSED], apb_unchecked, apb_outcomes[TRIAL_LOST],
+                   apb_outcomes[TRIAL_STALE_DONE], apb_outcomes[TRIAL_BOTH_BITS], apb_outcomes[TRIAL_NEITHER],
+                   apb_outcomes[TRIAL_NO_END]));
+    apb_outcomes  = '{default: 0};
+    apb_unchecked = 0;
+  endtask
+
+  // Points as DONE left set (1) or cleared (0), the idle pclk cycles from
+  // the page to WALK_CMD, the pclk edges from WALK_CMD to the fall of
+  // rst_apb_n, and its length. Each runs at phases 0 to 5 from the last
+  // release of rst_apb_n, which meet every position of the status handshake.
+  int apb_points[12] = '{1, 0, 0, 4, 0, 0, 1, 23, 0, 1, 0, 11};
+
+  task automatic case_apb_reset_start();
+    set_round_trip(20);
+    begin_case("specification, sections 3.2 and 7.3: rst_apb_n 0 or 1 pclk cycles after a WALK_CMD sent 0 or 1 idle pclk cycles after the page, at each phase of the status handshake");
+    // A reset of the APB side alone gives the first trial its phase.
+    reset_apb(4);
+    wait_pclk(16);
+    apb_done_set = 1'b0;
+    for (int point = 0; point < 12; point += 4) begin
+      for (int phase = 0; phase < 6; phase++) begin
+        apb_reset_trial(apb_points[point][0], 1'b0, apb_points[point + 1], apb_points[point + 2], apb_points[point + 3],
+                        phase);
+      end
+    end
+    apb_outcome_note("page just before WALK_CMD");
+
+    begin_case("specification, sections 3.2 and 7.3: DONE cleared, the page read back, WALK_CMD 18 idle pclk cycles later and rst_apb_n right after it, at each phase of the status handshake");
+    for (int phase = 0; phase < 6; phase++) begin
+      apb_reset_trial(1'b0, 1'b1, 18, 0, 4, phase);
+    end
+    apb_outcome_note("page read back before WALK_CMD");
+    clear_done();
+    settle("rst_apb_n after WALK_CMD");
+  endtask
+
+  // ==========================================================================
+  // DONE across rst_apb_n
+  // ==========================================================================
+  // Reads STATUS from the release of rst_apb_n for 48 pclk cycles. From 12
+  // pclk cycles after the release every read must give the expected value.
+  task automatic check_status_after_release(longint released, logic [1:0] expected, string what);
+    logic [31:0] status;
+    while (pclk_edges - released < 48) begin
+      reg_read(REG_STATUS, status);
+      if (pclk_edges - released > 12 && status[1:0] != expected) begin
+        bench_fail($sformatf("%s: STATUS reads 0x%0h %0d pclk cycles after the release, expected 0x%0h", what,
+                             status[1:0], pclk_edges - released, expected));
+        return;
+      end
+    end
+  endtask
+
+  // Points as DONE left set (1) or cleared (0), the pclk cycles to the fall
+  // of rst_apb_n, and its length
+  int done_points[9] = '{0, 0, 4, 0, 40, 23, 1, 0, 11};
+
+  task automatic case_done_w1c_apb_reset();
+    longint seen;
+    string  done_state;
+    string  what;
+    string  rule;
+    set_round_trip(20);
+    u_host.walk_delay = 20;
+    begin_case("interface specification, sections 4 and 7.1: DONE cleared by W1C or left set, then rst_apb_n with no walk started");
+    for (int point = 0; point < 9; point += 3) begin
+      done_state = "cleared";
+      if (done_points[point] != 0) begin
+        done_state = "left set";
+      end
+      what = $sformatf("DONE %s, rst_apb_n %0d pclk cycles later for %0d", done_state, done_points[point + 1],
+                       done_points[point + 2]);
+      start_walk(40'h00_0000_0F00 + PAGE_ADDR_W'(point));
+      wait_walk_done(4000, what, seen);
+      if (done_points[point] == 0) begin
+        clear_done();
+        expect_status(2'b00, $sformatf("%s, after the W1C", what));
+        rule = "interface specification, section 4, DONE is write-1-to-clear and no walk ended since";
+      end else begin
+        rule = "interface specification, section 7.1, STATUS follows the core";
+      end
+      wait_pclk(done_points[point + 1]);
+      reset_apb_at(0, done_points[point + 2]);
+      check_status_after_release(pclk_edges, done_points[point] ? 2'b10 : 2'b00, $sformatf("%s: %s", what, rule));
+    end
+    clear_done();
+    settle("DONE across rst_apb_n");
+  endtask
+
+  // ==========================================================================
+  // Write rate with partial lines
+  // ==========================================================================
+  // The host answers every write with GO_WritePull 64 fabric cycles after its
+  // request, and each D2H channel holds 63 credits. Shares up to 64/65 keep
+  // the full rate, and a stream of partial lines alone keeps 985. The
+  // byte-enable rows run short within a few round trips, so a short warm-up
+  // will do.
+  localparam int PARTIAL_WARM_UP = 400;
+  localparam int PARTIAL_WINDOW  = 1000;
+
+  int partial_shares[2] = '{95, 100};
+
+  task automatic case_partial_rate();
+    longint start;
+    real    rate;
+    set_round_trip(128);
+    u_host.combined_percent = 100;
+    u_host.credit_return    = 2;
+    for (int channel = 0; channel < 3; channel++) begin
+      u_host.give_credits(channel, D2H_CREDIT_LIMIT - u_board.d2h_credits[channel]);
+    end
+    wait_core(2 * D2H_CREDIT_LIMIT);
+    for (int channel = 0; channel < 3; channel++) begin
+      if (u_board.d2h_credits[channel] != D2H_CREDIT_LIMIT) begin
+        bench_fail($sformatf("partial lines: the bridge holds %0d credits of D2H channel %0d, expected %0d",
+                             u_board.d2h_credits[channel], channel, D2H_CREDIT_LIMIT));
+      end
+    end
+    foreach (partial_shares[index]) begin
+      begin_case($sformatf("specification, section 6.1: write bursts of 1 to 16 lines, %0d%% of the lines partial, one GO_WritePull 64 fabric cycles after each request",
+                           partial_shares[index]));
+      partial_by_line = 1'b1;
+      partial_percent = partial_shares[index];
+      evict_percent   = 0;
+      write_len_min   = 1;
+      write_len_max   = 16;
+      gen_writes      = 1'b1;
+      wait_fab(PARTIAL_WARM_UP);
+      start = u_board.d2h_data_lines;
+      wait_fab(PARTIAL_WINDOW);
+      rate = real'(u_board.d2h_data_lines - start) * 1000.0 / real'(PARTIAL_WINDOW);
+      note($sformatf("partial share %0d%%: %0.1f write lines per 1000 fabric cycles over %0d", partial_shares[index], rate,
+                     PARTIAL_WINDOW));
+      if (partial_shares[index] < 100 && rate < 1000.0) begin
+        bench_fail($sformatf("specification, section 6.1: %0.1f write lines per 1000 fabric cycles with %0d%% partial lines, the full rate holds up to 64/65 partial",
+                             rate, partial_shares[index]));
+      end
+      if (partial_shares[index] == 100 && rate + 0.5 < 985.0) begin
+        bench_fail($sformatf("specification, section 6.1: %0.1f write lines per 1000 fabric cycles with every line partial, the bound is 985",
+                             rate));
+      end
+      stop_traffic();
+      partial_by_line = 1'b0;
+      settle($sformatf("partial share %0d%%", partial_shares[index]), 40000);
+    end
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
+  // +only_case=NAME runs one of the cases that a test calls at its end, on a
+  // bridge just out of reset, so that each can be seen to fail alone.
+  string only_case = "";
+
+  function automatic string case_test(string name);
+    case (name)
+      "read_order":               return "same_line";
+      "page_after_start":         return "page_walk";
+      "status_walk_end":          return "page_walk";
+      "apb_reset_start":          return "reset_sweep";
+      "done_w1c_apb_reset":    return "reset_alone";
+      "partial_rate":             return "landing_buffer";
+      default:                    return "";
+    endcase
+  endfunction
+
+  task automatic run_case(string name);
+    power_up(1'b0);
+    case (name)
+      "read_order":            case_read_order();
+      "page_after_start":      case_page_after_start();
+      "status_walk_end":       case_status_walk_end();
+      "apb_reset_start":       case_apb_reset_start();
+      "done_w1c_apb_reset": case_done_w1c_apb_reset();
+      "partial_rate":          case_partial_rate();
+      default:                 bench_fail($sformatf("no case named %s", name));
+    endcase
+  endtask
+
   task automatic run_test(string name);
     longint limit;
     case (name)
@@ -2529,11 +3420,20 @@
       "page_walk":                            limit = 60000;
       "errors":                               limit = 150000;
       "reset_alone":                          limit = 70000;
+      "reset_sweep":                          limit = 120000;
       default:                                limit = 80000;
     endcase
     if (cycle_limit == 0) begin
       cycle_limit = limit;
     end
+    if ($value$plusargs("only_case=%s", only_case)) begin
+      if (case_test(only_case) != name) begin
+        bench_fail($sformatf("test %s calls no case named %s", name, only_case));
+        return;
+      end
+      run_case(only_case);
+      return;
+    end
     case (name)
       "workload":        test_workload();
       "latency":         test_latency();
