// ----------------------------------------------------------------------------
// snoop_resp.sv
// Snoop queue, CAM and page search, ordered responses
// ----------------------------------------------------------------------------
module snoop_resp
  import dcb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,

  // Snoops from the link pins
  input  logic                   snoop_valid,
  input  logic [1:0]             snoop_opcode,
  input  logic [LINE_ADDR_W-1:0] snoop_addr,
  input  logic [UQID_W-1:0]      snoop_uqid,
  output logic                   snoop_credit,

  // Tracker search, answered the next cycle
  output logic                   snoop_search_valid,
  output logic [LINE_ADDR_W-1:0] snoop_search_addr,
  input  logic                   snoop_search_hit,

  // Walker check, answered the next cycle
  output logic                   page_check_valid,
  output logic [LINE_ADDR_W-1:0] page_check_addr,
  input  logic                   page_check_owned,

  // D2H responses
  output logic                   link_rsp_valid,
  input  logic                   link_rsp_ready,
  output logic [1:0]             link_rsp_opcode,
  output logic [UQID_W-1:0]      link_rsp_uqid
);

  localparam int QUEUE_DEPTH = H2D_REQ_CREDITS;
  localparam int QUEUE_W     = $clog2(QUEUE_DEPTH);
  localparam int HOLD_DEPTH  = 3;
  localparam int HOLD_W      = $clog2(HOLD_DEPTH);

  // ==========================================================================
  // Snoop queue
  // ==========================================================================
  logic [LINE_ADDR_W-1:0] queue_addr [QUEUE_DEPTH];
  logic [UQID_W-1:0]      queue_uqid [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]     queue_head;
  logic [QUEUE_W-1:0]     queue_tail;
  logic [QUEUE_W:0]       queue_count;
  logic                   queue_empty;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   launch;
  logic                   launch_room;
  logic                   search_valid;
  logic [LINE_ADDR_W-1:0] search_addr;
  logic [UQID_W-1:0]      search_uqid;
  logic                   result_valid;
  logic [UQID_W-1:0]      result_uqid;
  logic [HOLD_W:0]        hold_count;

  assign queue_empty = queue_count == '0;

  // A search is launched only when its response has a place to wait
  assign launch_room = 32'(link_rsp_valid) + 32'(hold_count) + 32'(search_valid) + 32'(result_valid)
                     < HOLD_DEPTH + 1;
  assign launch      = (~queue_empty | snoop_valid) & launch_room;

  // An arriving snoop skips the empty queue, which keeps the response
  // within five cycles of the pins
  assign queue_pop    = launch & ~queue_empty;
  assign queue_push   = snoop_valid & ~(launch & queue_empty);
  assign snoop_credit = launch;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + QUEUE_W'(queue_pop);
      queue_tail  <= queue_tail + QUEUE_W'(queue_push);
      queue_count <= queue_count + (QUEUE_W + 1)'(queue_push) - (QUEUE_W + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue_addr[queue_tail] <= snoop_addr;
      queue_uqid[queue_tail] <= snoop_uqid;
    end
  end

  // ==========================================================================
  // Search and result stages
  // ==========================================================================
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      search_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      search_valid <= launch;
      result_valid <= search_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    search_addr <= queue_empty ? snoop_addr : queue_addr[queue_head];
    search_uqid <= queue_empty ? snoop_uqid : queue_uqid[queue_head];
    result_uqid <= search_uqid;
  end

  assign snoop_search_valid = search_valid;
  assign snoop_search_addr  = search_addr;
  assign page_check_valid   = search_valid;
  assign page_check_addr    = search_addr;

  // ==========================================================================
  // Response order
  // ==========================================================================
  logic [1:0]        result_opcode;
  logic [1:0]        hold_opcode [HOLD_DEPTH];
  logic [UQID_W-1:0] hold_uqid [HOLD_DEPTH];
  logic [HOLD_W-1:0] hold_head;
  logic [HOLD_W-1:0] hold_tail;
  logic              hold_push;
  logic              hold_pop;
  logic              output_open;

  // A line with a pending write answers RspIFwdM even when the page check
  // also found it owned, and the walker still clears the owned bit
  always_comb begin
    result_opcode = D2H_RSPIHITI;
    if (snoop_search_hit) begin
      result_opcode = D2H_RSPIFWDM;
    end else if (page_check_owned) begin
      result_opcode = D2H_RSPIHITSE;
    end
  end

  assign output_open = ~link_rsp_valid | link_rsp_ready;
  assign hold_pop    = output_open & (hold_count != '0);
  assign hold_push   = result_valid & ~(output_open & (hold_count == '0));

  function automatic logic [HOLD_W-1:0] hold_next(input logic [HOLD_W-1:0] pointer);
    return (pointer == HOLD_W'(HOLD_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      hold_head  <= '0;
      hold_tail  <= '0;
      hold_count <= '0;
    end else begin
      if (hold_pop) begin
        hold_head <= hold_next(hold_head);
      end
      if (hold_push) begin
        hold_tail <= hold_next(hold_tail);
      end
      hold_count <= hold_count + (HOLD_W + 1)'(hold_push) - (HOLD_W + 1)'(hold_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (hold_push) begin
      hold_opcode[hold_tail] <= result_opcode;
      hold_uqid[hold_tail]   <= result_uqid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      link_rsp_valid <= 1'b0;
    end else if (output_open) begin
      link_rsp_valid <= (hold_count != '0) | result_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_open) begin
      link_rsp_opcode <= (hold_count != '0) ? hold_opcode[hold_head] : result_opcode;
      link_rsp_uqid   <= (hold_count != '0) ? hold_uqid[hold_head] : result_uqid;
    end
  end

  // Every snoop opcode is answered as an invalidating snoop
  logic unused_opcode;
  assign unused_opcode = ^snoop_opcode;

endmodule
