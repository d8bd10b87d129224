--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -21,7 +21,8 @@
 
   // Walker control and status
   output logic [PAGE_ADDR_W-1:0] walk_page,
-  output logic                   walk_start_toggle,
+  output logic                   walk_start,
+  output logic                   done_clear,
   input  logic                   walk_busy,
   input  logic                   walk_done,
   input  logic [15:0]            error_count
@@ -84,7 +85,6 @@
   logic write_walk_cmd;
   logic write_status;
   logic write_irq_enable;
-  logic start_accepted;
 
   assign transfer_done    = apb_psel & apb_penable & apb_pready;
   assign write_done       = transfer_done & apb_pwrite;
@@ -94,19 +94,17 @@
   assign write_status     = write_done & select_status;
   assign write_irq_enable = write_done & select_irq_enable;
 
-  // BUSY also covers a start still crossing to the core, so this never lets
-  // a second start into the crossing before the first one has landed
-  assign start_accepted = write_walk_cmd & apb_pwdata[0] & ~walk_busy;
+  // A start is taken only while BUSY is clear and a clear only while DONE is
+  // set. Both bits load only from a status word taken after the last request
+  // was acknowledged and released, which keeps a second request out of the
+  // crossing while the first is still in it.
+  assign walk_start = write_walk_cmd & apb_pwdata[0] & ~walk_busy;
+  assign done_clear = write_status & apb_pwdata[1] & walk_done;
 
   // ==========================================================================
   // Registers
   // ==========================================================================
   logic irq_enable;
-  logic done;
-  logic done_seen;
-  logic done_rise;
-
-  assign done_rise = walk_done & ~done_seen;
 
   // Page
   always_ff @(posedge pclk) begin
@@ -122,40 +120,16 @@
     end
   end
 
-  // Start command and interrupt enable
+  // Interrupt enable
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
-      walk_start_toggle <= 1'b0;
-      irq_enable        <= 1'b0;
-    end else begin
-      if (start_accepted) begin
-        walk_start_toggle <= ~walk_start_toggle;
-      end
-      if (write_irq_enable) begin
-        irq_enable <= apb_pwdata[0];
-      end
-    end
-  end
-
-  // Sticky DONE. A start clears it ahead of a rising edge in the same cycle,
-  // because that edge belongs to the walk before the start.
-  always_ff @(posedge pclk) begin
-    if (apb_reset) begin
-      done      <= 1'b0;
-      done_seen <= 1'b0;
-    end else begin
-      done_seen <= walk_done;
-      if (start_accepted) begin
-        done <= 1'b0;
-      end else if (done_rise) begin
-        done <= 1'b1;
-      end else if (write_status && apb_pwdata[1]) begin
-        done <= 1'b0;
-      end
+      irq_enable <= 1'b0;
+    end else if (write_irq_enable) begin
+      irq_enable <= apb_pwdata[0];
     end
   end
 
-  assign apb_irq = done & irq_enable;
+  assign apb_irq = walk_done & irq_enable;
 
   // ==========================================================================
   // Read data and response
@@ -168,7 +142,7 @@
       ADDR_ID:           read_value = ID_VALUE;
       ADDR_WALK_PAGE_LO: read_value = walk_page[31:0];
       ADDR_WALK_PAGE_HI: read_value = {{(32-PAGE_HIGH_W){1'b0}}, walk_page[PAGE_ADDR_W-1:32]};
-      ADDR_STATUS:       read_value = {30'd0, done, walk_busy};
+      ADDR_STATUS:       read_value = {30'd0, walk_done, walk_busy};
       ADDR_ERROR_COUNT:  read_value = {16'd0, error_count};
       ADDR_IRQ_ENABLE:   read_value = {31'd0, irq_enable};
       default:           read_value = '0;
--- a/rtl/apb_xing.sv
+++ b/rtl/apb_xing.sv
@@ -12,7 +12,8 @@
 
   // pclk side
   input  logic [PAGE_ADDR_W-1:0] apb_walk_page,
-  input  logic                   apb_walk_start_toggle,
+  input  logic                   apb_walk_start,
+  input  logic                   apb_done_clear,
   output logic                   apb_walk_busy,
   output logic                   apb_walk_done,
   output logic [15:0]            apb_error_count,
@@ -21,7 +22,7 @@
   output logic [PAGE_ADDR_W-1:0] core_walk_page,
   output logic                   core_walk_start,
   input  logic                   core_walk_busy,
-  input  logic                   core_walk_done,
+  input  logic                   core_walk_end,
   input  logic [1:0]             core_error_event
 );
 
@@ -31,12 +32,14 @@
   // pclk to core
   logic                   control_request;
   logic [PAGE_ADDR_W-1:0] control_page;
-  logic                   control_start;
+  logic                   clear_request;
   logic                   answer;
+  logic                   answer_done;
 
   // Core to pclk
   logic                   status_request;
   logic                   status_echo;
+  logic                   status_clear_echo;
   logic                   status_busy;
   logic                   status_done;
   logic [15:0]            status_count;
@@ -49,6 +52,7 @@
   // Synchronizers
   // ==========================================================================
   logic control_request_synced;
+  logic clear_request_synced;
   logic answer_synced;
   logic status_ack_synced;
   logic status_request_synced;
@@ -60,6 +64,12 @@
     .q   (control_request_synced)
   );
 
+  dcb_sync u_clear_request_sync (
+    .clk (clk_core),
+    .d   (clear_request),
+    .q   (clear_request_synced)
+  );
+
   dcb_sync u_answer_sync (
     .clk (clk_core),
     .d   (answer),
@@ -89,9 +99,11 @@
   // ==========================================================================
   logic restart_held;
   logic restart_active;
+  logic restart_begin;
   logic status_arrived;
 
   assign restart_active = restart_synced | answer;
+  assign restart_begin  = restart_synced & ~restart_held;
   assign status_arrived = status_request_synced != status_ack;
 
   // The core can drop its status request in the cycle in which it raises
@@ -115,100 +127,132 @@
   // ==========================================================================
   // pclk side: status receive
   // ==========================================================================
-  logic        received_valid;
-  logic        received_echo;
+  // The first word after an APB reset can have been captured before the
+  // core took a start or clear sent just before the reset, so it is
+  // acknowledged and dropped.
+  logic        status_primed;
+  logic        status_taken;
+  logic        status_settled;
   logic        received_busy;
   logic        received_done;
   logic [15:0] received_count;
 
+  assign status_taken   = status_arrived & status_primed & ~restart_active;
+  assign status_settled = status_taken & ~control_request & ~clear_request & ~status_echo & ~status_clear_echo;
+
   // Acknowledge
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
-      status_ack <= 1'b0;
+      status_ack    <= 1'b0;
+      status_primed <= 1'b0;
     end else if (status_arrived) begin
-      status_ack <= status_request_synced;
+      status_ack    <= status_request_synced;
+      status_primed <= 1'b1;
     end
   end
 
-  // Received word, cleared to a core out of reset
+  // Error count, cleared to a core out of reset
   always_ff @(posedge pclk) begin
     if (apb_reset || restart_active) begin
-      received_valid <= 1'b0;
-      received_echo  <= 1'b0;
-      received_busy  <= 1'b0;
-      received_done  <= 1'b0;
       received_count <= '0;
-    end else if (status_arrived) begin
-      received_valid <= 1'b1;
-      received_echo  <= status_echo;
-      received_busy  <= status_busy;
-      received_done  <= status_done;
+    end else if (status_taken) begin
       received_count <= status_count;
     end
   end
 
+  // BUSY and DONE are loaded together, and only from a word taken once the
+  // core has acknowledged every start and clear and dropped its
+  // acknowledge again. Until then the start and the clear stand in for the
+  // core. A core restart abandons the walk and keeps DONE.
+  always_ff @(posedge pclk) begin
+    if (apb_reset) begin
+      received_busy <= 1'b0;
+    end else if (apb_walk_start) begin
+      received_busy <= 1'b1;
+    end else if (restart_begin) begin
+      received_busy <= 1'b0;
+    end else if (status_settled) begin
+      received_busy <= status_busy;
+    end
+  end
+
+  always_ff @(posedge pclk) begin
+    if (apb_reset) begin
+      received_done <= 1'b0;
+    end else if (apb_walk_start || apb_done_clear) begin
+      received_done <= 1'b0;
+    end else if (status_settled) begin
+      received_done <= status_done;
+    end
+  end
+
+  // DONE as the pclk side holds it, restored in the core with the answer
+  always_ff @(posedge pclk) begin
+    if (!answer) begin
+      answer_done <= received_done;
+    end
+  end
+
+  assign apb_walk_busy   = received_busy;
+  assign apb_walk_done   = received_done;
+  assign apb_error_count = received_count;
+
   // ==========================================================================
-  // pclk side: control send
+  // pclk side: start and clear requests
   // ==========================================================================
-  // The core returns its acknowledge inside the status word, so a word that
-  // echoes the request was taken after the core acted on it. A start counts
-  // as busy until then, which keeps BUSY and DONE behind the start however
-  // short the walk.
-  logic start_taken;
-  logic resend_pending;
-  logic control_idle;
-  logic start_pending;
-  logic start_in_flight;
-  logic page_changed;
-  logic control_launch;
-  logic control_reload;
-
-  assign control_idle    = received_valid & ~restart_active & (control_request == received_echo);
-  assign start_pending   = apb_walk_start_toggle != start_taken;
-  assign start_in_flight = control_start & (control_request != received_echo);
-  assign page_changed    = control_page != apb_walk_page;
-  assign control_launch  = control_idle & (resend_pending | start_pending | page_changed);
-  assign control_reload  = restart_synced & ~answer;
-
-  // Launch, or drop a start in flight when the core restarts
+  // Each request is a level raised in the cycle of the write and held until
+  // a status word echoes the core's acknowledge. An APB reset only lowers
+  // it, which the core never takes as a request. A core restart abandons a
+  // start still in flight but keeps a clear, because the core restores DONE
+  // from this side.
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
       control_request <= 1'b0;
-      control_start   <= 1'b0;
-      start_taken     <= 1'b0;
-      resend_pending  <= 1'b1;
-    end else if (control_launch) begin
-      control_request <= ~control_request;
-      control_start   <= start_pending;
-      start_taken     <= apb_walk_start_toggle;
-      resend_pending  <= 1'b0;
-    end else if (control_reload) begin
-      control_start <= 1'b0;
+      clear_request   <= 1'b0;
+    end else begin
+      if (apb_walk_start) begin
+        control_request <= 1'b1;
+      end else if (restart_begin || (status_taken && status_echo)) begin
+        control_request <= 1'b0;
+      end
+      if (apb_done_clear) begin
+        clear_request <= 1'b1;
+      end else if (status_taken && status_clear_echo) begin
+        clear_request <= 1'b0;
+      end
     end
   end
 
-  // Held page, also reloaded for the answer
+  // Page as it stands when the start is written
   always_ff @(posedge pclk) begin
-    if (control_launch || control_reload) begin
+    if (apb_walk_start) begin
       control_page <= apb_walk_page;
     end
   end
 
-  // Status to the registers
-  assign apb_walk_busy   = received_busy | start_pending | start_in_flight;
-  assign apb_walk_done   = received_done & ~start_pending & ~start_in_flight;
-  assign apb_error_count = received_count;
-
   // ==========================================================================
   // Core side: restart
   // ==========================================================================
   // Restart is raised only while the previous answer is down, so an old
   // answer never ends a new restart. It rises during the reset if it can,
   // so that the pclk side clears its status copy without waiting.
-  logic restart_pending;
-  logic restart_answered;
-
-  assign restart_answered = restart & answer_synced & ~core_reset;
+  logic       restart_pending;
+  logic       restart_answered;
+  logic [5:0] restart_count;
+
+  assign restart_answered = restart & answer_synced & ~core_reset & (&restart_count);
+
+  // At power-up the pclk side runs from its random state for up to three
+  // pclk edges before its reset synchronizer asserts, and can raise answer
+  // and a request in that time. The answer is therefore taken no sooner than
+  // 64 core cycles after the core reset, when the pclk side is in reset.
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      restart_count <= '0;
+    end else if (!(&restart_count)) begin
+      restart_count <= restart_count + 6'd1;
+    end
+  end
 
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
@@ -223,41 +267,59 @@
   end
 
   // ==========================================================================
-  // Core side: control receive
+  // Core side: start and clear receive
   // ==========================================================================
-  // After a core reset the request toggle differs from the reset value of
-  // the acknowledge after an odd number of handshakes and equals it after an
-  // even number. The core ignores the toggle until the restart is answered
-  // and then takes the request as its acknowledge, so a toggle left from
-  // before the reset never gives a start and the page arrives with the
-  // answer, whatever the count.
+  // Each acknowledge follows its request once the restart is answered, and
+  // a request seen high with its acknowledge low is taken once.
   logic control_ack;
   logic control_arrived;
-  logic control_capture;
+  logic clear_ack;
+  logic clear_arrived;
 
-  assign control_arrived = ~restart_pending & ~core_reset & (control_request_synced != control_ack);
-  assign control_capture = control_arrived | restart_answered;
+  assign control_arrived = ~restart_pending & ~core_reset & control_request_synced & ~control_ack;
+  assign clear_arrived   = ~restart_pending & ~core_reset & clear_request_synced & ~clear_ack;
 
-  // Start pulse and acknowledge
+  // Start pulse and acknowledges
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
       control_ack     <= 1'b0;
+      clear_ack       <= 1'b0;
       core_walk_start <= 1'b0;
     end else begin
-      core_walk_start <= control_arrived & control_start;
-      if (control_capture) begin
+      core_walk_start <= control_arrived;
+      if (!restart_pending) begin
         control_ack <= control_request_synced;
+        clear_ack   <= clear_request_synced;
       end
     end
   end
 
   // Page
   always_ff @(posedge clk_core) begin
-    if (control_capture) begin
+    if (control_arrived) begin
       core_walk_page <= control_page;
     end
   end
 
+  // DONE of the last walk. A core reset clears it and the answer restores
+  // the pclk side's copy. A start in the cycle of a walk's end wins, because
+  // its walk begins in the next cycle.
+  logic core_done;
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      core_done <= 1'b0;
+    end else if (restart_answered) begin
+      core_done <= answer_done;
+    end else if (control_arrived) begin
+      core_done <= 1'b0;
+    end else if (core_walk_end) begin
+      core_done <= 1'b1;
+    end else if (clear_arrived) begin
+      core_done <= 1'b0;
+    end
+  end
+
   // ==========================================================================
   // Core side: error count
   // ==========================================================================
@@ -293,15 +355,15 @@
     end
   end
 
-  // A word taken in the cycle of the start pulse already carries the new
-  // acknowledge, before the walker has registered the start. The pulse
-  // stands in for the walker's busy and done in that cycle.
+  // The start pulse stands in for the walker's busy in its own cycle,
+  // because the walker registers the start one cycle later.
   always_ff @(posedge clk_core) begin
     if (status_launch) begin
-      status_echo  <= control_ack;
-      status_busy  <= core_walk_busy | core_walk_start;
-      status_done  <= core_walk_done & ~core_walk_start;
-      status_count <= error_count;
+      status_echo       <= control_ack;
+      status_clear_echo <= clear_ack;
+      status_busy       <= core_walk_busy | core_walk_start;
+      status_done       <= core_done;
+      status_count      <= error_count;
     end
   end
 
--- a/rtl/bias_walker.sv
+++ b/rtl/bias_walker.sv
@@ -12,7 +12,7 @@
   input  logic                   walk_start,
   input  logic [PAGE_ADDR_W-1:0] walk_page,
   output logic                   walk_busy,
-  output logic                   walk_done,
+  output logic                   walk_end,
 
   // Requests to the tracker
   output logic                   walk_req_valid,
@@ -107,7 +107,6 @@
   // Walk state
   // ==========================================================================
   logic walk_begin;
-  logic walk_end;
 
   assign walk_begin = walk_start & ~walk_busy;
   assign walk_end   = walk_busy & (&owned_next);
@@ -115,7 +114,6 @@
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
       walk_busy        <= 1'b0;
-      walk_done        <= 1'b0;
       owned            <= '0;
       requested        <= '0;
       outstanding      <= '0;
@@ -124,12 +122,10 @@
     end else begin
       if (walk_begin) begin
         walk_busy <= 1'b1;
-        walk_done <= 1'b0;
         owned     <= '0;
       end else begin
         if (walk_end) begin
           walk_busy <= 1'b0;
-          walk_done <= 1'b1;
         end
         owned <= owned_next;
       end
--- a/rtl/dcb_pkg.sv
+++ b/rtl/dcb_pkg.sv
@@ -15,8 +15,8 @@
   localparam int BLOCKED_READS  = 4;
   localparam int WALK_LINES     = 64;
   localparam int WALK_OUTSTANDING = 8;
-  localparam int BE_ROWS        = 64;
-  localparam int BE_ROW_W       = 6;
+  localparam int BE_ROWS        = 68;
+  localparam int BE_ROW_W       = 7;
 
   // Widths
   localparam int LINE_ADDR_W    = 46;
--- a/rtl/fab_xing.sv
+++ b/rtl/fab_xing.sv
@@ -333,10 +333,26 @@
     end
   end
 
-  assign {core_read_line_addr,
-          core_read_line_id,
+  assign {core_read_line_id,
           core_read_line_last,
-          core_read_line_error} = read_entry[read_out_pointer];
+          core_read_line_error} = read_entry[read_out_pointer][READ_LINE_W-LINE_ADDR_W-1:0];
+
+  // The head's line address is also kept in a flop of its own, loaded as the
+  // pointers move, so that the read buffer's compare of it with every slot
+  // starts at a flop and not behind the entry select.
+  logic                   read_next_pointer;
+  logic [LINE_ADDR_W-1:0] read_head_addr;
+
+  assign read_next_pointer   = ~core_reset & (read_out_pointer ^ read_take);
+  assign core_read_line_addr = read_head_addr;
+
+  always_ff @(posedge clk_core) begin
+    if (read_capture & (read_in_pointer == read_next_pointer)) begin
+      read_head_addr <= fab_read_line_addr;
+    end else begin
+      read_head_addr <= read_entry[read_next_pointer][READ_LINE_W-1 -: LINE_ADDR_W];
+    end
+  end
 
   // ==========================================================================
   // Retires, core to fabric
--- a/rtl/rd_buf.sv
+++ b/rtl/rd_buf.sv
@@ -11,12 +11,12 @@
   input  logic                   scan_en,
 
   // Lines from the crossing
-  input  logic                   line_valid,
-  output logic                   line_ready,
-  input  logic [LINE_ADDR_W-1:0] line_addr,
-  input  logic [AXI_ID_W-1:0]    line_id,
-  input  logic                   line_last,
-  input  logic                   line_error,
+  input  logic                   cross_valid,
+  output logic                   cross_ready,
+  input  logic [LINE_ADDR_W-1:0] cross_addr,
+  input  logic [AXI_ID_W-1:0]    cross_id,
+  input  logic                   cross_last,
+  input  logic                   cross_error,
 
   // Read requests to the tracker
   output logic                   read_req_valid,
@@ -49,6 +49,8 @@
   localparam int LANDING_PTR_W   = 2;
   localparam int LANDING_COUNT_W = $clog2(LANDING_DEPTH + 1);
   localparam int HELD_W          = $clog2(H2D_DATA_CREDITS + 2);
+  localparam int HELD_READS      = BLOCKED_READS;
+  localparam int PLACE_W         = $clog2(HELD_READS);
 
   // ==========================================================================
   // Free slots
@@ -110,6 +112,43 @@
   end
 
   // ==========================================================================
+  // Line stage
+  // ==========================================================================
+  // The crossing's head line moves into the line stage, and is taken from
+  // there. It moves in the fab_phase cycle in which the stage is empty or its
+  // line is taken, so one line a fabric cycle still passes. In the fabric
+  // cycle before, at the head of the crossing, it is compared with the line
+  // of every slot (same-line order, below).
+  logic                   line_valid;
+  logic                   line_ready;
+  logic                   line_load;
+  logic [LINE_ADDR_W-1:0] line_addr;
+  logic [AXI_ID_W-1:0]    line_id;
+  logic                   line_last;
+  logic                   line_error;
+  logic                   line_stale;
+
+  assign line_load   = fab_phase & ~line_stale & ~core_reset & (~line_valid | allocate);
+  assign cross_ready = line_load;
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      line_valid <= 1'b0;
+    end else if (line_load) begin
+      line_valid <= cross_valid;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (line_load) begin
+      line_addr  <= cross_addr;
+      line_id    <= cross_id;
+      line_last  <= cross_last;
+      line_error <= cross_error;
+    end
+  end
+
+  // ==========================================================================
   // Line acceptance
   // ==========================================================================
   // Lines are ordered in 16 classes by the low four bits of the AXI ID, and
@@ -118,19 +157,34 @@
   logic [CLASS_W-1:0] line_class;
   logic [CLASS_W-1:0] tail_class;
   logic               tail_known;
-
+  logic               line_take;
+  logic               line_same;
+  logic               held_room;
+  logic               held_issue_try;
+  logic               hold;
+  logic [PLACE_W-1:0] held_pick;
+  logic [LINE_ADDR_W-1:0] held_addr [HELD_READS];
+  logic [SLOT_W-1:0]      held_slot [HELD_READS];
+
+  // A line of a slot that still waits for its data is held in the read
+  // buffer, and goes to the tracker from there. A held read that is due
+  // takes the tracker's input before the crossing's line.
   assign line_class     = line_id[CLASS_W-1:0];
   assign tail_known     = (tail_class == line_class) | ~line_valid;
-  assign read_req_valid = line_valid & fab_phase & free_slot_valid & tail_known & ~line_error & ~core_reset;
-  assign line_ready     = fab_phase & free_slot_valid & tail_known & ((line_valid & line_error) | read_req_ready) & ~core_reset;
+  assign line_take      = fab_phase & free_slot_valid & tail_known & ~line_stale & ~core_reset;
+  assign read_req_valid = held_issue_try | (line_valid & line_take & ~line_error & ~line_same);
+  assign line_ready     = line_take & ((line_valid & line_error)
+                                       | (line_same ? held_room : read_req_ready & ~held_issue_try));
   assign allocate       = line_valid & line_ready;
-  assign read_req_addr  = line_addr;
-  assign read_req_slot  = free_slot;
+  assign hold           = allocate & ~line_error & line_same;
+  assign read_req_addr  = held_issue_try ? held_addr[held_pick] : line_addr;
+  assign read_req_slot  = held_issue_try ? held_slot[held_pick] : free_slot;
 
   // ==========================================================================
   // Slot tables
   // ==========================================================================
   logic [ID_HIGH_W-1:0]  slot_id_high [SLOT_COUNT];
+  logic [LINE_ADDR_W-1:0] slot_line   [SLOT_COUNT];
   logic                  slot_last    [SLOT_COUNT];
   logic                  slot_error   [SLOT_COUNT];
   logic [SLOT_W-1:0]     slot_next    [SLOT_COUNT];
@@ -145,6 +199,7 @@
     logic                 meta_clk;
     logic                 next_clk;
     logic [ID_HIGH_W-1:0] id_high;
+    logic [LINE_ADDR_W-1:0] line;
     logic                 last;
     logic                 error;
     logic [SLOT_W-1:0]    next;
@@ -159,11 +214,13 @@
 
     always_ff @(posedge meta_clk) begin
       id_high <= line_id[AXI_ID_W-1:CLASS_W];
+      line    <= line_addr;
       last    <= line_last;
       error   <= line_error;
     end
 
     assign slot_id_high[slot] = id_high;
+    assign slot_line[slot]    = line;
     assign slot_last[slot]    = last;
     assign slot_error[slot]   = error;
 
@@ -201,6 +258,197 @@
   assign slot_waiting = ~slot_free & ~slot_filled;
 
   // ==========================================================================
+  // Same-line order
+  // ==========================================================================
+  // The host may answer two RdCurr of one line in either order, so a read
+  // goes to the tracker only once no earlier read of its line waits for its
+  // data. A later read is held in one of four places, and the read path
+  // stops only when a fifth comes. Reads of other lines pass it.
+  //
+  // The compare of a line with all 256 slots takes two core cycles. The
+  // head line of the crossing and the slots' lines change only at the end
+  // of fab_phase cycles, so their compare is registered at the end of the
+  // next fab_phase cycle, two core cycles after its inputs last changed. The
+  // constraints give these paths a multicycle of two, and the bench asserts
+  // that neither input changes at the end of any other cycle. A slot's line
+  // changes only as the slot is allocated, so in the cycle after the move
+  // the 256 results stand for the stage's line, except for the slot
+  // allocated as it moved in: that slot takes the stage's line before it,
+  // and gets the compare of the two lines. They are kept for the stage's
+  // line until the next move. In the core cycle before the take, the
+  // results of the slots that wait for their data give line_same and the
+  // slots of the line already sent, and these are registered. Lines move
+  // and are taken, slots allocated, data filled and held reads sent only in
+  // fab_phase cycles, so each compare sees the slots as they stand at the
+  // move or at the take, and a release frees only a filled slot. A compare
+  // made in a fab_phase cycle, which happens once as the phase aligns after
+  // a core reset, holds the line at the head of the crossing or in the
+  // stage, and its results are not used.
+  //
+  // A held read waits for the slot of the read before it. That is the slot
+  // of its line already sent to the tracker, of which there is at most one,
+  // or the slot of the last older place of its line once that place sends
+  // its read. It is sent when that slot has its data and no older place
+  // holds its line, so reads of one line reach the tracker in AXI order.
+  logic [SLOT_COUNT-1:0]  slot_held;
+  logic [SLOT_COUNT-1:0]  slot_same_line;
+  logic [SLOT_COUNT-1:0]  slot_sent_match;
+  logic [SLOT_COUNT-1:0]  same_head;
+  logic [SLOT_COUNT-1:0]  same_line;
+  logic                   same_pair;
+  logic                   same_moved;
+  logic                   same_allocated;
+  logic [SLOT_W-1:0]      same_allocated_slot;
+  logic [SLOT_W-1:0]      line_wait_slot;
+  logic                   line_wait;
+  logic                   line_wait_filled;
+  logic [HELD_READS-1:0]  held_valid;
+  logic [HELD_READS-1:0]  held_before [HELD_READS];
+  logic [SLOT_W-1:0]      held_wait_slot [HELD_READS];
+  logic [HELD_READS-1:0]  held_waiting;
+  logic [HELD_READS-1:0]  held_same;
+  logic [HELD_READS-1:0]  held_ready;
+  logic [HELD_READS-1:0]  held_insert;
+  logic [HELD_READS-1:0]  held_leave;
+  logic                   held_issue;
+  logic                   leave_same;
+
+  // Head of the crossing against every slot
+  always_ff @(posedge clk_core) begin
+    if (fab_phase) begin
+      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
+        same_head[slot] <= slot_line[slot] == cross_addr;
+      end
+    end
+  end
+
+  // The move, and the slot allocated with it, as they were at the last edge
+  always_ff @(posedge clk_core) begin
+    same_pair           <= line_addr == cross_addr;
+    same_moved          <= line_load;
+    same_allocated      <= allocate;
+    same_allocated_slot <= free_slot;
+    same_line           <= slot_same_line;
+  end
+
+  always_comb begin
+    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
+      if (~same_moved) begin
+        slot_same_line[slot] = same_line[slot];
+      end else if (same_allocated & (same_allocated_slot == SLOT_W'(slot))) begin
+        slot_same_line[slot] = same_pair;
+      end else begin
+        slot_same_line[slot] = same_head[slot];
+      end
+    end
+  end
+
+  // The slots of the line already sent are registered as they stand and
+  // numbered in the cycle of their use, which only a held read takes.
+  always_ff @(posedge clk_core) begin
+    line_stale <= fab_phase;
+    if (~fab_phase) begin
+      line_same       <= |(slot_waiting & slot_same_line);
+      slot_sent_match <= slot_waiting & ~slot_held & slot_same_line;
+      for (int place = 0; place < HELD_READS; place++) begin
+        held_same[place] <= held_valid[place] & (held_addr[place] == line_addr);
+      end
+    end
+  end
+
+  // Slot of the line already sent, by bits, as at most one matches
+  always_comb begin
+    line_wait_slot = '0;
+    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
+      line_wait_slot = line_wait_slot | (SLOT_W'(slot) & {SLOT_W{slot_sent_match[slot]}});
+    end
+  end
+
+  assign line_wait        = |slot_sent_match;
+  assign line_wait_filled = fill & slot_sent_match[fill_slot];
+
+  // Held places
+  assign held_room  = ~&held_valid;
+  assign held_ready = held_valid & ~held_waiting;
+
+  always_comb begin
+    held_pick = '0;
+    for (int place = HELD_READS - 1; place >= 0; place--) begin
+      if (held_ready[place] & ~|held_before[place]) begin
+        held_pick = PLACE_W'(place);
+      end
+    end
+  end
+
+  assign held_issue_try = fab_phase & held_ready[held_pick] & ~|held_before[held_pick] & ~core_reset;
+  assign held_issue     = held_issue_try & read_req_ready;
+  assign held_leave     = HELD_READS'(held_issue) << held_pick;
+  assign leave_same     = |(held_leave & held_same);
+
+  always_comb begin
+    held_insert = '0;
+    for (int place = HELD_READS - 1; place >= 0; place--) begin
+      if (~held_valid[place]) begin
+        held_insert = HELD_READS'(1) << place;
+      end
+    end
+    held_insert = held_insert & {HELD_READS{hold}};
+  end
+
+  // A read that comes as an older place of its line leaves waits for the
+  // slot of that place.
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      held_valid <= '0;
+      for (int place = 0; place < HELD_READS; place++) begin
+        held_before[place]  <= '0;
+        held_waiting[place] <= 1'b0;
+      end
+    end else begin
+      held_valid <= (held_valid | held_insert) & ~held_leave;
+      for (int place = 0; place < HELD_READS; place++) begin
+        if (held_insert[place]) begin
+          held_before[place]    <= held_same & held_valid & ~held_leave;
+          held_waiting[place]   <= leave_same | (line_wait & ~line_wait_filled);
+          held_wait_slot[place] <= leave_same ? held_slot[held_pick] : line_wait_slot;
+        end else begin
+          held_before[place] <= held_before[place] & ~held_leave;
+          if (|(held_leave & held_before[place])) begin
+            held_waiting[place]   <= 1'b1;
+            held_wait_slot[place] <= held_slot[held_pick];
+          end else if (fill & (fill_slot == held_wait_slot[place])) begin
+            held_waiting[place] <= 1'b0;
+          end
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    for (int place = 0; place < HELD_READS; place++) begin
+      if (held_insert[place]) begin
+        held_addr[place] <= line_addr;
+        held_slot[place] <= free_slot;
+      end
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      slot_held <= '0;
+    end else begin
+      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
+        if (hold & (free_slot == SLOT_W'(slot))) begin
+          slot_held[slot] <= 1'b1;
+        end
+        if (held_issue & (held_slot[held_pick] == SLOT_W'(slot))) begin
+          slot_held[slot] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // ==========================================================================
   // Order classes
   // ==========================================================================
   // Each class keeps its head, the slot after the head and its tail. The
--- a/rtl/sivash_dcb.sv
+++ b/rtl/sivash_dcb.sv
@@ -286,7 +286,7 @@
   logic                   walk_start;
   logic [PAGE_ADDR_W-1:0] walk_page;
   logic                   walk_busy;
-  logic                   walk_done;
+  logic                   walk_end;
   logic [1:0]             error_event;
 
   assign error_event = {response_error, read_data_error};
@@ -456,12 +456,12 @@
     .core_reset        (core_reset),
     .fab_phase         (fab_phase),
     .scan_en           (scan_en),
-    .line_valid        (core_read_line_valid),
-    .line_ready        (core_read_line_ready),
-    .line_addr         (core_read_line_addr),
-    .line_id           (core_read_line_id),
-    .line_last         (core_read_line_last),
-    .line_error        (core_read_line_error),
+    .cross_valid       (core_read_line_valid),
+    .cross_ready       (core_read_line_ready),
+    .cross_addr        (core_read_line_addr),
+    .cross_id          (core_read_line_id),
+    .cross_last        (core_read_line_last),
+    .cross_error       (core_read_line_error),
     .read_req_valid    (read_req_valid),
     .read_req_ready    (read_req_ready),
     .read_req_addr     (read_req_addr),
@@ -555,7 +555,7 @@
     .walk_start           (walk_start),
     .walk_page            (walk_page),
     .walk_busy            (walk_busy),
-    .walk_done            (walk_done),
+    .walk_end             (walk_end),
     .walk_req_valid       (walk_req_valid),
     .walk_req_ready       (walk_req_ready),
     .walk_req_addr        (walk_req_addr),
@@ -634,7 +634,8 @@
   // APB domain and its crossing
   // ==========================================================================
   logic [PAGE_ADDR_W-1:0] apb_walk_page;
-  logic                   apb_walk_start_toggle;
+  logic                   apb_walk_start;
+  logic                   apb_done_clear;
   logic                   apb_walk_busy;
   logic                   apb_walk_done;
   logic [15:0]            apb_error_count;
@@ -652,7 +653,8 @@
     .apb_pslverr          (apb_pslverr),
     .apb_irq              (apb_irq),
     .walk_page            (apb_walk_page),
-    .walk_start_toggle    (apb_walk_start_toggle),
+    .walk_start           (apb_walk_start),
+    .done_clear           (apb_done_clear),
     .walk_busy            (apb_walk_busy),
     .walk_done            (apb_walk_done),
     .error_count          (apb_error_count)
@@ -664,14 +666,15 @@
     .clk_core                 (clk_core),
     .core_reset               (core_reset),
     .apb_walk_page            (apb_walk_page),
-    .apb_walk_start_toggle    (apb_walk_start_toggle),
+    .apb_walk_start           (apb_walk_start),
+    .apb_done_clear           (apb_done_clear),
     .apb_walk_busy            (apb_walk_busy),
     .apb_walk_done            (apb_walk_done),
     .apb_error_count          (apb_error_count),
     .core_walk_page           (walk_page),
     .core_walk_start          (walk_start),
     .core_walk_busy           (walk_busy),
-    .core_walk_done           (walk_done),
+    .core_walk_end            (walk_end),
     .core_error_event         (error_event)
   );
 
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -91,6 +91,10 @@
     $error("TRACKER_DEPTH must lie above PAYLOAD_DEPTH and fit in ENTRY_W bits");
   end
 
+  if (BE_ROWS > (1 << BE_ROW_W)) begin : g_row_check
+    $error("BE_ROWS must fit in BE_ROW_W bits");
+  end
+
   // ==========================================================================
   // Vector helpers
   // ==========================================================================
@@ -277,6 +281,9 @@
   logic [ENTRY_W-1:0]        wait_entry [WAIT_SLOTS];
   logic [LINE_ADDR_W-1:0]    wait_addr [WAIT_SLOTS];
   logic [SLOT_W-1:0]         wait_slot [WAIT_SLOTS];
+  logic [WAIT_SLOTS-1:0]     wait_older [WAIT_SLOTS];
+  logic [WAIT_SLOTS-1:0]     wait_ready;
+  logic [WAIT_SLOTS-1:0]     wait_pick;
   logic [WAIT_SLOTS-1:0]     wait_insert;
   logic [WAIT_SLOTS-1:0]     wait_leave;
   logic [WAIT_SLOTS-1:0]     wait_wake;
@@ -755,19 +762,23 @@
   // ==========================================================================
   // Blocked reads
   // ==========================================================================
+  // A read takes the lowest free place, so places say nothing of age. Each
+  // place keeps the set of places taken before it, and the oldest woken read
+  // leaves first.
   always_comb begin
     wait_insert = '0;
-    wait_leave  = '0;
     for (int slot = WAIT_SLOTS - 1; slot >= 0; slot--) begin
       if (~wait_valid[slot]) begin
         wait_insert = WAIT_SLOTS'(1) << slot;
       end
-      if (wait_valid[slot] & wait_woken[slot]) begin
-        wait_leave = WAIT_SLOTS'(1) << slot;
-      end
     end
     wait_insert = wait_insert & {WAIT_SLOTS{decide_read & read_blocked}};
-    wait_leave  = wait_leave & {WAIT_SLOTS{read_woken}};
+
+    wait_ready = wait_valid & wait_woken;
+    for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
+      wait_pick[slot] = wait_ready[slot] & ~|(wait_ready & wait_older[slot]);
+    end
+    wait_leave = wait_pick & {WAIT_SLOTS{read_woken}};
   end
 
   always_comb begin
@@ -778,7 +789,7 @@
       wait_count      = wait_count + WAIT_COUNT_W'(wait_valid[slot]);
       wait_wake[slot] = (retire_read & (wait_entry[slot] == retire_number))
                       | (walk_free_valid & (wait_entry[slot] == walk_free_number));
-      if (wait_leave[slot]) begin
+      if (wait_pick[slot]) begin
         woken_addr = wait_addr[slot];
         woken_slot = wait_slot[slot];
       end
@@ -795,6 +806,24 @@
     end
   end
 
+  // A read that takes a place is younger than every read already waiting,
+  // so its place is cleared from the sets of the others
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
+        wait_older[slot] <= '0;
+      end
+    end else begin
+      for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
+        if (wait_insert[slot]) begin
+          wait_older[slot] <= wait_valid;
+        end else begin
+          wait_older[slot] <= wait_older[slot] & ~wait_insert;
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk_core) begin
     for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
       if (wait_insert[slot]) begin
