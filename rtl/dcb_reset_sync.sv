// ----------------------------------------------------------------------------
// dcb_reset_sync.sv
// Three-flop reset synchronizer, active-high output
// ----------------------------------------------------------------------------
module dcb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [2:0] stage;

  // Plain flops, because no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  assign reset = ~stage[2];

endmodule
