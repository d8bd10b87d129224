// ----------------------------------------------------------------------------
// sivash_dcb_tb.sv
// Self-checking top-level testbench of the bridge
// ----------------------------------------------------------------------------
module sivash_dcb_tb;

  import dcb_pkg::*;
  import dcb_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_fab toggles on every clk_core rising edge in the same process, so its
  // rising edges coincide with every second core edge and no edge races another.
  real    core_period_ns = 0.889;
  real    pclk_period_ns = 10.0;
  real    pclk_offset_ns = 3.3;
  realtime core_high_ns;
  realtime core_low_ns;

  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;
  logic pclk     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
    forever begin
      #(core_low_ns);
      now_cycle = now_cycle + 1;
      clk_core  = 1'b1;
      clk_fab   = ~clk_fab;
      #(core_high_ns);
      clk_core  = 1'b0;
    end
  end

  // pclk starts at a phase that depends on the seed and drifts against the core clock.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk_offset_ns = 1.0 + real'(phase_seed % 7) * 1.13;
    #(pclk_offset_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Design and its ports
  // ==========================================================================
  logic                   rst_core_n = 1'b0;
  logic                   rst_fab_n  = 1'b0;
  logic                   rst_apb_n  = 1'b0;
  logic                   link_rst_n = 1'b0;

  logic                   d2h_req_valid;
  logic [2:0]             d2h_req_opcode;
  logic [LINE_ADDR_W-1:0] d2h_req_addr;
  logic [CQID_W-1:0]      d2h_req_cqid;
  logic                   d2h_req_credit;
  logic                   d2h_rsp_valid;
  logic [1:0]             d2h_rsp_opcode;
  logic [UQID_W-1:0]      d2h_rsp_uqid;
  logic                   d2h_rsp_credit;
  logic                   d2h_data_valid;
  logic [UQID_W-1:0]      d2h_data_uqid;
  logic [BE_W-1:0]        d2h_data_be;
  logic [DATA_W-1:0]      d2h_data_payload;
  logic                   d2h_data_credit;
  logic                   h2d_req_valid;
  logic [1:0]             h2d_req_opcode;
  logic [LINE_ADDR_W-1:0] h2d_req_addr;
  logic [UQID_W-1:0]      h2d_req_uqid;
  logic                   h2d_req_credit;
  logic                   h2d_rsp_valid;
  logic [1:0]             h2d_rsp_opcode;
  logic [CQID_W-1:0]      h2d_rsp_cqid;
  logic [UQID_W-1:0]      h2d_rsp_uqid;
  logic                   h2d_rsp_credit;
  logic                   h2d_data_valid;
  logic [CQID_W-1:0]      h2d_data_cqid;
  logic [DATA_W-1:0]      h2d_data_payload;
  logic                   h2d_data_credit;

  logic                   axi_awvalid;
  logic                   axi_awready;
  logic [AXI_ID_W-1:0]    axi_awid;
  logic [AXI_ADDR_W-1:0]  axi_awaddr;
  logic [7:0]             axi_awlen;
  logic [2:0]             axi_awsize;
  logic [1:0]             axi_awburst;
  logic [0:0]             axi_awuser;
  logic                   axi_wvalid;
  logic                   axi_wready;
  logic [DATA_W-1:0]      axi_wdata;
  logic [BE_W-1:0]        axi_wstrb;
  logic                   axi_wlast;
  logic                   axi_bvalid;
  logic                   axi_bready;
  logic [AXI_ID_W-1:0]    axi_bid;
  logic [1:0]             axi_bresp;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [AXI_ID_W-1:0]    axi_arid;
  logic [AXI_ADDR_W-1:0]  axi_araddr;
  logic [7:0]             axi_arlen;
  logic [2:0]             axi_arsize;
  logic [1:0]             axi_arburst;
  logic                   axi_rvalid;
  logic                   axi_rready;
  logic [AXI_ID_W-1:0]    axi_rid;
  logic [DATA_W-1:0]      axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   axi_rlast;

  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   apb_irq;

  logic                   scan_en = 1'b0;
  logic [19:0]            scan_in = '0;
  logic [19:0]            scan_out;

  sivash_dcb dut (.*);

  // ==========================================================================
  // Models and checkers
  // ==========================================================================
  dcb_axi_master u_axi (.*);
  dcb_host_model u_host (.*);
  dcb_apb_driver u_apb (.*);
  dcb_scoreboard u_board (.*);

  // ==========================================================================
  // Run control
  // ==========================================================================
  string  test_name    = "workload";
  int     seed         = 1;
  longint cycle_limit  = 0;
  string  case_name    = "";

  // Watchdog: each run has about twice the core cycles that it needs.
  always @(posedge clk_core) begin
    if (cycle_limit > 0 && now_cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: %s still running after %0d core cycles", case_name, cycle_limit));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d cycles=%0d write_lines=%0d read_lines=%0d snoops=%0d failures=%0d",
             test_name, seed, now_cycle, u_board.d2h_data_lines, u_board.r_lines, u_board.snoops_answered,
             fail_count);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
    end
    $finish;
  endtask

  task automatic begin_case(string name);
    case_name = name;
    $display("CASE %s at cycle %0d", name, now_cycle);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  function automatic logic [AXI_ADDR_W-1:0] byte_addr(int region, int line);
    return (AXI_ADDR_W'(region) << 32) | (AXI_ADDR_W'(line) << 6);
  endfunction

  function automatic logic [LINE_ADDR_W-1:0] line_addr(int region, int line);
    return byte_addr(region, line) >> 6;
  endfunction

  // Every queue and every transaction has been answered.
  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (u_axi.pending() > 0 || u_board.outstanding() > 0 || u_host.busy() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited >= limit) begin
        bench_fail($sformatf("%s: traffic did not drain in %0d core cycles (master %0d, board %0d, host %0d)", what,
                             limit, u_axi.pending(), u_board.outstanding(), u_host.busy()));
        return;
      end
    end
    wait_core(20);
  endtask

  task automatic settle(string what, int limit = 20000);
    wait_quiet(limit, what);
    u_board.check_drained(what);
    u_board.check_credits_idle(what);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Reset pins change a quarter core period after a clock edge. A
  // nonblocking assignment from a task would land in the edge's own time step,
  // where Verilator lets the design see it at that edge.
  task automatic after_edge();
    #(core_period_ns / 4.0);
  endtask

  // link_delay moves the link layer's release against the bridge's own, in
  // core cycles; a negative value lets the link layer out first.
  task automatic reset_core(int cycles, int link_delay = 0);
    @(posedge clk_core);
    after_edge();
    rst_core_n = 1'b0;
    link_rst_n = 1'b0;
    wait_core(cycles);
    after_edge();
    if (link_delay >= 0) begin
      rst_core_n = 1'b1;
      wait_core(link_delay);
      after_edge();
      link_rst_n = 1'b1;
    end else begin
      link_rst_n = 1'b1;
      wait_core(-link_delay);
      after_edge();
      rst_core_n = 1'b1;
    end
  endtask

  task automatic reset_fab(int cycles);
    @(posedge clk_fab);
    after_edge();
    rst_fab_n = 1'b0;
    wait_fab(cycles);
    after_edge();
    rst_fab_n = 1'b1;
  endtask

  task automatic reset_apb(int cycles);
    @(posedge pclk);
    #1;
    rst_apb_n = 1'b0;
    wait_pclk(cycles);
    #1;
    rst_apb_n = 1'b1;
  endtask

  // All three at once, each released after its own length
  task automatic reset_all(int core_cycles, int fab_cycles, int pclk_cycles);
    fork
      reset_core(core_cycles);
      reset_fab(fab_cycles);
      reset_apb(pclk_cycles);
    join
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    logic slverr;
    u_apb.write(addr, data, slverr);
    if (slverr != expect_error) begin
      bench_fail($sformatf("APB write to 0x%03h: PSLVERR %0d, expected %0d", addr, slverr, expect_error));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    u_apb.read(addr, data, slverr);
  endtask

  task automatic set_page(logic [PAGE_ADDR_W-1:0] page);
    logic [31:0] value;
    reg_write(REG_WALK_PAGE_LO, page[31:0]);
    reg_write(REG_WALK_PAGE_HI, {24'h0, page[39:32]});
    reg_read(REG_WALK_PAGE_LO, value);
    reg_read(REG_WALK_PAGE_HI, value);
  endtask

  task automatic start_walk(logic [PAGE_ADDR_W-1:0] page);
    set_page(page);
    wait_pclk(12);
    reg_write(REG_WALK_CMD, 32'h1);
  endtask

  // Polls STATUS until DONE; returns the core cycle at which it was read.
  task automatic wait_walk_done(int limit_pclk, string what, output longint seen);
    logic [31:0] status;
    int          polls;
    polls = 0;
    seen  = -1;
    while (polls < limit_pclk) begin
      reg_read(REG_STATUS, status);
      if (status[1]) begin
        seen = now_cycle;
        return;
      end
      polls += 3;
    end
    bench_fail($sformatf("%s: the walk did not report DONE within %0d pclk cycles", what, limit_pclk));
  endtask

  task automatic clear_done();
    reg_write(REG_STATUS, 32'h2);
  endtask

  // ERROR_COUNT follows the core within 12 pclk cycles.
  task automatic check_error_count(string what);
    logic [31:0] value;
    wait_pclk(16);
    reg_read(REG_ERROR_COUNT, value);
    if (value != 32'(u_board.expected_errors)) begin
      bench_fail($sformatf("%s: ERROR_COUNT reads %0d, expected %0d", what, value, u_board.expected_errors));
    end
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================
  bit     gen_writes      = 1'b0;
  bit     gen_reads       = 1'b0;
  int     write_region    = 1;
  int     read_region     = 2;
  int     write_next      = 0;
  int     read_next       = 0;
  int     write_len_min   = 4;
  int     write_len_max   = 16;
  int     read_len_min    = 8;
  int     read_len_max    = 16;
  int     partial_percent = 10;
  int     evict_percent   = 10;
  int     write_lines_span = 4096;
  int     read_lines_span  = 4096;
  int     write_id_base   = 0;
  int     read_id_base    = 16;
  int     read_id_count   = 16;
  int     snoop_period    = 0;
  int     snoop_wait      = 0;
  logic [LINE_ADDR_W-1:0] recent_writes[$];

  function automatic int burst_length(int next, int lo, int hi);
    int len;
    int room;
    len  = rng_range(lo, hi, STREAM_TRAFFIC);
    room = 64 - (next % 64);
    return (len > room) ? room : len;
  endfunction

  always @(posedge clk_fab) begin
    if (gen_writes && u_axi.aw_queue.size() < 4) begin
      int len;
      int mode;
      len  = burst_length(write_next, write_len_min, write_len_max);
      mode = rng_percent(partial_percent, STREAM_TRAFFIC) ? 1 : 0;
      u_axi.queue_write(AXI_ID_W'(write_id_base + rng_range(0, 15, STREAM_TRAFFIC)), byte_addr(write_region, write_next),
                        len, rng_percent(evict_percent, STREAM_TRAFFIC), mode);
      for (int index = 0; index < len; index++) begin
        recent_writes.push_back(line_addr(write_region, write_next + index));
        if (recent_writes.size() > 256) begin
          void'(recent_writes.pop_front());
        end
      end
      write_next = (write_next + len) % write_lines_span;
    end
    if (gen_reads && u_axi.ar_queue.size() < 4) begin
      int len;
      len = burst_length(read_next, read_len_min, read_len_max);
      u_axi.queue_read(AXI_ID_W'(read_id_base + rng_range(0, read_id_count - 1, STREAM_TRAFFIC)),
                       byte_addr(read_region, read_next), len);
      read_next = (read_next + len) % read_lines_span;
    end
  end

  // Snoops to lines written a little earlier, which may still be in flight, and to others
  always @(posedge clk_core) begin
    if (snoop_period > 0) begin
      snoop_wait++;
      if (snoop_wait >= snoop_period) begin
        snoop_wait = 0;
        if (recent_writes.size() > 0 && rng_percent(60, STREAM_SNOOP)) begin
          // Lines 64 to 128 behind the generator are usually open in the tracker.
          u_host.snoop(recent_writes[rng_range(recent_writes.size() / 2, recent_writes.size() * 3 / 4, STREAM_SNOOP)],
                       2'(rng_range(0, 2, STREAM_SNOOP)));
        end else begin
          u_host.snoop(line_addr(read_region + 8, rng_range(0, 4095, STREAM_SNOOP)), 2'(rng_range(0, 2, STREAM_SNOOP)));
        end
      end
    end
  end

  task automatic stop_traffic();
    gen_writes   = 1'b0;
    gen_reads    = 1'b0;
    snoop_period = 0;
  endtask

  // ==========================================================================
  // Read data by ID, for tests that follow one stream
  // ==========================================================================
  logic [DATA_W-1:0] last_rdata [256];
  int     stream_id       = -1;
  longint stream_last     = 0;
  longint stream_max_gap  = 0;
  int     stream_beats    = 0;

  initial begin
    for (int id = 0; id < 256; id++) begin
      last_rdata[id] = '0;
    end
  end

  int     r_count_by_id [256];
  int     h2d_data_run     = 0;
  int     h2d_data_max_run = 0;

  initial begin
    for (int id = 0; id < 256; id++) begin
      r_count_by_id[id] = 0;
    end
  end

  always @(posedge clk_core) begin
    if (h2d_data_valid) begin
      h2d_data_run++;
      if (h2d_data_run > h2d_data_max_run) begin
        h2d_data_max_run = h2d_data_run;
      end
    end else begin
      h2d_data_run = 0;
    end
  end

  always @(posedge clk_fab) begin
    if (axi_rvalid && axi_rready) begin
      last_rdata[axi_rid] = axi_rdata;
      r_count_by_id[axi_rid]++;
      if (int'(axi_rid) == stream_id) begin
        if (stream_beats > 0 && (now_cycle - stream_last) / 2 > stream_max_gap) begin
          stream_max_gap = (now_cycle - stream_last) / 2;
        end
        stream_last = now_cycle;
        stream_beats++;
      end
    end
  end

  // ==========================================================================
  // Host answers by hand
  // ==========================================================================
  bit     walk_answered[longint];
  longint walk_scan_from = 0;

  // Sends a GO for every walk request seen since walk_scan_from, except for
  // lines in skip, and returns how many it answered.
  task automatic answer_walk(logic [63:0] skip, output int count, input int after = 4);
    longint first;
    longint serial;
    count = 0;
    first = longint'(u_host.requests_seen) - longint'(u_host.requests.size());
    for (int index = 0; index < u_host.requests.size(); index++) begin
      serial = first + longint'(index);
      if (serial >= walk_scan_from && u_host.requests[index].opcode == D2H_RDOWNNODATA
          && !walk_answered.exists(serial) && !skip[u_host.requests[index].addr[5:0]]) begin
        u_host.send_go(u_host.requests[index].cqid, after + count);
        walk_answered[serial] = 1'b1;
        count++;
      end
    end
  endtask

  // Marks the newest walk request for a line as answered, for a GO sent by hand
  function automatic void mark_answered(logic [LINE_ADDR_W-1:0] addr);
    longint first;
    first = longint'(u_host.requests_seen) - longint'(u_host.requests.size());
    for (int index = u_host.requests.size() - 1; index >= 0; index--) begin
      if (u_host.requests[index].opcode == D2H_RDOWNNODATA && u_host.requests[index].addr == addr) begin
        walk_answered[first + longint'(index)] = 1'b1;
        return;
      end
    end
  endfunction

  // Walk requests seen since walk_scan_from
  function automatic int walk_requests_seen();
    longint first;
    int     count;
    first = longint'(u_host.requests_seen) - longint'(u_host.requests.size());
    count = 0;
    for (int index = u_host.requests.size() - 1; index >= 0 && first + longint'(index) >= walk_scan_from; index--) begin
      count += int'(u_host.requests[index].opcode == D2H_RDOWNNODATA);
    end
    return count;
  endfunction

  // Pin cycle of the newest request of one opcode for one line, or -1
  function automatic longint newest_request_cycle(logic [2:0] opcode, logic [LINE_ADDR_W-1:0] addr);
    for (int index = u_host.requests.size() - 1; index >= 0; index--) begin
      if (u_host.requests[index].opcode == opcode && u_host.requests[index].addr == addr) begin
        return u_host.requests[index].cycle;
      end
    end
    return -1;
  endfunction

  // The cqid of the newest request of one opcode for one line, or -1
  function automatic int newest_request(logic [2:0] opcode, logic [LINE_ADDR_W-1:0] addr);
    for (int index = u_host.requests.size() - 1; index >= 0; index--) begin
      if (u_host.requests[index].opcode == opcode && u_host.requests[index].addr == addr) begin
        return int'(u_host.requests[index].cqid);
      end
    end
    return -1;
  endfunction

  // Waits until the host has seen a request of that opcode for that line.
  task automatic wait_request(logic [2:0] opcode, logic [LINE_ADDR_W-1:0] addr, int limit, string what,
                              output int cqid);
    int waited;
    waited = 0;
    cqid   = newest_request(opcode, addr);
    while (cqid < 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
      cqid = newest_request(opcode, addr);
    end
    if (cqid < 0) begin
      bench_fail($sformatf("%s: no %s for 0x%0h within %0d core cycles", what, d2h_req_name(opcode), addr, limit));
    end
  endtask

  // ==========================================================================
  // Measured rates
  // ==========================================================================
  real write_rate = 0.0;
  real read_rate  = 0.0;
  bit  window_turnaround = 1'b0;

  // Waits until the write buffer's occupancy is steady, then counts D2H data
  // lines and R beats over a window of fabric cycles.
  task automatic measure_rates(int window_fab, string what);
    int     previous;
    int     current;
    int     steady;
    int     waited;
    longint data_start;
    longint r_start;
    wait_fab(200);
    previous = u_board.write_buffer_lines();
    steady   = 0;
    waited   = 0;
    while (steady < 3 && waited < 40) begin
      wait_fab(64);
      current = u_board.write_buffer_lines();
      steady  = (current - previous <= 4 && previous - current <= 4) ? steady + 1 : 0;
      previous = current;
      waited++;
    end
    if (steady < 3) begin
      bench_fail($sformatf("%s: the write buffer occupancy never settled", what));
    end
    note($sformatf("%s: window opens with %0d lines in the write buffer", what, previous));
    data_start = u_board.d2h_data_lines;
    r_start    = u_board.r_lines;
    u_board.turnaround_check = window_turnaround;
    wait_fab(window_fab);
    u_board.turnaround_check = 1'b0;
    write_rate = real'(u_board.d2h_data_lines - data_start) * 1000.0 / real'(window_fab);
    read_rate  = real'(u_board.r_lines - r_start) * 1000.0 / real'(window_fab);
    note($sformatf("%s: %0.1f write and %0.1f read lines per 1000 fabric cycles over %0d cycles", what, write_rate,
                   read_rate, window_fab));
  endtask

  task automatic set_round_trip(int core_cycles);
    u_host.go_delay   = core_cycles;
    u_host.pull_delay = core_cycles;
    u_host.read_delay = core_cycles;
    u_host.walk_delay = core_cycles;
  endtask

  task automatic full_traffic();
    write_len_min   = 4;
    write_len_max   = 16;
    read_len_min    = 8;
    read_len_max    = 16;
    gen_writes      = 1'b1;
    gen_reads       = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  `include "sivash_dcb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    trace_on = $test$plusargs("trace");
    rng_seed(longint'(seed));
    $display("RUN test=%s seed=%0d core period %0.3f ns", test_name, seed, core_period_ns);
    run_test(test_name);
    finish_run();
  end

endmodule
