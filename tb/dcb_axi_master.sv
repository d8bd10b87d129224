// ----------------------------------------------------------------------------
// dcb_axi_master.sv
// AXI4 master model driving the bridge's DMA slave
// ----------------------------------------------------------------------------
module dcb_axi_master
  import dcb_pkg::*;
  import dcb_tb_pkg::*;
(
  input  logic                  clk_fab,

  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [AXI_ID_W-1:0]   axi_awid,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic [0:0]            axi_awuser,

  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [DATA_W-1:0]     axi_wdata,
  output logic [BE_W-1:0]       axi_wstrb,
  output logic                  axi_wlast,

  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [AXI_ID_W-1:0]   axi_bid,
  input  logic [1:0]            axi_bresp,

  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,

  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [DATA_W-1:0]     axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast
);

  // ==========================================================================
  // Requests
  // ==========================================================================
  typedef struct {
    logic [AXI_ID_W-1:0]   id;
    logic [AXI_ADDR_W-1:0] addr;
    logic [7:0]            len;
    logic [2:0]            size;
    logic [1:0]            burst;
    logic                  user;
    int                    serial;
  } address_t;

  typedef struct {
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0]   strb;
    logic              last;
    int                serial;
  } beat_t;

  address_t aw_queue[$];
  address_t ar_queue[$];
  beat_t    w_queue[$];

  // Strobe patterns of queue_write
  localparam int STROBE_FULL    = 0;
  localparam int STROBE_PARTIAL = 1;
  localparam int STROBE_NONE    = 2;
  localparam int STROBE_MIXED   = 3;

  // Knobs, set by the tests
  int  bready_percent = 100;
  int  rready_percent = 100;
  bit  w_after_aw     = 1'b0;
  int  aw_gap         = 0;
  int  ar_gap         = 0;

  // Progress
  int     write_serial   = 0;
  int     aw_done        = 0;
  int     ar_done        = 0;
  int     w_done         = 0;
  int     b_done         = 0;
  int     r_done         = 0;
  int     aw_idle        = 0;
  int     ar_idle        = 0;
  bit     flush_request  = 1'b0;

  function automatic logic [BE_W-1:0] pick_strobes(int mode);
    logic [BE_W-1:0] strobes;
    case (mode)
      STROBE_FULL: strobes = '1;
      STROBE_NONE: strobes = '0;
      STROBE_PARTIAL: begin
        strobes = rng_next(STREAM_DATA);
        if (strobes == '1) begin
          strobes[0] = 1'b0;
        end
      end
      default: begin
        if (rng_percent(50, STREAM_DATA)) begin
          strobes = '1;
        end else begin
          strobes = rng_next(STREAM_DATA);
        end
      end
    endcase
    return strobes;
  endfunction

  function automatic void queue_write(logic [AXI_ID_W-1:0] id, logic [AXI_ADDR_W-1:0] addr, int len,
                                      bit user, int strobe_mode, logic [2:0] size = 3'd6,
                                      logic [1:0] burst = 2'd1);
    address_t request;
    beat_t    beat;
    request.id     = id;
    request.addr   = addr;
    request.len    = 8'(len - 1);
    request.size   = size;
    request.burst  = burst;
    request.user   = user;
    request.serial = write_serial;
    aw_queue.push_back(request);
    for (int index = 0; index < len; index++) begin
      beat.data   = line_pattern(rng_next(STREAM_DATA));
      beat.strb   = pick_strobes(strobe_mode);
      beat.last   = (index == len - 1);
      beat.serial = write_serial;
      w_queue.push_back(beat);
    end
    write_serial++;
  endfunction

  // A write with the caller's own data and strobes on every beat
  function automatic void queue_write_data(logic [AXI_ID_W-1:0] id, logic [AXI_ADDR_W-1:0] addr,
                                           logic [DATA_W-1:0] data, logic [BE_W-1:0] strb, bit user);
    address_t request;
    beat_t    beat;
    request.id     = id;
    request.addr   = addr;
    request.len    = 8'd0;
    request.size   = 3'd6;
    request.burst  = 2'd1;
    request.user   = user;
    request.serial = write_serial;
    aw_queue.push_back(request);
    beat.data   = data;
    beat.strb   = strb;
    beat.last   = 1'b1;
    beat.serial = write_serial;
    w_queue.push_back(beat);
    write_serial++;
  endfunction

  function automatic void queue_read(logic [AXI_ID_W-1:0] id, logic [AXI_ADDR_W-1:0] addr, int len,
                                     logic [2:0] size = 3'd6, logic [1:0] burst = 2'd1);
    address_t request;
    request.id     = id;
    request.addr   = addr;
    request.len    = 8'(len - 1);
    request.size   = size;
    request.burst  = burst;
    request.user   = 1'b0;
    request.serial = 0;
    ar_queue.push_back(request);
  endfunction

  function automatic int pending();
    return aw_queue.size() + w_queue.size() + ar_queue.size()
         + int'(axi_awvalid) + int'(axi_wvalid) + int'(axi_arvalid);
  endfunction

  function automatic void flush();
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    flush_request = 1'b1;
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================
  int aw_bus_serial  = 0;
  int aw_taken_below = 0;

  initial begin
    axi_awvalid = 1'b0;
    axi_awid    = '0;
    axi_awaddr  = '0;
    axi_awlen   = '0;
    axi_awsize  = '0;
    axi_awburst = '0;
    axi_awuser  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wlast   = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_arid    = '0;
    axi_araddr  = '0;
    axi_arlen   = '0;
    axi_arsize  = '0;
    axi_arburst = '0;
    axi_rready  = 1'b0;
  end

  // One process drives every channel, so the flush and the burst order need no
  // ordering between processes.
  always @(posedge clk_fab) begin
    // Handshakes of the cycle that ends here
    if (axi_awvalid && axi_awready) begin
      aw_done++;
      aw_taken_below = aw_bus_serial + 1;
    end
    if (axi_wvalid && axi_wready) begin
      w_done++;
    end
    if (axi_arvalid && axi_arready) begin
      ar_done++;
    end
    if (axi_bvalid && axi_bready) begin
      b_done++;
    end
    if (axi_rvalid && axi_rready) begin
      r_done++;
    end

    if (flush_request) begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_arvalid <= 1'b0;
      aw_taken_below = write_serial;
      flush_request  = 1'b0;
    end else begin
      // Write address
      if (!axi_awvalid || axi_awready) begin
        if (aw_queue.size() > 0 && aw_idle >= aw_gap) begin
          axi_awvalid <= 1'b1;
          axi_awid    <= aw_queue[0].id;
          axi_awaddr  <= aw_queue[0].addr;
          axi_awlen   <= aw_queue[0].len;
          axi_awsize  <= aw_queue[0].size;
          axi_awburst <= aw_queue[0].burst;
          axi_awuser  <= aw_queue[0].user;
          aw_bus_serial = aw_queue[0].serial;
          void'(aw_queue.pop_front());
          aw_idle = 0;
        end else begin
          axi_awvalid <= 1'b0;
          aw_idle++;
        end
      end

      // Write data, held back behind its address with w_after_aw
      if (!axi_wvalid || axi_wready) begin
        if (w_queue.size() > 0 && (!w_after_aw || w_queue[0].serial < aw_taken_below)) begin
          axi_wvalid <= 1'b1;
          axi_wdata  <= w_queue[0].data;
          axi_wstrb  <= w_queue[0].strb;
          axi_wlast  <= w_queue[0].last;
          void'(w_queue.pop_front());
        end else begin
          axi_wvalid <= 1'b0;
        end
      end

      // Read address
      if (!axi_arvalid || axi_arready) begin
        if (ar_queue.size() > 0 && ar_idle >= ar_gap) begin
          axi_arvalid <= 1'b1;
          axi_arid    <= ar_queue[0].id;
          axi_araddr  <= ar_queue[0].addr;
          axi_arlen   <= ar_queue[0].len;
          axi_arsize  <= ar_queue[0].size;
          axi_arburst <= ar_queue[0].burst;
          void'(ar_queue.pop_front());
          ar_idle = 0;
        end else begin
          axi_arvalid <= 1'b0;
          ar_idle++;
        end
      end
    end

    // Response back-pressure
    axi_bready <= rng_percent(bready_percent, STREAM_READY);
    axi_rready <= rng_percent(rready_percent, STREAM_READY);
  end

endmodule
