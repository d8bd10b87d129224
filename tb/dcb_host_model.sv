// ----------------------------------------------------------------------------
// dcb_host_model.sv
// Host and link-layer model on the CXL.cache channels
// ----------------------------------------------------------------------------
module dcb_host_model
  import dcb_pkg::*;
  import dcb_tb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   link_rst_n,

  input  logic                   d2h_req_valid,
  input  logic [2:0]             d2h_req_opcode,
  input  logic [LINE_ADDR_W-1:0] d2h_req_addr,
  input  logic [CQID_W-1:0]      d2h_req_cqid,
  output logic                   d2h_req_credit,

  input  logic                   d2h_rsp_valid,
  input  logic [1:0]             d2h_rsp_opcode,
  input  logic [UQID_W-1:0]      d2h_rsp_uqid,
  output logic                   d2h_rsp_credit,

  input  logic                   d2h_data_valid,
  input  logic [UQID_W-1:0]      d2h_data_uqid,
  input  logic [BE_W-1:0]        d2h_data_be,
  input  logic [DATA_W-1:0]      d2h_data_payload,
  output logic                   d2h_data_credit,

  output logic                   h2d_req_valid,
  output logic [1:0]             h2d_req_opcode,
  output logic [LINE_ADDR_W-1:0] h2d_req_addr,
  output logic [UQID_W-1:0]      h2d_req_uqid,
  input  logic                   h2d_req_credit,

  output logic                   h2d_rsp_valid,
  output logic [1:0]             h2d_rsp_opcode,
  output logic [CQID_W-1:0]      h2d_rsp_cqid,
  output logic [UQID_W-1:0]      h2d_rsp_uqid,
  input  logic                   h2d_rsp_credit,

  output logic                   h2d_data_valid,
  output logic [CQID_W-1:0]      h2d_data_cqid,
  output logic [DATA_W-1:0]      h2d_data_payload,
  input  logic                   h2d_data_credit
);

  // ==========================================================================
  // Knobs, set by the tests
  // ==========================================================================
  // Delays are counted at the pins, from the request's cycle to the answer's.
  int  go_delay          = 128;
  int  pull_delay        = 128;
  int  read_delay        = 128;
  int  walk_delay        = 128;
  int  delay_jitter      = 0;
  bit  answer_writes     = 1'b1;
  bit  answer_walks      = 1'b1;
  bit  answer_reads      = 1'b1;
  int  req_credits       = 32;
  int  rsp_credits       = 16;
  int  data_credits      = 16;
  int  credit_return     = 2;
  bit  hold_returns      = 1'b0;
  int  data_credit_loop  = 2;
  int  holdoff           = LINK_HOLDOFF_CYCLES;
  bit  read_gate         = 1'b1;
  int  flood_errors      = 0;

  // A snoop waits while a GO for its line falls due within this many cycles.
  // The GO would otherwise wait for the snoop's answer, and the host would
  // answer later than its delays say.
  int  snoop_yield       = 8;

  // Injected responses and data wait while this is set, so that a pair of
  // them can leave in one cycle.
  bit  hold_injected     = 1'b0;

  // Each bit holds one D2H credit pin low (request, response, data). Credits
  // owed meanwhile are sent once the bit clears.
  bit  [2:0] hold_credit = 3'b000;

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    longint                   due;
    logic [1:0]               opcode;
    logic [CQID_W-1:0]        cqid;
    logic [UQID_W-1:0]        uqid;
    logic [LINE_ADDR_W-1:0]   addr;
  } response_t;

  typedef struct {
    longint                   due;
    logic [CQID_W-1:0]        cqid;
    logic [LINE_ADDR_W-1:0]   addr;
    bit                       raw;
    logic [DATA_W-1:0]        payload;
  } read_t;

  typedef struct {
    logic [1:0]               opcode;
    logic [LINE_ADDR_W-1:0]   addr;
  } snoop_t;

  typedef struct {
    longint                   cycle;
    logic [2:0]               opcode;
    logic [LINE_ADDR_W-1:0]   addr;
    logic [CQID_W-1:0]        cqid;
  } request_t;

  typedef struct {
    logic [CQID_W-1:0]        cqid;
    logic [LINE_ADDR_W-1:0]   addr;
    int                       write;
  } pull_t;

  // A write from its request until the host has sent its GO and has its data
  typedef struct {
    logic [LINE_ADDR_W-1:0]   addr;
    bit                       go_sent;
    bit                       data_in;
  } write_t;

  logic [DATA_W-1:0] memory [logic [LINE_ADDR_W-1:0]];

  response_t responses[$];
  response_t raw_responses[$];
  read_t     reads[$];
  snoop_t    snoops[$];
  request_t  requests[$];
  pull_t     pulls[int];
  longint    data_credit_arrivals[$];
  longint    return_req[$];
  longint    return_rsp[$];
  longint    return_data[$];

  logic [LINE_ADDR_W-1:0] addr_of_entry [TRACKER_DEPTH];
  int                     write_of_entry [TRACKER_DEPTH];
  write_t                 writes[int];
  logic [LINE_ADDR_W-1:0] snoops_open[int];
  bit                     granted[logic [LINE_ADDR_W-1:0]];
  longint                 taken_back[logic [LINE_ADDR_W-1:0]];

  int     h2d_req_count   = 0;
  int     h2d_rsp_count   = 0;
  int     initial_req     = 0;
  int     initial_rsp     = 0;
  int     initial_data    = 0;
  int     out_of_reset    = 0;
  int     pull_uqid       = 0;
  int     snoop_uqid      = 2048;
  int     requests_seen   = 0;
  int     data_seen       = 0;
  int     write_serial    = 0;
  int     held_by_snoop   = 0;
  int     held_by_write   = 0;
  bit     was_in_reset    = 1'b1;

  function automatic logic [DATA_W-1:0] read_line(logic [LINE_ADDR_W-1:0] addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return line_pattern(64'(addr) ^ 64'h5A5A_0000_0000_0000);
  endfunction

  function automatic int jitter();
    return (delay_jitter > 0) ? rng_range(0, delay_jitter, STREAM_HOST) : 0;
  endfunction

  // Responses are kept in order of their due cycle.
  function automatic void schedule_response(longint due, logic [1:0] opcode, logic [CQID_W-1:0] cqid,
                                            logic [UQID_W-1:0] uqid);
    response_t item;
    int        place;
    item.due    = due;
    item.opcode = opcode;
    item.cqid   = cqid;
    item.uqid   = uqid;
    item.addr   = addr_of_entry[cqid[ENTRY_W-1:0]];
    place = responses.size();
    while (place > 0 && responses[place-1].due > due) begin
      place--;
    end
    responses.insert(place, item);
  endfunction

  function automatic logic [UQID_W-1:0] new_pull(logic [CQID_W-1:0] cqid, logic [LINE_ADDR_W-1:0] addr);
    pull_t  item;
    logic [UQID_W-1:0] uqid;
    uqid = UQID_W'(pull_uqid);
    pull_uqid = (pull_uqid + 1) % 2048;
    item.cqid  = cqid;
    item.addr  = addr;
    item.write = write_of_entry[cqid[ENTRY_W-1:0]];
    pulls[int'(uqid)] = item;
    return uqid;
  endfunction

  // GO and WritePull for one write entry, with delays from now at the pins
  function automatic void answer_write(logic [CQID_W-1:0] cqid, int go_after, int pull_after);
    logic [UQID_W-1:0] uqid;
    uqid = new_pull(cqid, addr_of_entry[cqid[ENTRY_W-1:0]]);
    schedule_response(now_cycle + go_after - 1, H2D_GO, cqid, '0);
    schedule_response(now_cycle + pull_after - 1, H2D_WRITEPULL, cqid, uqid);
  endfunction

  function automatic void send_go(logic [CQID_W-1:0] cqid, int after = 1);
    schedule_response(now_cycle + after - 1, H2D_GO, cqid, '0);
  endfunction

  function automatic void send_pull(logic [CQID_W-1:0] cqid, int after = 1);
    logic [UQID_W-1:0] uqid;
    uqid = new_pull(cqid, addr_of_entry[cqid[ENTRY_W-1:0]]);
    schedule_response(now_cycle + after - 1, H2D_WRITEPULL, cqid, uqid);
  endfunction

  function automatic void inject_response(logic [1:0] opcode, logic [CQID_W-1:0] cqid, logic [UQID_W-1:0] uqid);
    response_t item;
    item.due    = now_cycle;
    item.opcode = opcode;
    item.cqid   = cqid;
    item.uqid   = uqid;
    item.addr   = '0;
    raw_responses.push_back(item);
  endfunction

  function automatic void inject_data(logic [CQID_W-1:0] cqid, logic [DATA_W-1:0] payload);
    read_t item;
    item.due     = now_cycle;
    item.cqid    = cqid;
    item.addr    = '0;
    item.raw     = 1'b1;
    item.payload = payload;
    reads.push_front(item);
  endfunction

  function automatic void snoop(logic [LINE_ADDR_W-1:0] addr, logic [1:0] opcode = H2D_SNPINV);
    snoop_t item;
    item.opcode = opcode;
    item.addr   = addr;
    snoops.push_back(item);
  endfunction

  // Credits the host holds now for each H2D channel
  function automatic int data_credits_held();
    return data_credit_arrivals.size();
  endfunction

  // Extra D2H credits, sent as pulses like the initial ones
  function automatic void give_credits(int channel, int count);
    case (channel)
      0:       initial_req  += count;
      1:       initial_rsp  += count;
      default: initial_data += count;
    endcase
  endfunction

  // Reads whose answer is due
  function automatic int reads_waiting();
    int count;
    count = 0;
    foreach (reads[index]) begin
      count += int'(reads[index].due <= now_cycle);
    end
    return count;
  endfunction

  function automatic int busy();
    return responses.size() + raw_responses.size() + reads.size() + snoops.size() + pulls.size()
         + snoops_open.size();
  endfunction

  // The device holds the line: the host sent the GO of a walk request for it,
  // and no snoop response or finished write has given it back to the host since.
  function automatic bit line_granted(logic [LINE_ADDR_W-1:0] addr);
    return granted.exists(addr);
  endfunction

  // Cycle in which the host last took the line back, or -1
  function automatic longint last_taken_back(logic [LINE_ADDR_W-1:0] addr);
    return taken_back.exists(addr) ? taken_back[addr] : -1;
  endfunction

  function automatic void take_back(logic [LINE_ADDR_W-1:0] addr);
    if (granted.exists(addr)) begin
      granted.delete(addr);
      taken_back[addr] = now_cycle;
    end
  endfunction

  // ==========================================================================
  // Link layer
  // ==========================================================================
  initial begin
    d2h_req_credit   = 1'b0;
    d2h_rsp_credit   = 1'b0;
    d2h_data_credit  = 1'b0;
    h2d_req_valid    = 1'b0;
    h2d_req_opcode   = '0;
    h2d_req_addr     = '0;
    h2d_req_uqid     = '0;
    h2d_rsp_valid    = 1'b0;
    h2d_rsp_opcode   = '0;
    h2d_rsp_cqid     = '0;
    h2d_rsp_uqid     = '0;
    h2d_data_valid   = 1'b0;
    h2d_data_cqid    = '0;
    h2d_data_payload = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      addr_of_entry[entry]  = '0;
      write_of_entry[entry] = -1;
    end
  end

  always @(posedge clk_core) begin
    if (!link_rst_n) begin
      // The link layer restarts with no credits and nothing outstanding.
      d2h_req_credit  <= 1'b0;
      d2h_rsp_credit  <= 1'b0;
      d2h_data_credit <= 1'b0;
      h2d_req_valid   <= 1'b0;
      h2d_rsp_valid   <= 1'b0;
      h2d_data_valid  <= 1'b0;
      responses.delete();
      raw_responses.delete();
      reads.delete();
      snoops.delete();
      requests.delete();
      pulls.delete();
      writes.delete();
      snoops_open.delete();
      granted.delete();
      data_credit_arrivals.delete();
      return_req.delete();
      return_rsp.delete();
      return_data.delete();
      h2d_req_count = 0;
      h2d_rsp_count = 0;
      out_of_reset  = 0;
      was_in_reset  = 1'b1;
    end else begin
      if (was_in_reset) begin
        initial_req  = req_credits;
        initial_rsp  = rsp_credits;
        initial_data = data_credits;
        was_in_reset = 1'b0;
      end
      out_of_reset++;

      // Credits from the bridge, taken from the first cycle out of reset
      if (h2d_req_credit) begin
        h2d_req_count++;
      end
      if (h2d_rsp_credit) begin
        h2d_rsp_count++;
      end
      if (h2d_data_credit) begin
        data_credit_arrivals.push_back(now_cycle);
      end

      // Messages from the bridge
      if (d2h_req_valid) begin
        take_request();
        if (!hold_returns) begin
          return_req.push_back(now_cycle + credit_return);
        end
      end
      if (d2h_rsp_valid) begin
        take_snoop_response();
        if (!hold_returns) begin
          return_rsp.push_back(now_cycle + credit_return);
        end
      end
      if (d2h_data_valid) begin
        take_data();
        if (!hold_returns) begin
          return_data.push_back(now_cycle + credit_return);
        end
      end

      // Credits to the bridge, initial ones first as consecutive pulses
      d2h_req_credit  <= 1'b0;
      d2h_rsp_credit  <= 1'b0;
      d2h_data_credit <= 1'b0;
      if (out_of_reset > holdoff) begin
        if (!hold_credit[0]) begin
          if (initial_req > 0) begin
            d2h_req_credit <= 1'b1;
            initial_req--;
          end else if (return_req.size() > 0 && return_req[0] <= now_cycle) begin
            d2h_req_credit <= 1'b1;
            void'(return_req.pop_front());
          end
        end
        if (!hold_credit[1]) begin
          if (initial_rsp > 0) begin
            d2h_rsp_credit <= 1'b1;
            initial_rsp--;
          end else if (return_rsp.size() > 0 && return_rsp[0] <= now_cycle) begin
            d2h_rsp_credit <= 1'b1;
            void'(return_rsp.pop_front());
          end
        end
        if (!hold_credit[2]) begin
          if (initial_data > 0) begin
            d2h_data_credit <= 1'b1;
            initial_data--;
          end else if (return_data.size() > 0 && return_data[0] <= now_cycle) begin
            d2h_data_credit <= 1'b1;
            void'(return_data.pop_front());
          end
        end
      end

      send_snoop();
      send_response();
      send_read_data();
    end
  end

  // ==========================================================================
  // Requests from the bridge
  // ==========================================================================
  function automatic void take_request();
    request_t seen;
    int       entry;
    seen.cycle  = now_cycle;
    seen.opcode = d2h_req_opcode;
    seen.addr   = d2h_req_addr;
    seen.cqid   = d2h_req_cqid;
    requests.push_back(seen);
    if (requests.size() > 4096) begin
      void'(requests.pop_front());
    end
    requests_seen++;
    entry = int'(d2h_req_cqid[ENTRY_W-1:0]);
    case (d2h_req_opcode)
      D2H_RDCURR: begin
        if (answer_reads) begin
          read_t item;
          item.due     = now_cycle + read_delay + jitter() - 1;
          item.cqid    = d2h_req_cqid;
          item.addr    = d2h_req_addr;
          item.raw     = 1'b0;
          item.payload = '0;
          reads.push_back(item);
        end
      end
      D2H_RDOWNNODATA: begin
        addr_of_entry[entry]  = d2h_req_addr;
        write_of_entry[entry] = -1;
        if (answer_walks) begin
          schedule_response(now_cycle + walk_delay + jitter() - 1, H2D_GO, d2h_req_cqid, '0);
        end
      end
      default: begin
        write_t item;
        item.addr    = d2h_req_addr;
        item.go_sent = 1'b0;
        item.data_in = 1'b0;
        writes[write_serial] = item;
        addr_of_entry[entry]  = d2h_req_addr;
        write_of_entry[entry] = write_serial;
        write_serial++;
        if (answer_writes) begin
          answer_write(d2h_req_cqid, go_delay + jitter(), pull_delay + jitter());
        end
      end
    endcase
  endfunction

  // A write gives the line back to the host once its GO is sent and its data is in.
  function automatic void close_write(int write);
    if (writes.exists(write) && writes[write].go_sent && writes[write].data_in) begin
      take_back(writes[write].addr);
      writes.delete(write);
    end
  endfunction

  function automatic void take_data();
    pull_t item;
    logic [DATA_W-1:0] mask;
    data_seen++;
    if (pulls.exists(int'(d2h_data_uqid))) begin
      item = pulls[int'(d2h_data_uqid)];
      mask = byte_mask(d2h_data_be);
      memory[item.addr] = (read_line(item.addr) & ~mask) | (d2h_data_payload & mask);
      pulls.delete(int'(d2h_data_uqid));
      if (writes.exists(item.write)) begin
        writes[item.write].data_in = 1'b1;
        close_write(item.write);
      end
    end
  endfunction

  // Every snoop response gives the line back to the host.
  function automatic void take_snoop_response();
    if (snoops_open.exists(int'(d2h_rsp_uqid))) begin
      take_back(snoops_open[int'(d2h_rsp_uqid)]);
      snoops_open.delete(int'(d2h_rsp_uqid));
    end
  endfunction

  // Integration rule, GO is the host's ordering point: no GO and no read data
  // for a line while a write to it has its GO sent and its data still to come.
  function automatic bit write_open(logic [LINE_ADDR_W-1:0] addr);
    foreach (writes[write]) begin
      if (writes[write].addr == addr && writes[write].go_sent && !writes[write].data_in) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Integration rule: no GO for a line while the host's own snoop to it is unanswered.
  function automatic bit snoop_open(logic [LINE_ADDR_W-1:0] addr);
    foreach (snoops_open[uqid]) begin
      if (snoops_open[uqid] == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit go_allowed(logic [LINE_ADDR_W-1:0] addr);
    return !write_open(addr) && !snoop_open(addr);
  endfunction

  // Bookkeeping of a GO as it leaves
  function automatic void go_sent(logic [CQID_W-1:0] cqid);
    int entry;
    entry = int'(cqid[ENTRY_W-1:0]);
    if (write_of_entry[entry] < 0) begin
      granted[addr_of_entry[entry]] = 1'b1;
    end else if (writes.exists(write_of_entry[entry])) begin
      writes[write_of_entry[entry]].go_sent = 1'b1;
      close_write(write_of_entry[entry]);
    end
  endfunction

  // ==========================================================================
  // Messages to the bridge
  // ==========================================================================
  function automatic bit go_due(logic [LINE_ADDR_W-1:0] addr, int cycles);
    foreach (responses[index]) begin
      if (responses[index].due > now_cycle + cycles) begin
        break;
      end
      if (responses[index].opcode == H2D_GO && responses[index].addr == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic send_snoop();
    h2d_req_valid <= 1'b0;
    if (snoops.size() > 0 && h2d_req_count > 0 && out_of_reset > holdoff
        && (snoop_yield == 0 || !go_due(snoops[0].addr, snoop_yield))) begin
      h2d_req_valid  <= 1'b1;
      h2d_req_opcode <= snoops[0].opcode;
      h2d_req_addr   <= snoops[0].addr;
      h2d_req_uqid   <= UQID_W'(snoop_uqid);
      snoops_open[snoop_uqid] = snoops[0].addr;
      snoop_uqid = 2048 + ((snoop_uqid + 1) % 2048);
      h2d_req_count--;
      void'(snoops.pop_front());
    end
  endtask

  task automatic send_response();
    int chosen;
    h2d_rsp_valid <= 1'b0;
    if (h2d_rsp_count > 0 && out_of_reset > holdoff) begin
      chosen = -1;
      // Core cycles that due GOs spend held by each rule
      for (int index = 0; index < responses.size() && responses[index].due <= now_cycle; index++) begin
        if (responses[index].opcode != H2D_GO || go_allowed(responses[index].addr)) begin
          chosen = index;
          break;
        end
        held_by_snoop += int'(snoop_open(responses[index].addr));
        held_by_write += int'(write_open(responses[index].addr));
      end
      if (flood_errors > 0) begin
        h2d_rsp_valid  <= 1'b1;
        h2d_rsp_opcode <= 2'd3;
        h2d_rsp_cqid   <= '0;
        h2d_rsp_uqid   <= '0;
        h2d_rsp_count--;
        flood_errors--;
      end else if (raw_responses.size() > 0 && !hold_injected) begin
        h2d_rsp_valid  <= 1'b1;
        h2d_rsp_opcode <= raw_responses[0].opcode;
        h2d_rsp_cqid   <= raw_responses[0].cqid;
        h2d_rsp_uqid   <= raw_responses[0].uqid;
        h2d_rsp_count--;
        void'(raw_responses.pop_front());
      end else if (chosen >= 0) begin
        h2d_rsp_valid  <= 1'b1;
        h2d_rsp_opcode <= responses[chosen].opcode;
        h2d_rsp_cqid   <= responses[chosen].cqid;
        h2d_rsp_uqid   <= responses[chosen].uqid;
        h2d_rsp_count--;
        if (responses[chosen].opcode == H2D_GO) begin
          go_sent(responses[chosen].cqid);
        end
        responses.delete(chosen);
      end
    end
  endtask

  // A data credit is used data_credit_loop cycles after it reached the pins at the earliest.
  task automatic send_read_data();
    h2d_data_valid <= 1'b0;
    if (data_credit_arrivals.size() > 0 && data_credit_arrivals[0] + data_credit_loop - 1 <= now_cycle
        && out_of_reset > holdoff && read_gate) begin
      for (int index = 0; index < reads.size(); index++) begin
        if (reads[index].raw ? !hold_injected : (reads[index].due <= now_cycle && !write_open(reads[index].addr))) begin
          h2d_data_valid   <= 1'b1;
          h2d_data_cqid    <= reads[index].cqid;
          h2d_data_payload <= reads[index].raw ? reads[index].payload : read_line(reads[index].addr);
          void'(data_credit_arrivals.pop_front());
          reads.delete(index);
          break;
        end
      end
    end
  endtask

endmodule
