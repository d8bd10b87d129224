// ----------------------------------------------------------------------------
// dcb_scoreboard.sv
// Pin monitor, protocol checks and TRACE output
// ----------------------------------------------------------------------------
module dcb_scoreboard
  import dcb_pkg::*;
  import dcb_tb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fab,
  input  logic                   pclk,
  input  logic                   rst_core_n,
  input  logic                   rst_fab_n,
  input  logic                   rst_apb_n,
  input  logic                   link_rst_n,

  input  logic                   d2h_req_valid,
  input  logic [2:0]             d2h_req_opcode,
  input  logic [LINE_ADDR_W-1:0] d2h_req_addr,
  input  logic [CQID_W-1:0]      d2h_req_cqid,
  input  logic                   d2h_req_credit,
  input  logic                   d2h_rsp_valid,
  input  logic [1:0]             d2h_rsp_opcode,
  input  logic [UQID_W-1:0]      d2h_rsp_uqid,
  input  logic                   d2h_rsp_credit,
  input  logic                   d2h_data_valid,
  input  logic [UQID_W-1:0]      d2h_data_uqid,
  input  logic [BE_W-1:0]        d2h_data_be,
  input  logic [DATA_W-1:0]      d2h_data_payload,
  input  logic                   d2h_data_credit,
  input  logic                   h2d_req_valid,
  input  logic [1:0]             h2d_req_opcode,
  input  logic [LINE_ADDR_W-1:0] h2d_req_addr,
  input  logic [UQID_W-1:0]      h2d_req_uqid,
  input  logic                   h2d_req_credit,
  input  logic                   h2d_rsp_valid,
  input  logic [1:0]             h2d_rsp_opcode,
  input  logic [CQID_W-1:0]      h2d_rsp_cqid,
  input  logic [UQID_W-1:0]      h2d_rsp_uqid,
  input  logic                   h2d_rsp_credit,
  input  logic                   h2d_data_valid,
  input  logic [CQID_W-1:0]      h2d_data_cqid,
  input  logic [DATA_W-1:0]      h2d_data_payload,
  input  logic                   h2d_data_credit,

  input  logic                   axi_awvalid,
  input  logic                   axi_awready,
  input  logic [AXI_ID_W-1:0]    axi_awid,
  input  logic [AXI_ADDR_W-1:0]  axi_awaddr,
  input  logic [7:0]             axi_awlen,
  input  logic [2:0]             axi_awsize,
  input  logic [1:0]             axi_awburst,
  input  logic [0:0]             axi_awuser,
  input  logic                   axi_wvalid,
  input  logic                   axi_wready,
  input  logic [DATA_W-1:0]      axi_wdata,
  input  logic [BE_W-1:0]        axi_wstrb,
  input  logic                   axi_wlast,
  input  logic                   axi_bvalid,
  input  logic                   axi_bready,
  input  logic [AXI_ID_W-1:0]    axi_bid,
  input  logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  input  logic                   axi_arready,
  input  logic [AXI_ID_W-1:0]    axi_arid,
  input  logic [AXI_ADDR_W-1:0]  axi_araddr,
  input  logic [7:0]             axi_arlen,
  input  logic [2:0]             axi_arsize,
  input  logic [1:0]             axi_arburst,
  input  logic                   axi_rvalid,
  input  logic                   axi_rready,
  input  logic [AXI_ID_W-1:0]    axi_rid,
  input  logic [DATA_W-1:0]      axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [31:0]            apb_prdata,
  input  logic                   apb_pready,
  input  logic                   apb_pslverr,
  input  logic                   apb_irq
);

  // Events closer than this many core cycles at the pins may be seen inside
  // the bridge in either order, so a snoop answer near them may take either value.
  localparam int TOL = 4;

  // ==========================================================================
  // Records
  // ==========================================================================
  typedef struct {
    int                     burst;
    int                     epoch;
    logic [LINE_ADDR_W-1:0] addr;
    logic [DATA_W-1:0]      data;
    logic [BE_W-1:0]        strb;
    bit                     evict;
    bit                     optional;
    longint                 accept_cycle;
    bit                     requested;
    int                     entry;
    longint                 req_cycle;
    longint                 go_cycle;
    longint                 pull_cycle;
    bit                     got_go;
    bit                     got_pull;
    bit                     got_data;
  } wline_t;

  typedef struct {
    logic [AXI_ID_W-1:0]    id;
    logic [AXI_ADDR_W-1:0]  addr;
    int                     len;
    bit                     supported;
    bit                     user;
    int                     first_line;
    int                     beats;
    longint                 accept_cycle;
  } wburst_t;

  typedef struct {
    logic [DATA_W-1:0]      data;
    logic [BE_W-1:0]        strb;
    longint                 cycle;
  } wbeat_t;

  typedef struct {
    bit                     busy;
    bit                     walk;
    int                     serial;
    int                     epoch;
    logic [LINE_ADDR_W-1:0] addr;
    logic [2:0]             opcode;
    longint                 req_cycle;
    longint                 go_cycle;
    longint                 pull_cycle;
    bit                     got_go;
    bit                     got_pull;
  } entry_t;

  typedef struct {
    logic [LINE_ADDR_W-1:0] addr;
    bit                     error;
    bit                     last;
    int                     burst;
  } rbeat_t;

  typedef struct {
    logic [LINE_ADDR_W-1:0] addr;
    int                     id;
    int                     epoch;
    longint                 ar_cycle;
    int                     burst;
  } rline_t;

  typedef struct {
    logic [LINE_ADDR_W-1:0] addr;
    logic [DATA_W-1:0]      data;
  } rdata_t;

  typedef struct {
    logic [UQID_W-1:0]      uqid;
    logic [LINE_ADDR_W-1:0] addr;
    longint                 cycle;
    bit                     credit_ok;
    longint                 serial;
  } snoop_t;

  typedef struct {
    logic [LINE_ADDR_W-1:0] addr;
    longint                 go_cycle;
    longint                 pull_cycle;
  } retired_t;

  // A walk request is outstanding from its allocation, which lies between
  // floor (the walk's start or the GO of the line's previous request) and
  // its cycle at the pins.
  typedef struct {
    longint                 floor;
    longint                 req;
    longint                 go;
    bit                     has_go;
    bit                     invalid_possible;
    bit                     invalid_definite;
  } walk_request_t;

  typedef struct {
    longint                 lo;
    longint                 hi;
    int                     source;
  } clear_t;

  // ==========================================================================
  // State
  // ==========================================================================
  wline_t   wlines[int];
  wburst_t  wbursts[int];
  int       write_waiting[$];
  int       w_open[$];
  wbeat_t   w_early[$];
  int       b_order[$];
  int       next_line   = 0;
  int       next_burst  = 0;

  entry_t   entries[TRACKER_DEPTH];
  int       pull_serial[int];
  longint   pull_cycle_of[int];
  retired_t retired[$];

  rbeat_t   r_expect[256][$];
  rline_t   read_waiting[$];
  int       ar_left[int];
  int       next_ar     = 0;
  int       read_lines_linked = 0;
  bit       read_lines_over   = 1'b0;
  rdata_t   read_returned[$];
  bit       slot_busy[SLOT_COUNT];
  logic [LINE_ADDR_W-1:0] slot_addr[SLOT_COUNT];
  int       slot_epoch[SLOT_COUNT];

  snoop_t   snoops[$];
  longint   snoop_serial = 0;
  longint   unsearched[$];
  longint   search_of[longint];

  // Credits at the pins, both directions
  int       d2h_credits[3];
  int       h2d_held[3];
  int       h2d_initial_seen[3];
  longint   h2d_last_initial[3];
  int       advertised[3];

  // Resets as seen at the pins
  int       core_low    = 0;
  int       core_high   = 0;
  int       core_run    = 0;
  int       fab_low     = 0;
  int       fab_high    = 0;
  int       fab_run     = 0;
  int       apb_low     = 0;
  int       apb_high    = 0;
  int       apb_run     = 0;
  int       fab_epoch   = 0;
  bit       link_live   = 1'b0;
  logic     link_pin    = 1'b0;

  // Walk
  logic [31:0] reg_page_lo   = '0;
  logic [7:0]  reg_page_hi   = '0;
  logic        reg_irq_en    = 1'b0;
  logic [PAGE_ADDR_W-1:0] walk_page = '0;
  bit          walk_running  = 1'b0;
  bit          walk_started  = 1'b0;
  longint      walk_start    = -1;
  longint      walk_maybe_done = -1;
  bit          walk_end_unsure = 1'b0;
  bit          walk_seen_once[WALK_LINES];
  walk_request_t walk_requests[WALK_LINES][$];
  clear_t      walk_clears[WALK_LINES][$];
  int          walk_outstanding = 0;
  int          walks_completed  = 0;
  int          walk_rerequests  = 0;
  longint      walk_first_request = -1;
  longint      walk_first_data  = 0;
  longint      walk_done_data   = 0;
  bit          done_seen       = 1'b0;
  int          clear_source    = 0;

  // Counters for the tests and figures
  int       expected_errors  = 0;
  longint   d2h_data_lines   = 0;
  longint   r_lines          = 0;
  longint   w_lines          = 0;
  longint   d2h_req_lines    = 0;
  longint   rdcurr_lines     = 0;
  longint   h2d_data_lines   = 0;
  longint   walk_requests_total = 0;
  int       max_pull_latency  = 0;
  int       max_snoop_latency = 0;
  int       max_data_turnaround = 0;
  int       max_data_wait       = 0;
  bit       turnaround_check    = 1'b0;
  longint   last_data_credit    = 0;
  longint   data_arrivals[$];
  int       dropped_messages    = 0;
  int       double_drops        = 0;
  longint   last_aw_cycle       = -1;
  longint   last_w_cycle        = -1;
  longint   last_ar_cycle       = -1;
  longint   last_go_cycle[int];
  longint   last_pull_cycle[int];
  int       snoops_answered   = 0;
  int       fwdm_answers      = 0;
  int       hitse_answers     = 0;
  longint   last_go_pull_pair = 0;
  int       b_count           = 0;
  longint   occupancy         = 0;
  bit       check_outputs     = 1'b1;
  longint   last_progress     = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [LINE_ADDR_W-1:0] line_of(logic [AXI_ADDR_W-1:0] addr);
    return addr[AXI_ADDR_W-1:6];
  endfunction

  function automatic bit burst_supported(logic [AXI_ADDR_W-1:0] addr, logic [7:0] len, logic [2:0] size,
                                         logic [1:0] burst);
    return size == 3'd6 && burst == 2'd1 && addr[5:0] == 6'd0 && (int'(addr[11:6]) + int'(len)) <= 63;
  endfunction

  function automatic logic [2:0] expected_write_opcode(wline_t line);
    if (line.evict) begin
      return D2H_DIRTYEVICT;
    end
    return (line.strb == '1) ? D2H_ITOMWR : D2H_WOWRINV;
  endfunction

  function automatic bit in_walk_page(logic [LINE_ADDR_W-1:0] addr);
    return walk_started && addr[LINE_ADDR_W-1:6] == walk_page;
  endfunction

  function automatic bit near(longint a, longint b);
    return (a - b <= TOL) && (b - a <= TOL);
  endfunction

  function automatic void count_error();
    dropped_messages++;
    if (expected_errors < 16'hFFFF) begin
      expected_errors++;
    end
  endfunction

  // ==========================================================================
  // Queries for the tests
  // ==========================================================================
  function automatic int outstanding();
    int count;
    count = b_order.size() + read_waiting.size() + snoops.size() + pull_serial.size();
    for (int id = 0; id < 256; id++) begin
      count += r_expect[id].size();
    end
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      count += int'(entries[entry].busy);
    end
    foreach (wlines[serial]) begin
      if (!wlines[serial].optional && !(wlines[serial].got_go && wlines[serial].got_pull)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int busy_entries();
    int count;
    count = 0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      count += int'(entries[entry].busy);
    end
    return count;
  endfunction

  // Entries of DMA writes, from the request at the pins to the last answer
  function automatic int write_entries();
    int count;
    count = 0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      count += int'(entries[entry].busy && !entries[entry].walk);
    end
    return count;
  endfunction

  function automatic int write_buffer_lines();
    return int'(w_lines - d2h_data_lines);
  endfunction

  // Drain check
  function automatic void check_drained(string where);
    int left;
    left = 0;
    foreach (wlines[serial]) begin
      if (!wlines[serial].optional && !wlines[serial].got_data) begin
        bench_fail($sformatf("%s: write line 0x%0h of burst %0d never completed (requested %0d, GO %0d, pull %0d)",
                             where, wlines[serial].addr, wlines[serial].burst, wlines[serial].requested,
                             wlines[serial].got_go, wlines[serial].got_pull));
        left++;
        if (left > 4) begin
          break;
        end
      end
    end
    if (b_order.size() > 0) begin
      bench_fail($sformatf("%s: %0d write bursts have no B, the first with ID %0d", where, b_order.size(),
                           wbursts[b_order[0]].id));
    end
    for (int id = 0; id < 256; id++) begin
      if (r_expect[id].size() > 0) begin
        bench_fail($sformatf("%s: ID %0d is still owed %0d read beats", where, id, r_expect[id].size()));
      end
    end
    foreach (read_waiting[index]) begin
      if (read_waiting[index].epoch == fab_epoch) begin
        bench_fail($sformatf("%s: read line 0x%0h never sent RdCurr", where, read_waiting[index].addr));
        break;
      end
    end
    if (snoops.size() > 0) begin
      bench_fail($sformatf("%s: %0d snoops never answered", where, snoops.size()));
    end
    if (pull_serial.size() > 0) begin
      bench_fail($sformatf("%s: %0d write pulls never got data", where, pull_serial.size()));
    end
  endfunction

  // Credit count when idle
  function automatic void check_credits_idle(string where);
    string names[3] = '{"request", "response", "data"};
    for (int channel = 0; channel < 3; channel++) begin
      if (h2d_held[channel] != advertised[channel]) begin
        bench_fail($sformatf("%s: the host holds %0d H2D %s credits, the bridge advertises %0d", where,
                             h2d_held[channel], names[channel], advertised[channel]));
      end
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  initial begin
    advertised[0] = H2D_REQ_CREDITS;
    advertised[1] = H2D_RSP_CREDITS;
    advertised[2] = H2D_DATA_CREDITS;
    for (int channel = 0; channel < 3; channel++) begin
      d2h_credits[channel]      = 0;
      h2d_held[channel]         = 0;
      h2d_initial_seen[channel] = 0;
      h2d_last_initial[channel] = 0;
    end
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      entries[entry] = '{default: 0};
    end
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      slot_busy[slot]  = 1'b0;
      slot_addr[slot]  = '0;
      slot_epoch[slot] = 0;
    end
    for (int line = 0; line < WALK_LINES; line++) begin
      walk_seen_once[line] = 1'b0;
    end
  end

  function automatic void clear_link();
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      entries[entry] = '{default: 0};
    end
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      slot_busy[slot] = 1'b0;
    end
    pull_serial.delete();
    pull_cycle_of.delete();
    snoops.delete();
    unsearched.delete();
    search_of.delete();
    retired.delete();
    for (int channel = 0; channel < 3; channel++) begin
      d2h_credits[channel]      = 0;
      h2d_held[channel]         = 0;
      h2d_initial_seen[channel] = 0;
    end
    data_arrivals.delete();
    read_lines_linked = 0;
    if (walk_running) begin
      note("the walk in progress is abandoned by the core reset");
    end
    walk_running     = 1'b0;
    walk_started     = 1'b0;
    walk_outstanding = 0;
    done_seen        = 1'b0;
    expected_errors  = 0;
  endfunction

  // A reset of the fabric side abandons every AXI transaction. Lines that
  // the core may still hold stay, as optional, with their old epoch.
  function automatic void abandon_axi(bit core_too);
    b_order.delete();
    w_open.delete();
    w_early.delete();
    for (int id = 0; id < 256; id++) begin
      r_expect[id].delete();
    end
    ar_left.delete();
    read_lines_linked = 0;
    if (core_too) begin
      read_returned.delete();
      wlines.delete();
      wbursts.delete();
      write_waiting.delete();
      read_waiting.delete();
    end else begin
      foreach (wlines[serial]) begin
        wlines[serial].optional = 1'b1;
      end
    end
    fab_epoch++;
  endfunction

  // ==========================================================================
  // Core clock: link channels
  // ==========================================================================
  always @(posedge clk_core) begin
    // Reset windows, counted in core cycles
    if (!rst_core_n) begin
      core_low++;
      core_high = 0;
      if (core_low == 1) begin
        trace("RESET core 0");
      end
    end else begin
      if (core_low > 0) begin
        trace("RESET core 1");
        core_run = core_low;
      end
      core_low = 0;
      core_high++;
    end
    if (!rst_core_n && core_low == 5) begin
      clear_link();
    end
    if (!rst_core_n && core_low == 12) begin
      abandon_axi(1'b1);
    end

    if (link_rst_n != link_pin) begin
      trace($sformatf("RESET link %0d", link_rst_n));
      link_pin = link_rst_n;
    end
    // Messages already at the pins when rst_core_n falls still count: the
    // bridge's own reset asserts up to three cycles later.
    link_live = rst_core_n ? (core_high > 3 && link_rst_n) : (core_low <= 3 && link_live);

    check_link_quiet();
    if (rst_core_n && core_high > 3) begin
      check_link_known();
    end
    if (link_live) begin
      sample_link();
    end else begin
      d2h_credits[0] = 0;
      d2h_credits[1] = 0;
      d2h_credits[2] = 0;
    end

    if (clk_fab) begin
      sample_fabric();
    end
    check_read_lines();
  end

  // A read line holds its place in the read buffer from its RdCurr to its
  // beat on R. An R beat in the same cycle as a RdCurr frees its place first.
  function automatic void check_read_lines();
    if (read_lines_linked > SLOT_COUNT && !read_lines_over) begin
      bench_fail($sformatf("%0d read lines between RdCurr and R, the read buffer holds %0d", read_lines_linked,
                           SLOT_COUNT));
    end
    read_lines_over = read_lines_linked > SLOT_COUNT;
  endfunction

  // Link outputs during reset
  function automatic void check_link_quiet();
    bit quiet;
    quiet = (!rst_core_n && core_low >= 5) || (rst_core_n && core_high >= 1 && core_high <= 3 && core_run >= 5);
    if (quiet && check_outputs) begin
      if (d2h_req_valid || d2h_rsp_valid || d2h_data_valid || h2d_req_credit || h2d_rsp_credit || h2d_data_credit) begin
        bench_fail($sformatf("link output active while the core is in reset (req %0d rsp %0d data %0d credits %0d%0d%0d)",
                             d2h_req_valid, d2h_rsp_valid, d2h_data_valid, h2d_req_credit, h2d_rsp_credit,
                             h2d_data_credit));
      end
    end
    // The first message or credit comes eight cycles after the reset has left the block.
    if (rst_core_n && core_high >= 1 && core_high < 12 && core_run >= 5 && check_outputs) begin
      if (d2h_req_valid || d2h_rsp_valid || d2h_data_valid || h2d_req_credit || h2d_rsp_credit || h2d_data_credit) begin
        bench_fail($sformatf("link output active %0d core cycles after rst_core_n rose", core_high));
      end
    end
  endfunction

  // Unknown control outputs after reset
  function automatic void check_link_known();
    if ($isunknown({d2h_req_valid, d2h_rsp_valid, d2h_data_valid, h2d_req_credit, h2d_rsp_credit, h2d_data_credit})) begin
      bench_fail("a link valid or credit output is unknown after rst_core_n");
    end
    if (d2h_req_valid && $isunknown({d2h_req_opcode, d2h_req_addr, d2h_req_cqid})) begin
      bench_fail("a D2H request carries unknown bits");
    end
    if (d2h_rsp_valid && $isunknown({d2h_rsp_opcode, d2h_rsp_uqid})) begin
      bench_fail("a D2H response carries unknown bits");
    end
    if (d2h_data_valid && $isunknown({d2h_data_uqid, d2h_data_be})) begin
      bench_fail("a D2H data message carries an unknown UQID or byte enable");
    end
  endfunction

  function automatic void sample_link();
    int drops;
    bit response_dropped;
    // Messages are checked against the credits of earlier cycles.
    if (d2h_req_valid) begin
      use_d2h_credit(0, "request");
      on_d2h_request();
    end
    if (d2h_rsp_valid) begin
      use_d2h_credit(1, "response");
      on_d2h_response();
    end
    if (d2h_data_valid) begin
      use_d2h_credit(2, "data");
      on_d2h_data();
    end
    if (h2d_req_valid) begin
      use_h2d_credit(0, "request");
      on_snoop();
    end
    drops = dropped_messages;
    if (h2d_rsp_valid) begin
      use_h2d_credit(1, "response");
      on_h2d_response();
    end
    response_dropped = dropped_messages != drops;
    drops = dropped_messages;
    if (h2d_data_valid) begin
      use_h2d_credit(2, "data");
      data_arrivals.push_back(now_cycle);
      on_h2d_data();
    end
    if (response_dropped && dropped_messages != drops) begin
      double_drops++;
    end

    if (d2h_req_credit) begin
      take_d2h_credit(0, "d2h_req");
    end
    if (d2h_rsp_credit) begin
      take_d2h_credit(1, "d2h_rsp");
    end
    if (d2h_data_credit) begin
      take_d2h_credit(2, "d2h_data");
    end
    if (h2d_req_credit) begin
      take_h2d_credit(0, "h2d_req");
    end
    if (h2d_rsp_credit) begin
      take_h2d_credit(1, "h2d_rsp");
    end
    if (h2d_data_credit) begin
      take_h2d_credit(2, "h2d_data");
    end
  endfunction

  // ==========================================================================
  // Credits
  // ==========================================================================
  function automatic void use_d2h_credit(int channel, string name);
    if (d2h_credits[channel] <= 0) begin
      bench_fail($sformatf("D2H %s sent with no credit", name));
    end else begin
      d2h_credits[channel]--;
    end
  endfunction

  function automatic void take_d2h_credit(int channel, string name);
    trace($sformatf("CREDIT %s", name));
    d2h_credits[channel]++;
    if (d2h_credits[channel] > D2H_CREDIT_LIMIT) begin
      bench_fail($sformatf("the host gave more than %0d %s credits", D2H_CREDIT_LIMIT, name));
    end
  endfunction

  function automatic void use_h2d_credit(int channel, string name);
    if (h2d_held[channel] <= 0) begin
      bench_fail($sformatf("the host sent an H2D %s with no credit", name));
    end else begin
      h2d_held[channel]--;
    end
  endfunction

  // The initial credits of each channel arrive as consecutive pulses, and no
  // channel ever holds more than it advertises.
  function automatic void take_h2d_credit(int channel, string name);
    trace($sformatf("CREDIT %s", name));
    h2d_held[channel]++;
    if (channel == 0 && h2d_initial_seen[channel] >= advertised[channel] && unsearched.size() > 0) begin
      search_of[unsearched.pop_front()] = now_cycle;
    end
    if (h2d_held[channel] > advertised[channel]) begin
      bench_fail($sformatf("the bridge returned more %s credits than the %0d it advertises", name,
                           advertised[channel]));
    end
    if (channel == 2 && h2d_initial_seen[channel] >= advertised[channel] && data_arrivals.size() > 0) begin
      check_data_turnaround(data_arrivals.pop_front());
    end
    if (h2d_initial_seen[channel] < advertised[channel]) begin
      if (h2d_initial_seen[channel] > 0 && h2d_last_initial[channel] != now_cycle - 1) begin
        bench_fail($sformatf("initial %s credits are not consecutive pulses", name));
      end
      h2d_initial_seen[channel]++;
      h2d_last_initial[channel] = now_cycle;
    end
  endfunction

  // The bridge's part of the H2D data credit loop is 2 core cycles while the
  // read buffer takes one line per fabric cycle. A line that lands behind
  // another may wait for it, so each line is timed from its arrival or from
  // the credit of the line before, whichever is later.
  function automatic void check_data_turnaround(longint arrival);
    longint start;
    start = (last_data_credit > arrival) ? last_data_credit : arrival;
    last_data_credit = now_cycle;
    if (!turnaround_check) begin
      return;
    end
    if (now_cycle - arrival > max_data_turnaround) begin
      max_data_turnaround = int'(now_cycle - arrival);
    end
    // Only a new longest wait is reported, so a slow bridge fails once or twice.
    if (now_cycle - start > 2 && now_cycle - start > max_data_wait) begin
      bench_fail($sformatf("H2D data credit for the line of cycle %0d returned %0d core cycles after it could leave the landing buffer, the bound is 2",
                           arrival, now_cycle - start));
    end
    if (now_cycle - start > max_data_wait) begin
      max_data_wait = int'(now_cycle - start);
    end
  endfunction

  // ==========================================================================
  // D2H requests
  // ==========================================================================
  function automatic void on_d2h_request();
    logic [2:0]             opcode;
    logic [LINE_ADDR_W-1:0] addr;
    logic [CQID_W-1:0]      cqid;
    opcode = d2h_req_opcode;
    addr   = d2h_req_addr;
    cqid   = d2h_req_cqid;
    trace($sformatf("D2HREQ op=%0d addr=%0h cqid=%0h", opcode, addr, cqid));
    d2h_req_lines++;
    last_progress = now_cycle;
    if (cqid[11:9] != 3'd0) begin
      bench_fail($sformatf("%s cqid 0x%0h has bits 11 to 9 set", d2h_req_name(opcode), cqid));
    end
    case (opcode)
      D2H_RDCURR:      on_rdcurr(addr, cqid);
      D2H_RDOWNNODATA: on_walk_request(addr, cqid);
      D2H_ITOMWR, D2H_WOWRINV, D2H_DIRTYEVICT: on_write_request(opcode, addr, cqid);
      default: bench_fail($sformatf("D2H request with opcode %0d", opcode));
    endcase
  endfunction

  // Lines across a fabric reset
  function automatic void check_epoch(int epoch, logic [LINE_ADDR_W-1:0] addr);
    if (epoch != fab_epoch) begin
      return;
    end
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (entries[entry].busy && !entries[entry].walk && entries[entry].epoch != fab_epoch) begin
        bench_fail($sformatf("line 0x%0h from after the fabric reset issued while entry %0d from before it is open",
                             addr, entry));
        break;
      end
    end
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (slot_busy[slot] && slot_epoch[slot] != fab_epoch) begin
        bench_fail($sformatf("line 0x%0h from after the fabric reset issued while read slot %0d from before it is open",
                             addr, slot));
        break;
      end
    end
    // Whatever from before has not issued by now never will.
    for (int index = write_waiting.size() - 1; index >= 0; index--) begin
      if (wlines[write_waiting[index]].epoch != fab_epoch) begin
        wlines.delete(write_waiting[index]);
        write_waiting.delete(index);
      end
    end
    for (int index = read_waiting.size() - 1; index >= 0; index--) begin
      if (read_waiting[index].epoch != fab_epoch) begin
        read_waiting.delete(index);
      end
    end
  endfunction

  function automatic void on_rdcurr(logic [LINE_ADDR_W-1:0] addr, logic [CQID_W-1:0] cqid);
    int     slot;
    int     found;
    rline_t line;
    rdcurr_lines++;
    if (!cqid[CQID_READ_BIT]) begin
      bench_fail($sformatf("RdCurr for 0x%0h names tracker entry %0d", addr, cqid[7:0]));
      return;
    end
    slot = int'(cqid[7:0]);
    if (slot_busy[slot]) begin
      bench_fail($sformatf("RdCurr for 0x%0h reuses read slot %0d, which still waits for data", addr, slot));
    end
    found = -1;
    foreach (read_waiting[index]) begin
      if (read_waiting[index].addr == addr) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      bench_fail($sformatf("RdCurr for 0x%0h, which no accepted read asks for", addr));
      return;
    end
    line = read_waiting[found];
    read_waiting.delete(found);
    check_epoch(line.epoch, addr);
    if (line.epoch == fab_epoch) begin
      read_lines_linked++;
      ar_done_line(line.burst);
    end

    // A write requested before the read was accepted is allocated first, so it retires first.
    foreach (wlines[serial]) begin
      if (wlines[serial].addr == addr && wlines[serial].requested && wlines[serial].req_cycle < line.ar_cycle
          && !(wlines[serial].got_go && wlines[serial].got_pull)) begin
        bench_fail($sformatf("RdCurr for 0x%0h sent before the earlier write to the line retired", addr));
      end
    end

    slot_busy[slot]  = 1'b1;
    slot_addr[slot]  = addr;
    slot_epoch[slot] = line.epoch;
  endfunction

  function automatic void on_write_request(logic [2:0] opcode, logic [LINE_ADDR_W-1:0] addr, logic [CQID_W-1:0] cqid);
    int     entry;
    int     found;
    int     serial;
    found = -1;
    foreach (write_waiting[index]) begin
      if (wlines[write_waiting[index]].addr == addr) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      bench_fail($sformatf("%s for 0x%0h, which no accepted write line asks for", d2h_req_name(opcode), addr));
      return;
    end
    serial = write_waiting[found];
    write_waiting.delete(found);
    check_epoch(wlines[serial].epoch, addr);

    if (opcode != expected_write_opcode(wlines[serial])) begin
      bench_fail($sformatf("line 0x%0h with strobes %0h and user %0d sent as %s, expected %s", addr,
                           wlines[serial].strb, wlines[serial].evict, d2h_req_name(opcode),
                           d2h_req_name(expected_write_opcode(wlines[serial]))));
    end

    // Write after write on one line
    foreach (wlines[other]) begin
      if (other < serial && wlines[other].addr == addr && wlines[other].requested
          && !(wlines[other].got_go && wlines[other].got_pull)) begin
        bench_fail($sformatf("%s for 0x%0h sent before the earlier write to the line retired",
                             d2h_req_name(opcode), addr));
      end
    end

    // Walker against DMA write
    for (int other = 0; other < TRACKER_DEPTH; other++) begin
      if (entries[other].busy && entries[other].walk && entries[other].addr == addr) begin
        bench_fail($sformatf("%s for 0x%0h sent while the walker's RdOwnNoData for the line has no GO",
                             d2h_req_name(opcode), addr));
      end
    end

    if (cqid[CQID_READ_BIT] || int'(cqid[7:0]) >= TRACKER_DEPTH) begin
      bench_fail($sformatf("%s for 0x%0h names cqid 0x%0h, which is no tracker entry", d2h_req_name(opcode), addr, cqid));
      return;
    end
    entry = int'(cqid[7:0]);
    if (entries[entry].busy) begin
      bench_fail($sformatf("%s for 0x%0h reuses entry %0d before it retired", d2h_req_name(opcode), addr, entry));
    end
    entries[entry] = '{busy: 1'b1, walk: 1'b0, serial: serial, epoch: wlines[serial].epoch, addr: addr,
                       opcode: opcode, req_cycle: now_cycle, go_cycle: 0, pull_cycle: 0, got_go: 1'b0,
                       got_pull: 1'b0};
    wlines[serial].requested = 1'b1;
    wlines[serial].entry     = entry;
    wlines[serial].req_cycle = now_cycle;

    // A DMA write on a line of the page clears its owned bit somewhere between
    // its acceptance and its request.
    if (walk_running && in_walk_page(addr)) begin
      add_walk_clear(int'(addr[5:0]), wlines[serial].accept_cycle, now_cycle, -1);
    end
  endfunction

  // ==========================================================================
  // Walk
  // ==========================================================================
  function automatic void add_walk_clear(int line, longint lo, longint hi, int source);
    clear_t clear;
    int     last;
    clear.lo     = lo;
    clear.hi     = hi;
    clear.source = source;
    walk_clears[line].push_back(clear);
    last = walk_requests[line].size() - 1;
    if (last >= 0) begin
      if (lo >= walk_requests[line][last].req + TOL) begin
        walk_requests[line][last].invalid_definite = 1'b1;
        walk_requests[line][last].invalid_possible = 1'b1;
      end else if (hi >= walk_requests[line][last].floor - TOL) begin
        walk_requests[line][last].invalid_possible = 1'b1;
      end
    end
  endfunction

  function automatic void start_walk_tracking();
    walk_started     = 1'b1;
    walk_running     = 1'b1;
    walk_page        = {reg_page_hi, reg_page_lo};
    walk_start       = now_cycle;
    walk_maybe_done  = -1;
    walk_outstanding = 0;
    done_seen        = 1'b0;
    walk_first_request = -1;
    for (int line = 0; line < WALK_LINES; line++) begin
      walk_seen_once[line] = 1'b0;
      walk_requests[line].delete();
      walk_clears[line].delete();
    end
  endfunction

  function automatic void on_walk_request(logic [LINE_ADDR_W-1:0] addr, logic [CQID_W-1:0] cqid);
    int            line;
    int            entry;
    int            last;
    walk_request_t request;
    walk_requests_total++;
    if (!walk_running) begin
      bench_fail($sformatf("RdOwnNoData for 0x%0h with no walk started", addr));
      return;
    end
    if (!in_walk_page(addr)) begin
      bench_fail($sformatf("RdOwnNoData for 0x%0h, outside the page 0x%0h being walked", addr, walk_page));
      return;
    end
    line = int'(addr[5:0]);
    if (walk_first_request < 0) begin
      walk_first_request = now_cycle;
      walk_first_data    = d2h_data_lines;
    end

    if (!walk_seen_once[line]) begin
      // Lowest line first: a lower line may be passed over only while a DMA
      // write to it is open, since the walker waits for that write to retire.
      for (int lower = 0; lower < line; lower++) begin
        if (!walk_seen_once[lower] && !write_open({walk_page, 6'(lower)})) begin
          bench_fail($sformatf("walk line %0d first requested before line %0d, which no DMA write held back",
                               line, lower));
          break;
        end
      end
      walk_seen_once[line] = 1'b1;
    end else begin
      // Second request for a line
      last = walk_requests[line].size() - 1;
      walk_rerequests++;
      if (!walk_requests[line][last].invalid_possible) begin
        bench_fail($sformatf("walk line %0d requested again although nothing cleared its owned bit", line));
      end
      if (!walk_requests[line][last].has_go) begin
        bench_fail($sformatf("walk line %0d requested again before the GO of its previous request", line));
      end
    end

    walk_outstanding++;
    if (walk_outstanding > WALK_OUTSTANDING) begin
      bench_fail($sformatf("the walker has %0d RdOwnNoData without GO", walk_outstanding));
    end

    foreach (wlines[serial]) begin
      if (wlines[serial].addr == addr && wlines[serial].requested && !(wlines[serial].got_go && wlines[serial].got_pull)) begin
        bench_fail($sformatf("RdOwnNoData for 0x%0h sent before the DMA write to the line retired", addr));
      end
    end

    if (cqid[CQID_READ_BIT] || int'(cqid[7:0]) >= TRACKER_DEPTH) begin
      bench_fail($sformatf("RdOwnNoData for 0x%0h names cqid 0x%0h, which is no tracker entry", addr, cqid));
      return;
    end
    entry = int'(cqid[7:0]);
    if (entries[entry].busy) begin
      bench_fail($sformatf("RdOwnNoData for 0x%0h reuses entry %0d before it retired", addr, entry));
    end
    entries[entry] = '{busy: 1'b1, walk: 1'b1, serial: -1, epoch: fab_epoch, addr: addr, opcode: D2H_RDOWNNODATA,
                       req_cycle: now_cycle, go_cycle: 0, pull_cycle: 0, got_go: 1'b0, got_pull: 1'b0};
    last = walk_requests[line].size() - 1;
    request = '{floor: (last >= 0) ? walk_requests[line][last].go : walk_start, req: now_cycle, go: 0, has_go: 1'b0,
                invalid_possible: 1'b0, invalid_definite: 1'b0};
    // A clear between the earliest allocation and now may have made it stale already.
    for (int index = 0; index < walk_clears[line].size(); index++) begin
      if (walk_clears[line][index].hi >= request.floor - TOL) begin
        request.invalid_possible = 1'b1;
      end
    end
    walk_requests[line].push_back(request);
    walk_maybe_done = -1;
  endfunction

  // DMA write open on a line
  function automatic bit write_open(logic [LINE_ADDR_W-1:0] addr);
    foreach (wlines[serial]) begin
      if (wlines[serial].addr == addr && !(wlines[serial].got_go && wlines[serial].got_pull)) begin
        return 1'b1;
      end
    end
    foreach (retired[index]) begin
      if (retired[index].addr == addr && (retired[index].go_cycle > now_cycle - 2 * TOL
                                          || retired[index].pull_cycle > now_cycle - 2 * TOL)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit line_owned(int line, bit definite);
    int last;
    last = walk_requests[line].size() - 1;
    if (last < 0 || !walk_requests[line][last].has_go) begin
      return 1'b0;
    end
    return definite ? !walk_requests[line][last].invalid_possible : !walk_requests[line][last].invalid_definite;
  endfunction

  function automatic void on_walk_go(int entry);
    int line;
    int last;
    bit all;
    line = int'(entries[entry].addr[5:0]);
    walk_outstanding--;
    last = walk_requests[line].size() - 1;
    if (last >= 0) begin
      walk_requests[line][last].has_go = 1'b1;
      walk_requests[line][last].go     = now_cycle;
    end
    all = 1'b1;
    walk_end_unsure = 1'b0;
    for (int other = 0; other < WALK_LINES; other++) begin
      all &= line_owned(other, 1'b0);
      walk_end_unsure |= !line_owned(other, 1'b1);
    end
    if (all && walk_outstanding == 0) begin
      walk_maybe_done = now_cycle;
      walk_done_data  = d2h_data_lines;
    end
  endfunction

  // DONE reported: every line must be owned, unless a clear came so late
  // that it may follow the cycle in which DONE rose.
  function automatic void check_done(longint seen_cycle, string how);
    int last;
    if (done_seen || !walk_started) begin
      return;
    end
    done_seen = 1'b1;
    for (int line = 0; line < WALK_LINES; line++) begin
      last = walk_requests[line].size() - 1;
      if (last < 0 || !walk_requests[line][last].has_go) begin
        bench_fail($sformatf("%s shows DONE while walk line %0d has no GO", how, line));
        continue;
      end
      if (walk_requests[line][last].invalid_definite) begin
        for (int index = 0; index < walk_clears[line].size(); index++) begin
          if (walk_clears[line][index].lo >= walk_requests[line][last].req + TOL
              && walk_clears[line][index].hi < seen_cycle - 160) begin
            bench_fail($sformatf("%s shows DONE while walk line %0d was cleared at cycle %0d and not requested again",
                                 how, line, walk_clears[line][index].lo));
            break;
          end
        end
      end
    end
    walk_running = 1'b0;
    walks_completed++;
  endfunction

  // The snoop answers that the walk allows, bit 0 RspIHitI and bit 1 RspIHitSE
  function automatic logic [1:0] walk_answers(int line, longint snoop_cycle, int source);
    int     latest;
    bit     uncertain;
    uncertain = 1'b0;
    if (walk_maybe_done >= 0) begin
      if (snoop_cycle > walk_maybe_done + TOL) begin
        return walk_end_unsure ? 2'b11 : 2'b01;
      end
      if (near(snoop_cycle, walk_maybe_done)) begin
        uncertain = 1'b1;
      end
    end
    for (int index = 0; index < walk_requests[line].size(); index++) begin
      if (near(walk_requests[line][index].req, snoop_cycle)) begin
        uncertain = 1'b1;
      end
      if (walk_requests[line][index].has_go && near(walk_requests[line][index].go, snoop_cycle)) begin
        uncertain = 1'b1;
      end
    end
    for (int index = 0; index < walk_clears[line].size(); index++) begin
      if (walk_clears[line][index].source != source && walk_clears[line][index].lo - TOL <= snoop_cycle
          && snoop_cycle <= walk_clears[line][index].hi + TOL) begin
        uncertain = 1'b1;
      end
    end
    foreach (write_waiting[index]) begin
      if (wlines[write_waiting[index]].addr == {walk_page, 6'(line)}
          && wlines[write_waiting[index]].accept_cycle <= snoop_cycle + TOL) begin
        uncertain = 1'b1;
      end
    end
    if (uncertain) begin
      return 2'b11;
    end

    latest = -1;
    for (int index = 0; index < walk_requests[line].size(); index++) begin
      if (walk_requests[line][index].req < snoop_cycle) begin
        latest = index;
      end
    end
    if (latest < 0 || !walk_requests[line][latest].has_go || walk_requests[line][latest].go > snoop_cycle) begin
      return 2'b01;
    end
    for (int index = 0; index < walk_clears[line].size(); index++) begin
      if (walk_clears[line][index].source != source && walk_clears[line][index].hi < snoop_cycle) begin
        if (walk_clears[line][index].lo >= walk_requests[line][latest].req + TOL) begin
          return 2'b01;
        end
        if (walk_clears[line][index].hi >= walk_requests[line][latest].floor - TOL) begin
          uncertain = 1'b1;
        end
      end
    end
    return uncertain ? 2'b11 : 2'b10;
  endfunction

  // ==========================================================================
  // Snoops
  // ==========================================================================
  function automatic void on_snoop();
    snoop_t snoop;
    snoop.uqid  = h2d_req_uqid;
    snoop.addr  = h2d_req_addr;
    snoop.cycle = now_cycle;
    // The bound holds when a response credit is free for this snoop.
    snoop.credit_ok = d2h_credits[1] > snoops.size();
    snoop.serial    = snoop_serial++;
    trace($sformatf("H2DREQ op=%0d addr=%0h uqid=%0h", h2d_req_opcode, h2d_req_addr, h2d_req_uqid));
    snoops.push_back(snoop);
    unsearched.push_back(snoop.serial);
    if (walk_running && in_walk_page(h2d_req_addr)) begin
      clear_source++;
      add_walk_clear(int'(h2d_req_addr[5:0]), now_cycle, now_cycle, clear_source);
    end
  endfunction

  // Bit 0 RspIHitI, bit 1 RspIHitSE, bit 2 RspIFwdM
  function automatic logic [2:0] snoop_answers(snoop_t snoop, int source);
    bit     fwdm_possible;
    bit     fwdm_definite;
    longint high;
    logic [1:0] walk;
    high = snoop.cycle + TOL;
    if (high > now_cycle) begin
      high = now_cycle;
    end
    fwdm_possible = 1'b0;
    fwdm_definite = 1'b0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (entries[entry].busy && !entries[entry].walk && entries[entry].addr == snoop.addr && entries[entry].got_go
          && !(entries[entry].got_pull && entries[entry].pull_cycle < entries[entry].go_cycle)) begin
        if (entries[entry].go_cycle <= high) begin
          fwdm_possible = 1'b1;
        end
        if (entries[entry].go_cycle < snoop.cycle - TOL) begin
          fwdm_definite = 1'b1;
        end
      end
    end
    foreach (retired[index]) begin
      if (retired[index].addr == snoop.addr && retired[index].go_cycle < retired[index].pull_cycle
          && retired[index].go_cycle <= high && retired[index].pull_cycle > snoop.cycle - TOL) begin
        fwdm_possible = 1'b1;
        if (retired[index].go_cycle < snoop.cycle - TOL && retired[index].pull_cycle > snoop.cycle + TOL) begin
          fwdm_definite = 1'b1;
        end
      end
    end
    walk = 2'b01;
    if (walk_started && walk_running && in_walk_page(snoop.addr)) begin
      walk = walk_answers(int'(snoop.addr[5:0]), snoop.cycle, source);
    end
    if (fwdm_definite) begin
      return 3'b100;
    end
    return {fwdm_possible, walk};
  endfunction

  // Something that a snoop's answer depends on changed in a window of cycles.
  function automatic bit line_changed(logic [LINE_ADDR_W-1:0] addr, longint lo, longint hi, int source);
    int line;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (entries[entry].busy && entries[entry].addr == addr
          && ((entries[entry].req_cycle >= lo && entries[entry].req_cycle <= hi)
              || (entries[entry].got_go && entries[entry].go_cycle >= lo && entries[entry].go_cycle <= hi)
              || (entries[entry].got_pull && entries[entry].pull_cycle >= lo && entries[entry].pull_cycle <= hi))) begin
        return 1'b1;
      end
    end
    foreach (retired[index]) begin
      if (retired[index].addr == addr && ((retired[index].go_cycle >= lo && retired[index].go_cycle <= hi)
                                          || (retired[index].pull_cycle >= lo && retired[index].pull_cycle <= hi))) begin
        return 1'b1;
      end
    end
    foreach (wlines[serial]) begin
      if (wlines[serial].addr == addr && wlines[serial].accept_cycle <= hi
          && (!wlines[serial].requested || wlines[serial].req_cycle >= lo)) begin
        return 1'b1;
      end
    end
    if (walk_started && in_walk_page(addr)) begin
      line = int'(addr[5:0]);
      for (int index = 0; index < walk_requests[line].size(); index++) begin
        if ((walk_requests[line][index].req >= lo && walk_requests[line][index].req <= hi)
            || (walk_requests[line][index].has_go && walk_requests[line][index].go >= lo
                && walk_requests[line][index].go <= hi)) begin
          return 1'b1;
        end
      end
      for (int index = 0; index < walk_clears[line].size(); index++) begin
        if (walk_clears[line][index].source != source && walk_clears[line][index].hi >= lo
            && walk_clears[line][index].lo <= hi) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void on_d2h_response();
    snoop_t     snoop;
    snoop_t     searched;
    longint     search;
    logic [2:0] allowed;
    int         latency;
    trace($sformatf("D2HRSP op=%0d uqid=%0h", d2h_rsp_opcode, d2h_rsp_uqid));
    if (snoops.size() == 0) begin
      bench_fail($sformatf("%s with UQID 0x%0h and no snoop waiting", d2h_rsp_name(d2h_rsp_opcode), d2h_rsp_uqid));
      return;
    end
    snoop = snoops.pop_front();
    if (snoop.uqid != d2h_rsp_uqid) begin
      bench_fail($sformatf("snoop response carries UQID 0x%0h, the oldest snoop is 0x%0h", d2h_rsp_uqid, snoop.uqid));
    end
    latency = int'(now_cycle - snoop.cycle);
    if (latency > max_snoop_latency) begin
      max_snoop_latency = latency;
    end
    if (snoop.credit_ok && latency > SNOOP_BUDGET) begin
      bench_fail($sformatf("snoop 0x%0h answered after %0d core cycles with a credit free", snoop.uqid, latency));
    end
    allowed = snoop_answers(snoop, clear_source_of(snoop));
    // A snoop is answered from its line's state when it is searched, which is
    // no later than the return of its request credit.
    search = search_of.exists(snoop.serial) ? search_of[snoop.serial] : now_cycle;
    search_of.delete(snoop.serial);
    if (search > snoop.cycle + TOL) begin
      searched = snoop;
      searched.cycle = search;
      allowed |= snoop_answers(searched, clear_source_of(snoop));
      if (line_changed(snoop.addr, snoop.cycle - TOL, search + TOL, clear_source_of(snoop))) begin
        allowed = 3'b111;
      end
    end
    if (d2h_rsp_opcode > 2 || !allowed[d2h_rsp_opcode]) begin
      bench_fail($sformatf("snoop of 0x%0h at cycle %0d answered %s, allowed mask %03b (FwdM SE I)", snoop.addr,
                           snoop.cycle, d2h_rsp_name(d2h_rsp_opcode), allowed));
    end
    snoops_answered++;
    if (d2h_rsp_opcode == D2H_RSPIFWDM) begin
      fwdm_answers++;
    end
    if (d2h_rsp_opcode == D2H_RSPIHITSE) begin
      hitse_answers++;
    end
  endfunction

  function automatic int clear_source_of(snoop_t snoop);
    if (walk_started && in_walk_page(snoop.addr)) begin
      for (int index = 0; index < walk_clears[int'(snoop.addr[5:0])].size(); index++) begin
        if (walk_clears[int'(snoop.addr[5:0])][index].lo == snoop.cycle
            && walk_clears[int'(snoop.addr[5:0])][index].source > 0) begin
          return walk_clears[int'(snoop.addr[5:0])][index].source;
        end
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // H2D responses and data
  // ==========================================================================
  function automatic void on_h2d_response();
    logic [1:0]        opcode;
    logic [CQID_W-1:0] cqid;
    int                entry;
    int                serial;
    retired_t          done;
    opcode = h2d_rsp_opcode;
    cqid   = h2d_rsp_cqid;
    trace($sformatf("H2DRSP op=%0d cqid=%0h uqid=%0h", opcode, cqid, h2d_rsp_uqid));
    entry = int'(cqid[7:0]);
    if (opcode > H2D_WRITEPULL || cqid[CQID_READ_BIT] || entry >= TRACKER_DEPTH || !entries[entry].busy) begin
      count_error();
      return;
    end
    if (opcode == H2D_GO) begin
      if (entries[entry].got_go) begin
        count_error();
        return;
      end
      entries[entry].got_go   = 1'b1;
      entries[entry].go_cycle = now_cycle;
      last_go_cycle[entry]    = now_cycle;
      if (entries[entry].walk) begin
        entries[entry].busy = 1'b0;
        on_walk_go(entry);
        return;
      end
      serial = entries[entry].serial;
      if (wlines.exists(serial)) begin
        wlines[serial].got_go   = 1'b1;
        wlines[serial].go_cycle = now_cycle;
      end
    end else begin
      if (entries[entry].walk || entries[entry].got_pull) begin
        count_error();
        return;
      end
      last_pull_cycle[entry]    = now_cycle;
      entries[entry].got_pull   = 1'b1;
      entries[entry].pull_cycle = now_cycle;
      serial = entries[entry].serial;
      pull_serial[int'(h2d_rsp_uqid)]   = serial;
      pull_cycle_of[int'(h2d_rsp_uqid)] = now_cycle;
      if (wlines.exists(serial)) begin
        wlines[serial].got_pull   = 1'b1;
        wlines[serial].pull_cycle = now_cycle;
      end
    end
    if (entries[entry].got_go && entries[entry].got_pull) begin
      done.addr       = entries[entry].addr;
      done.go_cycle   = entries[entry].go_cycle;
      done.pull_cycle = entries[entry].pull_cycle;
      retired.push_back(done);
      if (retired.size() > 64) begin
        void'(retired.pop_front());
      end
      entries[entry].busy = 1'b0;
    end
  endfunction

  function automatic void on_h2d_data();
    int     slot;
    rdata_t item;
    trace($sformatf("H2DDATA cqid=%0h digest=%016h", h2d_data_cqid, digest(h2d_data_payload)));
    slot = int'(h2d_data_cqid[7:0]);
    h2d_data_lines++;
    if (!h2d_data_cqid[CQID_READ_BIT] || !slot_busy[slot]) begin
      count_error();
      return;
    end
    slot_busy[slot] = 1'b0;
    if (slot_epoch[slot] == fab_epoch) begin
      item.addr = slot_addr[slot];
      item.data = h2d_data_payload;
      read_returned.push_back(item);
    end
  endfunction

  function automatic void on_d2h_data();
    int                serial;
    int                uqid;
    int                latency;
    logic [DATA_W-1:0] mask;
    uqid = int'(d2h_data_uqid);
    trace($sformatf("D2HDATA uqid=%0h be=%016h digest=%016h", d2h_data_uqid, d2h_data_be,
                    digest(d2h_data_payload & byte_mask(d2h_data_be))));
    d2h_data_lines++;
    last_progress = now_cycle;
    if (!pull_serial.exists(uqid)) begin
      bench_fail($sformatf("D2H data with UQID 0x%0h, which no WritePull is waiting on", d2h_data_uqid));
      return;
    end
    serial  = pull_serial[uqid];
    latency = int'(now_cycle - pull_cycle_of[uqid]);
    if (latency > max_pull_latency) begin
      max_pull_latency = latency;
    end
    pull_serial.delete(uqid);
    pull_cycle_of.delete(uqid);
    if (!wlines.exists(serial)) begin
      return;
    end
    mask = byte_mask(wlines[serial].strb);
    if (d2h_data_be != wlines[serial].strb) begin
      bench_fail($sformatf("D2H data for 0x%0h carries byte enables %016h, the strobes were %016h",
                           wlines[serial].addr, d2h_data_be, wlines[serial].strb));
    end else if ((d2h_data_payload & mask) != (wlines[serial].data & mask)) begin
      bench_fail($sformatf("D2H data for 0x%0h differs from the AXI write data", wlines[serial].addr));
    end
    wlines[serial].got_data = 1'b1;
    if (wlines[serial].optional) begin
      wlines.delete(serial);
    end
  endfunction

  // ==========================================================================
  // Fabric clock: AXI
  // ==========================================================================
  bit     b_waiting    = 1'b0;
  logic [AXI_ID_W-1:0] b_held_id;
  logic [1:0]          b_held_resp;
  bit     r_waiting    = 1'b0;
  logic [AXI_ID_W-1:0] r_held_id;
  logic [DATA_W-1:0]   r_held_data;
  logic                r_held_last;

  function automatic void sample_fabric();
    bit quiet;
    if (!rst_fab_n) begin
      fab_low++;
      if (fab_low == 1) begin
        trace("RESET fab 0");
      end
      if (fab_low == 5) begin
        abandon_axi(1'b0);
      end
      fab_high = 0;
    end else begin
      if (fab_low > 0) begin
        trace("RESET fab 1");
        fab_run = fab_low;
      end
      fab_low = 0;
      fab_high++;
    end

    // AXI outputs during reset
    quiet = (!rst_fab_n && fab_low >= 5) || (rst_fab_n && fab_high <= 3 && fab_run >= 5)
         || (!rst_core_n && core_low >= 12) || (rst_core_n && core_high <= 3 && core_run >= 12);
    if (quiet && check_outputs) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        bench_fail($sformatf("AXI output active during reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                             axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end

    if (!quiet && rst_fab_n && fab_high > 3 && rst_core_n && core_high > 3) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        bench_fail("an AXI ready or valid output is unknown after reset");
      end
      if (axi_bvalid && $isunknown({axi_bid, axi_bresp})) begin
        bench_fail("B carries unknown bits");
      end
      if (axi_rvalid && $isunknown({axi_rid, axi_rresp, axi_rlast})) begin
        bench_fail("R carries an unknown ID, response or RLAST");
      end
    end

    // B and R held until taken
    if (b_waiting && rst_fab_n && rst_core_n && !quiet) begin
      if (!axi_bvalid || axi_bid != b_held_id || axi_bresp != b_held_resp) begin
        bench_fail("B changed or dropped before BREADY");
      end
    end
    if (r_waiting && rst_fab_n && rst_core_n && !quiet) begin
      if (!axi_rvalid || axi_rid != r_held_id || axi_rdata != r_held_data || axi_rlast != r_held_last) begin
        bench_fail("R changed or dropped before RREADY");
      end
    end
    b_waiting   = axi_bvalid && !axi_bready;
    b_held_id   = axi_bid;
    b_held_resp = axi_bresp;
    r_waiting   = axi_rvalid && !axi_rready;
    r_held_id   = axi_rid;
    r_held_data = axi_rdata;
    r_held_last = axi_rlast;

    check_ar_ready(quiet);

    // A B in the same cycle as an AW frees its place first.
    if (axi_bvalid && axi_bready) begin
      on_b();
    end
    if (axi_awvalid && axi_awready) begin
      on_aw();
    end
    if (axi_wvalid && axi_wready) begin
      on_w();
    end
    if (axi_rvalid && axi_rready) begin
      on_r();
    end
    if (axi_arvalid && axi_arready) begin
      on_ar();
    end
  endfunction

  function automatic void new_write_line(int burst, int index, wbeat_t beat);
    wline_t line;
    line = '{default: 0};
    line.burst        = burst;
    line.epoch        = fab_epoch;
    line.addr         = line_of(wbursts[burst].addr) + LINE_ADDR_W'(index);
    line.data         = beat.data;
    line.strb         = beat.strb;
    line.evict        = wbursts[burst].user;
    line.accept_cycle = (beat.cycle > wbursts[burst].accept_cycle) ? beat.cycle : wbursts[burst].accept_cycle;
    line.entry        = -1;
    wlines[wbursts[burst].first_line + index] = line;
    write_waiting.push_back(wbursts[burst].first_line + index);
  endfunction

  function automatic void attach_beat(wbeat_t beat);
    int burst;
    burst = w_open[0];
    if (wbursts[burst].supported) begin
      new_write_line(burst, wbursts[burst].beats, beat);
    end
    wbursts[burst].beats++;
    if (wbursts[burst].beats == wbursts[burst].len + 1) begin
      void'(w_open.pop_front());
    end
  endfunction

  function automatic void on_aw();
    wburst_t burst;
    trace($sformatf("AW id=%0h addr=%0h len=%0d size=%0d burst=%0d user=%0d", axi_awid, axi_awaddr, axi_awlen,
                    axi_awsize, axi_awburst, axi_awuser));
    if (b_order.size() >= BURST_TAGS) begin
      bench_fail($sformatf("AW accepted with %0d write bursts already waiting for B", b_order.size()));
    end
    burst.id           = axi_awid;
    burst.addr         = axi_awaddr;
    burst.len          = int'(axi_awlen);
    burst.supported    = burst_supported(axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
    burst.user         = axi_awuser[0];
    burst.first_line   = next_line;
    burst.beats        = 0;
    burst.accept_cycle = now_cycle;
    last_aw_cycle      = now_cycle;
    next_line += burst.len + 1;
    wbursts[next_burst] = burst;
    b_order.push_back(next_burst);
    w_open.push_back(next_burst);
    next_burst++;
    while (w_early.size() > 0 && w_open.size() > 0) begin
      attach_beat(w_early.pop_front());
    end
  endfunction

  function automatic void on_w();
    wbeat_t beat;
    trace($sformatf("W strb=%016h digest=%016h last=%0d", axi_wstrb, digest(axi_wdata & byte_mask(axi_wstrb)),
                    axi_wlast));
    beat.data  = axi_wdata;
    beat.strb  = axi_wstrb;
    beat.cycle = now_cycle;
    last_w_cycle = now_cycle;
    w_lines++;
    if (w_open.size() > 0) begin
      attach_beat(beat);
    end else begin
      w_early.push_back(beat);
    end
  endfunction

  function automatic void on_b();
    int      serial;
    wburst_t burst;
    trace($sformatf("B id=%0h resp=%0d", axi_bid, axi_bresp));
    b_count++;
    last_progress = now_cycle;
    if (b_order.size() == 0) begin
      bench_fail($sformatf("B with ID %0d and no write burst waiting for one", axi_bid));
      return;
    end
    serial = b_order.pop_front();
    burst  = wbursts[serial];
    if (axi_bid != burst.id) begin
      bench_fail($sformatf("B carries ID %0d, the oldest write burst has ID %0d", axi_bid, burst.id));
    end
    if (axi_bresp != (burst.supported ? 2'd0 : 2'd2)) begin
      bench_fail($sformatf("B for ID %0d has BRESP %0d, expected %0d", burst.id, axi_bresp, burst.supported ? 0 : 2));
    end
    if (burst.beats != burst.len + 1) begin
      bench_fail($sformatf("B for ID %0d before its last W beat", burst.id));
    end
    if (burst.supported) begin
      for (int index = 0; index <= burst.len; index++) begin
        int line;
        line = burst.first_line + index;
        if (!wlines.exists(line)) begin
          continue;
        end
        if (!(wlines[line].requested && wlines[line].got_go && wlines[line].got_pull)) begin
          bench_fail($sformatf("B for ID %0d before line 0x%0h retired", burst.id, wlines[line].addr));
        end
        if (wlines[line].got_data) begin
          wlines.delete(line);
        end else begin
          wlines[line].optional = 1'b1;
        end
      end
    end
    wbursts.delete(serial);
  endfunction

  function automatic void on_ar();
    rline_t line;
    rbeat_t beat;
    bit     supported;
    trace($sformatf("AR id=%0h addr=%0h len=%0d size=%0d burst=%0d", axi_arid, axi_araddr, axi_arlen, axi_arsize,
                    axi_arburst));
    supported = burst_supported(axi_araddr, axi_arlen, axi_arsize, axi_arburst);
    last_ar_cycle = now_cycle;
    ar_left[next_ar] = int'(axi_arlen) + 1;
    for (int index = 0; index <= int'(axi_arlen); index++) begin
      beat.addr  = line_of(axi_araddr) + LINE_ADDR_W'(index);
      beat.error = !supported;
      beat.last  = (index == int'(axi_arlen));
      beat.burst = next_ar;
      r_expect[int'(axi_arid)].push_back(beat);
      if (supported) begin
        line.addr     = beat.addr;
        line.id       = int'(axi_arid);
        line.epoch    = fab_epoch;
        line.ar_cycle = now_cycle;
        line.burst    = next_ar;
        read_waiting.push_back(line);
      end
    end
    next_ar++;
  endfunction

  // A read burst stays in the slave at most until its last line has sent
  // RdCurr, or for an unsupported burst until its last R beat.
  function automatic void ar_done_line(int burst);
    if (ar_left.exists(burst)) begin
      ar_left[burst]--;
      if (ar_left[burst] == 0) begin
        ar_left.delete(burst);
      end
    end
  endfunction

  // The slave splits one read burst and holds two more, and AR ready falls
  // only while both places are taken. Every burst counted here is in the
  // slave or has left it, so fewer than two means a place was free.
  function automatic void check_ar_ready(bit quiet);
    if (quiet || !rst_fab_n || !rst_core_n || fab_high <= 8 || core_high <= 24 || axi_arready) begin
      return;
    end
    if (ar_left.size() < 2) begin
      bench_fail($sformatf("AR ready low with %0d read bursts in the slave", ar_left.size()));
    end
  endfunction

  function automatic void on_r();
    rbeat_t beat;
    int     found;
    trace($sformatf("R id=%0h resp=%0d last=%0d digest=%016h", axi_rid, axi_rresp, axi_rlast, digest(axi_rdata)));
    r_lines++;
    last_progress = now_cycle;
    if (r_expect[int'(axi_rid)].size() == 0) begin
      bench_fail($sformatf("R with ID %0d and no read of that ID waiting", axi_rid));
      return;
    end
    beat = r_expect[int'(axi_rid)].pop_front();
    if (axi_rlast != beat.last) begin
      bench_fail($sformatf("R for ID %0d line 0x%0h has RLAST %0d, expected %0d", axi_rid, beat.addr, axi_rlast,
                           beat.last));
    end
    if (beat.error) begin
      ar_done_line(beat.burst);
      if (axi_rresp != 2'd2 || axi_rdata != '0) begin
        bench_fail($sformatf("R for an unsupported burst of ID %0d has RRESP %0d and data %s", axi_rid, axi_rresp,
                             axi_rdata == '0 ? "zero" : "not zero"));
      end
      return;
    end
    if (read_lines_linked > 0) begin
      read_lines_linked--;
    end
    if (axi_rresp != 2'd0) begin
      bench_fail($sformatf("R for ID %0d line 0x%0h has RRESP %0d", axi_rid, beat.addr, axi_rresp));
    end
    found = -1;
    foreach (read_returned[index]) begin
      if (read_returned[index].addr == beat.addr && read_returned[index].data == axi_rdata) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      bench_fail($sformatf("R for ID %0d line 0x%0h carries data that the host never returned for the line",
                           axi_rid, beat.addr));
      return;
    end
    read_returned.delete(found);
  endfunction

  // ==========================================================================
  // APB
  // ==========================================================================
  int     apb_reads        = 0;
  logic [31:0] last_status = '0;
  logic [31:0] last_errors = '0;
  bit     irq_seen         = 1'b0;

  always @(posedge pclk) begin
    if (!rst_apb_n) begin
      apb_low++;
      if (apb_low == 1) begin
        trace("RESET apb 0");
      end
      apb_high = 0;
    end else begin
      if (apb_low > 0) begin
        trace("RESET apb 1");
        apb_run = apb_low;
        // A reset of the minimum length or longer has cleared the registers.
        if (apb_run >= 4) begin
          reg_page_lo = '0;
          reg_page_hi = '0;
          reg_irq_en  = 1'b0;
        end
      end
      apb_low = 0;
      apb_high++;
    end
    if (((!rst_apb_n && apb_low >= 5) || (rst_apb_n && apb_high <= 3 && apb_run >= 5)) && check_outputs) begin
      if (apb_pready || apb_irq) begin
        bench_fail("APB ready or interrupt output active during rst_apb_n");
      end
    end
    if (rst_apb_n && apb_high > 3 && $isunknown({apb_pready, apb_irq})) begin
      bench_fail("apb_pready or apb_irq is unknown after rst_apb_n");
    end
    if (apb_psel && apb_penable && apb_pready && $isunknown({apb_pslverr, apb_pwrite ? 32'h0 : apb_prdata})) begin
      bench_fail("an APB access completes with unknown PSLVERR or PRDATA");
    end
    if (apb_irq != irq_seen) begin
      trace($sformatf("IRQ %0d", apb_irq));
      if (apb_irq && walk_started) begin
        check_done(now_cycle, "the interrupt");
      end
      irq_seen = apb_irq;
    end
    if (apb_psel && apb_penable && apb_pready) begin
      on_apb();
    end
  end

  function automatic void on_apb();
    logic [11:0] addr;
    bit          listed;
    bit          read_only;
    logic [31:0] expected;
    bit          check_value;
    addr = apb_paddr;
    trace($sformatf("APB %s addr=%03h data=%08h slverr=%0d", apb_pwrite ? "write" : "read", addr,
                    apb_pwrite ? apb_pwdata : apb_prdata, apb_pslverr));
    listed    = addr inside {REG_ID, REG_WALK_PAGE_LO, REG_WALK_PAGE_HI, REG_WALK_CMD, REG_STATUS, REG_ERROR_COUNT,
                             REG_IRQ_ENABLE};
    read_only = addr inside {REG_ID, REG_ERROR_COUNT};
    if (apb_pwrite) begin
      if (apb_pslverr != (!listed || read_only)) begin
        bench_fail($sformatf("APB write to 0x%03h gave PSLVERR %0d", addr, apb_pslverr));
      end
      case (addr)
        REG_WALK_PAGE_LO: reg_page_lo = apb_pwdata;
        REG_WALK_PAGE_HI: reg_page_hi = apb_pwdata[7:0];
        REG_IRQ_ENABLE:   reg_irq_en  = apb_pwdata[0];
        REG_WALK_CMD: begin
          if (apb_pwdata[0] && !walk_running) begin
            start_walk_tracking();
          end
        end
        default: ;
      endcase
      return;
    end

    apb_reads++;
    if (apb_pslverr != !listed) begin
      bench_fail($sformatf("APB read of 0x%03h gave PSLVERR %0d", addr, apb_pslverr));
    end
    check_value = 1'b1;
    case (addr)
      REG_ID:           expected = ID_VALUE;
      REG_WALK_PAGE_LO: expected = reg_page_lo;
      REG_WALK_PAGE_HI: expected = {24'h0, reg_page_hi};
      REG_WALK_CMD:     expected = 32'h0;
      REG_IRQ_ENABLE:   expected = {31'h0, reg_irq_en};
      REG_STATUS: begin
        check_value = 1'b0;
        last_status = apb_prdata;
        if (apb_prdata[31:2] != '0 || apb_prdata[1:0] == 2'b11) begin
          bench_fail($sformatf("STATUS reads 0x%08h", apb_prdata));
        end
        if (apb_prdata[1] && walk_started) begin
          check_done(now_cycle, "STATUS");
        end
      end
      REG_ERROR_COUNT: begin
        check_value = 1'b0;
        last_errors = apb_prdata;
        if (apb_prdata[31:16] != '0) begin
          bench_fail($sformatf("ERROR_COUNT reads 0x%08h", apb_prdata));
        end
      end
      default:          expected = 32'h0;
    endcase
    if (check_value && apb_prdata != expected) begin
      bench_fail($sformatf("APB read of 0x%03h returned 0x%08h, expected 0x%08h", addr, apb_prdata, expected));
    end
  endfunction

endmodule
