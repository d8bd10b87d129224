// ----------------------------------------------------------------------------
// sivash_dcb_tests.svh
// Runs and directed cases of the top-level testbench
// ----------------------------------------------------------------------------

  // Cases named "finding N" are the tests that the "Design review of the
  // architecture plan" asks for, one or more for each of its findings.

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // Every reset pin is low from time 0. Each is released after its length.
  task automatic power_up(bit minimum);
    int core_cycles;
    int fab_cycles;
    int pclk_cycles;
    core_cycles = minimum ? 16 : 40;
    fab_cycles  = minimum ? 8 : 20;
    pclk_cycles = minimum ? 4 : 6;
    fork
      begin
        wait_core(core_cycles);
        after_edge();
        rst_core_n = 1'b1;
        link_rst_n = 1'b1;
      end
      begin
        wait_fab(fab_cycles);
        after_edge();
        rst_fab_n = 1'b1;
      end
      begin
        wait_pclk(pclk_cycles);
        #1;
        rst_apb_n = 1'b1;
      end
    join
    wait_core(60);
  endtask

  function automatic int count_requests(logic [2:0] opcode, logic [LINE_ADDR_W-1:0] addr);
    int count;
    count = 0;
    foreach (u_host.requests[index]) begin
      if (u_host.requests[index].opcode == opcode && u_host.requests[index].addr == addr) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic expect_status(logic [1:0] expected, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[1:0] != expected) begin
      bench_fail($sformatf("%s: STATUS reads BUSY %0d DONE %0d, expected BUSY %0d DONE %0d", what, status[0],
                           status[1], expected[0], expected[1]));
    end
  endtask

  // Waits for the end of a walk whose GOs the host sends by itself.
  task automatic finish_walk(string what);
    longint seen;
    wait_walk_done(4000, what, seen);
    clear_done();
  endtask

  // Waits until the host has seen count requests of one opcode for one line.
  task automatic wait_requests(logic [2:0] opcode, logic [LINE_ADDR_W-1:0] addr, int count, int limit, string what);
    int waited;
    waited = 0;
    while (count_requests(opcode, addr) < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (count_requests(opcode, addr) < count) begin
      bench_fail($sformatf("%s: %0d %s for 0x%0h within %0d core cycles, expected %0d", what,
                           count_requests(opcode, addr), d2h_req_name(opcode), addr, limit, count));
    end
  endtask

  // DONE means that the host held none of the page's lines. A line that the
  // host took back less than window core cycles ago may have followed DONE.
  task automatic check_page_granted(logic [PAGE_ADDR_W-1:0] page, string what, int window = 0);
    for (int line = 0; line < WALK_LINES; line++) begin
      if (!u_host.line_granted({page, 6'(line)})
          && (window == 0 || u_host.last_taken_back({page, 6'(line)}) < now_cycle - window)) begin
        bench_fail($sformatf("%s: DONE while the host holds walk line %0d", what, line));
        break;
      end
    end
  endtask

  // Holds one D2H credit pin low and has the bridge spend the credits it
  // holds, with reads, snoops or writes outside every other case's lines.
  int drain_next = 0;

  task automatic drain_credits(int channel, string what);
    int count;
    int waited;
    u_host.hold_credit[channel] = 1'b1;
    wait_core(4);
    for (int round = 0; round < 4 && u_board.d2h_credits[channel] > 0; round++) begin
      count = u_board.d2h_credits[channel];
      for (int line = 0; line < count; line++) begin
        case (channel)
          0:       u_axi.queue_read(8'd250, byte_addr(60, drain_next + line), 1);
          1:       u_host.snoop(line_addr(61, drain_next + line), H2D_SNPINV);
          default: u_axi.queue_write(8'd250, byte_addr(62, drain_next + line), 1, 1'b0, 0);
        endcase
      end
      drain_next += count;
      waited = 0;
      while (u_board.d2h_credits[channel] > 0 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
    end
    if (u_board.d2h_credits[channel] > 0) begin
      bench_fail($sformatf("%s: the bridge still holds %0d credits of D2H channel %0d", what,
                           u_board.d2h_credits[channel], channel));
    end
  endtask

  // ==========================================================================
  // Workload: the figures of the plan, and finding 1
  // ==========================================================================
  task automatic test_workload();
    set_round_trip(128);
    power_up(1'b0);
    begin_case("workload: reads and writes at full rate, GO and WritePull 64 fabric cycles after each request");
    partial_percent = 10;
    evict_percent   = 10;
    snoop_period    = 48;
    full_traffic();
    measure_rates(4000, "workload");
    $display("FIGURE write_lines_per_kcycle %0.1f", write_rate);
    $display("FIGURE read_lines_per_kcycle %0.1f", read_rate);
    if (write_rate < 1000.0) begin
      bench_fail($sformatf("finding 1: %0.1f write lines per 1000 fabric cycles, the bound is 1000", write_rate));
    end
    if (read_rate < 1000.0) begin
      bench_fail($sformatf("%0.1f read lines per 1000 fabric cycles, the bound is 1000", read_rate));
    end
    stop_traffic();
    settle("workload");
    $display("FIGURE snoop_response_cycles %0d", u_board.max_snoop_latency);
    note($sformatf("%0d snoops, %0d answered RspIFwdM", u_board.snoops_answered, u_board.fwdm_answers));
    note($sformatf("GOs held %0d core cycles behind the host's own snoops and %0d behind write data", u_host.held_by_snoop,
                   u_host.held_by_write));
    if (u_board.max_snoop_latency > SNOOP_BUDGET) begin
      bench_fail($sformatf("longest snoop response %0d core cycles", u_board.max_snoop_latency));
    end
  endtask

  // ==========================================================================
  // Finding 9: a round trip that the tracker cannot cover
  // ==========================================================================
  task automatic test_long_round_trip();
    set_round_trip(200);
    power_up(1'b0);
    begin_case("finding 9: round trip of 100 fabric cycles, beyond what the tracker covers");
    partial_percent = 10;
    evict_percent   = 10;
    full_traffic();
    measure_rates(4000, "long round trip");
    $display("FIGURE write_lines_per_kcycle %0.1f", write_rate);
    if (write_rate >= 1000.0) begin
      bench_fail($sformatf("finding 9: %0.1f write lines per 1000 fabric cycles at a round trip of 100, which %0d entries cannot carry",
                           write_rate, TRACKER_DEPTH));
    end
    case_flip_long_round_trip(write_rate);
    stop_traffic();
    settle("long round trip");
  endtask

  // ==========================================================================
  // Finding 6 at a round trip of 100 fabric cycles
  // ==========================================================================
  // Pin view of a walk, sampled in every core cycle while flip_watch is set.
  // A DMA write counts from its request at the pins to its last answer, which
  // is never more than the entries that the tracker holds for it.
  bit     flip_watch = 1'b0;
  longint flip_cycle[$];
  int     flip_writes[$];
  int     flip_walks[$];
  bit     flip_w_waiting[$];
  longint flip_rdcurr[$];
  longint flip_other[$];

  always @(posedge clk_core) begin
    if (flip_watch) begin
      flip_cycle.push_back(now_cycle);
      flip_writes.push_back(u_board.write_entries());
      flip_walks.push_back(u_board.walk_outstanding);
      flip_w_waiting.push_back(axi_wvalid);
      flip_rdcurr.push_back(u_board.rdcurr_lines);
      flip_other.push_back(u_board.d2h_req_lines - u_board.rdcurr_lines - u_board.walk_requests_total);
    end
  end

  task automatic flip_samples_clear();
    flip_cycle.delete();
    flip_writes.delete();
    flip_walks.delete();
    flip_w_waiting.delete();
    flip_rdcurr.delete();
    flip_other.delete();
  endtask

  // Index of the first sample at or after a cycle
  function automatic int flip_sample_at(longint cycle);
    foreach (flip_cycle[index]) begin
      if (flip_cycle[index] >= cycle) begin
        return index;
      end
    end
    return flip_cycle.size() - 1;
  endfunction

  task automatic case_flip_long_round_trip(real rate_before);
    logic [PAGE_ADDR_W-1:0] page;
    longint first;
    longint last_go;
    longint capped;
    longint seen;
    int     round_trip;
    int     derived;
    int     bound;
    int     flip_fab;
    int     ramp_fab;
    int     writes_most;
    int     writes_capped;
    int     walks_most;
    int     w_idle;
    real    dma_rate;
    real    share_rate;
    real    nominal_rate;
    begin_case("finding 6 at a round trip of 100 fabric cycles: page flip with AXI writes always waiting");
    round_trip = u_host.go_delay / 2;
    flip_samples_clear();
    page = 40'h12_3456_78A0;
    flip_watch = 1'b1;
    start_walk(page);
    wait_walk_done(8000, "flip at a long round trip", seen);
    flip_watch = 1'b0;
    clear_done();

    first    = u_board.walk_first_request;
    last_go  = u_board.walk_maybe_done;
    flip_fab = int'((last_go - first) / 2);
    dma_rate = real'(u_board.walk_done_data - u_board.walk_first_data) * 1000.0 / real'(flip_fab);

    // Entries and the W channel between the first RdOwnNoData and the last GO
    writes_most   = 0;
    writes_capped = 0;
    walks_most    = 0;
    w_idle        = 0;
    capped        = -1;
    foreach (flip_cycle[index]) begin
      if (flip_cycle[index] >= first && flip_cycle[index] <= last_go) begin
        if (flip_writes[index] > writes_most) begin
          writes_most = flip_writes[index];
        end
        if (capped < 0 && flip_writes[index] <= TRACKER_DEPTH - WALK_OUTSTANDING) begin
          capped = flip_cycle[index];
        end
        if (capped >= 0 && flip_writes[index] > writes_capped) begin
          writes_capped = flip_writes[index];
        end
        if (flip_walks[index] > walks_most) begin
          walks_most = flip_walks[index];
        end
        w_idle += int'(!flip_w_waiting[index]);
      end
    end
    ramp_fab = (capped < 0) ? flip_fab : int'((capped - first) / 2);

    // Under full DMA the walker issues in its reserved slot, once in 4 fabric
    // cycles, so an entry turns round in R + 4 and the first round is spread
    // over 28. The 32 cycles on top are the allowance that the 600-cycle
    // bound leaves at a round trip of 64.
    derived = 7 * (round_trip + 4) + 28 + round_trip;
    bound   = derived + 32;
    note($sformatf("flip at R = %0d: %0d fabric cycles from the first RdOwnNoData to the last GO, derived %0d, bound %0d",
                   round_trip, flip_fab, derived, bound));
    if (flip_fab > bound) begin
      bench_fail($sformatf("finding 6: the flip at a round trip of %0d took %0d fabric cycles, the bound is %0d",
                           round_trip, flip_fab, bound));
    end

    // DMA writes keep 64 of the 72 entries, so they keep 8/9 of their rate.
    share_rate   = rate_before * real'(TRACKER_DEPTH - WALK_OUTSTANDING) / real'(TRACKER_DEPTH);
    nominal_rate = real'(TRACKER_DEPTH - WALK_OUTSTANDING) * 1000.0 / real'(round_trip + 2);
    note($sformatf("flip at R = %0d: %0.1f DMA write lines per 1000 fabric cycles, %0.1f before the walk, 8/9 of it %0.1f, 64/(R + 2) gives %0.1f",
                   round_trip, dma_rate, rate_before, share_rate, nominal_rate));
    if (dma_rate < 0.97 * share_rate) begin
      bench_fail($sformatf("finding 6: %0.1f DMA write lines per 1000 fabric cycles during the flip, below 97%% of %0.1f",
                           dma_rate, share_rate));
    end

    note($sformatf("flip at R = %0d: DMA writes held up to %0d entries, %0d once they first fell to %0d after %0d fabric cycles, walker up to %0d, W idle in %0d core cycles",
                   round_trip, writes_most, writes_capped, TRACKER_DEPTH - WALK_OUTSTANDING, ramp_fab, walks_most,
                   w_idle));
    if (writes_capped > TRACKER_DEPTH - WALK_OUTSTANDING) begin
      bench_fail($sformatf("finding 6: DMA writes held %0d entries during the flip, the limit is %0d", writes_capped,
                           TRACKER_DEPTH - WALK_OUTSTANDING));
    end
    // The first round is spread over 28 fabric cycles, so the writes must
    // have given back their extra entries by then.
    if (ramp_fab > 28) begin
      bench_fail($sformatf("finding 6: DMA writes kept more than %0d entries for %0d fabric cycles of the flip",
                           TRACKER_DEPTH - WALK_OUTSTANDING, ramp_fab));
    end
    if (walks_most < WALK_OUTSTANDING) begin
      bench_fail($sformatf("finding 6: the walker held at most %0d requests during the flip", walks_most));
    end
    if (w_idle > 0) begin
      bench_fail($sformatf("finding 6: AXI W was idle in %0d core cycles of the flip", w_idle));
    end
  endtask

  // ==========================================================================
  // Latency without contention, finding 7, and snoops against entry states
  // ==========================================================================
  task automatic single_write(int region, int line, int strobe_mode, bit evict, int go_after, int pull_after,
                              string what);
    u_host.go_delay   = go_after;
    u_host.pull_delay = pull_after;
    u_axi.queue_write(AXI_ID_W'(line % 16), byte_addr(region, line), 1, evict, strobe_mode);
    settle(what, 4000);
  endtask

  task automatic test_latency();
    int cqid;
    int fwdm_at_start;
    logic [LINE_ADDR_W-1:0] target;
    set_round_trip(40);
    power_up(1'b0);

    begin_case("finding 7: WritePull to first D2H data with no contention, GO before, after and beside the pull");
    u_board.max_pull_latency = 0;
    for (int variant = 0; variant < 16; variant++) begin
      int go_after;
      int pull_after;
      case (variant % 4)
        0: begin go_after = 20; pull_after = 60; end
        1: begin go_after = 60; pull_after = 20; end
        2: begin go_after = 30; pull_after = 31; end
        default: begin go_after = 31; pull_after = 30; end
      endcase
      single_write(3, variant, variant / 4 == 1 || variant / 4 == 3 ? 1 : 0, variant / 4 >= 2, go_after, pull_after,
                   "latency");
    end
    $display("FIGURE pull_to_data_cycles %0d", u_board.max_pull_latency);
    if (u_board.max_pull_latency > PULL_BUDGET) begin
      bench_fail($sformatf("finding 7: WritePull to D2H data took %0d core cycles, the bound is %0d",
                           u_board.max_pull_latency, PULL_BUDGET));
    end

    begin_case("snoop answers from each write entry state");
    u_host.answer_writes = 1'b0;
    target = line_addr(3, 100);
    u_axi.queue_write(8'd1, byte_addr(3, 100), 1, 1'b0, 0);
    wait_request(D2H_ITOMWR, target, 2000, "entry states", cqid);
    fwdm_at_start = u_board.fwdm_answers;
    u_host.snoop(target, H2D_SNPDATA);
    wait_core(40);
    u_host.send_go(CQID_W'(cqid));
    wait_core(40);
    u_host.snoop(target, H2D_SNPCUR);
    wait_core(40);
    if (u_board.fwdm_answers != fwdm_at_start + 1) begin
      bench_fail("a snoop of a write entry with its GO and no WritePull was not answered RspIFwdM");
    end
    u_host.send_pull(CQID_W'(cqid));
    wait_core(40);
    u_host.snoop(target, H2D_SNPINV);
    u_host.snoop(line_addr(3, 101), H2D_SNPINV);
    wait_core(40);

    target = line_addr(3, 102);
    u_axi.queue_write(8'd2, byte_addr(3, 102), 1, 1'b0, 1);
    wait_request(D2H_WOWRINV, target, 2000, "entry states", cqid);
    u_host.send_pull(CQID_W'(cqid));
    wait_core(40);
    u_host.snoop(target, H2D_SNPDATA);
    wait_core(40);
    u_host.send_go(CQID_W'(cqid));
    wait_core(40);
    if (u_board.fwdm_answers != fwdm_at_start + 1) begin
      bench_fail("a snoop after the WritePull and before the GO was answered RspIFwdM");
    end
    u_host.answer_writes = 1'b1;
    settle("entry states");

    begin_case("snoops back to back, answered in order");
    for (int index = 0; index < 12; index++) begin
      u_host.snoop(line_addr(3, 200 + index), 2'(index % 3));
    end
    settle("snoop order");
  endtask

  // ==========================================================================
  // Finding 2: the H2D data landing buffer
  // ==========================================================================
  task automatic test_landing_buffer();
    set_round_trip(128);
    u_host.data_credit_loop = 10;
    power_up(1'b0);

    begin_case("finding 2: full traffic with the H2D data credit loop at its longest, 10 core cycles");
    full_traffic();
    u_board.max_data_turnaround = 0;
    u_board.max_data_wait       = 0;
    window_turnaround = 1'b1;
    measure_rates(4000, "longest credit loop");
    window_turnaround = 1'b0;
    note($sformatf("finding 2: bridge's part of the H2D data credit loop: at most %0d core cycles from a line's arrival, %0d from its arrival or the credit before it, whichever is later",
                   u_board.max_data_turnaround, u_board.max_data_wait));
    if (read_rate < 1000.0) begin
      bench_fail($sformatf("finding 2: %0.1f read lines per 1000 fabric cycles with a credit loop of 10", read_rate));
    end
    stop_traffic();
    settle("longest credit loop");

    begin_case("finding 2: six H2D data lines on consecutive core cycles");
    set_round_trip(20);
    u_host.data_credit_loop = 1;
    for (int round = 0; round < 3; round++) begin
      int waited;
      u_host.read_gate = 1'b0;
      h2d_data_max_run = 0;
      if (round == 1) begin
        u_axi.queue_read(8'd4, byte_addr(4, 0), 3);
        u_axi.queue_read(8'd5, byte_addr(4, 8), 3);
      end else begin
        u_axi.queue_read(8'(3 + round), byte_addr(4, 16 * round + 32), 6);
      end
      waited = 0;
      while ((u_host.reads_waiting() < 6 || u_host.data_credits_held() < H2D_DATA_CREDITS) && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 2000) begin
        bench_fail($sformatf("finding 2: six reads and six credits never stood ready (%0d reads, %0d credits)",
                             u_host.reads_waiting(), u_host.data_credits_held()));
      end
      u_host.read_gate = 1'b1;
      settle("six back-to-back lines", 4000);
      if (h2d_data_max_run < 6) begin
        bench_fail($sformatf("finding 2: the host sent only %0d H2D data lines back to back", h2d_data_max_run));
      end
    end

    begin_case("credit exhaustion on the D2H channels: messages wait and nothing is dropped");
    set_round_trip(60);
    u_host.hold_returns = 1'b1;
    full_traffic();
    snoop_period = 16;
    wait_fab(1500);
    if (axi_awready && axi_wready) begin
      bench_fail("AXI write channel still ready with no D2H credit left for a long time");
    end
    for (int step = 0; step < 60; step++) begin
      u_host.give_credits(0, 1);
      u_host.give_credits(1, 1);
      u_host.give_credits(2, 1);
      wait_fab(20);
    end
    stop_traffic();
    u_host.hold_returns = 1'b0;
    u_host.give_credits(0, 40);
    u_host.give_credits(1, 20);
    u_host.give_credits(2, 20);
    settle("credit exhaustion", 60000);
  endtask

  // ==========================================================================
  // Finding 8 and the ordering rules on one line
  // ==========================================================================
  // One ID streams 16-line reads until stop_traffic.
  task automatic stream_reads(int id);
    read_id_base  = id;
    read_id_count = 1;
    read_len_min  = 16;
    read_len_max  = 16;
    gen_reads     = 1'b1;
  endtask

  function automatic logic [DATA_W-1:0] merge(logic [DATA_W-1:0] old_line, logic [DATA_W-1:0] new_line,
                                               logic [BE_W-1:0] strobes);
    logic [DATA_W-1:0] mask;
    mask = byte_mask(strobes);
    return (old_line & ~mask) | (new_line & mask);
  endfunction

  task automatic wait_r(int id, int count, string what);
    int waited;
    waited = 0;
    while (r_count_by_id[id] < count && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (r_count_by_id[id] < count) begin
      bench_fail($sformatf("%s: ID %0d got %0d of %0d read beats", what, id, r_count_by_id[id], count));
    end
  endtask

  task automatic test_same_line();
    longint                 reads_at_start;
    logic [DATA_W-1:0]      data [6];
    logic [BE_W-1:0]        strobes [3];
    logic [DATA_W-1:0]      expected;
    logic [LINE_ADDR_W-1:0] target;
    int                     cqids [$];
    int                     count;
    int                     earlier;
    set_round_trip(128);
    power_up(1'b0);

    begin_case("finding 8: a read within 64 fabric cycles of a write to its line while ID 1 streams reads");
    stream_id = 1;
    stream_reads(1);
    wait_fab(300);
    data[0] = line_pattern(64'h8001);
    u_axi.queue_write_data(8'd2, byte_addr(5, 10), data[0], '1, 1'b0);
    wait_fab(30);
    stream_max_gap = 0;
    u_axi.queue_read(8'd3, byte_addr(5, 10), 1);
    wait_r(3, 1, "finding 8");
    if (last_rdata[3] != data[0]) begin
      bench_fail("finding 8: the read after the write to its line did not return the written data");
    end
    if (stream_max_gap > 32) begin
      bench_fail($sformatf("finding 8: ID 1 saw no read data for %0d fabric cycles while the read waited", stream_max_gap));
    end
    note($sformatf("finding 8: longest gap in ID 1's read data while the read waited: %0d fabric cycles",
                   stream_max_gap));
    stop_traffic();
    settle("read after write");

    begin_case("finding 8: three writes to one line, final memory value");
    target  = line_addr(5, 20);
    expected = u_host.read_line(target);
    strobes[0] = {24'h0, 40'hFF_FFFF_FFFF};
    strobes[1] = {4'h0, 40'hFF_FFFF_FFFF, 20'h0};
    strobes[2] = 64'h00F0_0F00_F00F_F000;
    for (int index = 0; index < 3; index++) begin
      data[index] = line_pattern(64'h8100 + index);
      expected    = merge(expected, data[index], strobes[index]);
      u_axi.queue_write_data(8'(4 + index), byte_addr(5, 20), data[index], strobes[index], index == 2);
    end
    settle("three writes");
    if (u_host.read_line(target) != expected) begin
      bench_fail("finding 8: the host's copy of the line after three writes is not the three writes applied in order");
    end
    u_axi.queue_read(8'd7, byte_addr(5, 20), 1);
    wait_r(7, 1, "three writes");
    if (last_rdata[7] != expected) begin
      bench_fail("finding 8: reading back the line after three writes gave other data");
    end
    settle("three writes read back");

    begin_case("four reads waiting behind writes while ID 1 streams, then a fifth");
    stream_reads(1);
    wait_fab(300);
    for (int index = 0; index < 5; index++) begin
      data[index] = line_pattern(64'h8200 + index);
      u_axi.queue_write_data(8'(8 + index), byte_addr(5, 40 + index), data[index], '1, 1'b0);
    end
    wait_fab(20);
    stream_max_gap = 0;
    for (int index = 0; index < 4; index++) begin
      u_axi.queue_read(8'(16 + index), byte_addr(5, 40 + index), 1);
    end
    for (int index = 0; index < 4; index++) begin
      wait_r(16 + index, 1, "four waiting reads");
      if (last_rdata[16 + index] != data[index]) begin
        bench_fail($sformatf("a waiting read of line %0d did not return the written data", index));
      end
    end
    if (stream_max_gap > 32) begin
      bench_fail($sformatf("ID 1 saw no read data for %0d fabric cycles while four reads waited", stream_max_gap));
    end
    stop_traffic();
    settle("four waiting reads");
    for (int index = 0; index < 5; index++) begin
      data[index] = line_pattern(64'h8300 + index);
      u_axi.queue_write_data(8'(8 + index), byte_addr(5, 48 + index), data[index], '1, 1'b0);
    end
    wait_fab(20);
    for (int index = 0; index < 5; index++) begin
      u_axi.queue_read(8'(24 + index), byte_addr(5, 48 + index), 1);
    end
    for (int index = 0; index < 5; index++) begin
      wait_r(24 + index, 1, "five waiting reads");
      if (last_rdata[24 + index] != data[index]) begin
        bench_fail($sformatf("with five reads waiting, line %0d did not return the written data", index));
      end
    end
    settle("five waiting reads");

    begin_case("write after read on one line: old or new data");
    target = line_addr(5, 60);
    expected = u_host.read_line(target);
    data[0] = line_pattern(64'h8400);
    u_axi.queue_read(8'd30, byte_addr(5, 60), 1);
    u_axi.queue_write_data(8'd31, byte_addr(5, 60), data[0], '1, 1'b0);
    wait_r(30, 1, "write after read");
    if (last_rdata[30] != expected && last_rdata[30] != data[0]) begin
      bench_fail("a read followed by a write to its line returned neither the old nor the new data");
    end
    settle("write after read");

    begin_case("64 write bursts open, 256 read lines between RdCurr and R, and two read bursts held");
    u_host.answer_writes = 1'b0;
    u_host.read_gate     = 1'b0;
    earlier = u_axi.aw_done;
    count   = u_axi.ar_done;
    reads_at_start = u_board.rdcurr_lines;
    for (int burst = 0; burst < BURST_TAGS + 4; burst++) begin
      u_axi.queue_write(8'(burst), byte_addr(7, burst), 1, 1'b0, 0);
    end
    for (int burst = 0; burst < SLOT_COUNT / 16 + 4; burst++) begin
      u_axi.queue_read(8'(burst), byte_addr(8, 16 * burst), 16);
    end
    wait_core(1500);
    if (u_axi.aw_done - earlier != BURST_TAGS) begin
      bench_fail($sformatf("%0d write bursts accepted with no B given, the limit is %0d", u_axi.aw_done - earlier,
                           BURST_TAGS));
    end
    if (u_board.rdcurr_lines - reads_at_start != SLOT_COUNT) begin
      bench_fail($sformatf("%0d RdCurr sent with no read data returned, the read buffer holds %0d",
                           u_board.rdcurr_lines - reads_at_start, SLOT_COUNT));
    end
    // Sixteen bursts fill the read buffer, the seventeenth is being split and two more wait.
    if (u_axi.ar_done - count != SLOT_COUNT / 16 + 3) begin
      bench_fail($sformatf("%0d read bursts of 16 lines accepted with the read buffer full, expected %0d",
                           u_axi.ar_done - count, SLOT_COUNT / 16 + 3));
    end
    if (axi_arready) begin
      bench_fail("AR ready high with the read buffer full and both AR places taken");
    end
    u_host.read_gate = 1'b1;
    for (int line = 0; line < BURST_TAGS + 4; line++) begin
      int cqid;
      wait_request(D2H_ITOMWR, line_addr(7, line), 4000, "open write bursts", cqid);
      u_host.answer_write(CQID_W'(cqid), 2, 3);
      wait_core(2);
    end
    u_host.answer_writes = 1'b1;
    settle("open bursts and reads");

    begin_case("tracker full, a write waiting, and two WritePulls of entries with GO on consecutive core cycles");
    u_host.answer_writes = 1'b0;
    earlier = u_host.requests_seen;
    for (int burst = 0; burst < TRACKER_DEPTH / 2; burst++) begin
      u_axi.queue_write(8'(100 + burst), byte_addr(6, 2 * burst), 2, 1'b0, 0);
    end
    u_axi.queue_write(8'd200, byte_addr(6, 100), 2, 1'b0, 0);
    for (int waited = 0; waited < 4000 && u_host.requests_seen < earlier + TRACKER_DEPTH; waited++) begin
      @(posedge clk_core);
    end
    wait_core(300);
    if (u_host.requests_seen != earlier + TRACKER_DEPTH) begin
      bench_fail($sformatf("%0d write requests with %0d tracker entries and no GO", u_host.requests_seen - earlier,
                           TRACKER_DEPTH));
    end
    for (int line = 0; line < TRACKER_DEPTH; line++) begin
      cqids.push_back(newest_request(D2H_ITOMWR, line_addr(6, line)));
      u_host.send_go(CQID_W'(cqids[line]), 1 + line);
    end
    wait_core(TRACKER_DEPTH + 60);
    earlier = int'(u_board.d2h_data_lines);
    u_host.send_pull(CQID_W'(cqids[20]), 1);
    u_host.send_pull(CQID_W'(cqids[41]), 2);
    u_host.answer_writes = 1'b1;
    wait_core(60);
    if (int'(u_board.d2h_data_lines) != earlier + 2) begin
      bench_fail($sformatf("two WritePulls on consecutive core cycles gave %0d D2H data lines",
                           int'(u_board.d2h_data_lines) - earlier));
    end
    count = 0;
    for (int line = 0; line < TRACKER_DEPTH; line++) begin
      if (line != 20 && line != 41) begin
        u_host.send_pull(CQID_W'(cqids[line]), 1 + count);
        count++;
      end
    end
    settle("tracker full");

    case_read_behind_held_data();
    case_reused_cqid();
    case_b_order();
    case_same_cycle_read_write();
    case_partial_lines_held();
    case_chain_every_entry();
    case_read_behind_read_of_id();
  endtask

  // ==========================================================================
  // Write and read resources filled
  // ==========================================================================
  // Answers every write request seen since serial first, one response a cycle
  task automatic answer_writes_since(int first);
    longint oldest;
    int     count;
    oldest = longint'(u_host.requests_seen) - longint'(u_host.requests.size());
    count  = 0;
    for (int index = 0; index < u_host.requests.size(); index++) begin
      if (oldest + longint'(index) >= longint'(first) && u_host.requests[index].opcode inside {D2H_ITOMWR, D2H_WOWRINV,
                                                                                             D2H_DIRTYEVICT}) begin
        u_host.answer_write(u_host.requests[index].cqid, 1 + 2 * count, 2 + 2 * count);
        count++;
      end
    end
  endtask

  task automatic case_partial_lines_held();
    int first;
    begin_case("byte-enable rows: partial lines held on every tracker entry, then answered");
    set_round_trip(20);
    u_host.answer_writes = 1'b0;
    first = u_host.requests_seen;
    for (int burst = 0; burst < TRACKER_DEPTH / 2; burst++) begin
      u_axi.queue_write(8'(burst), byte_addr(15, 2 * burst), 2, 1'b0, 1);
    end
    wait_core(800);
    if (u_host.requests_seen - first != BE_ROWS) begin
      bench_fail($sformatf("%0d partial lines requested with none retired, the byte-enable store holds %0d",
                           u_host.requests_seen - first, BE_ROWS));
    end
    answer_writes_since(first);
    u_host.answer_writes = 1'b1;
    settle("partial lines held");
  endtask

  // Pairs of writes to one line, the second chained behind the first. A held
  // burst of filler lines on the lowest entries shifts the pairs from round
  // to round, and each write is a burst of its own, so at most 31 pairs fit
  // beside the filler in the 64 burst tags.
  int chain_fillers[4] = '{0, 1, 10, 11};

  task automatic case_chain_every_entry();
    bit    predecessor [TRACKER_DEPTH];
    string missing;
    int    covered;
    int    line;
    int    first;
    int    pairs;
    begin_case("a write chained behind a write on every tracker entry");
    set_round_trip(20);
    foreach (predecessor[entry]) begin
      predecessor[entry] = 1'b0;
    end
    covered = 0;
    line    = 0;
    foreach (chain_fillers[round]) begin
      u_host.answer_writes = 1'b0;
      first = u_host.requests_seen;
      line  = (line + 63) / 64 * 64;
      pairs = (TRACKER_DEPTH - chain_fillers[round]) / 2;
      pairs = (pairs > BURST_TAGS / 2 - 1) ? BURST_TAGS / 2 - 1 : pairs;
      if (chain_fillers[round] > 0) begin
        u_axi.queue_write(8'd127, byte_addr(14, line), chain_fillers[round], 1'b0, 0);
        line += chain_fillers[round];
      end
      for (int pair = 0; pair < pairs; pair++) begin
        u_axi.queue_write(8'(pair), byte_addr(14, line), 1, 1'b0, 0);
        u_axi.queue_write(8'(pair), byte_addr(14, line), 1, 1'b0, 3);
        line++;
      end
      for (int waited = 0; waited < 2000 && u_host.requests_seen < first + chain_fillers[round] + pairs; waited++) begin
        @(posedge clk_core);
      end
      wait_core(40);
      for (int back = 1; back <= pairs; back++) begin
        int cqid;
        cqid = newest_request(D2H_ITOMWR, line_addr(14, line - back));
        if (cqid >= 0 && !predecessor[cqid]) begin
          predecessor[cqid] = 1'b1;
          covered++;
        end
      end
      answer_writes_since(first);
      u_host.answer_writes = 1'b1;
      settle("chained writes");
    end
    missing = "";
    foreach (predecessor[entry]) begin
      if (!predecessor[entry]) begin
        missing = {missing, $sformatf(" %0d", entry)};
      end
    end
    note($sformatf("%0d of %0d tracker entries held the first write of a chained pair, not:%s", covered,
                   TRACKER_DEPTH, missing));
  endtask

  // The second read of one ID arrives around the cycle in which the first
  // leaves on R, one fabric cycle later on each step.
  task automatic case_read_behind_read_of_id();
    int reads;
    begin_case("two one-line reads of one ID, the second landing as the first leaves on R");
    set_round_trip(20);
    for (int step = 0; step < 24; step++) begin
      reads = r_count_by_id[44];
      u_axi.queue_read(8'd44, byte_addr(16, 2 * step), 1);
      wait_fab(step);
      u_axi.queue_read(8'd44, byte_addr(16, 2 * step + 1), 1);
      wait_r(44, reads + 2, "read behind a read of its ID");
    end
    settle("read behind a read of its ID");
  endtask

  // ==========================================================================
  // Counterexamples of the protocol models on one line or one entry
  // ==========================================================================
  task automatic case_read_behind_held_data();
    logic [LINE_ADDR_W-1:0] target;
    logic [DATA_W-1:0]      data;
    int                     cqid;
    int                     reads;
    int                     b_before;
    int                     waited;
    begin_case("(2) AW and W then AR to one line, WritePull then GO while D2H data credits are held");
    set_round_trip(20);
    drain_credits(2, "(2)");
    u_host.answer_writes = 1'b0;
    target   = line_addr(9, 0);
    data     = line_pattern(64'hA200);
    reads    = r_count_by_id[41];
    b_before = u_axi.b_done;
    u_axi.queue_write_data(8'd40, byte_addr(9, 0), data, '1, 1'b0);
    u_axi.queue_read(8'd41, byte_addr(9, 0), 1);
    wait_request(D2H_ITOMWR, target, 2000, "(2)", cqid);
    u_host.send_pull(CQID_W'(cqid), 2);
    u_host.send_go(CQID_W'(cqid), 6);

    // The write retires on its GO and WritePull, with its line in the D2H data sender.
    wait_requests(D2H_RDCURR, target, 1, 400, "(2) the read of a retired write with its data held back");
    for (waited = 0; waited < 400 && u_axi.b_done == b_before; waited++) begin
      @(posedge clk_core);
    end
    if (u_axi.b_done == b_before) begin
      bench_fail("(2) no B for a write that has its GO and WritePull while its data waits for a D2H data credit");
    end
    u_host.hold_credit[2] = 1'b0;
    wait_r(41, reads + 1, "(2)");
    if (last_rdata[41] != data) begin
      bench_fail("(2) the read returned other data than the write allocated before it");
    end
    u_host.answer_writes = 1'b1;
    settle("(2)");
  endtask

  task automatic case_reused_cqid();
    logic [DATA_W-1:0] data [3];
    int                cqids [3];
    int                earlier;
    int                count;
    begin_case("(4) two writes retired with D2H data credits held, a third on a freed CQID while their data waits");
    set_round_trip(20);
    drain_credits(2, "(4)");
    u_host.answer_writes = 1'b0;
    earlier = u_host.requests_seen;
    for (int index = 0; index < 2; index++) begin
      data[index] = line_pattern(64'hA400 + index);
      u_axi.queue_write_data(8'(48 + index), byte_addr(9, 8 + index), data[index], '1, 1'b0);
    end
    // The other entries stay busy, so the third write can only take a freed one.
    for (int line = 2; line < TRACKER_DEPTH; line += 2) begin
      u_axi.queue_write(8'd50, byte_addr(9, 8 + line), 2, 1'b0, 0);
    end
    for (int waited = 0; waited < 4000 && u_host.requests_seen < earlier + TRACKER_DEPTH; waited++) begin
      @(posedge clk_core);
    end
    cqids[0] = newest_request(D2H_ITOMWR, line_addr(9, 8));
    cqids[1] = newest_request(D2H_ITOMWR, line_addr(9, 9));
    u_host.send_pull(CQID_W'(cqids[0]), 1);
    u_host.send_go(CQID_W'(cqids[0]), 2);
    u_host.send_pull(CQID_W'(cqids[1]), 3);
    u_host.send_go(CQID_W'(cqids[1]), 4);
    wait_core(40);

    data[2] = line_pattern(64'hA402);
    u_axi.queue_write_data(8'd52, byte_addr(9, 100), data[2], '1, 1'b0);
    wait_request(D2H_ITOMWR, line_addr(9, 100), 2000, "(4)", cqids[2]);
    note($sformatf("(4) the first two writes took CQIDs %0d and %0d, the third %0d", cqids[0], cqids[1], cqids[2]));
    u_host.send_pull(CQID_W'(cqids[2]), 1);
    u_host.send_go(CQID_W'(cqids[2]), 2);
    wait_core(40);
    u_host.hold_credit[2] = 1'b0;
    wait_core(60);
    for (int index = 0; index < 3; index++) begin
      if (u_host.read_line(line_addr(9, index < 2 ? 8 + index : 100)) != data[index]) begin
        bench_fail($sformatf("(4) the data of write %0d on CQID %0d did not reach host memory", index, cqids[index]));
      end
    end

    count = 0;
    for (int line = 2; line < TRACKER_DEPTH; line++) begin
      u_host.answer_write(CQID_W'(newest_request(D2H_ITOMWR, line_addr(9, 8 + line))), 1 + 2 * count, 2 + 2 * count);
      count++;
    end
    u_host.answer_writes = 1'b1;
    settle("(4)");
  endtask

  // GO and WritePull of two writes in either order, retiring one or two core
  // cycles apart, with the third AW landing among them.
  task automatic case_b_order();
    int first;
    int second;
    int line;
    begin_case("(5) two one-line writes retiring within two core cycles, a third AW right after, BREADY low");
    set_round_trip(20);
    for (int variant = 0; variant < 8; variant++) begin
      line = 128 + 3 * variant;
      u_axi.bready_percent = 0;
      u_host.answer_writes = 1'b0;
      u_axi.queue_write(8'(64 + 3 * variant), byte_addr(9, line), 1, 1'b0, 0);
      u_axi.queue_write(8'(65 + 3 * variant), byte_addr(9, line + 1), 1, 1'b0, 0);
      wait_request(D2H_ITOMWR, line_addr(9, line), 2000, "(5)", first);
      wait_request(D2H_ITOMWR, line_addr(9, line + 1), 2000, "(5)", second);
      @(posedge clk_fab);
      after_edge();
      case (variant % 4)
        0: begin
          u_host.send_go(CQID_W'(first), 1);
          u_host.send_go(CQID_W'(second), 2);
          u_host.send_pull(CQID_W'(first), 3);
          u_host.send_pull(CQID_W'(second), 4);
        end
        1: begin
          u_host.send_go(CQID_W'(first), 1);
          u_host.send_go(CQID_W'(second), 2);
          u_host.send_pull(CQID_W'(second), 3);
          u_host.send_pull(CQID_W'(first), 4);
        end
        2: begin
          u_host.send_pull(CQID_W'(first), 1);
          u_host.send_pull(CQID_W'(second), 2);
          u_host.send_go(CQID_W'(first), 3);
          u_host.send_go(CQID_W'(second), 4);
        end
        default: begin
          u_host.send_pull(CQID_W'(first), 1);
          u_host.send_pull(CQID_W'(second), 2);
          u_host.send_go(CQID_W'(second), 3);
          u_host.send_go(CQID_W'(first), 4);
        end
      endcase
      u_host.answer_writes = 1'b1;
      if (variant >= 4) begin
        wait_fab(1);
        after_edge();
      end
      u_axi.queue_write(8'(66 + 3 * variant), byte_addr(9, line + 2), 1, 1'b0, 0);
      wait_core(80);
      if (!axi_bvalid) begin
        bench_fail("(5) no B offered for two retired writes while BREADY is low");
      end
      u_axi.bready_percent = 100;
      settle("(5)");
    end
  endtask

  task automatic case_same_cycle_read_write();
    logic [LINE_ADDR_W-1:0] target;
    logic [DATA_W-1:0]      data;
    longint                 retire;
    longint                 issued;
    int                     cqid;
    int                     reads;
    begin_case("(7) AW, W and AR to one line in one fabric cycle");
    set_round_trip(20);
    for (int variant = 0; variant < 2; variant++) begin
      target = line_addr(9, 160 + variant);
      data   = line_pattern(64'hA700 + variant);
      reads  = r_count_by_id[42];
      u_host.go_delay   = (variant == 0) ? 10 : 30;
      u_host.pull_delay = (variant == 0) ? 30 : 10;
      @(posedge clk_fab);
      after_edge();
      u_axi.queue_write_data(8'd43, byte_addr(9, 160 + variant), data, '1, 1'b0);
      u_axi.queue_read(8'd42, byte_addr(9, 160 + variant), 1);
      wait_r(42, reads + 1, "(7)");
      if (u_board.last_aw_cycle != u_board.last_ar_cycle || u_board.last_w_cycle != u_board.last_ar_cycle) begin
        bench_fail($sformatf("(7) AW at cycle %0d, W at %0d and AR at %0d are not in one fabric cycle",
                             u_board.last_aw_cycle, u_board.last_w_cycle, u_board.last_ar_cycle));
      end
      cqid   = newest_request(D2H_ITOMWR, target);
      retire = (u_board.last_go_cycle[cqid] > u_board.last_pull_cycle[cqid]) ? u_board.last_go_cycle[cqid]
                                                                              : u_board.last_pull_cycle[cqid];
      issued = newest_request_cycle(D2H_RDCURR, target);
      if (issued <= retire) begin
        bench_fail($sformatf("(7) RdCurr for 0x%0h at cycle %0d, before the write of the same fabric cycle retired at %0d",
                             target, issued, retire));
      end
      if (last_rdata[42] != data) begin
        bench_fail("(7) the read of the same fabric cycle as a write to its line did not return the written data");
      end
      settle("(7) read and write");
    end
  endtask

  // ==========================================================================
  // Page walk, finding 6 and directed case (a)
  // ==========================================================================
  task automatic test_page_walk();
    longint seen;
    longint first;
    longint flip_fab;
    real    dma_rate;
    int     count;
    int     earlier;
    int     hitse_at_start;
    logic [PAGE_ADDR_W-1:0] page;
    set_round_trip(128);
    power_up(1'b0);

    begin_case("walk of a page on an idle bridge, with the interrupt");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    page = 40'h12_3456_7801;
    start_walk(page);
    wait_walk_done(8000, "idle walk", seen);
    first = u_board.walk_first_request;
    note($sformatf("idle walk: %0d fabric cycles from the first RdOwnNoData to the last GO",
                   (u_board.walk_maybe_done - first) / 2));
    if ((u_board.walk_maybe_done - first) / 2 > 600) begin
      bench_fail($sformatf("an idle walk took %0d fabric cycles", (u_board.walk_maybe_done - first) / 2));
    end
    wait_pclk(4);
    if (!apb_irq) begin
      bench_fail("apb_irq is low with DONE and IRQ_ENABLE.DONE set");
    end
    expect_status(2'b10, "after the walk");
    clear_done();
    wait_pclk(4);
    expect_status(2'b00, "after clearing DONE");
    if (apb_irq) begin
      bench_fail("apb_irq stays high after DONE was cleared");
    end

    begin_case("a start while BUSY is ignored, and a start clears DONE");
    page = 40'h12_3456_7802;
    start_walk(page);
    wait_core(400);
    expect_status(2'b01, "during the walk");
    reg_write(REG_WALK_PAGE_LO, 32'h5555_0000);
    wait_pclk(12);
    reg_write(REG_WALK_CMD, 32'h1);
    wait_walk_done(8000, "walk with an ignored start", seen);
    reg_write(REG_WALK_PAGE_LO, page[31:0]);
    wait_pclk(12);
    reg_write(REG_WALK_CMD, 32'h1);
    wait_pclk(16);
    expect_status(2'b01, "after a start that follows DONE");
    finish_walk("second walk");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    begin_case("finding 6: page flip under full DMA");
    full_traffic();
    snoop_period = 64;
    wait_fab(800);
    page = 40'h12_3456_7803;
    start_walk(page);
    wait_walk_done(8000, "flip under DMA", seen);
    first    = u_board.walk_first_request;
    flip_fab = (u_board.walk_maybe_done - first) / 2;
    dma_rate = real'(u_board.walk_done_data - u_board.walk_first_data) * 1000.0 / real'(flip_fab);
    note($sformatf("finding 6: the flip took %0d fabric cycles with %0.1f DMA write lines per 1000 fabric cycles",
                   flip_fab, dma_rate));
    // Eight round trips of 64 fabric cycles and the pin registers make about
    // 530 fabric cycles. One request slot in eight core cycles can hold each
    // of the first eight requests back by up to four more, hence 600.
    if (flip_fab > 600) begin
      bench_fail($sformatf("finding 6: the flip under full DMA took %0d fabric cycles, the bound is 600", flip_fab));
    end
    if (dma_rate < 900.0) begin
      bench_fail($sformatf("finding 6: %0.1f DMA write lines per 1000 fabric cycles during the flip, the bound is 900",
                           dma_rate));
    end
    stop_traffic();
    clear_done();
    settle("flip under DMA");

    begin_case("(a) snoop of line 0 after the walker passed it, and of a line whose GO is outstanding");
    u_host.answer_walks = 1'b0;
    walk_scan_from = longint'(u_host.requests_seen);
    page = 40'h12_3456_7804;
    start_walk(page);
    // Line 5 gets its GO only after the snoop, so the GO must not set its owned bit.
    while (count_requests(D2H_RDOWNNODATA, {page, 6'd20}) == 0 && now_cycle < cycle_limit) begin
      answer_walk(64'h20, count);
      wait_core(8);
    end
    hitse_at_start = u_board.hitse_answers;
    earlier = u_board.walk_rerequests;
    u_host.snoop({page, 6'd0}, H2D_SNPINV);
    u_host.snoop({page, 6'd5}, H2D_SNPDATA);
    wait_core(30);
    if (u_board.hitse_answers != hitse_at_start + 1) begin
      bench_fail("(a) a snoop of walk line 0 after its GO was not answered RspIHitSE");
    end
    answer_walk(64'h1, count);
    // Everything but the second request for line 0 is answered.
    for (int step = 0; step < 200; step++) begin
      answer_walk(64'h1, count);
      wait_core(8);
      if (count_requests(D2H_RDOWNNODATA, {page, 6'd5}) >= 2 && count_requests(D2H_RDOWNNODATA, {page, 6'd0}) >= 2
          && u_board.walk_outstanding <= 1 && step > 40) begin
        break;
      end
    end
    if (count_requests(D2H_RDOWNNODATA, {page, 6'd0}) < 2) begin
      bench_fail("(a) the walker did not request line 0 again after the snoop");
    end
    if (count_requests(D2H_RDOWNNODATA, {page, 6'd5}) < 2) begin
      bench_fail("(a) the walker did not request line 5 again after a snoop that came before its GO");
    end
    wait_core(300);
    expect_status(2'b01, "(a) with line 0 not owned again");
    answer_walk(64'h0, count);
    wait_walk_done(4000, "(a) snoop", seen);
    clear_done();

    begin_case("(a) DMA ItoMWr to line 0 after the walker passed it");
    walk_scan_from = longint'(u_host.requests_seen);
    page = 40'h12_3456_7805;
    set_round_trip(60);
    start_walk(page);
    while (count_requests(D2H_RDOWNNODATA, {page, 6'd24}) == 0 && now_cycle < cycle_limit) begin
      answer_walk(64'h0, count);
      wait_core(8);
    end
    u_axi.queue_write(8'd9, {page, 6'd0, 6'd0}, 1, 1'b0, 0);
    for (int step = 0; step < 300; step++) begin
      answer_walk(64'h1, count);
      wait_core(8);
      if (count_requests(D2H_RDOWNNODATA, {page, 6'd0}) >= 2 && u_board.walk_outstanding <= 1 && step > 60) begin
        break;
      end
    end
    if (count_requests(D2H_RDOWNNODATA, {page, 6'd0}) < 2) begin
      bench_fail("(a) the walker did not request line 0 again after a DMA write to it");
    end
    wait_core(300);
    expect_status(2'b01, "(a) with line 0 written by DMA and not owned again");
    answer_walk(64'h0, count);
    wait_walk_done(4000, "(a) DMA write", seen);
    clear_done();
    u_host.answer_walks = 1'b1;
    settle("page walk");

    begin_case("DMA writes open at the start of a walk, and snoops to lines it has not reached, do not make it ask twice");
    page = 40'h12_3456_7806;
    earlier = u_board.walk_rerequests;
    set_page(page);
    wait_pclk(12);
    // The writes stay open for 400 core cycles, so the walker meets them.
    u_host.go_delay   = 400;
    u_host.pull_delay = 400;
    u_axi.queue_write(8'd10, {page, 6'd40, 6'd0}, 1, 1'b0, 0);
    u_axi.queue_write(8'd11, {page, 6'd2, 6'd0}, 1, 1'b1, 1);
    wait_request(D2H_DIRTYEVICT, {page, 6'd2}, 2000, "write open at the walk's start", count);
    reg_write(REG_WALK_CMD, 32'h1);
    u_host.go_delay   = 60;
    u_host.pull_delay = 60;
    wait_request(D2H_RDOWNNODATA, {page, 6'd0}, 2000, "first walk request", count);
    u_host.snoop({page, 6'd2}, H2D_SNPDATA);
    u_host.snoop({page, 6'd50}, H2D_SNPDATA);
    u_host.snoop({page, 6'd63}, H2D_SNPINV);
    // A write sent during the walk to a line it has not reached, snooped just
    // before its GO, as a random run first showed
    u_host.answer_writes = 1'b0;
    u_axi.queue_write(8'd12, {page, 6'd44, 6'd0}, 1, 1'b1, 0);
    wait_request(D2H_DIRTYEVICT, {page, 6'd44}, 2000, "write during the walk", count);
    u_host.send_go(CQID_W'(count), 30);
    u_host.snoop_yield = 0;
    wait_core(27);
    u_host.snoop({page, 6'd44}, H2D_SNPDATA);
    wait_core(40);
    u_host.snoop_yield = 8;
    u_host.send_pull(CQID_W'(count), 60);
    u_host.answer_writes = 1'b1;
    wait_walk_done(8000, "clears ahead of the walker", seen);
    clear_done();
    // Line 2's request is allocated at the start, chained behind the open
    // write, so the snoop of line 2 may make it stale. The other snooped lines
    // are not yet allocated.
    for (int line = 0; line < WALK_LINES; line++) begin
      if (line != 2 && count_requests(D2H_RDOWNNODATA, {page, 6'(line)}) > 1) begin
        bench_fail($sformatf("the walker asked again for line %0d, which nothing cleared after its allocation", line));
      end
    end
    settle("clears ahead of the walker");

    case_walk_behind_credits();
    case_walk_snoop_held();
    case_walk_write_sweep();
    case_walk_shares_slots();
    case_walk_scarce_credits();
  endtask

  // ==========================================================================
  // Counterexamples of the protocol models on a walk
  // ==========================================================================
  task automatic case_walk_behind_credits();
    logic [PAGE_ADDR_W-1:0] page;
    longint                 seen;
    page = 40'h12_3456_7807;
    begin_case("(1) a walk held by D2H request credits, then a DMA write to line 0 of its page");
    set_round_trip(40);
    u_host.pull_delay = 20;
    drain_credits(0, "(1)");
    start_walk(page);
    // The start has reached the core and the walker holds its first requests.
    wait_pclk(30);
    expect_status(2'b01, "(1) with the walk waiting for request credits");
    u_axi.queue_write(8'd13, {page, 6'd0, 6'd0}, 1, 1'b0, 0);
    wait_fab(40);
    u_host.hold_credit[0] = 1'b0;
    wait_requests(D2H_RDOWNNODATA, {page, 6'd0}, 2, 4000,
                  "(1) a write allocated after the walk's request for line 0 makes its GO stale");
    wait_walk_done(8000, "(1)", seen);
    check_page_granted(page, "(1)");
    clear_done();
    settle("(1)");
  endtask

  task automatic case_walk_snoop_held();
    logic [PAGE_ADDR_W-1:0] page;
    longint                 seen;
    int                     cqid;
    page = 40'h12_3456_7808;
    begin_case("(3) a snoop of walk line 0 as the walk starts, with D2H response credits held");
    set_round_trip(40);
    drain_credits(1, "(3)");
    start_walk(page);
    wait_request(D2H_RDOWNNODATA, {page, 6'd0}, 4000, "(3)", cqid);
    u_host.snoop({page, 6'd0}, H2D_SNPINV);
    wait_core(200);
    u_host.hold_credit[1] = 1'b0;
    wait_walk_done(8000, "(3)", seen);
    check_page_granted(page, "(3)");
    if (count_requests(D2H_RDOWNNODATA, {page, 6'd0}) < 2) begin
      bench_fail("(3) the walker did not request line 0 again after a snoop that followed its request");
    end
    clear_done();
    settle("(3)");
  endtask

  // First request of one opcode for one line since walk_scan_from, or -1
  function automatic longint first_request_cycle(logic [2:0] opcode, logic [LINE_ADDR_W-1:0] addr);
    longint first;
    first = longint'(u_host.requests_seen) - longint'(u_host.requests.size());
    for (int index = 0; index < u_host.requests.size(); index++) begin
      if (first + longint'(index) >= walk_scan_from && u_host.requests[index].opcode == opcode
          && u_host.requests[index].addr == addr) begin
        return u_host.requests[index].cycle;
      end
    end
    return -1;
  endfunction

  // One walk of a sweep. The walker holds lines 0 to 7 with no GO. The GO for
  // line 0 reaches the pins at base + 24 + go_shift, and the AW of a one-line
  // write to the target line at base + 24 + aw_shift (aw_shift even).
  longint sweep_go;
  longint sweep_aw;
  longint sweep_walk_request;
  longint sweep_write_request;

  task automatic sweep_walk(logic [PAGE_ADDR_W-1:0] page, int target, int go_shift, int aw_shift, string what);
    int     cqid;
    int     count;
    int     writes_before;
    longint base;
    longint seen;
    walk_scan_from = longint'(u_host.requests_seen);
    writes_before  = count_requests(D2H_ITOMWR, {page, 6'(target)});
    u_host.answer_walks = 1'b0;
    reg_write(REG_WALK_CMD, 32'h1);
    for (int waited = 0; waited < 4000 && walk_requests_seen() < WALK_OUTSTANDING; waited++) begin
      @(posedge clk_core);
    end
    wait_core(10);
    cqid = newest_request(D2H_RDOWNNODATA, {page, 6'd0});
    mark_answered({page, 6'd0});

    @(posedge clk_fab);
    after_edge();
    base = now_cycle;
    u_host.send_go(CQID_W'(cqid), 24 + go_shift);
    wait_fab((20 + aw_shift) / 2);
    after_edge();
    u_axi.queue_write(8'd14, {page, 6'(target), 6'd0}, 1, 1'b0, 0);
    // Both are read before the freed entry can take a write and its GO.
    while (now_cycle <= base + 24 + ((go_shift > aw_shift) ? go_shift : aw_shift)) begin
      @(posedge clk_core);
    end
    sweep_go = u_board.last_go_cycle[cqid];
    sweep_aw = u_board.last_aw_cycle;
    wait_core(20);

    answer_walk(64'h0, count, 1);
    u_host.answer_walks = 1'b1;
    wait_requests(D2H_ITOMWR, {page, 6'(target)}, writes_before + 1, 4000, $sformatf("%s: the ItoMWr must leave", what));
    wait_walk_done(8000, what, seen);
    check_page_granted(page, what);
    sweep_walk_request  = first_request_cycle(D2H_RDOWNNODATA, {page, 6'(target)});
    sweep_write_request = first_request_cycle(D2H_ITOMWR, {page, 6'(target)});
    clear_done();
    settle(what);
  endtask

  task automatic case_walk_write_sweep();
    logic [PAGE_ADDR_W-1:0] page;
    bit                     offsets_seen [9];
    bit                     orders_seen [2];
    longint                 walk_turn;
    longint                 write_turn;
    int                     centre;
    string                  what;
    page = 40'h12_3456_7809;
    set_round_trip(10);
    u_host.walk_delay = 6;
    set_page(page);
    wait_pclk(12);
    walk_turn  = 1000;
    write_turn = 1000;

    begin_case("(6) DMA write to walk line 0 with its AW from 4 core cycles before to 4 after the line's GO");
    for (int offset = -4; offset <= 4; offset++) begin
      what = $sformatf("(6) AW %0d core cycles from the GO", offset);
      sweep_walk(page, 0, -offset, 0, what);
      note($sformatf("%s: GO at %0d, AW at %0d, ItoMWr at %0d", what, sweep_go, sweep_aw, sweep_write_request));
      if (sweep_aw - sweep_go >= -4 && sweep_aw - sweep_go <= 4) begin
        offsets_seen[sweep_aw - sweep_go + 4] = 1'b1;
      end
      // The walker's request for line 8 and an unblocked write's request, each from its cause
      if (offset > 0) begin
        if (first_request_cycle(D2H_RDOWNNODATA, {page, 6'd8}) - sweep_go < walk_turn) begin
          walk_turn = first_request_cycle(D2H_RDOWNNODATA, {page, 6'd8}) - sweep_go;
        end
        if (sweep_write_request - sweep_aw < write_turn) begin
          write_turn = sweep_write_request - sweep_aw;
        end
      end
    end
    foreach (offsets_seen[index]) begin
      if (!offsets_seen[index]) begin
        bench_fail($sformatf("(6) the sweep never placed the AW %0d core cycles from the GO", index - 4));
      end
    end

    // An AW this far after the GO allocates the write in the cycle in which the
    // walker allocates line 8, give or take the turns of the issue arbiter.
    centre = int'(walk_turn - write_turn);
    centre = centre - (((centre % 2) + 2) % 2);
    note($sformatf("(7) walker request %0d and write request %0d core cycles after their causes, AW sweep centred %0d after the GO",
                   walk_turn, write_turn, centre));
    begin_case("(7) DMA write to walk line 8 allocated around the cycle in which the walker allocates it");
    for (int step = -2; step <= 2; step++) begin
      what = $sformatf("(7) AW %0d core cycles from the GO of line 0", centre + 2 * step);
      sweep_walk(page, 8, 0, (centre + 2 * step < -20) ? -20 : centre + 2 * step, what);
      note($sformatf("%s: GO at %0d, AW at %0d, RdOwnNoData at %0d, ItoMWr at %0d", what, sweep_go, sweep_aw,
                     sweep_walk_request, sweep_write_request));
      orders_seen[int'(sweep_write_request >= 0 && sweep_write_request < sweep_walk_request)] = 1'b1;
    end
    if (!orders_seen[0] || !orders_seen[1]) begin
      bench_fail($sformatf("(7) the sweep left the write to line 8 %s the walker's request in every step",
                           orders_seen[1] ? "ahead of" : "behind"));
    end
    set_round_trip(128);
  endtask

  // ==========================================================================
  // Request slots of a walk under reads and writes
  // ==========================================================================
  // At a round trip of 10 fabric cycles neither reads nor writes run out of
  // entries or slots, so both wait for the D2H request channel all through
  // the walk, and the channel alone sets the write rate. The writes keep 900
  // lines per 1000 fabric cycles only if the walker's slots come out of the
  // reads.
  task automatic case_walk_shares_slots();
    logic [PAGE_ADDR_W-1:0] page;
    longint seen;
    int     start;
    int     stop;
    longint reads;
    longint writes;
    int     cycles;
    real    write_share;
    page = 40'h12_3456_780A;
    begin_case("walk under reads and writes at a round trip of 10 fabric cycles, writes keep their request slots");
    set_round_trip(20);
    full_traffic();
    wait_fab(400);
    flip_samples_clear();
    flip_watch = 1'b1;
    start_walk(page);
    wait_walk_done(4000, "request slots", seen);
    flip_watch = 1'b0;
    clear_done();
    start  = flip_sample_at(u_board.walk_first_request);
    stop   = flip_sample_at(u_board.walk_maybe_done);
    reads  = flip_rdcurr[stop] - flip_rdcurr[start];
    writes = flip_other[stop] - flip_other[start];
    cycles = int'(flip_cycle[stop] - flip_cycle[start]);
    write_share = real'(writes) * 2000.0 / real'(cycles);
    note($sformatf("request slots: %0d RdCurr and %0d write requests in the %0d core cycles of the walk, %0.1f writes per 1000 fabric cycles",
                   reads, writes, cycles, write_share));
    if (write_share < 900.0) begin
      bench_fail($sformatf("request slots: %0.1f write requests per 1000 fabric cycles during the walk, the bound is 900",
                           write_share));
    end
    stop_traffic();
    settle("request slots");
    set_round_trip(128);
  endtask

  // The walker is given at least one request slot in every eight core
  // cycles. With one request credit every eight core cycles there is just one
  // slot in each, so the walker's waiting requests must take all of them,
  // ahead of the reads and writes that wait beside them.
  task automatic case_walk_scarce_credits();
    logic [PAGE_ADDR_W-1:0] page;
    longint seen;
    int     first;
    int     walks_first;
    page = 40'h12_3456_780B;
    begin_case("walk requests, reads and writes waiting for request credits given one every eight core cycles");
    set_round_trip(20);
    drain_credits(0, "scarce credits");
    first = u_host.requests_seen;
    start_walk(page);
    wait_pclk(30);
    for (int line = 0; line < 8; line++) begin
      u_axi.queue_read(8'(48 + line), byte_addr(17, line), 1);
      u_axi.queue_write(8'(56 + line), byte_addr(18, line), 1, 1'b0, 0);
    end
    wait_core(200);
    for (int credit = 0; credit < 2 * WALK_OUTSTANDING; credit++) begin
      @(posedge clk_core);
      after_edge();
      u_host.hold_credit[0] = 1'b0;
      @(posedge clk_core);
      after_edge();
      u_host.hold_credit[0] = 1'b1;
      wait_core(6);
    end
    wait_core(20);
    walks_first = 0;
    for (int index = 0; index < u_host.requests.size(); index++) begin
      if (longint'(u_host.requests_seen) - longint'(u_host.requests.size()) + longint'(index) >= longint'(first)) begin
        if (u_host.requests[index].opcode != D2H_RDOWNNODATA) begin
          break;
        end
        walks_first++;
      end
    end
    note($sformatf("scarce credits: the first %0d requests on the returned credits were RdOwnNoData", walks_first));
    if (walks_first < WALK_OUTSTANDING) begin
      bench_fail($sformatf("scarce credits: only the first %0d of the walker's %0d waiting requests took the first credits",
                           walks_first, WALK_OUTSTANDING));
    end
    u_host.hold_credit[0] = 1'b0;
    wait_walk_done(4000, "scarce credits", seen);
    clear_done();
    settle("scarce credits");
    set_round_trip(128);
  endtask

  // ==========================================================================
  // Dropped responses, unsupported bursts and register decode
  // ==========================================================================
  task automatic test_errors();
    int cqid;
    int earlier;
    longint requests_at_start;
    logic [31:0] value;
    logic [LINE_ADDR_W-1:0] target;
    set_round_trip(40);
    power_up(1'b0);

    begin_case("finding 4: responses for free entries and read slots, bad opcodes, stray H2D data");
    u_host.inject_response(H2D_GO, 12'h005, '0);
    u_host.inject_response(H2D_WRITEPULL, 12'h007, 12'h011);
    u_host.inject_response(H2D_GO, 12'h105, '0);
    u_host.inject_response(2'd2, 12'h000, '0);
    u_host.inject_response(2'd3, 12'h001, '0);
    u_host.inject_response(H2D_WRITEPULL, 12'h1FF, 12'h012);
    u_host.inject_response(H2D_GO, 12'(TRACKER_DEPTH + 3), '0);
    u_host.inject_data(12'h003, line_pattern(64'h9001));
    u_host.inject_data(12'h10A, line_pattern(64'h9002));
    wait_core(100);
    check_error_count("stray messages");
    settle("stray messages");

    begin_case("a dropped response and dropped H2D data in one core cycle count twice");
    for (int pair = 0; pair < 2; pair++) begin
      earlier = u_board.double_drops;
      u_host.hold_injected = 1'b1;
      u_host.inject_response(pair == 0 ? H2D_GO : 2'd2, pair == 0 ? 12'h009 : 12'h10C, '0);
      u_host.inject_data(pair == 0 ? 12'h002 : 12'h1F0, line_pattern(64'h9010 + pair));
      wait_core(20);
      u_host.hold_injected = 1'b0;
      wait_core(20);
      if (u_board.double_drops != earlier + 1) begin
        bench_fail("the dropped response and H2D data did not reach the pins in one cycle");
      end
      check_error_count("two drops in one cycle");
    end

    begin_case("a second GO, a second WritePull and a WritePull for a walk entry");
    u_host.answer_writes = 1'b0;
    target = line_addr(3, 5);
    u_axi.queue_write(8'd1, byte_addr(3, 5), 1, 1'b0, 0);
    wait_request(D2H_ITOMWR, target, 2000, "second GO", cqid);
    u_host.send_go(CQID_W'(cqid), 1);
    u_host.send_go(CQID_W'(cqid), 20);
    wait_core(60);
    u_host.send_pull(CQID_W'(cqid), 1);
    target = line_addr(3, 6);
    u_axi.queue_write(8'd2, byte_addr(3, 6), 1, 1'b0, 1);
    wait_request(D2H_WOWRINV, target, 2000, "second WritePull", cqid);
    u_host.send_pull(CQID_W'(cqid), 1);
    wait_core(20);
    u_host.inject_response(H2D_WRITEPULL, CQID_W'(cqid), 12'h013);
    wait_core(60);
    u_host.send_go(CQID_W'(cqid), 1);
    wait_core(60);
    u_host.answer_writes = 1'b1;
    u_host.answer_walks  = 1'b0;
    start_walk(40'h00_0000_0777);
    wait_request(D2H_RDOWNNODATA, {40'h00_0000_0777, 6'd0}, 4000, "pull for a walk entry", cqid);
    u_host.inject_response(H2D_WRITEPULL, CQID_W'(cqid), 12'h014);
    wait_core(40);
    walk_scan_from = 0;
    for (int step = 0; step < 60; step++) begin
      int count;
      answer_walk(64'h0, count, 1);
      wait_core(40);
    end
    u_host.answer_walks = 1'b1;
    finish_walk("walk with a stray WritePull");
    check_error_count("second GO and WritePull");
    settle("second GO and WritePull");

    begin_case("unsupported bursts answer SLVERR and send nothing on the link");
    requests_at_start = u_board.d2h_req_lines;
    u_axi.queue_write(8'd3, byte_addr(3, 64), 2, 1'b0, 0, 3'd5, 2'd1);
    u_axi.queue_write(8'd4, byte_addr(3, 66), 2, 1'b0, 0, 3'd6, 2'd0);
    u_axi.queue_write(8'd5, byte_addr(3, 68), 2, 1'b0, 0, 3'd6, 2'd2);
    u_axi.queue_write(8'd6, byte_addr(3, 70) + 52'h20, 2, 1'b0, 0);
    u_axi.queue_write(8'd7, byte_addr(3, 124), 8, 1'b0, 0);
    u_axi.queue_read(8'd8, byte_addr(3, 64), 2, 3'd4, 2'd1);
    u_axi.queue_read(8'd9, byte_addr(3, 66), 2, 3'd6, 2'd0);
    u_axi.queue_read(8'd10, byte_addr(3, 70) + 52'h10, 1);
    u_axi.queue_read(8'd11, byte_addr(3, 120), 16);
    settle("unsupported bursts");
    if (u_board.d2h_req_lines != requests_at_start) begin
      bench_fail($sformatf("unsupported bursts sent %0d link requests", u_board.d2h_req_lines - requests_at_start));
    end

    begin_case("unsupported read bursts of 256 beats, alone and behind 237 read lines held");
    u_axi.queue_read(8'd12, byte_addr(3, 0), 256, 3'd5, 2'd1);
    u_axi.queue_read(8'd13, byte_addr(3, 0), 256, 3'd6, 2'd2);
    settle("long unsupported bursts");
    u_host.read_gate = 1'b0;
    requests_at_start = u_board.rdcurr_lines;
    for (int burst = 0; burst < 15; burst++) begin
      u_axi.queue_read(8'(14 + burst), byte_addr(4, 16 * burst), burst < 14 ? 16 : 13);
    end
    for (int waited = 0; waited < 3000 && u_board.rdcurr_lines < requests_at_start + 237; waited++) begin
      @(posedge clk_core);
    end
    u_axi.queue_read(8'd30, byte_addr(3, 0), 64, 3'd5, 2'd1);
    wait_core(400);
    u_host.read_gate = 1'b1;
    settle("unsupported burst behind held reads");

    begin_case("partial lines: no strobe, one strobe, dirty evictions, W before AW");
    u_axi.queue_write_data(8'd12, byte_addr(3, 80), line_pattern(64'h9100), 64'h0, 1'b0);
    u_axi.queue_write_data(8'd13, byte_addr(3, 81), line_pattern(64'h9101), 64'h8000_0000_0000_0000, 1'b0);
    u_axi.queue_write_data(8'd14, byte_addr(3, 82), line_pattern(64'h9102), 64'h0F0F_0000_0000_FFFF, 1'b1);
    u_axi.queue_write_data(8'd15, byte_addr(3, 83), line_pattern(64'h9103), '1, 1'b1);
    u_axi.aw_gap = 6;
    u_axi.queue_write(8'd16, byte_addr(3, 84), 8, 1'b0, 3);
    u_axi.queue_write(8'd17, byte_addr(3, 92), 4, 1'b1, 3);
    settle("partial lines");
    u_axi.aw_gap = 0;

    begin_case("register decode: unlisted addresses, read-only registers and field widths");
    reg_write(12'h01C, 32'h1, 1'b1);
    reg_write(12'h800, 32'h1, 1'b1);
    reg_write(12'h002, 32'h1, 1'b1);
    reg_write(REG_ID, 32'h1, 1'b1);
    reg_write(REG_ERROR_COUNT, 32'h0, 1'b1);
    reg_read(12'h020, value);
    reg_read(12'hFFC, value);
    reg_read(REG_WALK_CMD, value);
    reg_read(REG_ID, value);
    reg_write(REG_WALK_PAGE_HI, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
    reg_read(REG_WALK_PAGE_HI, value);
    reg_read(REG_IRQ_ENABLE, value);
    reg_write(REG_STATUS, 32'h1);
    reg_write(REG_WALK_PAGE_HI, 32'h0);
    check_error_count("register decode");

    begin_case("ERROR_COUNT saturates at 0xFFFF and clears with rst_core_n");
    u_host.flood_errors = 65540;
    while (u_host.flood_errors > 0 && now_cycle < cycle_limit) begin
      wait_core(1000);
    end
    wait_core(40);
    check_error_count("saturation");
    if (u_board.expected_errors != 16'hFFFF) begin
      bench_fail("the flood of bad responses did not reach the saturation count");
    end
    reset_core(20);
    wait_core(80);
    check_error_count("after rst_core_n");
  endtask

  // ==========================================================================
  // Each reset alone in mid-traffic, finding 5 and directed case (c)
  // ==========================================================================
  // Resets the core in mid-traffic and then starts a walk with WALK_CMD alone,
  // which must use the page held on the APB side.
  task automatic core_reset_mid_traffic(string what, int length);
    longint seen;
    full_traffic();
    snoop_period = 20;
    wait_fab(400);
    stop_traffic();
    fork
      reset_core(length);
      begin
        wait_core(2);
        u_axi.flush();
      end
    join
    // First cycle after the reset: the master asks at once and waits for ready.
    u_axi.queue_write(8'd40, byte_addr(12, rng_range(0, 1000) * 4), 2, 1'b0, 3);
    u_axi.queue_read(8'd41, byte_addr(13, rng_range(0, 1000) * 4), 2);
    settle(what, 20000);
    check_error_count(what);
    expect_status(2'b00, $sformatf("%s: a walk is abandoned with DONE clear", what));
    reg_write(REG_WALK_CMD, 32'h1);
    wait_walk_done(8000, what, seen);
    clear_done();
  endtask

  task automatic fab_reset_mid_traffic(string what, int length);
    full_traffic();
    snoop_period = 20;
    wait_fab(400);
    stop_traffic();
    fork
      reset_fab(length);
      begin
        wait_core(2);
        u_axi.flush();
      end
    join
    u_axi.queue_write(8'd42, byte_addr(14, rng_range(0, 1000) * 4), 2, 1'b0, 3);
    u_axi.queue_read(8'd43, byte_addr(15, rng_range(0, 1000) * 4), 2);
    settle(what, 20000);
  endtask

  task automatic apb_reset_during_walk(string what, int length);
    logic [31:0] value;
    logic        slverr;
    longint      seen;
    start_walk(40'h00_0000_0CAB);
    wait_fab(100);
    reset_apb(length);
    // First pclk cycle after the reset: pready stays low until the slave is ready.
    u_apb.read(REG_ID, value, slverr);
    wait_walk_done(8000, what, seen);
    reg_read(REG_WALK_PAGE_LO, value);
    check_error_count(what);
    clear_done();
    wait_pclk(16);
    reg_write(REG_WALK_CMD, 32'h1);
    wait_walk_done(8000, $sformatf("%s: walk of the page held after the reset", what), seen);
    clear_done();
  endtask

  int link_offsets[4] = '{2, 4, -2, -4};

  task automatic test_reset_alone();
    int requests_at_start;
    int data_at_start;
    set_round_trip(128);
    power_up(1'b0);

    begin_case("finding 4 and 5: rst_core_n alone with lines in flight on every link channel, during a walk");
    set_page(40'h00_0000_0A01);
    u_host.walk_delay = 128;
    start_walk(40'h00_0000_0A02);
    core_reset_mid_traffic("rst_core_n, first parity", 24);

    begin_case("finding 5: rst_core_n alone after three more control writes, the other parity");
    reg_write(REG_WALK_PAGE_LO, 32'h0000_0A03);
    reg_write(REG_WALK_PAGE_LO, 32'h0000_0A04);
    reg_write(REG_WALK_PAGE_LO, 32'h0000_0A05);
    wait_pclk(16);
    core_reset_mid_traffic("rst_core_n, other parity", 24);

    begin_case("rst_fab_n alone in mid-traffic");
    fab_reset_mid_traffic("rst_fab_n", 12);

    begin_case("finding 5: rst_apb_n alone during a walk, after control writes of either parity");
    apb_reset_during_walk("rst_apb_n, first parity", 6);
    reg_write(REG_WALK_PAGE_LO, 32'h0000_0A06);
    apb_reset_during_walk("rst_apb_n, other parity", 6);

    begin_case("(c) the link layer leaving reset 2 and 4 core cycles after and before the bridge");
    set_round_trip(64);
    u_host.req_credits = D2H_CREDIT_LIMIT;
    foreach (link_offsets[index]) begin
      string what;
      what = $sformatf("(c) link layer %0d core cycles from the bridge", link_offsets[index]);
      // The bridge's own release comes three core cycles after its pin.
      reset_core(20, 3 + link_offsets[index]);
      wait_core(80);
      u_board.check_credits_idle(what);
      u_host.hold_returns = 1'b1;
      requests_at_start = u_host.requests_seen;
      data_at_start     = u_host.data_seen;
      // More requests than the 63 credits that the bridge holds at most
      for (int line = 0; line < 40; line++) begin
        u_axi.queue_write(8'(line), byte_addr(16 + index, line), 1, 1'b0, 0);
        u_axi.queue_read(8'(64 + line), byte_addr(20 + index, 2 * line), 1);
      end
      wait_core(1200);
      if (u_host.requests_seen - requests_at_start != u_host.req_credits) begin
        bench_fail($sformatf("%s: %0d requests on %0d request credits", what, u_host.requests_seen - requests_at_start,
                             u_host.req_credits));
      end
      if (u_host.data_seen - data_at_start != u_host.data_credits) begin
        bench_fail($sformatf("%s: %0d data messages on %0d data credits", what, u_host.data_seen - data_at_start,
                             u_host.data_credits));
      end
      u_host.hold_returns = 1'b0;
      u_host.give_credits(0, u_host.req_credits);
      u_host.give_credits(2, u_host.data_credits);
      settle(what, 8000);
      full_traffic();
      measure_rates(1000, what);
      stop_traffic();
      if (write_rate < 990.0 || read_rate < 990.0) begin
        bench_fail($sformatf("%s: %0.1f write and %0.1f read lines per 1000 fabric cycles after the reset", what,
                             write_rate, read_rate));
      end
      settle(what, 8000);
    end
  endtask

  // ==========================================================================
  // Minimum reset lengths from a random start
  // ==========================================================================
  logic [31:0] start_probe;

  task automatic test_reset_minimum();
    logic [31:0] value;
    logic        slverr;
    // An uninitialised bench variable shows whether the random start reached the binary.
    if ($test$plusargs("verilator+rand+reset+2")) begin
      $display("NOTE random start asked for, first bench variable 0x%08h", start_probe);
    end else begin
      $display("NOTE no random start asked for, first bench variable 0x%08h", start_probe);
    end
    set_round_trip(64);
    // The first accesses are waiting before the resets end.
    u_axi.queue_write(8'd1, byte_addr(3, 0), 2, 1'b0, 3);
    u_axi.queue_read(8'd2, byte_addr(3, 8), 2);
    begin_case("findings 3 and 11: all three resets together at their minimum lengths from a random start, accesses waiting from the first cycle");
    fork
      power_up(1'b1);
      begin
        wait_pclk(5);
        u_apb.read(REG_ID, value, slverr);
      end
    join
    settle("power-up at minimum lengths", 8000);
    check_error_count("power-up");

    for (int round = 0; round < 4; round++) begin
      string what;
      what = round == 0 ? "finding 3: rst_core_n alone in mid-traffic, 16 core cycles"
           : round == 1 ? "finding 3: rst_fab_n alone in mid-traffic, 8 fabric cycles"
           : round == 2 ? "finding 3: rst_apb_n alone in mid-traffic, 4 pclk cycles"
           : "finding 3: all three together in mid-traffic at their minimum lengths";
      begin_case(what);
      full_traffic();
      snoop_period = 24;
      wait_fab(300);
      if (round != 2) begin
        stop_traffic();
      end
      fork
        begin
          case (round)
            0: reset_core(16);
            1: reset_fab(8);
            2: reset_apb(4);
            default: reset_all(16, 8, 4);
          endcase
        end
        begin
          if (round != 2) begin
            wait_core(2);
            u_axi.flush();
          end
        end
      join
      if (round == 2) begin
        u_apb.read(REG_IRQ_ENABLE, value, slverr);
        stop_traffic();
      end
      u_axi.queue_write(8'd44, byte_addr(20 + round, 0), 2, 1'b0, 3);
      u_axi.queue_read(8'd45, byte_addr(24 + round, 0), 2);
      settle(what, 20000);
      check_error_count(what);
      reg_read(REG_WALK_PAGE_LO, value);
    end
  endtask

  // ==========================================================================
  // Reset edges in each cycle of a crossing and of a register handshake
  // ==========================================================================
  task automatic test_reset_sweep();
    longint reference;
    longint seen;
    logic [PAGE_ADDR_W-1:0] page;
    set_round_trip(32);
    u_host.walk_delay = 6;
    power_up(1'b0);

    for (int kind = 0; kind < 3; kind++) begin
      begin_case(kind == 0 ? "rst_fab_n placed in each core cycle of a write line's crossing"
               : kind == 1 ? "rst_core_n placed in each core cycle of a write line's crossing"
               : "rst_fab_n and rst_core_n placed in each core cycle of a read line's return");
      for (int offset = 0; offset < 12; offset++) begin
        string what;
        what = $sformatf("reset sweep %0d, offset %0d", kind, offset);
        reference = (kind == 2) ? u_board.h2d_data_lines : u_board.w_lines;
        u_axi.queue_write(8'(offset), byte_addr(30 + kind, 8 * offset), 1, 1'b0, 3);
        u_axi.queue_read(8'(16 + offset), byte_addr(33 + kind, 8 * offset), 1);
        while (((kind == 2) ? u_board.h2d_data_lines : u_board.w_lines) == reference && now_cycle < cycle_limit) begin
          @(posedge clk_core);
        end
        wait_core(offset);
        fork
          begin
            if (kind == 0 || (kind == 2 && offset % 2 == 0)) begin
              after_edge();
              rst_fab_n = 1'b0;
              wait_fab(8);
              after_edge();
              rst_fab_n = 1'b1;
            end else begin
              reset_core(16);
            end
          end
          begin
            wait_core(1);
            u_axi.flush();
          end
        join
        u_axi.queue_write(8'(32 + offset), byte_addr(36 + kind, 8 * offset), 1, 1'b0, 0);
        u_axi.queue_read(8'(48 + offset), byte_addr(39 + kind, 8 * offset), 1);
        settle(what, 8000);
      end
    end

    begin_case("finding 5: rst_core_n in each core cycle of a control-word handshake");
    for (int offset = 0; offset < 48; offset++) begin
      page = 40'h00_0000_0B00 + PAGE_ADDR_W'(offset);
      reg_write(REG_WALK_PAGE_LO, page[31:0]);
      wait_core(offset);
      reset_core(16);
      wait_pclk(16);
      reg_write(REG_WALK_CMD, 32'h1);
      wait_walk_done(4000, $sformatf("handshake sweep, core offset %0d", offset), seen);
      clear_done();
    end

    begin_case("finding 5: rst_apb_n in each pclk cycle of a control-word handshake of either parity");
    for (int step = 0; step < 16; step++) begin
      int offset;
      offset = step % 8;
      page   = 40'h00_0000_0C00 + PAGE_ADDR_W'(step);
      // One more control word first gives the handshake the other parity.
      if (step >= 8) begin
        reg_write(REG_WALK_PAGE_HI, 32'h0);
        wait_pclk(16);
      end
      reg_write(REG_WALK_PAGE_LO, page[31:0]);
      wait_pclk(offset);
      reset_apb(4);
      wait_pclk(16);
      reg_write(REG_WALK_CMD, 32'h1);
      wait_walk_done(4000, $sformatf("handshake sweep, pclk offset %0d, parity %0d", offset, step / 8), seen);
      clear_done();
    end

    // The pclk side answers the restart of a long core reset while that reset
    // still holds, and keeps its answer up for a few pclk cycles after the
    // release. A second reset that starts and ends in that time must still
    // bring the handshake back.
    begin_case("finding 5: a second rst_core_n of minimum length while the pclk side still answers the first");
    for (int gap = 0; gap < 24; gap += 2) begin
      string what;
      what = $sformatf("second core reset %0d core cycles after the first", gap);
      reset_core(60);
      wait_core(gap);
      reset_core(16);
      wait_pclk(16);
      u_host.inject_response(H2D_GO, 12'h006, '0);
      check_error_count(what);
    end
    reg_write(REG_WALK_CMD, 32'h1);
    wait_walk_done(4000, "after back-to-back core resets", seen);
    clear_done();
    settle("reset sweep");
  endtask

  // ==========================================================================
  // Random traffic on a small set of lines, with walks
  // ==========================================================================
  task automatic test_random();
    longint seen;
    set_round_trip(48);
    u_host.delay_jitter = 96;
    u_host.req_credits  = 4;
    u_host.rsp_credits  = 2;
    u_host.data_credits = 2;
    u_host.data_credit_loop = 4;
    power_up(1'b0);
    begin_case("random traffic on 256 lines shared by reads, writes, snoops and two walks");
    u_axi.bready_percent = 70;
    u_axi.rready_percent = 70;
    write_region     = 11;
    read_region      = 11;
    write_lines_span = 256;
    read_lines_span  = 256;
    read_next        = 128;
    partial_percent  = 30;
    evict_percent    = 20;
    write_len_min    = 1;
    write_len_max    = 8;
    read_len_min     = 1;
    read_len_max     = 8;
    gen_writes       = 1'b1;
    gen_reads        = 1'b1;
    snoop_period     = 16;
    wait_fab(600);
    // Each walk runs under DMA writes to its page for a while. A write to a
    // line of the page clears its owned bit, so the writes then move to other
    // lines and the walk can end.
    for (int walk = 0; walk < 2; walk++) begin
      write_region = 11;
      write_next   = 64 * walk;
      start_walk((byte_addr(11, 64 * walk) >> 12));
      wait_fab(800);
      write_region = 12;
      wait_walk_done(4000, $sformatf("random walk %0d", walk), seen);
      clear_done();
    end
    wait_fab(300);
    stop_traffic();
    settle("random", 40000);
    note($sformatf("random: %0d snoops, %0d RspIFwdM, %0d RspIHitSE, %0d walk lines requested again",
                   u_board.snoops_answered, u_board.fwdm_answers, u_board.hitse_answers, u_board.walk_rerequests));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  task automatic run_test(string name);
    longint limit;
    case (name)
      "workload", "long_round_trip", "random": limit = 25000;
      "latency":                              limit = 10000;
      "landing_buffer":                       limit = 40000;
      "reset_minimum":                        limit = 15000;
      "same_line":                            limit = 40000;
      "page_walk":                            limit = 60000;
      "errors":                               limit = 150000;
      "reset_alone":                          limit = 70000;
      default:                                limit = 80000;
    endcase
    if (cycle_limit == 0) begin
      cycle_limit = limit;
    end
    case (name)
      "workload":        test_workload();
      "latency":         test_latency();
      "long_round_trip": test_long_round_trip();
      "landing_buffer":  test_landing_buffer();
      "same_line":       test_same_line();
      "page_walk":       test_page_walk();
      "errors":          test_errors();
      "reset_alone":     test_reset_alone();
      "reset_minimum":   test_reset_minimum();
      "reset_sweep":     test_reset_sweep();
      "random":          test_random();
      default: begin
        bench_fail($sformatf("no test named %s", name));
      end
    endcase
  endtask
