// ----------------------------------------------------------------------------
// fab_xing.sv
// 2:1 synchronous crossing between fabric and core clocks
// ----------------------------------------------------------------------------
module fab_xing
  import dcb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fab,
  input  logic                   core_reset,
  input  logic                   fab_own_reset,
  output logic                   fab_reset,
  output logic                   fab_phase,
  input  logic                   scan_en,

  // Fabric side
  input  logic                   fab_write_line_valid,
  output logic                   fab_write_line_ready,
  input  logic [LINE_ADDR_W-1:0] fab_write_line_addr,
  input  logic [DATA_W-1:0]      fab_write_line_data,
  input  logic [BE_W-1:0]        fab_write_line_strb,
  input  logic [AXI_ID_W-1:0]    fab_write_line_id,
  input  logic [TAG_W-1:0]       fab_write_line_tag,
  input  logic                   fab_write_line_last,
  input  logic                   fab_write_line_evict,

  input  logic                   fab_read_line_valid,
  output logic                   fab_read_line_ready,
  input  logic [LINE_ADDR_W-1:0] fab_read_line_addr,
  input  logic [AXI_ID_W-1:0]    fab_read_line_id,
  input  logic                   fab_read_line_last,
  input  logic                   fab_read_line_error,

  output logic                   fab_retire_valid,
  output logic [TAG_W-1:0]       fab_retire_tag,

  output logic                   fab_read_data_valid,
  input  logic                   fab_read_data_ready,
  output logic [DATA_W-1:0]      fab_read_data_data,
  output logic [AXI_ID_W-1:0]    fab_read_data_id,
  output logic                   fab_read_data_last,
  output logic                   fab_read_data_error,

  // Core side
  output logic                   core_write_line_valid,
  input  logic                   core_write_line_ready,
  output logic [LINE_ADDR_W-1:0] core_write_line_addr,
  output logic [DATA_W-1:0]      core_write_line_data,
  output logic [BE_W-1:0]        core_write_line_strb,
  output logic [AXI_ID_W-1:0]    core_write_line_id,
  output logic [TAG_W-1:0]       core_write_line_tag,
  output logic                   core_write_line_last,
  output logic                   core_write_line_evict,

  output logic                   core_read_line_valid,
  input  logic                   core_read_line_ready,
  output logic [LINE_ADDR_W-1:0] core_read_line_addr,
  output logic [AXI_ID_W-1:0]    core_read_line_id,
  output logic                   core_read_line_last,
  output logic                   core_read_line_error,

  input  logic                   core_retire_valid,
  output logic                   core_retire_ready,
  input  logic [TAG_W-1:0]       core_retire_tag,

  input  logic                   core_read_data_valid,
  output logic                   core_read_data_ready,
  input  logic [DATA_W-1:0]      core_read_data_data,
  input  logic [AXI_ID_W-1:0]    core_read_data_id,
  input  logic                   core_read_data_last,
  input  logic                   core_read_data_error
);

  localparam int WRITE_LINE_W = LINE_ADDR_W + DATA_W + BE_W + AXI_ID_W + TAG_W + 2;
  localparam int READ_LINE_W  = LINE_ADDR_W + AXI_ID_W + 2;
  localparam int READ_DATA_W  = DATA_W + AXI_ID_W + 2;
  localparam int COUNT_W      = 9;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset_seen;
  logic core_reset_held;
  logic fab_reset_seen;

  // The core reset reaches the fabric side at the next fabric edge and is
  // held one fabric cycle longer, until the core has the phase again.
  always_ff @(posedge clk_fab) begin
    core_reset_seen <= core_reset;
    core_reset_held <= core_reset_seen;
  end

  assign fab_reset = fab_own_reset | core_reset_seen | core_reset_held;

  always_ff @(posedge clk_core) begin
    fab_reset_seen <= fab_reset;
  end

  // ==========================================================================
  // Fabric phase
  // ==========================================================================
  // The toggle stops only for a core reset and runs through a fabric reset,
  // so the phase holds while the fabric alone is in reset. After a core reset
  // the core divider runs from 0 and is set right by the first toggle, two
  // core cycles before the fabric side leaves its reset.
  logic phase_toggle;
  logic toggle_sample;
  logic toggle_previous;
  logic fabric_edge;

  always_ff @(posedge clk_fab) begin
    if (core_reset) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    toggle_sample   <= phase_toggle;
    toggle_previous <= toggle_sample;
  end

  assign fabric_edge = toggle_sample ^ toggle_previous;

  always_ff @(posedge clk_core) begin
    fab_phase <= fabric_edge | (~fab_phase & ~core_reset);
  end

  // ==========================================================================
  // Lines held from before a fabric reset
  // ==========================================================================
  // After a fabric reset the core side finishes the lines it already holds
  // and drops their B and R results. No new line is taken until both counts
  // are back to zero.
  logic               drain;
  logic               drop_results;
  logic [COUNT_W-1:0] writes_outstanding;
  logic [COUNT_W-1:0] reads_outstanding;
  logic               write_capture;
  logic               read_capture;
  logic               retire_take;
  logic               data_take;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      writes_outstanding <= '0;
      reads_outstanding  <= '0;
      drain              <= 1'b0;
    end else begin
      writes_outstanding <= writes_outstanding + COUNT_W'(write_capture) - COUNT_W'(retire_take);
      reads_outstanding  <= reads_outstanding + COUNT_W'(read_capture) - COUNT_W'(data_take);
      drain              <= fab_reset_seen | (drain & ((writes_outstanding != '0) | (reads_outstanding != '0)));
    end
  end

  assign drop_results = drain | fab_reset_seen;

  // ==========================================================================
  // Write lines, fabric to core
  // ==========================================================================
  // The line register of the AXI slave launches and two core entries capture,
  // with nothing between them. Capture is at the end of the first core cycle
  // of the fabric cycle. The fabric side counts the entries in use and gets
  // one return per line taken by the core.
  logic                    write_ready;
  logic [1:0]              write_in_use;
  logic [1:0]              write_in_use_next;
  logic                    write_return_toggle;
  logic                    write_return_seen;
  logic                    write_return;
  logic [1:0]              write_entry_valid;
  logic                    write_in_pointer;
  logic                    write_out_pointer;
  logic                    write_take;
  logic [WRITE_LINE_W-1:0] write_entry [2];

  // Fabric side
  assign fab_write_line_ready = write_ready & ~fab_reset;
  assign write_return         = write_return_toggle ^ write_return_seen;

  always_comb begin
    write_in_use_next = write_in_use;
    if (fab_write_line_valid & fab_write_line_ready) begin
      write_in_use_next = write_in_use_next + 2'd1;
    end
    if (write_return) begin
      write_in_use_next = write_in_use_next - 2'd1;
    end
  end

  always_ff @(posedge clk_fab) begin
    write_return_seen <= write_return_toggle;
    if (fab_reset | drain) begin
      write_in_use <= 2'd0;
      write_ready  <= 1'b0;
    end else begin
      write_in_use <= write_in_use_next;
      write_ready  <= write_in_use_next != 2'd2;
    end
  end

  // Core side, where lines are offered only in the first core cycle of a
  // fabric cycle so that each fabric edge sees at most one return
  assign write_capture         = fab_write_line_valid & fab_write_line_ready & fab_phase;
  assign core_write_line_valid = write_entry_valid[write_out_pointer] & fab_phase;
  assign write_take            = core_write_line_valid & core_write_line_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_entry_valid   <= 2'b00;
      write_in_pointer    <= 1'b0;
      write_out_pointer   <= 1'b0;
      write_return_toggle <= 1'b0;
    end else begin
      if (write_capture) begin
        write_entry_valid[write_in_pointer] <= 1'b1;
        write_in_pointer                    <= ~write_in_pointer;
      end
      if (write_take) begin
        write_entry_valid[write_out_pointer] <= 1'b0;
        write_out_pointer                    <= ~write_out_pointer;
        write_return_toggle                  <= ~write_return_toggle;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_write_entry
    logic                    entry_clk;
    logic [WRITE_LINE_W-1:0] value;

    dcb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_capture & (write_in_pointer == 1'(entry))),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {fab_write_line_addr,
                fab_write_line_data,
                fab_write_line_strb,
                fab_write_line_id,
                fab_write_line_tag,
                fab_write_line_last,
                fab_write_line_evict};
    end

    assign write_entry[entry] = value;
  end

  assign {core_write_line_addr,
          core_write_line_data,
          core_write_line_strb,
          core_write_line_id,
          core_write_line_tag,
          core_write_line_last,
          core_write_line_evict} = write_entry[write_out_pointer];

  // ==========================================================================
  // Read lines, fabric to core
  // ==========================================================================
  logic                   read_ready;
  logic [1:0]             read_in_use;
  logic [1:0]             read_in_use_next;
  logic                   read_return_toggle;
  logic                   read_return_seen;
  logic                   read_return;
  logic [1:0]             read_entry_valid;
  logic                   read_in_pointer;
  logic                   read_out_pointer;
  logic                   read_take;
  logic [READ_LINE_W-1:0] read_entry [2];

  // Fabric side
  assign fab_read_line_ready = read_ready & ~fab_reset;
  assign read_return         = read_return_toggle ^ read_return_seen;

  always_comb begin
    read_in_use_next = read_in_use;
    if (fab_read_line_valid & fab_read_line_ready) begin
      read_in_use_next = read_in_use_next + 2'd1;
    end
    if (read_return) begin
      read_in_use_next = read_in_use_next - 2'd1;
    end
  end

  always_ff @(posedge clk_fab) begin
    read_return_seen <= read_return_toggle;
    if (fab_reset | drain) begin
      read_in_use <= 2'd0;
      read_ready  <= 1'b0;
    end else begin
      read_in_use <= read_in_use_next;
      read_ready  <= read_in_use_next != 2'd2;
    end
  end

  // Core side
  assign read_capture         = fab_read_line_valid & fab_read_line_ready & fab_phase;
  assign core_read_line_valid = read_entry_valid[read_out_pointer] & fab_phase;
  assign read_take            = core_read_line_valid & core_read_line_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_entry_valid   <= 2'b00;
      read_in_pointer    <= 1'b0;
      read_out_pointer   <= 1'b0;
      read_return_toggle <= 1'b0;
    end else begin
      if (read_capture) begin
        read_entry_valid[read_in_pointer] <= 1'b1;
        read_in_pointer                   <= ~read_in_pointer;
      end
      if (read_take) begin
        read_entry_valid[read_out_pointer] <= 1'b0;
        read_out_pointer                   <= ~read_out_pointer;
        read_return_toggle                 <= ~read_return_toggle;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (read_capture & (read_in_pointer == 1'(entry))) begin
        read_entry[entry] <= {fab_read_line_addr,
                              fab_read_line_id,
                              fab_read_line_last,
                              fab_read_line_error};
      end
    end
  end

  assign {core_read_line_addr,
          core_read_line_id,
          core_read_line_last,
          core_read_line_error} = read_entry[read_out_pointer];

  // ==========================================================================
  // Retires, core to fabric
  // ==========================================================================
  // Taken only in the first core cycle of a fabric cycle, so each value of
  // the hold register is seen by exactly one fabric edge.
  logic             retire_hold_valid;
  logic [TAG_W-1:0] retire_hold_tag;

  assign core_retire_ready = fab_phase & ~core_reset;
  assign retire_take       = core_retire_valid & core_retire_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      retire_hold_valid <= 1'b0;
    end else if (fab_phase) begin
      retire_hold_valid <= retire_take & ~drop_results;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fab_phase) begin
      retire_hold_tag <= core_retire_tag;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      fab_retire_valid <= 1'b0;
    end else begin
      fab_retire_valid <= retire_hold_valid;
    end
  end

  always_ff @(posedge clk_fab) begin
    fab_retire_tag <= retire_hold_tag;
  end

  // ==========================================================================
  // Read data, core to fabric
  // ==========================================================================
  // The read buffer's output register launches and two fabric entries
  // capture. Data is taken only in the second core cycle of a fabric cycle,
  // which ends on a fabric edge.
  logic                   data_send;
  logic [1:0]             data_in_flight;
  logic                   data_return_toggle;
  logic                   data_return_seen;
  logic                   data_return;
  logic [1:0]             data_entry_valid;
  logic                   data_in_pointer;
  logic                   data_out_pointer;
  logic [READ_DATA_W-1:0] data_entry [2];

  // Core side
  assign data_return          = data_return_toggle ^ data_return_seen;
  assign core_read_data_ready = ~fab_phase & ~core_reset & (drop_results | (data_in_flight != 2'd2));
  assign data_take            = core_read_data_valid & core_read_data_ready;
  assign data_send            = data_take & ~drop_results;

  always_ff @(posedge clk_core) begin
    data_return_seen <= data_return_toggle;
    if (core_reset | drop_results) begin
      data_in_flight <= 2'd0;
    end else begin
      data_in_flight <= data_in_flight + 2'(data_send) - 2'(data_return);
    end
  end

  // Fabric side
  assign fab_read_data_valid = data_entry_valid[data_out_pointer];

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      data_entry_valid   <= 2'b00;
      data_in_pointer    <= 1'b0;
      data_out_pointer   <= 1'b0;
      data_return_toggle <= 1'b0;
    end else begin
      if (data_send) begin
        data_entry_valid[data_in_pointer] <= 1'b1;
        data_in_pointer                   <= ~data_in_pointer;
      end
      if (fab_read_data_valid & fab_read_data_ready) begin
        data_entry_valid[data_out_pointer] <= 1'b0;
        data_out_pointer                   <= ~data_out_pointer;
        data_return_toggle                 <= ~data_return_toggle;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_data_entry
    logic                   entry_clk;
    logic [READ_DATA_W-1:0] value;

    dcb_clock_gate u_gate (
      .clk         (clk_fab),
      .enable      (data_send & (data_in_pointer == 1'(entry))),
      .test_enable (scan_en),
      .reset       (fab_reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {core_read_data_data,
                core_read_data_id,
                core_read_data_last,
                core_read_data_error};
    end

    assign data_entry[entry] = value;
  end

  assign {fab_read_data_data,
          fab_read_data_id,
          fab_read_data_last,
          fab_read_data_error} = data_entry[data_out_pointer];

endmodule
