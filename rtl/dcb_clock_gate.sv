// ----------------------------------------------------------------------------
// dcb_clock_gate.sv
// Integrated clock gate with test enable and reset opening
// ----------------------------------------------------------------------------
module dcb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // The gate is open during reset so that gated control state sees it
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
