// ----------------------------------------------------------------------------
// dcb_tb_pkg.sv
// Reporting, random numbers and line data of the bench
// ----------------------------------------------------------------------------
package dcb_tb_pkg;

  import dcb_pkg::*;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int unsigned fail_count    = 0;
  int unsigned printed_fails = 0;
  bit          trace_on      = 1'b0;
  longint      now_cycle     = 0;

  // Only the first failures are printed in full, so a broken run stays readable.
  function automatic void bench_fail(string why);
    fail_count++;
    if (printed_fails < 40) begin
      printed_fails++;
      $display("BENCH FAIL cycle %0d: %s", now_cycle, why);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", now_cycle, text);
  endfunction

  function automatic void trace(string text);
    if (trace_on) begin
      $display("TRACE %0d %s", now_cycle, text);
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // xorshift64 of the bench's own, one stream for each process that draws,
  // so both simulators draw the same values whatever order they run processes in.
  localparam int STREAM_TEST      = 0;
  localparam int STREAM_READY     = 1;
  localparam int STREAM_DATA      = 2;
  localparam int STREAM_TRAFFIC   = 3;
  localparam int STREAM_SNOOP     = 4;
  localparam int STREAM_HOST      = 5;
  localparam int STREAMS          = 6;

  longint unsigned rng_state [STREAMS] = '{default: 64'h9E37_79B9_7F4A_7C15};

  function automatic void rng_seed(longint unsigned seed);
    for (int stream = 0; stream < STREAMS; stream++) begin
      rng_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ ((seed * 64'd16 + longint'(stream)) * 64'hBF58_476D_1CE4_E5B9);
      if (rng_state[stream] == 0) begin
        rng_state[stream] = 64'd1;
      end
    end
  endfunction

  function automatic longint unsigned rng_next(int stream = STREAM_TEST);
    longint unsigned x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[stream] = x;
    return x;
  endfunction

  // Uniform in lo to hi, both included
  function automatic int rng_range(int lo, int hi, int stream = STREAM_TEST);
    longint unsigned span;
    span = longint'(hi - lo + 1);
    return lo + int'(rng_next(stream) % span);
  endfunction

  function automatic bit rng_percent(int percent, int stream = STREAM_TEST);
    return rng_range(0, 99, stream) < percent;
  endfunction

  // ==========================================================================
  // Line data
  // ==========================================================================
  function automatic logic [DATA_W-1:0] line_pattern(longint unsigned key);
    logic [DATA_W-1:0] line;
    longint unsigned   x;
    x = key ^ 64'hD6E8_FEB8_6659_FD93;
    for (int word = 0; word < DATA_W / 64; word++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      line[word*64 +: 64] = x;
    end
    return line;
  endfunction

  function automatic logic [DATA_W-1:0] byte_mask(logic [BE_W-1:0] enables);
    logic [DATA_W-1:0] mask;
    for (int index = 0; index < BE_W; index++) begin
      mask[index*8 +: 8] = {8{enables[index]}};
    end
    return mask;
  endfunction

  // Line digest of the TRACE lines, which the trace replay computes alike
  function automatic logic [63:0] digest(logic [DATA_W-1:0] line);
    logic [63:0] value;
    value = 64'h0;
    for (int word = 0; word < DATA_W / 64; word++) begin
      value = {value[50:0], value[63:51]} ^ line[word*64 +: 64];
    end
    return value;
  endfunction

  // ==========================================================================
  // Names
  // ==========================================================================
  function automatic string d2h_req_name(logic [2:0] opcode);
    case (opcode)
      D2H_RDCURR:      return "RdCurr";
      D2H_RDOWNNODATA: return "RdOwnNoData";
      D2H_ITOMWR:      return "ItoMWr";
      D2H_WOWRINV:     return "WOWrInv";
      D2H_DIRTYEVICT:  return "DirtyEvict";
      default:         return $sformatf("opcode%0d", opcode);
    endcase
  endfunction

  function automatic string d2h_rsp_name(logic [1:0] opcode);
    case (opcode)
      D2H_RSPIHITI:  return "RspIHitI";
      D2H_RSPIHITSE: return "RspIHitSE";
      D2H_RSPIFWDM:  return "RspIFwdM";
      default:       return $sformatf("opcode%0d", opcode);
    endcase
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_WALK_PAGE_LO = 12'h004;
  localparam logic [11:0] REG_WALK_PAGE_HI = 12'h008;
  localparam logic [11:0] REG_WALK_CMD     = 12'h00C;
  localparam logic [11:0] REG_STATUS       = 12'h010;
  localparam logic [11:0] REG_ERROR_COUNT  = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h018;
  localparam logic [31:0] ID_VALUE         = 32'h5DCB_0001;

  // ==========================================================================
  // Link channel sizes
  // ==========================================================================
  localparam int D2H_CREDIT_LIMIT = 63;
  localparam int SNOOP_BUDGET     = 5;
  localparam int PULL_BUDGET      = 6;

endpackage
