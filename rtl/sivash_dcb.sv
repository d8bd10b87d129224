// ----------------------------------------------------------------------------
// sivash_dcb.sv
// Top level of the CXL.cache DMA and bias-flip bridge
// ----------------------------------------------------------------------------
module sivash_dcb
  import dcb_pkg::*;
(
  // Clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_fab,
  input  logic                   pclk,
  input  logic                   rst_core_n,
  input  logic                   rst_fab_n,
  input  logic                   rst_apb_n,

  // D2H request
  output logic                   d2h_req_valid,
  output logic [2:0]             d2h_req_opcode,
  output logic [LINE_ADDR_W-1:0] d2h_req_addr,
  output logic [CQID_W-1:0]      d2h_req_cqid,
  input  logic                   d2h_req_credit,

  // D2H response
  output logic                   d2h_rsp_valid,
  output logic [1:0]             d2h_rsp_opcode,
  output logic [UQID_W-1:0]      d2h_rsp_uqid,
  input  logic                   d2h_rsp_credit,

  // D2H data
  output logic                   d2h_data_valid,
  output logic [UQID_W-1:0]      d2h_data_uqid,
  output logic [BE_W-1:0]        d2h_data_be,
  output logic [DATA_W-1:0]      d2h_data_payload,
  input  logic                   d2h_data_credit,

  // H2D request (snoop)
  input  logic                   h2d_req_valid,
  input  logic [1:0]             h2d_req_opcode,
  input  logic [LINE_ADDR_W-1:0] h2d_req_addr,
  input  logic [UQID_W-1:0]      h2d_req_uqid,
  output logic                   h2d_req_credit,

  // H2D response
  input  logic                   h2d_rsp_valid,
  input  logic [1:0]             h2d_rsp_opcode,
  input  logic [CQID_W-1:0]      h2d_rsp_cqid,
  input  logic [UQID_W-1:0]      h2d_rsp_uqid,
  output logic                   h2d_rsp_credit,

  // H2D data
  input  logic                   h2d_data_valid,
  input  logic [CQID_W-1:0]      h2d_data_cqid,
  input  logic [DATA_W-1:0]      h2d_data_payload,
  output logic                   h2d_data_credit,

  // AXI4 write address
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [AXI_ID_W-1:0]    axi_awid,
  input  logic [AXI_ADDR_W-1:0]  axi_awaddr,
  input  logic [7:0]             axi_awlen,
  input  logic [2:0]             axi_awsize,
  input  logic [1:0]             axi_awburst,
  input  logic [0:0]             axi_awuser,

  // AXI4 write data
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [DATA_W-1:0]      axi_wdata,
  input  logic [BE_W-1:0]        axi_wstrb,
  input  logic                   axi_wlast,

  // AXI4 write response
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [AXI_ID_W-1:0]    axi_bid,
  output logic [1:0]             axi_bresp,

  // AXI4 read address
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [AXI_ID_W-1:0]    axi_arid,
  input  logic [AXI_ADDR_W-1:0]  axi_araddr,
  input  logic [7:0]             axi_arlen,
  input  logic [2:0]             axi_arsize,
  input  logic [1:0]             axi_arburst,

  // AXI4 read data
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [AXI_ID_W-1:0]    axi_rid,
  output logic [DATA_W-1:0]      axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rlast,

  // APB slave
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  // Scan
  input  logic                   scan_en,
  input  logic [19:0]            scan_in,
  output logic [19:0]            scan_out
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic core_reset;
  logic fab_own_reset;
  logic fab_reset;
  logic apb_reset;

  dcb_reset_sync u_core_reset (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .reset  (core_reset)
  );

  dcb_reset_sync u_fab_reset (
    .clk    (clk_fab),
    .rst_n  (rst_fab_n),
    .reset  (fab_own_reset)
  );

  dcb_reset_sync u_apb_reset (
    .clk    (pclk),
    .rst_n  (rst_apb_n),
    .reset  (apb_reset)
  );

  // ==========================================================================
  // Fabric side line streams
  // ==========================================================================
  logic                   fab_write_line_valid;
  logic                   fab_write_line_ready;
  logic [LINE_ADDR_W-1:0] fab_write_line_addr;
  logic [DATA_W-1:0]      fab_write_line_data;
  logic [BE_W-1:0]        fab_write_line_strb;
  logic [AXI_ID_W-1:0]    fab_write_line_id;
  logic [TAG_W-1:0]       fab_write_line_tag;
  logic                   fab_write_line_last;
  logic                   fab_write_line_evict;

  logic                   fab_read_line_valid;
  logic                   fab_read_line_ready;
  logic [LINE_ADDR_W-1:0] fab_read_line_addr;
  logic [AXI_ID_W-1:0]    fab_read_line_id;
  logic                   fab_read_line_last;
  logic                   fab_read_line_error;

  logic                   fab_retire_valid;
  logic [TAG_W-1:0]       fab_retire_tag;

  logic                   fab_read_data_valid;
  logic                   fab_read_data_ready;
  logic [DATA_W-1:0]      fab_read_data_data;
  logic [AXI_ID_W-1:0]    fab_read_data_id;
  logic                   fab_read_data_last;
  logic                   fab_read_data_error;

  // ==========================================================================
  // Core side line streams
  // ==========================================================================
  logic                   fab_phase;

  logic                   core_write_line_valid;
  logic                   core_write_line_ready;
  logic [LINE_ADDR_W-1:0] core_write_line_addr;
  logic [DATA_W-1:0]      core_write_line_data;
  logic [BE_W-1:0]        core_write_line_strb;
  logic [AXI_ID_W-1:0]    core_write_line_id;
  logic [TAG_W-1:0]       core_write_line_tag;
  logic                   core_write_line_last;
  logic                   core_write_line_evict;

  logic                   core_read_line_valid;
  logic                   core_read_line_ready;
  logic [LINE_ADDR_W-1:0] core_read_line_addr;
  logic [AXI_ID_W-1:0]    core_read_line_id;
  logic                   core_read_line_last;
  logic                   core_read_line_error;

  logic                   core_retire_valid;
  logic                   core_retire_ready;
  logic [TAG_W-1:0]       core_retire_tag;

  logic                   core_read_data_valid;
  logic                   core_read_data_ready;
  logic [DATA_W-1:0]      core_read_data_data;
  logic [AXI_ID_W-1:0]    core_read_data_id;
  logic                   core_read_data_last;
  logic                   core_read_data_error;

  // ==========================================================================
  // Core units to tracker
  // ==========================================================================
  logic                   write_req_valid;
  logic                   write_req_ready;
  logic [LINE_ADDR_W-1:0] write_req_addr;
  logic [AXI_ID_W-1:0]    write_req_id;
  logic [TAG_W-1:0]       write_req_tag;
  logic                   write_req_last;
  logic                   write_req_evict;
  logic [SLOT_W-1:0]      write_req_slot;
  logic [BE_W-1:0]        write_req_strb;

  logic                   read_req_valid;
  logic                   read_req_ready;
  logic [LINE_ADDR_W-1:0] read_req_addr;
  logic [SLOT_W-1:0]      read_req_slot;

  logic                   pull_valid;
  logic                   pull_ready;
  logic [SLOT_W-1:0]      pull_slot;
  logic [UQID_W-1:0]      pull_uqid;
  logic [BE_W-1:0]        pull_be;

  logic                   walk_req_valid;
  logic                   walk_req_ready;
  logic [LINE_ADDR_W-1:0] walk_req_addr;
  logic                   walk_go_valid;
  logic [LINE_ADDR_W-1:0] walk_go_addr;
  logic                   walk_go_lost;

  logic                   write_alloc_valid;
  logic [LINE_ADDR_W-1:0] write_alloc_addr;

  logic                   snoop_search_valid;
  logic [LINE_ADDR_W-1:0] snoop_search_addr;
  logic                   snoop_search_hit;

  logic                   page_check_valid;
  logic [LINE_ADDR_W-1:0] page_check_addr;
  logic                   page_check_owned;

  logic                   response_error;
  logic                   read_data_error;

  // ==========================================================================
  // Link interface to units
  // ==========================================================================
  logic                   link_req_valid;
  logic                   link_req_ready;
  logic [2:0]             link_req_opcode;
  logic [LINE_ADDR_W-1:0] link_req_addr;
  logic [CQID_W-1:0]      link_req_cqid;

  logic                   link_rsp_valid;
  logic                   link_rsp_ready;
  logic [1:0]             link_rsp_opcode;
  logic [UQID_W-1:0]      link_rsp_uqid;

  logic                   link_data_valid;
  logic                   link_data_ready;
  logic [UQID_W-1:0]      link_data_uqid;
  logic [BE_W-1:0]        link_data_be;
  logic [DATA_W-1:0]      link_data_payload;

  logic                   snoop_valid;
  logic [1:0]             snoop_opcode;
  logic [LINE_ADDR_W-1:0] snoop_addr;
  logic [UQID_W-1:0]      snoop_uqid;
  logic                   snoop_credit;

  logic                   h2d_rsp_line_valid;
  logic [1:0]             h2d_rsp_line_opcode;
  logic [CQID_W-1:0]      h2d_rsp_line_cqid;
  logic [UQID_W-1:0]      h2d_rsp_line_uqid;

  logic                   h2d_line_valid;
  logic [CQID_W-1:0]      h2d_line_cqid;
  logic [DATA_W-1:0]      h2d_line_payload;
  logic                   h2d_line_credit;

  // ==========================================================================
  // Control and status from the APB side
  // ==========================================================================
  logic                   walk_start;
  logic [PAGE_ADDR_W-1:0] walk_page;
  logic                   walk_busy;
  logic                   walk_done;
  logic [1:0]             error_event;

  assign error_event = {response_error, read_data_error};

  // ==========================================================================
  // Fabric domain
  // ==========================================================================
  axi_slave u_axi_slave (
    .clk_fab               (clk_fab),
    .fab_reset             (fab_reset),
    .scan_en               (scan_en),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_awuser            (axi_awuser),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bid               (axi_bid),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rid               (axi_rid),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .write_line_valid      (fab_write_line_valid),
    .write_line_ready      (fab_write_line_ready),
    .write_line_addr       (fab_write_line_addr),
    .write_line_data       (fab_write_line_data),
    .write_line_strb       (fab_write_line_strb),
    .write_line_id         (fab_write_line_id),
    .write_line_tag        (fab_write_line_tag),
    .write_line_last       (fab_write_line_last),
    .write_line_evict      (fab_write_line_evict),
    .read_line_valid       (fab_read_line_valid),
    .read_line_ready       (fab_read_line_ready),
    .read_line_addr        (fab_read_line_addr),
    .read_line_id          (fab_read_line_id),
    .read_line_last        (fab_read_line_last),
    .read_line_error       (fab_read_line_error),
    .retire_valid          (fab_retire_valid),
    .retire_tag            (fab_retire_tag),
    .read_data_valid       (fab_read_data_valid),
    .read_data_ready       (fab_read_data_ready),
    .read_data_data        (fab_read_data_data),
    .read_data_id          (fab_read_data_id),
    .read_data_last        (fab_read_data_last),
    .read_data_error       (fab_read_data_error)
  );

  // ==========================================================================
  // 2:1 crossing
  // ==========================================================================
  fab_xing u_fab_xing (
    .clk_core                  (clk_core),
    .clk_fab                   (clk_fab),
    .core_reset                (core_reset),
    .fab_own_reset             (fab_own_reset),
    .fab_reset                 (fab_reset),
    .fab_phase                 (fab_phase),
    .scan_en                   (scan_en),
    .fab_write_line_valid      (fab_write_line_valid),
    .fab_write_line_ready      (fab_write_line_ready),
    .fab_write_line_addr       (fab_write_line_addr),
    .fab_write_line_data       (fab_write_line_data),
    .fab_write_line_strb       (fab_write_line_strb),
    .fab_write_line_id         (fab_write_line_id),
    .fab_write_line_tag        (fab_write_line_tag),
    .fab_write_line_last       (fab_write_line_last),
    .fab_write_line_evict      (fab_write_line_evict),
    .fab_read_line_valid       (fab_read_line_valid),
    .fab_read_line_ready       (fab_read_line_ready),
    .fab_read_line_addr        (fab_read_line_addr),
    .fab_read_line_id          (fab_read_line_id),
    .fab_read_line_last        (fab_read_line_last),
    .fab_read_line_error       (fab_read_line_error),
    .fab_retire_valid          (fab_retire_valid),
    .fab_retire_tag            (fab_retire_tag),
    .fab_read_data_valid       (fab_read_data_valid),
    .fab_read_data_ready       (fab_read_data_ready),
    .fab_read_data_data        (fab_read_data_data),
    .fab_read_data_id          (fab_read_data_id),
    .fab_read_data_last        (fab_read_data_last),
    .fab_read_data_error       (fab_read_data_error),
    .core_write_line_valid     (core_write_line_valid),
    .core_write_line_ready     (core_write_line_ready),
    .core_write_line_addr      (core_write_line_addr),
    .core_write_line_data      (core_write_line_data),
    .core_write_line_strb      (core_write_line_strb),
    .core_write_line_id        (core_write_line_id),
    .core_write_line_tag       (core_write_line_tag),
    .core_write_line_last      (core_write_line_last),
    .core_write_line_evict     (core_write_line_evict),
    .core_read_line_valid      (core_read_line_valid),
    .core_read_line_ready      (core_read_line_ready),
    .core_read_line_addr       (core_read_line_addr),
    .core_read_line_id         (core_read_line_id),
    .core_read_line_last       (core_read_line_last),
    .core_read_line_error      (core_read_line_error),
    .core_retire_valid         (core_retire_valid),
    .core_retire_ready         (core_retire_ready),
    .core_retire_tag           (core_retire_tag),
    .core_read_data_valid      (core_read_data_valid),
    .core_read_data_ready      (core_read_data_ready),
    .core_read_data_data       (core_read_data_data),
    .core_read_data_id         (core_read_data_id),
    .core_read_data_last       (core_read_data_last),
    .core_read_data_error      (core_read_data_error)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================
  wr_buf u_wr_buf (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .fab_phase         (fab_phase),
    .scan_en           (scan_en),
    .line_valid        (core_write_line_valid),
    .line_ready        (core_write_line_ready),
    .line_addr         (core_write_line_addr),
    .line_data         (core_write_line_data),
    .line_strb         (core_write_line_strb),
    .line_id           (core_write_line_id),
    .line_tag          (core_write_line_tag),
    .line_last         (core_write_line_last),
    .line_evict        (core_write_line_evict),
    .write_req_valid   (write_req_valid),
    .write_req_ready   (write_req_ready),
    .write_req_addr    (write_req_addr),
    .write_req_id      (write_req_id),
    .write_req_tag     (write_req_tag),
    .write_req_last    (write_req_last),
    .write_req_evict   (write_req_evict),
    .write_req_slot    (write_req_slot),
    .write_req_strb    (write_req_strb),
    .pull_valid        (pull_valid),
    .pull_ready        (pull_ready),
    .pull_slot         (pull_slot),
    .pull_uqid         (pull_uqid),
    .pull_be           (pull_be),
    .link_data_valid   (link_data_valid),
    .link_data_ready   (link_data_ready),
    .link_data_uqid    (link_data_uqid),
    .link_data_be      (link_data_be),
    .link_data_payload (link_data_payload)
  );

  rd_buf u_rd_buf (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .fab_phase         (fab_phase),
    .scan_en           (scan_en),
    .line_valid        (core_read_line_valid),
    .line_ready        (core_read_line_ready),
    .line_addr         (core_read_line_addr),
    .line_id           (core_read_line_id),
    .line_last         (core_read_line_last),
    .line_error        (core_read_line_error),
    .read_req_valid    (read_req_valid),
    .read_req_ready    (read_req_ready),
    .read_req_addr     (read_req_addr),
    .read_req_slot     (read_req_slot),
    .h2d_line_valid    (h2d_line_valid),
    .h2d_line_cqid     (h2d_line_cqid),
    .h2d_line_payload  (h2d_line_payload),
    .h2d_line_credit   (h2d_line_credit),
    .read_data_error   (read_data_error),
    .data_valid        (core_read_data_valid),
    .data_ready        (core_read_data_ready),
    .data_data         (core_read_data_data),
    .data_id           (core_read_data_id),
    .data_last         (core_read_data_last),
    .data_error        (core_read_data_error)
  );

  tracker u_tracker (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .fab_phase            (fab_phase),
    .scan_en              (scan_en),
    .write_req_valid      (write_req_valid),
    .write_req_ready      (write_req_ready),
    .write_req_addr       (write_req_addr),
    .write_req_id         (write_req_id),
    .write_req_tag        (write_req_tag),
    .write_req_last       (write_req_last),
    .write_req_evict      (write_req_evict),
    .write_req_slot       (write_req_slot),
    .write_req_strb       (write_req_strb),
    .read_req_valid       (read_req_valid),
    .read_req_ready       (read_req_ready),
    .read_req_addr        (read_req_addr),
    .read_req_slot        (read_req_slot),
    .walk_req_valid       (walk_req_valid),
    .walk_req_ready       (walk_req_ready),
    .walk_req_addr        (walk_req_addr),
    .walk_go_valid        (walk_go_valid),
    .walk_go_addr         (walk_go_addr),
    .walk_go_lost         (walk_go_lost),
    .walk_active          (walk_busy),
    .write_alloc_valid    (write_alloc_valid),
    .write_alloc_addr     (write_alloc_addr),
    .link_req_valid       (link_req_valid),
    .link_req_ready       (link_req_ready),
    .link_req_opcode      (link_req_opcode),
    .link_req_addr        (link_req_addr),
    .link_req_cqid        (link_req_cqid),
    .h2d_rsp_valid        (h2d_rsp_line_valid),
    .h2d_rsp_opcode       (h2d_rsp_line_opcode),
    .h2d_rsp_cqid         (h2d_rsp_line_cqid),
    .h2d_rsp_uqid         (h2d_rsp_line_uqid),
    .pull_valid           (pull_valid),
    .pull_ready           (pull_ready),
    .pull_slot            (pull_slot),
    .pull_uqid            (pull_uqid),
    .pull_be              (pull_be),
    .retire_valid         (core_retire_valid),
    .retire_ready         (core_retire_ready),
    .retire_tag           (core_retire_tag),
    .snoop_search_valid   (snoop_search_valid),
    .snoop_search_addr    (snoop_search_addr),
    .snoop_search_hit     (snoop_search_hit),
    .response_error       (response_error)
  );

  snoop_resp u_snoop_resp (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .snoop_valid          (snoop_valid),
    .snoop_opcode         (snoop_opcode),
    .snoop_addr           (snoop_addr),
    .snoop_uqid           (snoop_uqid),
    .snoop_credit         (snoop_credit),
    .snoop_search_valid   (snoop_search_valid),
    .snoop_search_addr    (snoop_search_addr),
    .snoop_search_hit     (snoop_search_hit),
    .page_check_valid     (page_check_valid),
    .page_check_addr      (page_check_addr),
    .page_check_owned     (page_check_owned),
    .link_rsp_valid       (link_rsp_valid),
    .link_rsp_ready       (link_rsp_ready),
    .link_rsp_opcode      (link_rsp_opcode),
    .link_rsp_uqid        (link_rsp_uqid)
  );

  bias_walker u_bias_walker (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .walk_start           (walk_start),
    .walk_page            (walk_page),
    .walk_busy            (walk_busy),
    .walk_done            (walk_done),
    .walk_req_valid       (walk_req_valid),
    .walk_req_ready       (walk_req_ready),
    .walk_req_addr        (walk_req_addr),
    .walk_go_valid        (walk_go_valid),
    .walk_go_addr         (walk_go_addr),
    .walk_go_lost         (walk_go_lost),
    .write_alloc_valid    (write_alloc_valid),
    .write_alloc_addr     (write_alloc_addr),
    .page_check_valid     (page_check_valid),
    .page_check_addr      (page_check_addr),
    .page_check_owned     (page_check_owned)
  );

  link_if u_link_if (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .d2h_req_valid        (d2h_req_valid),
    .d2h_req_opcode       (d2h_req_opcode),
    .d2h_req_addr         (d2h_req_addr),
    .d2h_req_cqid         (d2h_req_cqid),
    .d2h_req_credit       (d2h_req_credit),
    .d2h_rsp_valid        (d2h_rsp_valid),
    .d2h_rsp_opcode       (d2h_rsp_opcode),
    .d2h_rsp_uqid         (d2h_rsp_uqid),
    .d2h_rsp_credit       (d2h_rsp_credit),
    .d2h_data_valid       (d2h_data_valid),
    .d2h_data_uqid        (d2h_data_uqid),
    .d2h_data_be          (d2h_data_be),
    .d2h_data_payload     (d2h_data_payload),
    .d2h_data_credit      (d2h_data_credit),
    .h2d_req_valid        (h2d_req_valid),
    .h2d_req_opcode       (h2d_req_opcode),
    .h2d_req_addr         (h2d_req_addr),
    .h2d_req_uqid         (h2d_req_uqid),
    .h2d_req_credit       (h2d_req_credit),
    .h2d_rsp_valid        (h2d_rsp_valid),
    .h2d_rsp_opcode       (h2d_rsp_opcode),
    .h2d_rsp_cqid         (h2d_rsp_cqid),
    .h2d_rsp_uqid         (h2d_rsp_uqid),
    .h2d_rsp_credit       (h2d_rsp_credit),
    .h2d_data_valid       (h2d_data_valid),
    .h2d_data_cqid        (h2d_data_cqid),
    .h2d_data_payload     (h2d_data_payload),
    .h2d_data_credit      (h2d_data_credit),
    .link_req_valid       (link_req_valid),
    .link_req_ready       (link_req_ready),
    .link_req_opcode      (link_req_opcode),
    .link_req_addr        (link_req_addr),
    .link_req_cqid        (link_req_cqid),
    .link_rsp_valid       (link_rsp_valid),
    .link_rsp_ready       (link_rsp_ready),
    .link_rsp_opcode      (link_rsp_opcode),
    .link_rsp_uqid        (link_rsp_uqid),
    .link_data_valid      (link_data_valid),
    .link_data_ready      (link_data_ready),
    .link_data_uqid       (link_data_uqid),
    .link_data_be         (link_data_be),
    .link_data_payload    (link_data_payload),
    .snoop_valid          (snoop_valid),
    .snoop_opcode         (snoop_opcode),
    .snoop_addr           (snoop_addr),
    .snoop_uqid           (snoop_uqid),
    .snoop_credit         (snoop_credit),
    .h2d_rsp_line_valid   (h2d_rsp_line_valid),
    .h2d_rsp_line_opcode  (h2d_rsp_line_opcode),
    .h2d_rsp_line_cqid    (h2d_rsp_line_cqid),
    .h2d_rsp_line_uqid    (h2d_rsp_line_uqid),
    .h2d_line_valid       (h2d_line_valid),
    .h2d_line_cqid        (h2d_line_cqid),
    .h2d_line_payload     (h2d_line_payload),
    .h2d_line_credit      (h2d_line_credit)
  );

  // ==========================================================================
  // APB domain and its crossing
  // ==========================================================================
  logic [PAGE_ADDR_W-1:0] apb_walk_page;
  logic                   apb_walk_start_toggle;
  logic                   apb_walk_busy;
  logic                   apb_walk_done;
  logic [15:0]            apb_error_count;

  apb_regs u_apb_regs (
    .pclk                 (pclk),
    .apb_reset            (apb_reset),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .walk_page            (apb_walk_page),
    .walk_start_toggle    (apb_walk_start_toggle),
    .walk_busy            (apb_walk_busy),
    .walk_done            (apb_walk_done),
    .error_count          (apb_error_count)
  );

  apb_xing u_apb_xing (
    .pclk                     (pclk),
    .apb_reset                (apb_reset),
    .clk_core                 (clk_core),
    .core_reset               (core_reset),
    .apb_walk_page            (apb_walk_page),
    .apb_walk_start_toggle    (apb_walk_start_toggle),
    .apb_walk_busy            (apb_walk_busy),
    .apb_walk_done            (apb_walk_done),
    .apb_error_count          (apb_error_count),
    .core_walk_page           (walk_page),
    .core_walk_start          (walk_start),
    .core_walk_busy           (walk_busy),
    .core_walk_done           (walk_done),
    .core_error_event         (error_event)
  );

  // Scan outputs are driven once the chains are stitched
  assign scan_out = '0;

endmodule
