diff -ru a/rtl/tct_cluster.sv b/rtl/tct_cluster.sv
--- a/rtl/tct_cluster.sv
+++ b/rtl/tct_cluster.sv
@@ -197,6 +197,7 @@
     .clk             (clk),
     .rst_n           (router_reset_n),
     .enable          (enable),
+    .mbist_mode      (mbist_mode),
     .op_valid        (op_valid),
     .op_head         (op_head),
     .op_data         (op_data),
diff -ru a/rtl/tct_pkg.sv b/rtl/tct_pkg.sv
--- a/rtl/tct_pkg.sv
+++ b/rtl/tct_pkg.sv
@@ -63,6 +63,6 @@
   localparam logic [11:0] REG_MBIST_FAIL2 = 12'h01C;
   localparam logic [11:0] REG_TILE_STATE = 12'h020;
   localparam logic [15:0] ID_CODE = 16'h7C7A;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
 endpackage
diff -ru a/rtl/tct_router.sv b/rtl/tct_router.sv
--- a/rtl/tct_router.sv
+++ b/rtl/tct_router.sv
@@ -4,6 +4,7 @@
   input  logic                              clk,
   input  logic                              rst_n,
   input  logic                              enable,
+  input  logic                              mbist_mode,
 
   input  logic                              op_valid,
   input  logic                              op_head,
@@ -43,6 +44,27 @@
   logic [TILES-1:0]     return_cmd;
   logic [TILES-1:0][1:0] return_set;
 
+  // memory test hold
+  // mbist_mode is a test port with no timing against clk, so one synchronizer feeds every register that reads it.
+  // A line offered in the cycle in which testing rises is still taken, since op_ready is a register. It waits in
+  // the port register, and every decision on it and on a line already held is deferred while frozen, which is
+  // testing one cycle late.
+  logic testing;
+  logic frozen;
+  logic halted;
+
+  tct_sync u_mbist_sync (
+    .clk (clk),
+    .d   (mbist_mode),
+    .q   (testing)
+  );
+
+  always_ff @(posedge clk) begin
+    frozen <= testing;
+  end
+
+  assign halted = frozen || testing;
+
   // header fields
   logic [3:0]       opcode;
   logic [TILES-1:0] header_mask;
@@ -141,9 +163,10 @@
   logic header_next;
 
   assign payload         = port_valid && !port_head;
-  assign forward_payload = payload && loading;
-  assign fill            = port_valid && port_head && loading;
-  assign decide          = port_valid && port_head && !loading && header_decoded && (malformed || is_nop || credits_ok);
+  assign forward_payload = payload && loading && !frozen;
+  assign fill            = port_valid && port_head && loading && !halted;
+  assign decide          = port_valid && port_head && !loading && header_decoded && !halted
+                         && (malformed || is_nop || credits_ok);
   assign accept          = decide && !malformed && !is_nop;
 
   assign header_next = op_ready ? (op_valid && op_head) : (port_valid && port_head && !decide);
@@ -161,7 +184,7 @@
   logic [SLICES-1:0] slice_load;
   logic [SLICES-1:0] slice_zero;
 
-  assign ready_next     = enable && !header_next;
+  assign ready_next     = enable && !testing && !header_next;
   assign port_head_next = op_ready ? op_head : port_head;
 
   for (genvar k = 0; k < SLICES; k++) begin : g_slice
@@ -184,7 +207,7 @@
     end else begin
       if (op_ready) begin
         port_valid <= op_valid;
-      end else if (!port_head || decide) begin
+      end else if ((!port_head && !frozen) || decide) begin
         port_valid <= 1'b0;
       end
       port_head  <= port_head_next;
@@ -241,7 +264,7 @@
 
   assign bad_header = decide && malformed;
   assign short_load = fill;
-  assign stray_line = payload && !loading && !dropping;
+  assign stray_line = payload && !loading && !dropping && !frozen;
   assign idle       = !(port_valid && port_head) && !loading;
 
   // tile returns
