// ----------------------------------------------------------------------------
// tracker.sv
// Request tracker with ordering, issue, matching and retire
// ----------------------------------------------------------------------------
module tracker
  import dcb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   fab_phase,
  input  logic                   scan_en,

  // Write lines from the write buffer
  input  logic                   write_req_valid,
  output logic                   write_req_ready,
  input  logic [LINE_ADDR_W-1:0] write_req_addr,
  input  logic [AXI_ID_W-1:0]    write_req_id,
  input  logic [TAG_W-1:0]       write_req_tag,
  input  logic                   write_req_last,
  input  logic                   write_req_evict,
  input  logic [SLOT_W-1:0]      write_req_slot,
  input  logic [BE_W-1:0]        write_req_strb,

  // Read lines from the read buffer
  input  logic                   read_req_valid,
  output logic                   read_req_ready,
  input  logic [LINE_ADDR_W-1:0] read_req_addr,
  input  logic [SLOT_W-1:0]      read_req_slot,

  // Walker
  input  logic                   walk_req_valid,
  output logic                   walk_req_ready,
  input  logic [LINE_ADDR_W-1:0] walk_req_addr,
  output logic                   walk_go_valid,
  output logic [LINE_ADDR_W-1:0] walk_go_addr,
  output logic                   walk_go_lost,
  input  logic                   walk_active,
  output logic                   write_alloc_valid,
  output logic [LINE_ADDR_W-1:0] write_alloc_addr,

  // D2H requests
  output logic                   link_req_valid,
  input  logic                   link_req_ready,
  output logic [2:0]             link_req_opcode,
  output logic [LINE_ADDR_W-1:0] link_req_addr,
  output logic [CQID_W-1:0]      link_req_cqid,

  // H2D responses, one cycle after the pins
  input  logic                   h2d_rsp_valid,
  input  logic [1:0]             h2d_rsp_opcode,
  input  logic [CQID_W-1:0]      h2d_rsp_cqid,
  input  logic [UQID_W-1:0]      h2d_rsp_uqid,

  // Pull commands to the write buffer
  output logic                   pull_valid,
  input  logic                   pull_ready,
  output logic [SLOT_W-1:0]      pull_slot,
  output logic [UQID_W-1:0]      pull_uqid,
  output logic [BE_W-1:0]        pull_be,

  // Retired write lines
  output logic                   retire_valid,
  input  logic                   retire_ready,
  output logic [TAG_W-1:0]       retire_tag,

  // Snoop search
  input  logic                   snoop_search_valid,
  input  logic [LINE_ADDR_W-1:0] snoop_search_addr,
  output logic                   snoop_search_hit,

  output logic                   response_error
);

  localparam int DEPTH           = TRACKER_DEPTH;
  localparam int FLOP_ENTRIES    = DEPTH - PAYLOAD_DEPTH;
  localparam int PAYLOAD_ADDR_W  = $clog2(PAYLOAD_DEPTH);
  localparam int COUNT_W         = $clog2(DEPTH + 1);
  localparam int WRITE_LIMIT     = DEPTH - WALK_OUTSTANDING;
  localparam int FIELDS_W        = 3 + SLOT_W;
  localparam int LINE_W          = $clog2(WALK_LINES);
  localparam int READ_FIFO_DEPTH = 4;
  localparam int READ_POINTER_W  = $clog2(READ_FIFO_DEPTH);
  localparam int READ_COUNT_W    = READ_POINTER_W + 1;
  localparam int WAIT_SLOTS      = BLOCKED_READS + 1;
  localparam int WAIT_COUNT_W    = $clog2(WAIT_SLOTS + 1);
  localparam int ORDER_W         = $clog2(WALK_OUTSTANDING);

  // Entries above the macro keep their payload in flops, and the CQID
  // carries ENTRY_W bits of entry number
  if (DEPTH <= PAYLOAD_DEPTH || DEPTH > (1 << ENTRY_W)) begin : g_depth_check
    $error("TRACKER_DEPTH must lie above PAYLOAD_DEPTH and fit in ENTRY_W bits");
  end

  // ==========================================================================
  // Vector helpers
  // ==========================================================================
  function automatic logic [DEPTH-1:0] entries_above(input logic [DEPTH-1:0] request);
    logic [DEPTH-1:0] above;
    above = request << 1;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return above;
  endfunction

  function automatic logic [DEPTH-1:0] lowest_entry(input logic [DEPTH-1:0] request);
    return request & ~entries_above(request);
  endfunction

  // Lowest request above the last one served, else the lowest of all
  function automatic logic [DEPTH-1:0] next_in_turn(
    input logic [DEPTH-1:0] request,
    input logic [DEPTH-1:0] mask
  );
    logic [DEPTH-1:0] upper;
    upper = request & mask;
    if (|upper) begin
      return lowest_entry(upper);
    end
    return lowest_entry(request);
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_number(input logic [DEPTH-1:0] select);
    logic [ENTRY_W-1:0] number;
    number = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (select[entry]) begin
        number = number | ENTRY_W'(entry);
      end
    end
    return number;
  endfunction

  // Numbers at or above DEPTH select no entry
  function automatic logic [DEPTH-1:0] entry_select(input logic [ENTRY_W-1:0] number);
    return DEPTH'(1) << number;
  endfunction

  function automatic logic [BE_ROWS-1:0] lowest_row(input logic [BE_ROWS-1:0] request);
    logic [BE_ROWS-1:0] above;
    above = request << 1;
    for (int shift = 1; shift < BE_ROWS; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return request & ~above;
  endfunction

  function automatic logic [BE_ROW_W-1:0] row_number(input logic [BE_ROWS-1:0] select);
    logic [BE_ROW_W-1:0] number;
    number = '0;
    for (int row = 0; row < BE_ROWS; row++) begin
      if (select[row]) begin
        number = number | BE_ROW_W'(row);
      end
    end
    return number;
  endfunction

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Entry state
  logic [DEPTH-1:0]          entry_valid;
  logic [DEPTH-1:0]          entry_issued;
  logic [DEPTH-1:0]          entry_waiting;
  logic [DEPTH-1:0]          entry_go;
  logic [DEPTH-1:0]          entry_pulled;
  logic [DEPTH-1:0]          entry_pull_pending;
  logic [DEPTH-1:0]          entry_pull_sent;
  logic [DEPTH-1:0]          entry_has_next;
  logic [DEPTH-1:0]          entry_lost;
  logic [DEPTH-1:0]          entry_write;
  logic [LINE_ADDR_W-1:0]    entry_addr [DEPTH];
  logic [FIELDS_W-1:0]       entry_fields [DEPTH];
  logic [2:0]                entry_opcode [DEPTH];
  logic [SLOT_W-1:0]         entry_slot [DEPTH];
  logic [ENTRY_W-1:0]        entry_next [DEPTH];
  logic [UQID_W-1:0]         entry_uqid [DEPTH];
  logic [TAG_W-1:0]          entry_tag [FLOP_ENTRIES];

  // Entry events of this cycle
  logic [DEPTH-1:0]          alloc_select;
  logic [DEPTH-1:0]          link_select;
  logic [DEPTH-1:0]          free_select;
  logic [DEPTH-1:0]          wake_select;
  logic [DEPTH-1:0]          issue_take;
  logic [DEPTH-1:0]          go_select;
  logic [DEPTH-1:0]          pull_select;
  logic [DEPTH-1:0]          pending_set;
  logic [DEPTH-1:0]          pending_clear;
  logic [DEPTH-1:0]          sent_select;
  logic [DEPTH-1:0]          lost_select;

  // Admission
  logic                      write_accept;
  logic                      read_accept;
  logic                      walk_accept;
  logic                      write_full;
  logic [2:0]                write_opcode;
  logic [COUNT_W-1:0]        entries_reserved;
  logic [COUNT_W-1:0]        writes_reserved;
  logic                      entries_open;
  logic                      writes_open;
  logic                      write_open;
  logic                      read_open;
  logic                      walk_turn;
  logic [1:0]                reads_in_flight;
  logic                      read_hold_valid;
  logic [LINE_ADDR_W-1:0]    read_hold_addr;
  logic [SLOT_W-1:0]         read_hold_slot;

  // Byte-enable rows
  logic [BE_W-1:0]           row_bytes [BE_ROWS];
  logic [BE_ROWS-1:0]        row_busy;
  logic [BE_ROWS-1:0]        row_pick;
  logic                      row_available;
  logic [BE_ROWS-1:0]        row_write;
  logic [BE_ROWS-1:0]        row_owned;
  logic [ENTRY_W-1:0]        row_owner [BE_ROWS];
  logic [BE_ROWS-1:0]        row_hit;
  logic [BE_ROWS-1:0]        row_release;
  logic [BE_ROWS-1:0]        row_claim;

  // Search stage
  logic                      search_write;
  logic                      search_read;
  logic                      search_walk;
  logic [LINE_ADDR_W-1:0]    search_addr;
  logic [SLOT_W-1:0]         search_slot;
  logic [TAG_W-1:0]          search_tag;
  logic [2:0]                search_opcode;
  logic [BE_ROW_W-1:0]       search_row;
  logic                      search_partial;
  logic [DEPTH-1:0]          search_match;
  logic [DEPTH-1:0]          search_hits;
  logic                      search_write_hit;
  logic                      search_bypass;
  logic [DEPTH-1:0]          snoop_match;

  // Decide stage
  logic                      decide_write;
  logic                      decide_read;
  logic                      decide_walk;
  logic [LINE_ADDR_W-1:0]    decide_addr;
  logic [SLOT_W-1:0]         decide_slot;
  logic [TAG_W-1:0]          decide_tag;
  logic [2:0]                decide_opcode;
  logic [BE_ROW_W-1:0]       decide_row;
  logic                      decide_partial;
  logic [DEPTH-1:0]          decide_match;
  logic                      decide_write_hit;
  logic                      decide_bypass;
  logic                      decide_bypass_write;
  logic [DEPTH-1:0]          decide_bypass_entry;
  logic                      decide_may_block;
  logic [DEPTH-1:0]          tail;
  logic [DEPTH-1:0]          predecessor;
  logic [ENTRY_W-1:0]        predecessor_number;
  logic                      chained;
  logic                      read_blocked;
  logic [DEPTH-1:0]          free_entry;
  logic                      alloc_valid;
  logic [ENTRY_W-1:0]        alloc_number;

  // Payload
  logic                      payload_enable;
  logic                      payload_write;
  logic [PAYLOAD_ADDR_W-1:0] payload_addr;
  logic [PAYLOAD_W-1:0]      payload_wdata;
  logic [PAYLOAD_W-1:0]      payload_rdata;
  logic                      alloc_in_macro;

  // Blocked reads
  logic [WAIT_SLOTS-1:0]     wait_valid;
  logic [WAIT_SLOTS-1:0]     wait_woken;
  logic [ENTRY_W-1:0]        wait_entry [WAIT_SLOTS];
  logic [LINE_ADDR_W-1:0]    wait_addr [WAIT_SLOTS];
  logic [SLOT_W-1:0]         wait_slot [WAIT_SLOTS];
  logic [WAIT_SLOTS-1:0]     wait_insert;
  logic [WAIT_SLOTS-1:0]     wait_leave;
  logic [WAIT_SLOTS-1:0]     wait_wake;
  logic [WAIT_COUNT_W-1:0]   wait_count;
  logic [LINE_ADDR_W-1:0]    woken_addr;
  logic [SLOT_W-1:0]         woken_slot;

  // Read issue FIFO
  logic [LINE_ADDR_W-1:0]    read_fifo_addr [READ_FIFO_DEPTH];
  logic [SLOT_W-1:0]         read_fifo_slot [READ_FIFO_DEPTH];
  logic [READ_POINTER_W-1:0] read_fifo_head;
  logic [READ_POINTER_W-1:0] read_fifo_tail;
  logic [READ_COUNT_W-1:0]   read_fifo_count;
  logic                      read_direct;
  logic                      read_woken;
  logic                      read_push;
  logic                      read_pop;
  logic                      read_head_valid;
  logic [LINE_ADDR_W-1:0]    read_push_addr;
  logic [SLOT_W-1:0]         read_push_slot;

  // Entry issue and request arbiter
  logic [DEPTH-1:0]          issue_request;
  logic [DEPTH-1:0]          write_request;
  logic [DEPTH-1:0]          issue_pick;
  logic [DEPTH-1:0]          issue_mask;
  logic                      pick_walk;
  logic                      alloc_walk_now;
  logic [ENTRY_W-1:0]        walk_order [WALK_OUTSTANDING];
  logic [ORDER_W-1:0]        walk_order_head;
  logic [ORDER_W-1:0]        walk_order_tail;
  logic [ORDER_W:0]          walk_order_count;
  logic [DEPTH-1:0]          walk_front;
  logic                      walk_front_ready;
  logic                      walk_direct;
  logic                      walk_order_push;
  logic                      walk_order_pop;
  logic                      alloc_write_now;
  logic [DEPTH-1:0]          head_entry;
  logic                      head_valid;
  logic                      head_walk;
  logic                      head_load;
  logic                      head_taken;
  logic [LINE_ADDR_W-1:0]    head_addr;
  logic [2:0]                head_opcode;
  logic                      grant_entry;
  logic                      issue_turn;

  // Responses
  logic [ENTRY_W-1:0]        response_number;
  logic [DEPTH-1:0]          response_select;
  logic                      response_go;
  logic                      response_pull;
  logic                      go_accept;
  logic                      pull_accept;
  logic                      walk_go;
  logic [LINE_W-1:0]         response_line;
  logic                      walk_free_valid;
  logic                      walk_free_lost;
  logic [DEPTH-1:0]          walk_free_entry;
  logic [ENTRY_W-1:0]        walk_free_number;
  logic [LINE_W-1:0]         walk_free_line;
  logic [PAGE_ADDR_W-1:0]    walk_page;

  // Free and wake
  logic [DEPTH-1:0]          retire_free_select;
  logic [DEPTH-1:0]          walk_free_select;
  logic [ENTRY_W-1:0]        retire_next;
  logic [ENTRY_W-1:0]        walk_next;
  logic                      wake_retire_valid;
  logic [ENTRY_W-1:0]        wake_retire_number;
  logic                      wake_walk_valid;
  logic [ENTRY_W-1:0]        wake_walk_number;

  // Pull commands
  logic                      staged_valid;
  logic [ENTRY_W-1:0]        staged_number;
  logic [DEPTH-1:0]          pending_pick;
  logic [DEPTH-1:0]          pending_mask;
  logic                      any_pending;
  logic                      stage_open;
  logic                      pull_open;
  logic                      load_staged;
  logic                      load_fast;
  logic                      pull_load;
  logic [ENTRY_W-1:0]        pull_number;
  logic [ENTRY_W-1:0]        lookup_number;
  logic [DEPTH-1:0]          lookup_select;
  logic [SLOT_W-1:0]         lookup_slot;
  logic [UQID_W-1:0]         lookup_uqid;
  logic [BE_W-1:0]           row_lookup;

  // Retire
  logic [DEPTH-1:0]          retire_request;
  logic [DEPTH-1:0]          retire_mask;
  logic [DEPTH-1:0]          retire_entry;
  logic [ENTRY_W-1:0]        retire_number;
  logic                      retire_staged;
  logic                      retire_in_macro;
  logic                      retire_room;
  logic                      retire_read;
  logic                      retire_open;
  logic [TAG_W-1:0]          retire_flop_tag;
  logic                      landing_valid;
  logic                      landing_from_macro;
  logic [TAG_W-1:0]          landing_flop_tag;
  logic [TAG_W-1:0]          landing_tag;
  logic                      spare_valid;
  logic [TAG_W-1:0]          spare_tag;

  // ==========================================================================
  // Admission
  // ==========================================================================
  assign write_full = &write_req_strb;

  always_comb begin
    write_opcode = D2H_WOWRINV;
    if (write_req_evict) begin
      write_opcode = D2H_DIRTYEVICT;
    end else if (write_full) begin
      write_opcode = D2H_ITOMWR;
    end
  end

  // Writes leave WALK_OUTSTANDING entries to the walker during a walk
  assign entries_open = ~core_reset & (entries_reserved < COUNT_W'(DEPTH));
  assign writes_open  = ~walk_active | (writes_reserved < COUNT_W'(WRITE_LIMIT));

  // A read that enters the search now still finds a wait slot and a FIFO
  // place, counting the reads already in the pipeline
  assign reads_in_flight  = {1'b0, search_read} + {1'b0, decide_read};
  assign decide_may_block = decide_read & (decide_write_hit | decide_bypass_write);

  always_comb begin
    read_open = ~core_reset;
    if (wait_count + WAIT_COUNT_W'(decide_may_block) + WAIT_COUNT_W'(search_read)
        > WAIT_COUNT_W'(BLOCKED_READS)) begin
      read_open = 1'b0;
    end
    if (read_fifo_count + READ_COUNT_W'(reads_in_flight) >= READ_COUNT_W'(READ_FIFO_DEPTH)) begin
      read_open = 1'b0;
    end
  end

  // Both buffers offer their lines on fab_phase 1. Writes search in the next
  // cycle, while a read waits one cycle in the hold register and searches
  // in the cycle after. The hold takes a read only when it could move on, so
  // a fifth blocked read stops the read path. A walk takes either search
  // slot when its owner does not, and alternates with reads.
  assign write_open      = entries_open & writes_open & (row_available | write_full);
  assign write_req_ready = fab_phase & write_open;
  assign read_req_ready  = fab_phase & ~read_hold_valid & read_open;
  assign walk_req_ready  = entries_open & (fab_phase ? ~(write_req_valid & write_open)
                                                     : (walk_turn | ~read_hold_valid | ~read_open));

  assign write_accept = write_req_valid & write_req_ready;
  assign read_accept  = ~fab_phase & read_hold_valid & read_open & ~(walk_req_valid & entries_open & walk_turn);
  assign walk_accept  = walk_req_valid & walk_req_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_hold_valid <= 1'b0;
    end else if (read_req_valid & read_req_ready) begin
      read_hold_valid <= 1'b1;
    end else if (read_accept) begin
      read_hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_req_ready) begin
      read_hold_addr <= read_req_addr;
      read_hold_slot <= read_req_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      walk_turn <= 1'b0;
    end else if (walk_accept) begin
      walk_turn <= 1'b0;
    end else if (read_accept & walk_req_valid) begin
      walk_turn <= 1'b1;
    end
  end

  // Entries are counted from acceptance, so every allocation finds one
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entries_reserved <= '0;
      writes_reserved  <= '0;
    end else begin
      entries_reserved <= entries_reserved
                        + COUNT_W'(write_accept | walk_accept)
                        - COUNT_W'(retire_read)
                        - COUNT_W'(walk_free_valid);
      writes_reserved  <= writes_reserved
                        + COUNT_W'(write_accept)
                        - COUNT_W'(retire_read);
    end
  end

  // ==========================================================================
  // Byte-enable rows
  // ==========================================================================
  assign row_pick      = lowest_row(~row_busy);
  assign row_available = ~&row_busy;
  assign row_write     = row_pick & {BE_ROWS{write_accept & ~write_full}};

  for (genvar row = 0; row < BE_ROWS; row++) begin : g_row

    logic            row_clock;
    logic [BE_W-1:0] stored_bytes;

    dcb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (row_write[row]),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored_bytes <= write_req_strb;
    end

    assign row_bytes[row] = stored_bytes;

  end

  // A row is claimed by its entry at allocation and freed when its bytes go
  // out with the pull command
  assign row_release = row_hit & {BE_ROWS{pull_load}};
  assign row_claim   = (BE_ROWS'(1) << decide_row) & {BE_ROWS{decide_write & decide_partial}};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      row_busy  <= '0;
      row_owned <= '0;
    end else begin
      row_busy  <= (row_busy | row_write) & ~row_release;
      row_owned <= (row_owned | row_claim) & ~row_release;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int row = 0; row < BE_ROWS; row++) begin
      if (row_claim[row]) begin
        row_owner[row] <= alloc_number;
      end
    end
  end

  // ==========================================================================
  // Search stage
  // ==========================================================================
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      search_write <= 1'b0;
      search_read  <= 1'b0;
      search_walk  <= 1'b0;
    end else begin
      search_write <= write_accept;
      search_read  <= read_accept;
      search_walk  <= walk_accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (walk_accept) begin
      search_addr   <= walk_req_addr;
      search_opcode <= D2H_RDOWNNODATA;
    end else if (fab_phase) begin
      search_addr   <= write_req_addr;
      search_opcode <= write_opcode;
    end else begin
      search_addr   <= read_hold_addr;
      search_opcode <= D2H_RDOWNNODATA;
    end
    search_slot    <= fab_phase ? write_req_slot : read_hold_slot;
    search_tag     <= write_req_tag;
    search_row     <= row_number(row_pick);
    search_partial <= ~write_full;
  end

  // Opcode and write-buffer slot are stored with the address
  cam #(
    .DEPTH    (DEPTH),
    .FIELDS_W (FIELDS_W)
  ) u_cam (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .write_select (alloc_select),
    .write_addr   (decide_addr),
    .write_fields ({decide_opcode, decide_slot}),
    .search_addr  (search_addr),
    .search_match (search_match),
    .snoop_addr   (snoop_search_addr),
    .snoop_match  (snoop_match),
    .entry_addr   (entry_addr),
    .entry_fields (entry_fields)
  );

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry_fields
    assign entry_opcode[entry] = entry_fields[entry][FIELDS_W-1:SLOT_W];
    assign entry_slot[entry]   = entry_fields[entry][SLOT_W-1:0];
    assign entry_write[entry]  = entry_opcode[entry] != D2H_RDOWNNODATA;
  end

  // The allocation of this cycle is not in the CAM yet, so it is compared
  // here and becomes the youngest entry of its line
  assign search_hits      = search_match & entry_valid;
  assign search_write_hit = |(search_hits & entry_write);
  assign search_bypass    = alloc_valid & (decide_addr == search_addr);

  // ==========================================================================
  // Decide stage
  // ==========================================================================
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      decide_write <= 1'b0;
      decide_read  <= 1'b0;
      decide_walk  <= 1'b0;
    end else begin
      decide_write <= search_write;
      decide_read  <= search_read;
      decide_walk  <= search_walk;
    end
  end

  always_ff @(posedge clk_core) begin
    decide_addr         <= search_addr;
    decide_slot         <= search_slot;
    decide_tag          <= search_tag;
    decide_opcode       <= search_opcode;
    decide_row          <= search_row;
    decide_partial      <= search_partial;
    decide_match        <= search_hits;
    decide_write_hit    <= search_write_hit;
    decide_bypass       <= search_bypass;
    decide_bypass_write <= search_bypass & decide_write;
    decide_bypass_entry <= free_entry;
  end

  // The youngest entry of a line is the one without a successor. An entry
  // freed since the compare is dropped, because its wake has gone by.
  assign tail               = decide_match & entry_valid & ~entry_has_next & ~free_select;
  assign chained            = decide_bypass | (|tail);
  assign predecessor        = decide_bypass ? decide_bypass_entry : tail;
  assign predecessor_number = entry_number(predecessor);
  assign read_blocked       = decide_bypass_write | (decide_write_hit & chained);

  // Allocation
  assign alloc_valid  = decide_write | decide_walk;
  assign alloc_select = free_entry & {DEPTH{alloc_valid}};
  assign alloc_number = entry_number(free_entry);
  assign link_select  = predecessor & {DEPTH{alloc_valid & chained}};

  // Lowest entry neither valid nor taken in this cycle
  always_ff @(posedge clk_core) begin
    free_entry <= lowest_entry(~(entry_valid | alloc_select));
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_alloc_valid <= 1'b0;
    end else begin
      write_alloc_valid <= decide_write;
    end
  end

  always_ff @(posedge clk_core) begin
    write_alloc_addr <= decide_addr;
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entry_valid        <= '0;
      entry_issued       <= '0;
      entry_waiting      <= '0;
      entry_go           <= '0;
      entry_pulled       <= '0;
      entry_pull_pending <= '0;
      entry_pull_sent    <= '0;
      entry_has_next     <= '0;
      entry_lost         <= '0;
    end else begin
      entry_valid        <= (entry_valid | alloc_select) & ~free_select;
      entry_issued       <= (entry_issued & ~alloc_select) | issue_take;
      entry_waiting      <= (entry_waiting & ~wake_select & ~alloc_select)
                          | (alloc_select & {DEPTH{chained}});
      entry_go           <= (entry_go | go_select) & ~alloc_select;
      entry_pulled       <= (entry_pulled | pull_select) & ~alloc_select;
      entry_pull_pending <= (entry_pull_pending | pending_set) & ~pending_clear & ~alloc_select;
      entry_pull_sent    <= (entry_pull_sent | sent_select) & ~alloc_select;
      entry_has_next     <= (entry_has_next | link_select) & ~alloc_select;
      entry_lost         <= (entry_lost | lost_select) & ~alloc_select;
    end
  end

  // Successor and UQID are written once in an entry's life, so each entry
  // clocks them only then
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry_links

    logic               next_clock;
    logic               uqid_clock;
    logic [ENTRY_W-1:0] stored_next;
    logic [UQID_W-1:0]  stored_uqid;

    dcb_clock_gate u_next_gate (
      .clk         (clk_core),
      .enable      (link_select[entry]),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (next_clock)
    );

    dcb_clock_gate u_uqid_gate (
      .clk         (clk_core),
      .enable      (pull_select[entry]),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (uqid_clock)
    );

    always_ff @(posedge next_clock) begin
      stored_next <= alloc_number;
    end

    always_ff @(posedge uqid_clock) begin
      stored_uqid <= h2d_rsp_uqid;
    end

    assign entry_next[entry] = stored_next;
    assign entry_uqid[entry] = stored_uqid;

  end

  // ==========================================================================
  // Payload
  // ==========================================================================
  assign alloc_in_macro  = |free_entry[PAYLOAD_DEPTH-1:0];
  assign retire_in_macro = |retire_entry[PAYLOAD_DEPTH-1:0];

  // Allocations write on fab_phase 1 and retires read on fab_phase 0
  assign payload_write  = decide_write & alloc_in_macro;
  assign payload_enable = payload_write | (retire_read & retire_in_macro);
  assign payload_addr   = payload_write ? alloc_number[PAYLOAD_ADDR_W-1:0]
                                        : retire_number[PAYLOAD_ADDR_W-1:0];
  assign payload_wdata  = PAYLOAD_W'(decide_tag);

  dcb_sram_64x28 u_payload (
    .clk    (clk_core),
    .enable (payload_enable),
    .write  (payload_write),
    .addr   (payload_addr),
    .wdata  (payload_wdata),
    .rdata  (payload_rdata)
  );

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < FLOP_ENTRIES; entry++) begin
      if (alloc_select[PAYLOAD_DEPTH + entry] & decide_write) begin
        entry_tag[entry] <= decide_tag;
      end
    end
  end

  // ==========================================================================
  // Blocked reads
  // ==========================================================================
  always_comb begin
    wait_insert = '0;
    wait_leave  = '0;
    for (int slot = WAIT_SLOTS - 1; slot >= 0; slot--) begin
      if (~wait_valid[slot]) begin
        wait_insert = WAIT_SLOTS'(1) << slot;
      end
      if (wait_valid[slot] & wait_woken[slot]) begin
        wait_leave = WAIT_SLOTS'(1) << slot;
      end
    end
    wait_insert = wait_insert & {WAIT_SLOTS{decide_read & read_blocked}};
    wait_leave  = wait_leave & {WAIT_SLOTS{read_woken}};
  end

  always_comb begin
    wait_count = '0;
    woken_addr = '0;
    woken_slot = '0;
    for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
      wait_count      = wait_count + WAIT_COUNT_W'(wait_valid[slot]);
      wait_wake[slot] = (retire_read & (wait_entry[slot] == retire_number))
                      | (walk_free_valid & (wait_entry[slot] == walk_free_number));
      if (wait_leave[slot]) begin
        woken_addr = wait_addr[slot];
        woken_slot = wait_slot[slot];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      wait_valid <= '0;
      wait_woken <= '0;
    end else begin
      wait_valid <= (wait_valid & ~wait_leave) | wait_insert;
      wait_woken <= (wait_woken | (wait_wake & wait_valid)) & ~wait_leave & ~wait_insert;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
      if (wait_insert[slot]) begin
        wait_entry[slot] <= predecessor_number;
        wait_addr[slot]  <= decide_addr;
        wait_slot[slot]  <= decide_slot;
      end
    end
  end

  // ==========================================================================
  // Read issue FIFO
  // ==========================================================================
  // A woken read leaves one place for a read accepted in the same cycle
  assign read_direct = decide_read & ~read_blocked;
  assign read_woken  = ~read_direct
                     & (|(wait_valid & wait_woken))
                     & (read_fifo_count + READ_COUNT_W'(reads_in_flight) < READ_COUNT_W'(READ_FIFO_DEPTH - 1));

  assign read_push       = read_direct | read_woken;
  assign read_push_addr  = read_direct ? decide_addr : woken_addr;
  assign read_push_slot  = read_direct ? decide_slot : woken_slot;
  assign read_head_valid = read_fifo_count != '0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_fifo_head  <= '0;
      read_fifo_tail  <= '0;
      read_fifo_count <= '0;
    end else begin
      read_fifo_head  <= read_fifo_head + READ_POINTER_W'(read_pop);
      read_fifo_tail  <= read_fifo_tail + READ_POINTER_W'(read_push);
      read_fifo_count <= read_fifo_count + READ_COUNT_W'(read_push) - READ_COUNT_W'(read_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_push) begin
      read_fifo_addr[read_fifo_tail] <= read_push_addr;
      read_fifo_slot[read_fifo_tail] <= read_push_slot;
    end
  end

  // ==========================================================================
  // Entry issue
  // ==========================================================================
  assign issue_request = entry_valid & ~entry_issued & ~entry_waiting;
  assign write_request = issue_request & entry_write;

  // An allocation that waits for nobody can take the head in its own cycle
  assign alloc_walk_now  = decide_walk & ~chained;
  assign alloc_write_now = decide_write & ~chained;

  // Walk entries issue in the order of allocation, which is the walker's
  // lowest-line-first order. A walk entry that waits behind a write holds
  // back the walk entries after it.
  assign walk_front       = (walk_order_count != '0) ? entry_select(walk_order[walk_order_head]) : '0;
  assign walk_front_ready = |(walk_front & issue_request);
  assign walk_direct      = alloc_walk_now & (walk_order_count == '0);
  assign walk_order_pop   = walk_front_ready & head_load;
  assign walk_order_push  = decide_walk & ~(walk_direct & head_load);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      walk_order_head  <= '0;
      walk_order_tail  <= '0;
      walk_order_count <= '0;
    end else begin
      walk_order_head  <= walk_order_head + ORDER_W'(walk_order_pop);
      walk_order_tail  <= walk_order_tail + ORDER_W'(walk_order_push);
      walk_order_count <= walk_order_count + (ORDER_W + 1)'(walk_order_push) - (ORDER_W + 1)'(walk_order_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (walk_order_push) begin
      walk_order[walk_order_tail] <= alloc_number;
    end
  end

  // Walk entries go first, so full-rate DMA cannot starve the walker
  always_comb begin
    pick_walk  = 1'b1;
    issue_pick = '0;
    if (walk_front_ready) begin
      issue_pick = walk_front;
    end else if (walk_direct) begin
      issue_pick = alloc_select;
    end else if (|write_request) begin
      pick_walk  = 1'b0;
      issue_pick = next_in_turn(write_request, issue_mask);
    end else begin
      pick_walk  = 1'b0;
      issue_pick = alloc_select & {DEPTH{alloc_write_now}};
    end
  end

  assign head_load  = ~head_valid | head_taken;
  assign issue_take = issue_pick & {DEPTH{head_load}};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      head_entry <= '0;
      head_walk  <= 1'b0;
      issue_mask <= '0;
    end else begin
      if (head_load) begin
        head_valid <= walk_front_ready | walk_direct | (|write_request) | alloc_write_now;
        head_entry <= issue_pick;
        head_walk  <= pick_walk;
      end
      issue_mask <= entries_above(head_entry);
    end
  end

  always_comb begin
    head_addr   = '0;
    head_opcode = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_addr   = head_addr | ({LINE_ADDR_W{head_entry[entry]}} & entry_addr[entry]);
      head_opcode = head_opcode | ({3{head_entry[entry]}} & entry_opcode[entry]);
    end
  end

  // ==========================================================================
  // D2H request arbiter
  // ==========================================================================
  assign grant_entry = head_valid & (~read_head_valid | issue_turn | head_walk);
  assign head_taken  = grant_entry & link_req_ready;
  assign read_pop    = ~grant_entry & read_head_valid & link_req_ready;

  assign link_req_valid  = head_valid | read_head_valid;
  assign link_req_opcode = grant_entry ? head_opcode : D2H_RDCURR;
  assign link_req_addr   = grant_entry ? head_addr : read_fifo_addr[read_fifo_head];
  assign link_req_cqid   = grant_entry ? CQID_W'(entry_number(head_entry))
                                       : CQID_W'(1 << CQID_READ_BIT) | CQID_W'(read_fifo_slot[read_fifo_head]);

  // A walk request takes its slot from the reads, which keeps the write
  // share of the channel during a walk
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      issue_turn <= 1'b0;
    end else if (head_taken & ~head_walk) begin
      issue_turn <= 1'b0;
    end else if (read_pop) begin
      issue_turn <= 1'b1;
    end
  end

  // ==========================================================================
  // H2D responses
  // ==========================================================================
  assign response_number = h2d_rsp_cqid[ENTRY_W-1:0];
  assign response_select = (h2d_rsp_cqid[CQID_W-1:ENTRY_W] == '0) ? entry_select(response_number) : '0;
  assign response_go     = h2d_rsp_valid & (h2d_rsp_opcode == H2D_GO);
  assign response_pull   = h2d_rsp_valid & (h2d_rsp_opcode == H2D_WRITEPULL);

  // Each entry judges the response against its own state. A response for an
  // entry whose request has not been issued is dropped like one for a free
  // entry.
  assign go_select   = response_select & entry_valid & entry_issued & ~entry_go & {DEPTH{response_go}};
  assign pull_select = response_select & entry_valid & entry_issued & entry_write & ~entry_pulled
                     & {DEPTH{response_pull}};

  assign go_accept   = |go_select;
  assign pull_accept = |pull_select;
  assign walk_go     = |(go_select & ~entry_write);

  always_comb begin
    response_line = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      response_line = response_line | ({LINE_W{response_select[entry]}} & entry_addr[entry][LINE_W-1:0]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      response_error  <= 1'b0;
      walk_free_valid <= 1'b0;
    end else begin
      response_error  <= h2d_rsp_valid & ~go_accept & ~pull_accept;
      walk_free_valid <= walk_go;
    end
  end

  always_ff @(posedge clk_core) begin
    walk_free_entry  <= response_select;
    walk_free_number <= response_number;
    walk_free_line   <= response_line;
    walk_free_lost   <= |(response_select & entry_lost);
  end

  // Every walk entry lies in the page of the walk
  always_ff @(posedge clk_core) begin
    if (walk_accept) begin
      walk_page <= walk_req_addr[LINE_ADDR_W-1:LINE_W];
    end
  end

  assign walk_go_valid = walk_free_valid;
  assign walk_go_addr  = {walk_page, walk_free_line};
  assign walk_go_lost  = walk_free_lost;

  // A walk entry loses its line to a snoop or to a DMA write to its line
  // from its allocation on, sent or not. Its GO then gives the walker no
  // ownership, and the walker asks for the line again.
  assign lost_select = (snoop_match & entry_valid & ~entry_write & {DEPTH{snoop_search_valid}})
                     | (decide_match & entry_valid & ~entry_write & {DEPTH{decide_write}})
                     | (decide_bypass_entry & ~entry_write & {DEPTH{decide_write & decide_bypass}});

  // ==========================================================================
  // Free and wake
  // ==========================================================================
  assign retire_free_select = retire_entry & {DEPTH{retire_read}};
  assign walk_free_select   = walk_free_entry & {DEPTH{walk_free_valid}};
  assign free_select        = retire_free_select | walk_free_select;

  always_comb begin
    retire_next = '0;
    walk_next   = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      retire_next = retire_next | ({ENTRY_W{retire_entry[entry]}} & entry_next[entry]);
      walk_next   = walk_next | ({ENTRY_W{walk_free_entry[entry]}} & entry_next[entry]);
    end
  end

  // The successor wakes one cycle after its predecessor is freed
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      wake_retire_valid <= 1'b0;
      wake_walk_valid   <= 1'b0;
    end else begin
      wake_retire_valid <= |(retire_free_select & entry_has_next);
      wake_walk_valid   <= |(walk_free_select & entry_has_next);
    end
  end

  always_ff @(posedge clk_core) begin
    wake_retire_number <= retire_next;
    wake_walk_number   <= walk_next;
  end

  assign wake_select = (entry_select(wake_retire_number) & {DEPTH{wake_retire_valid}})
                     | (entry_select(wake_walk_number) & {DEPTH{wake_walk_valid}});

  // ==========================================================================
  // Pull commands
  // ==========================================================================
  assign any_pending = |entry_pull_pending;
  assign pull_open   = ~pull_valid | pull_ready;
  assign load_staged = pull_open & staged_valid;

  // A WritePull goes straight out only when no older pull is waiting
  assign load_fast   = pull_open & ~staged_valid & ~any_pending & pull_accept;
  assign pull_load   = load_staged | load_fast;
  assign pending_set = pull_select & {DEPTH{~load_fast}};

  // Slot, UQID and byte enables of the entry
  assign lookup_number = staged_valid ? staged_number : response_number;
  assign lookup_select = entry_select(lookup_number);

  always_comb begin
    lookup_slot = '0;
    lookup_uqid = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      lookup_slot = lookup_slot | ({SLOT_W{lookup_select[entry]}} & entry_slot[entry]);
      lookup_uqid = lookup_uqid | ({UQID_W{lookup_select[entry]}} & entry_uqid[entry]);
    end
  end

  always_comb begin
    row_lookup = '0;
    for (int row = 0; row < BE_ROWS; row++) begin
      row_hit[row] = row_owned[row] & (row_owner[row] == lookup_number);
      row_lookup   = row_lookup | ({BE_W{row_hit[row]}} & row_bytes[row]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pull_valid <= 1'b0;
    end else if (pull_load) begin
      pull_valid <= 1'b1;
    end else if (pull_ready) begin
      pull_valid <= 1'b0;
    end
  end

  // Full lines own no row and pull with every byte enabled
  always_ff @(posedge clk_core) begin
    if (pull_load) begin
      pull_slot   <= lookup_slot;
      pull_uqid   <= staged_valid ? lookup_uqid : h2d_rsp_uqid;
      pull_be     <= (|row_hit) ? row_lookup : '1;
      pull_number <= lookup_number;
    end
  end

  assign sent_select = entry_select(pull_number) & {DEPTH{pull_valid & pull_ready}};

  // Waiting pulls are staged one at a time, in turn
  assign stage_open    = ~staged_valid | load_staged;
  assign pending_pick  = next_in_turn(entry_pull_pending, pending_mask);
  assign pending_clear = pending_pick & {DEPTH{stage_open}};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      staged_valid  <= 1'b0;
      staged_number <= '0;
      pending_mask  <= '0;
    end else begin
      if (stage_open) begin
        staged_valid  <= any_pending;
        staged_number <= entry_number(pending_pick);
      end
      pending_mask <= entries_above(entry_select(staged_number));
    end
  end

  // ==========================================================================
  // Retire
  // ==========================================================================
  assign retire_request = entry_valid & entry_write & entry_go & entry_pull_sent;
  assign retire_number  = entry_number(retire_entry);

  // The output holds two tags, counting the one read in the last cycle. The
  // entry is freed by the read itself, so a new allocation never writes over
  // a payload still to be read.
  assign retire_room = {1'b0, retire_valid} + {1'b0, spare_valid} + {1'b0, landing_valid} < 2'd2;
  assign retire_read = retire_staged & ~fab_phase & retire_room & ~payload_write;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      retire_staged <= 1'b0;
      retire_entry  <= '0;
      retire_mask   <= '0;
    end else begin
      if (~retire_staged) begin
        retire_staged <= |retire_request;
        retire_entry  <= next_in_turn(retire_request, retire_mask);
      end else if (retire_read) begin
        retire_staged <= 1'b0;
      end
      retire_mask <= entries_above(retire_entry);
    end
  end

  always_comb begin
    retire_flop_tag = '0;
    for (int entry = 0; entry < FLOP_ENTRIES; entry++) begin
      retire_flop_tag = retire_flop_tag | ({TAG_W{retire_entry[PAYLOAD_DEPTH + entry]}} & entry_tag[entry]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= retire_read;
    end
  end

  always_ff @(posedge clk_core) begin
    landing_from_macro <= retire_in_macro;
    landing_flop_tag   <= retire_flop_tag;
  end

  assign landing_tag = landing_from_macro ? payload_rdata[TAG_W-1:0] : landing_flop_tag;
  assign retire_open = ~retire_valid | retire_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      retire_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (retire_open) begin
      retire_valid <= spare_valid | landing_valid;
      spare_valid  <= spare_valid & landing_valid;
    end else begin
      spare_valid  <= spare_valid | landing_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (retire_open) begin
      retire_tag <= spare_valid ? spare_tag : landing_tag;
      spare_tag  <= landing_tag;
    end else if (landing_valid) begin
      spare_tag  <= landing_tag;
    end
  end

  // ==========================================================================
  // Snoop search
  // ==========================================================================
  // A write with its GO and no WritePull yet holds the line modified
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      snoop_search_hit <= 1'b0;
    end else begin
      snoop_search_hit <= snoop_search_valid
                        & (|(snoop_match & entry_valid & entry_write & entry_go & ~entry_pulled));
    end
  end

  // Retire names only the burst tag, so the AXI side keeps ID and last flag
  logic unused_inputs;
  assign unused_inputs = ^{write_req_id, write_req_last, payload_rdata[PAYLOAD_W-1:TAG_W]};

endmodule
