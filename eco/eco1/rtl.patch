--- a/rtl/dcb_pkg.sv
+++ b/rtl/dcb_pkg.sv
@@ -57,6 +57,7 @@
   // H2D response opcodes
   localparam logic [1:0] H2D_GO           = 2'd0;
   localparam logic [1:0] H2D_WRITEPULL    = 2'd1;
+  localparam logic [1:0] H2D_GO_WRITEPULL = 2'd2;
 
   // CQID layout: bit 8 set names a read slot, clear names a tracker entry
   localparam int CQID_READ_BIT  = 8;
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -330,6 +330,9 @@
   logic [DEPTH-1:0]          response_select;
   logic                      response_go;
   logic                      response_pull;
+  logic                      response_combined;
+  logic [DEPTH-1:0]          response_open;
+  logic [DEPTH-1:0]          combined_select;
   logic                      go_accept;
   logic                      pull_accept;
   logic                      walk_go;
@@ -947,15 +950,21 @@
   // ==========================================================================
   assign response_number = h2d_rsp_cqid[ENTRY_W-1:0];
   assign response_select = (h2d_rsp_cqid[CQID_W-1:ENTRY_W] == '0) ? entry_select(response_number) : '0;
-  assign response_go     = h2d_rsp_valid & (h2d_rsp_opcode == H2D_GO);
-  assign response_pull   = h2d_rsp_valid & (h2d_rsp_opcode == H2D_WRITEPULL);
+  assign response_go       = h2d_rsp_valid & (h2d_rsp_opcode == H2D_GO);
+  assign response_pull     = h2d_rsp_valid & (h2d_rsp_opcode == H2D_WRITEPULL);
+  assign response_combined = h2d_rsp_valid & (h2d_rsp_opcode == H2D_GO_WRITEPULL);
+
+  // Each entry judges the response against its own state. An entry is marked
+  // issued when it is loaded into the request head, so the head entry is
+  // excluded until its request has left the pins. A response for an entry
+  // whose request has not left is dropped like one for a free entry.
+  assign response_open = response_select & entry_valid & entry_issued & ~(head_entry & {DEPTH{head_valid}});
 
-  // Each entry judges the response against its own state. A response for an
-  // entry whose request has not been issued is dropped like one for a free
-  // entry.
-  assign go_select   = response_select & entry_valid & entry_issued & ~entry_go & {DEPTH{response_go}};
-  assign pull_select = response_select & entry_valid & entry_issued & entry_write & ~entry_pulled
-                     & {DEPTH{response_pull}};
+  // A combined response is taken whole, or dropped whole
+  assign combined_select = response_open & entry_write & ~entry_go & ~entry_pulled & {DEPTH{response_combined}};
+
+  assign go_select   = (response_open & ~entry_go & {DEPTH{response_go}}) | combined_select;
+  assign pull_select = (response_open & entry_write & ~entry_pulled & {DEPTH{response_pull}}) | combined_select;
 
   assign go_accept   = |go_select;
   assign pull_accept = |pull_select;
