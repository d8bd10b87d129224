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
    stop_traffic();
    settle("long round trip");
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
    measure_rates(4000, "longest credit loop");
    note($sformatf("finding 2: the bridge returned each H2D data credit at most %0d core cycles after its line arrived",
                   u_board.max_data_turnaround));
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

    begin_case("64 write bursts and 256 read lines open, and no more");
    u_host.answer_writes = 1'b0;
    u_host.read_gate     = 1'b0;
    earlier = u_axi.aw_done;
    count   = u_axi.ar_done;
    for (int burst = 0; burst < BURST_TAGS + 4; burst++) begin
      u_axi.queue_write(8'(burst), byte_addr(7, burst), 1, 1'b0, 0);
    end
    for (int burst = 0; burst < SLOT_COUNT / 16 + 2; burst++) begin
      u_axi.queue_read(8'(burst), byte_addr(8, 16 * burst), 16);
    end
    wait_core(1500);
    if (u_axi.aw_done - earlier != BURST_TAGS) begin
      bench_fail($sformatf("%0d write bursts accepted with no B given, the limit is %0d", u_axi.aw_done - earlier,
                           BURST_TAGS));
    end
    if (16 * (u_axi.ar_done - count) != SLOT_COUNT) begin
      bench_fail($sformatf("%0d read lines accepted with no data returned, the limit is %0d",
                           16 * (u_axi.ar_done - count), SLOT_COUNT));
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
    wait_core(27);
    u_host.snoop({page, 6'd44}, H2D_SNPDATA);
    wait_core(40);
    u_host.send_pull(CQID_W'(count), 60);
    u_host.answer_writes = 1'b1;
    wait_walk_done(8000, "clears ahead of the walker", seen);
    clear_done();
    if (u_board.walk_rerequests != earlier) begin
      bench_fail($sformatf("the walker asked %0d times again for lines that nothing cleared after their request",
                           u_board.walk_rerequests - earlier));
    end
    settle("clears ahead of the walker");
  endtask

  // ==========================================================================
  // Dropped responses, unsupported bursts and register decode
  // ==========================================================================
  task automatic test_errors();
    int cqid;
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

    begin_case("finding 5: rst_apb_n in each pclk cycle of a control-word handshake");
    for (int offset = 0; offset < 8; offset++) begin
      page = 40'h00_0000_0C00 + PAGE_ADDR_W'(offset);
      reg_write(REG_WALK_PAGE_LO, page[31:0]);
      wait_pclk(offset);
      reset_apb(4);
      wait_pclk(16);
      reg_write(REG_WALK_CMD, 32'h1);
      wait_walk_done(4000, $sformatf("handshake sweep, pclk offset %0d", offset), seen);
      clear_done();
    end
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
      "same_line", "reset_minimum":           limit = 15000;
      "page_walk":                            limit = 30000;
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
