// ----------------------------------------------------------------------------
// apb_xing.sv
// Walker control and status handshakes between pclk and core
// ----------------------------------------------------------------------------
module apb_xing
  import dcb_pkg::*;
(
  input  logic                   pclk,
  input  logic                   apb_reset,
  input  logic                   clk_core,
  input  logic                   core_reset,

  // pclk side
  input  logic [PAGE_ADDR_W-1:0] apb_walk_page,
  input  logic                   apb_walk_start_toggle,
  output logic                   apb_walk_busy,
  output logic                   apb_walk_done,
  output logic [15:0]            apb_error_count,

  // Core side
  output logic [PAGE_ADDR_W-1:0] core_walk_page,
  output logic                   core_walk_start,
  input  logic                   core_walk_busy,
  input  logic                   core_walk_done,
  input  logic [1:0]             core_error_event
);

  // ==========================================================================
  // Crossing registers
  // ==========================================================================
  // pclk to core
  logic                   control_request;
  logic [PAGE_ADDR_W-1:0] control_page;
  logic                   control_start;
  logic                   answer;

  // Core to pclk
  logic                   status_request;
  logic                   status_echo;
  logic                   status_busy;
  logic                   status_done;
  logic [15:0]            status_count;
  logic                   restart;

  // pclk acknowledge of the status word
  logic                   status_ack;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic control_request_synced;
  logic answer_synced;
  logic status_ack_synced;
  logic status_request_synced;
  logic restart_synced;

  dcb_sync u_control_request_sync (
    .clk (clk_core),
    .d   (control_request),
    .q   (control_request_synced)
  );

  dcb_sync u_answer_sync (
    .clk (clk_core),
    .d   (answer),
    .q   (answer_synced)
  );

  dcb_sync u_status_ack_sync (
    .clk (clk_core),
    .d   (status_ack),
    .q   (status_ack_synced)
  );

  dcb_sync u_status_request_sync (
    .clk (pclk),
    .d   (status_request),
    .q   (status_request_synced)
  );

  dcb_sync u_restart_sync (
    .clk (pclk),
    .d   (restart),
    .q   (restart_synced)
  );

  // ==========================================================================
  // pclk side: answer to a core restart
  // ==========================================================================
  logic restart_held;
  logic restart_active;
  logic status_arrived;

  assign restart_active = restart_synced | answer;
  assign status_arrived = status_request_synced != status_ack;

  // The core can drop its status request in the cycle in which it raises
  // restart, and the two synchronizers may resolve a cycle apart. The answer
  // waits for restart in two cycles and a settled status handshake, so the
  // core never resumes status words under a capture of its old ones.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      restart_held <= 1'b0;
      answer       <= 1'b0;
    end else begin
      restart_held <= restart_synced;
      if (!restart_synced) begin
        answer <= 1'b0;
      end else if (restart_held && !status_arrived) begin
        answer <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // pclk side: status receive
  // ==========================================================================
  logic        received_valid;
  logic        received_echo;
  logic        received_busy;
  logic        received_done;
  logic [15:0] received_count;

  // Acknowledge
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      status_ack <= 1'b0;
    end else if (status_arrived) begin
      status_ack <= status_request_synced;
    end
  end

  // Received word, cleared to a core out of reset
  always_ff @(posedge pclk) begin
    if (apb_reset || restart_active) begin
      received_valid <= 1'b0;
      received_echo  <= 1'b0;
      received_busy  <= 1'b0;
      received_done  <= 1'b0;
      received_count <= '0;
    end else if (status_arrived) begin
      received_valid <= 1'b1;
      received_echo  <= status_echo;
      received_busy  <= status_busy;
      received_done  <= status_done;
      received_count <= status_count;
    end
  end

  // ==========================================================================
  // pclk side: control send
  // ==========================================================================
  // The core returns its acknowledge inside the status word, so a word that
  // echoes the request was taken after the core acted on it. A start counts
  // as busy until then, which keeps BUSY and DONE behind the start however
  // short the walk.
  logic start_taken;
  logic resend_pending;
  logic control_idle;
  logic start_pending;
  logic start_in_flight;
  logic page_changed;
  logic control_launch;
  logic control_reload;

  assign control_idle    = received_valid & ~restart_active & (control_request == received_echo);
  assign start_pending   = apb_walk_start_toggle != start_taken;
  assign start_in_flight = control_start & (control_request != received_echo);
  assign page_changed    = control_page != apb_walk_page;
  assign control_launch  = control_idle & (resend_pending | start_pending | page_changed);
  assign control_reload  = restart_synced & ~answer;

  // Launch, or drop a start in flight when the core restarts
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      control_request <= 1'b0;
      control_start   <= 1'b0;
      start_taken     <= 1'b0;
      resend_pending  <= 1'b1;
    end else if (control_launch) begin
      control_request <= ~control_request;
      control_start   <= start_pending;
      start_taken     <= apb_walk_start_toggle;
      resend_pending  <= 1'b0;
    end else if (control_reload) begin
      control_start <= 1'b0;
    end
  end

  // Held page, also reloaded for the answer
  always_ff @(posedge pclk) begin
    if (control_launch || control_reload) begin
      control_page <= apb_walk_page;
    end
  end

  // Status to the registers
  assign apb_walk_busy   = received_busy | start_pending | start_in_flight;
  assign apb_walk_done   = received_done & ~start_pending & ~start_in_flight;
  assign apb_error_count = received_count;

  // ==========================================================================
  // Core side: restart
  // ==========================================================================
  // Restart is raised only while the previous answer is down, so an old
  // answer never ends a new restart. It rises during the reset if it can,
  // so that the pclk side clears its status copy without waiting.
  logic restart_pending;
  logic restart_answered;

  assign restart_answered = restart & answer_synced & ~core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      restart_pending <= 1'b1;
      restart         <= restart | ~answer_synced;
    end else if (restart_answered) begin
      restart_pending <= 1'b0;
      restart         <= 1'b0;
    end else if (restart_pending && !answer_synced) begin
      restart <= 1'b1;
    end
  end

  // ==========================================================================
  // Core side: control receive
  // ==========================================================================
  // After a core reset the request toggle differs from the reset value of
  // the acknowledge after an odd number of handshakes and equals it after an
  // even number. The core ignores the toggle until the restart is answered
  // and then takes the request as its acknowledge, so a toggle left from
  // before the reset never gives a start and the page arrives with the
  // answer, whatever the count.
  logic control_ack;
  logic control_arrived;
  logic control_capture;

  assign control_arrived = ~restart_pending & ~core_reset & (control_request_synced != control_ack);
  assign control_capture = control_arrived | restart_answered;

  // Start pulse and acknowledge
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      control_ack     <= 1'b0;
      core_walk_start <= 1'b0;
    end else begin
      core_walk_start <= control_arrived & control_start;
      if (control_capture) begin
        control_ack <= control_request_synced;
      end
    end
  end

  // Page
  always_ff @(posedge clk_core) begin
    if (control_capture) begin
      core_walk_page <= control_page;
    end
  end

  // ==========================================================================
  // Core side: error count
  // ==========================================================================
  // Two sources can drop a message in the same cycle, and each counts
  logic [15:0] error_count;
  logic [1:0]  error_increment;
  logic [16:0] error_sum;

  assign error_increment = {1'b0, core_error_event[0]} + {1'b0, core_error_event[1]};
  assign error_sum       = {1'b0, error_count} + {15'd0, error_increment};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      error_count <= '0;
    end else if (|core_error_event) begin
      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
    end
  end

  // ==========================================================================
  // Core side: status send
  // ==========================================================================
  logic status_launch;

  assign status_launch = ~restart_pending & ~core_reset & (status_request == status_ack_synced);

  // Toggle
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      status_request <= 1'b0;
    end else if (status_launch) begin
      status_request <= ~status_request;
    end
  end

  // A word taken in the cycle of the start pulse already carries the new
  // acknowledge, before the walker has registered the start. The pulse
  // stands in for the walker's busy and done in that cycle.
  always_ff @(posedge clk_core) begin
    if (status_launch) begin
      status_echo  <= control_ack;
      status_busy  <= core_walk_busy | core_walk_start;
      status_done  <= core_walk_done & ~core_walk_start;
      status_count <= error_count;
    end
  end

endmodule
