// ----------------------------------------------------------------------------
// bias_walker.sv
// Page walk that takes ownership of 64 lines
// ----------------------------------------------------------------------------
module bias_walker
  import dcb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,

  // Control from the APB side
  input  logic                   walk_start,
  input  logic [PAGE_ADDR_W-1:0] walk_page,
  output logic                   walk_busy,
  output logic                   walk_done,

  // Requests to the tracker
  output logic                   walk_req_valid,
  input  logic                   walk_req_ready,
  output logic [LINE_ADDR_W-1:0] walk_req_addr,
  input  logic                   walk_go_valid,
  input  logic [LINE_ADDR_W-1:0] walk_go_addr,
  input  logic                   walk_go_lost,

  // Events that take a line away from the device
  input  logic                   write_alloc_valid,
  input  logic [LINE_ADDR_W-1:0] write_alloc_addr,
  input  logic                   page_check_valid,
  input  logic [LINE_ADDR_W-1:0] page_check_addr,
  output logic                   page_check_owned
);

  localparam int LINE_W  = $clog2(WALK_LINES);
  localparam int COUNT_W = $clog2(WALK_OUTSTANDING + 1);

  logic [PAGE_ADDR_W-1:0] page;
  logic [WALK_LINES-1:0]  owned;
  logic [WALK_LINES-1:0]  requested;
  logic [COUNT_W-1:0]     outstanding;
  logic [LINE_W-1:0]      request_line;

  // ==========================================================================
  // Line events
  // ==========================================================================
  logic [WALK_LINES-1:0] go_line;
  logic [WALK_LINES-1:0] go_owned;
  logic [WALK_LINES-1:0] alloc_line;
  logic [WALK_LINES-1:0] check_line;
  logic [WALK_LINES-1:0] taken_line;
  logic [WALK_LINES-1:0] load_line;
  logic [WALK_LINES-1:0] owned_next;
  logic                  alloc_in_page;
  logic                  check_in_page;

  assign alloc_in_page = walk_busy & write_alloc_valid & (write_alloc_addr[LINE_ADDR_W-1:LINE_W] == page);
  assign check_in_page = walk_busy & page_check_valid & (page_check_addr[LINE_ADDR_W-1:LINE_W] == page);

  assign go_line    = (WALK_LINES'(1) << walk_go_addr[LINE_W-1:0]) & {WALK_LINES{walk_go_valid}};
  assign go_owned   = go_line & {WALK_LINES{~walk_go_lost}};
  assign alloc_line = (WALK_LINES'(1) << write_alloc_addr[LINE_W-1:0]) & {WALK_LINES{alloc_in_page}};
  assign check_line = (WALK_LINES'(1) << page_check_addr[LINE_W-1:0]) & {WALK_LINES{check_in_page}};
  assign taken_line = alloc_line | check_line;

  // The tracker marks a GO lost when the line was taken after the request,
  // and the line is then requested again. A line taken in the cycle of its
  // GO stays clear.
  assign owned_next = (owned | go_owned) & ~taken_line;

  // ==========================================================================
  // Request selection, lowest line first
  // ==========================================================================
  logic [WALK_LINES-1:0] candidates;
  logic [WALK_LINES-1:0] candidates_above;
  logic [WALK_LINES-1:0] request_pick;
  logic [LINE_W-1:0]     pick_line;
  logic                  request_load;

  assign candidates = {WALK_LINES{walk_busy}} & ~owned & ~requested;

  always_comb begin
    candidates_above = candidates << 1;
    for (int shift = 1; shift < WALK_LINES; shift = shift * 2) begin
      candidates_above = candidates_above | (candidates_above << shift);
    end
    request_pick = candidates & ~candidates_above;
    pick_line    = '0;
    for (int line = 0; line < WALK_LINES; line++) begin
      if (request_pick[line]) begin
        pick_line = pick_line | LINE_W'(line);
      end
    end
  end

  // A GO in this cycle makes room for the next request at once
  assign request_load = (~walk_req_valid | walk_req_ready)
                      & (|candidates)
                      & ((outstanding < COUNT_W'(WALK_OUTSTANDING)) | walk_go_valid);
  assign load_line    = request_pick & {WALK_LINES{request_load}};

  assign walk_req_addr = {page, request_line};

  // Every GO of a walk entry is for this page, so only its line is used
  logic unused_go_page;
  assign unused_go_page = ^walk_go_addr[LINE_ADDR_W-1:LINE_W];

  // ==========================================================================
  // Walk state
  // ==========================================================================
  logic walk_begin;
  logic walk_end;

  assign walk_begin = walk_start & ~walk_busy;
  assign walk_end   = walk_busy & (&owned_next);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      walk_busy        <= 1'b0;
      walk_done        <= 1'b0;
      owned            <= '0;
      requested        <= '0;
      outstanding      <= '0;
      walk_req_valid   <= 1'b0;
      page_check_owned <= 1'b0;
    end else begin
      if (walk_begin) begin
        walk_busy <= 1'b1;
        walk_done <= 1'b0;
        owned     <= '0;
      end else begin
        if (walk_end) begin
          walk_busy <= 1'b0;
          walk_done <= 1'b1;
        end
        owned <= owned_next;
      end
      requested   <= (requested & ~go_line) | load_line;
      outstanding <= outstanding + COUNT_W'(request_load) - COUNT_W'(walk_go_valid);
      if (request_load) begin
        walk_req_valid <= 1'b1;
      end else if (walk_req_ready) begin
        walk_req_valid <= 1'b0;
      end
      page_check_owned <= check_in_page & (|(check_line & owned));
    end
  end

  always_ff @(posedge clk_core) begin
    if (walk_begin) begin
      page <= walk_page;
    end
    if (request_load) begin
      request_line <= pick_line;
    end
  end

endmodule
