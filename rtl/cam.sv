// ----------------------------------------------------------------------------
// cam.sv
// Line-address CAM of the tracker entries
// ----------------------------------------------------------------------------
module cam
  import dcb_pkg::*;
#(
  parameter int DEPTH    = TRACKER_DEPTH,
  parameter int FIELDS_W = 1
) (
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Write port, one-hot entry select
  input  logic [DEPTH-1:0]       write_select,
  input  logic [LINE_ADDR_W-1:0] write_addr,
  input  logic [FIELDS_W-1:0]    write_fields,

  // Request search port
  input  logic [LINE_ADDR_W-1:0] search_addr,
  output logic [DEPTH-1:0]       search_match,

  // Snoop search port
  input  logic [LINE_ADDR_W-1:0] snoop_addr,
  output logic [DEPTH-1:0]       snoop_match,

  // Stored entries, read by the tracker through one-hot selects
  output logic [LINE_ADDR_W-1:0] entry_addr [DEPTH],
  output logic [FIELDS_W-1:0]    entry_fields [DEPTH]
);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry

    logic                   entry_clock;
    logic [LINE_ADDR_W-1:0] stored_addr;
    logic [FIELDS_W-1:0]    stored_fields;

    // Each entry is clocked only in the cycle that writes it, so no hold mux
    dcb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_select[entry]),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_addr   <= write_addr;
      stored_fields <= write_fields;
    end

    assign entry_addr[entry]   = stored_addr;
    assign entry_fields[entry] = stored_fields;
    assign search_match[entry] = stored_addr == search_addr;
    assign snoop_match[entry]  = stored_addr == snoop_addr;

  end

endmodule
