diff -ru a/rtl/tct_cluster.sv b/rtl/tct_cluster.sv
--- a/rtl/tct_cluster.sv
+++ b/rtl/tct_cluster.sv
@@ -193,6 +193,9 @@
   logic [TILES-1:0]      tile_busy;
   logic [TILES-1:0]      tile_eout_error;
 
+  // mbist_mode as the router's synchronizer resolves it, read by the memory test controller too
+  logic mbist_synced;
+
   tct_router u_router (
     .clk             (clk),
     .rst_n           (router_reset_n),
@@ -213,6 +216,7 @@
     .eout_error      (eout_error),
     .command_credits (command_credits),
     .step_count      (step_count),
+    .mbist_synced    (mbist_synced),
     .idle            (router_idle),
     .bad_header      (bad_header),
     .short_load      (short_load),
@@ -271,7 +275,7 @@
   tct_mbist u_mbist (
     .clk             (clk),
     .rst_n           (mbist_reset_n),
-    .mbist_mode      (mbist_mode),
+    .mbist_mode      (mbist_synced),
     .start           (mbist_start),
     .running         (mbist_running),
     .done            (mbist_done),
diff -ru a/rtl/tct_mbist.sv b/rtl/tct_mbist.sv
--- a/rtl/tct_mbist.sv
+++ b/rtl/tct_mbist.sv
@@ -3,7 +3,7 @@
 (
   input  logic                                   clk,
   input  logic                                   rst_n,
-  input  logic                                   mbist_mode,
+  input  logic                                   mbist_mode,   // the router's synchronized copy of the pin
   input  logic                                   start,
 
   output logic                                   running,
@@ -52,9 +52,12 @@
     end else begin
       issue <= 1'b0;
       if (!running) begin
+        // a start clears done whether or not it runs, so that a refused start never reads as a finished run
+        if (start) begin
+          done <= 1'b0;
+        end
         if (start && mbist_mode) begin
           running  <= 1'b1;
-          done     <= 1'b0;
           element  <= '0;
           issue    <= 1'b1;
           finished <= '0;
diff -ru a/rtl/tct_pkg.sv b/rtl/tct_pkg.sv
--- a/rtl/tct_pkg.sv
+++ b/rtl/tct_pkg.sv
@@ -63,6 +63,6 @@
   localparam logic [11:0] REG_MBIST_FAIL2 = 12'h01C;
   localparam logic [11:0] REG_TILE_STATE = 12'h020;
   localparam logic [15:0] ID_CODE = 16'h7C7A;
-  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam logic [7:0] ID_VERSION = 8'h03;
 
 endpackage
diff -ru a/rtl/tct_router.sv b/rtl/tct_router.sv
--- a/rtl/tct_router.sv
+++ b/rtl/tct_router.sv
@@ -25,6 +25,7 @@
   output logic [TILES-1:0][2:0]             command_credits,
   output logic [TILES-1:0][1:0][2:0]        step_count,
   output logic                              idle,
+  output logic                              mbist_synced,
   output logic                              bad_header,
   output logic                              short_load,
   output logic                              stray_line
@@ -65,6 +66,10 @@
 
   assign halted = frozen || testing;
 
+  // the memory test controller decides on the same synchronized copy, so that both act on an edge of the pin in
+  // the same cycle
+  assign mbist_synced = testing;
+
   // header fields
   logic [3:0]       opcode;
   logic [TILES-1:0] header_mask;
