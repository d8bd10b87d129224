// ----------------------------------------------------------------------------
// apb_regs.sv
// APB slave, walker registers and interrupt
// ----------------------------------------------------------------------------
module apb_regs
  import dcb_pkg::*;
(
  input  logic                   pclk,
  input  logic                   apb_reset,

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

  // Walker control and status
  output logic [PAGE_ADDR_W-1:0] walk_page,
  output logic                   walk_start_toggle,
  input  logic                   walk_busy,
  input  logic                   walk_done,
  input  logic [15:0]            error_count
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_WALK_PAGE_LO = 12'h004;
  localparam logic [11:0] ADDR_WALK_PAGE_HI = 12'h008;
  localparam logic [11:0] ADDR_WALK_CMD     = 12'h00C;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_ERROR_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h018;

  localparam logic [31:0] ID_VALUE          = 32'h5DCB_0001;
  localparam int          PAGE_HIGH_W       = PAGE_ADDR_W - 32;

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic select_id;
  logic select_page_low;
  logic select_page_high;
  logic select_walk_cmd;
  logic select_status;
  logic select_error_count;
  logic select_irq_enable;
  logic listed;
  logic read_only;
  logic access_error;

  assign select_id          = apb_paddr == ADDR_ID;
  assign select_page_low    = apb_paddr == ADDR_WALK_PAGE_LO;
  assign select_page_high   = apb_paddr == ADDR_WALK_PAGE_HI;
  assign select_walk_cmd    = apb_paddr == ADDR_WALK_CMD;
  assign select_status      = apb_paddr == ADDR_STATUS;
  assign select_error_count = apb_paddr == ADDR_ERROR_COUNT;
  assign select_irq_enable  = apb_paddr == ADDR_IRQ_ENABLE;

  assign listed = select_id
                | select_page_low
                | select_page_high
                | select_walk_cmd
                | select_status
                | select_error_count
                | select_irq_enable;

  assign read_only    = select_id | select_error_count;
  assign access_error = ~listed | (apb_pwrite & read_only);

  // ==========================================================================
  // Write strobes
  // ==========================================================================
  logic transfer_done;
  logic write_done;
  logic write_page_low;
  logic write_page_high;
  logic write_walk_cmd;
  logic write_status;
  logic write_irq_enable;
  logic start_accepted;

  assign transfer_done    = apb_psel & apb_penable & apb_pready;
  assign write_done       = transfer_done & apb_pwrite;
  assign write_page_low   = write_done & select_page_low;
  assign write_page_high  = write_done & select_page_high;
  assign write_walk_cmd   = write_done & select_walk_cmd;
  assign write_status     = write_done & select_status;
  assign write_irq_enable = write_done & select_irq_enable;

  // BUSY also covers a start still crossing to the core, so this never lets
  // a second start into the crossing before the first one has landed
  assign start_accepted = write_walk_cmd & apb_pwdata[0] & ~walk_busy;

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic irq_enable;
  logic done;
  logic done_seen;
  logic done_rise;

  assign done_rise = walk_done & ~done_seen;

  // Page
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      walk_page <= '0;
    end else begin
      if (write_page_low) begin
        walk_page[31:0] <= apb_pwdata;
      end
      if (write_page_high) begin
        walk_page[PAGE_ADDR_W-1:32] <= apb_pwdata[PAGE_HIGH_W-1:0];
      end
    end
  end

  // Start command and interrupt enable
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      walk_start_toggle <= 1'b0;
      irq_enable        <= 1'b0;
    end else begin
      if (start_accepted) begin
        walk_start_toggle <= ~walk_start_toggle;
      end
      if (write_irq_enable) begin
        irq_enable <= apb_pwdata[0];
      end
    end
  end

  // Sticky DONE. A start clears it ahead of a rising edge in the same cycle,
  // because that edge belongs to the walk before the start.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      done      <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      done_seen <= walk_done;
      if (start_accepted) begin
        done <= 1'b0;
      end else if (done_rise) begin
        done <= 1'b1;
      end else if (write_status && apb_pwdata[1]) begin
        done <= 1'b0;
      end
    end
  end

  assign apb_irq = done & irq_enable;

  // ==========================================================================
  // Read data and response
  // ==========================================================================
  logic [31:0] read_value;
  logic        response_capture;

  always_comb begin
    case (apb_paddr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_WALK_PAGE_LO: read_value = walk_page[31:0];
      ADDR_WALK_PAGE_HI: read_value = {{(32-PAGE_HIGH_W){1'b0}}, walk_page[PAGE_ADDR_W-1:32]};
      ADDR_STATUS:       read_value = {30'd0, done, walk_busy};
      ADDR_ERROR_COUNT:  read_value = {16'd0, error_count};
      ADDR_IRQ_ENABLE:   read_value = {31'd0, irq_enable};
      default:           read_value = '0;
    endcase
  end

  // The response is registered in the setup phase because the APB input and
  // output budgets leave no time for a path from the pins back to the pins.
  // An access phase that is still waiting on pready captures it again.
  assign response_capture = apb_psel & ~transfer_done;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (response_capture) begin
        apb_prdata  <= apb_pwrite ? '0 : read_value;
        apb_pslverr <= access_error;
      end else begin
        apb_prdata  <= '0;
        apb_pslverr <= 1'b0;
      end
    end
  end

endmodule
