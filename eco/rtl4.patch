diff -ru a/rtl/tct_cluster.sv b/rtl/tct_cluster.sv
--- a/rtl/tct_cluster.sv
+++ b/rtl/tct_cluster.sv
@@ -116,6 +116,8 @@
   logic [31:0] read_data;
   logic        error;
   logic        pready;
+  logic        pslverr;
+  logic [31:0] prdata;
 
   tct_apb_slave u_apb_slave (
     .clk         (apb_clock),
@@ -126,9 +128,9 @@
     .apb_penable (apb_penable),
     .apb_pwrite  (apb_pwrite),
     .apb_pwdata  (apb_pwdata),
-    .apb_prdata  (apb_prdata),
+    .apb_prdata  (prdata),
     .apb_pready  (pready),
-    .apb_pslverr (apb_pslverr),
+    .apb_pslverr (pslverr),
     .request     (request),
     .address     (address),
     .write       (write),
@@ -138,7 +140,15 @@
     .error       (error)
   );
 
-  assign apb_pready = pready && presetn;
+  // the pin closes at once with presetn and stays closed until the apb side's reset has ended, so that a pulse
+  // shorter than the synchronizer cannot reopen it on a response from before the reset
+  assign apb_pready = pready && presetn && apb_reset_n;
+
+  // the apb side's copy of the core reset falls at once with rst_n: an access that ends in the cycle of the
+  // assertion, whose response the slave took at the edge before, ends with an error and read data 0, as in any
+  // earlier cycle of the access
+  assign apb_pslverr = pslverr || (pready && !apb_core_reset_n);
+  assign apb_prdata  = apb_core_reset_n ? prdata : '0;
 
   // registers
   logic                         enable;
@@ -223,7 +233,9 @@
     .stray_line      (stray_line)
   );
 
-  assign op_ready = op_ready_register && rst_n;
+  // closed at once by rst_n, then by the synchronizer's cleared output until the router's own reset copy has
+  // fallen, and by that copy until the router has left its reset, whatever the width of the rst_n pulse
+  assign op_ready = op_ready_register && rst_n && core_reset_n && router_reset_n;
 
   logic [TILES-1:0]                tile_op_valid;
   logic [TILES-1:0]                tile_op_head;
@@ -264,7 +276,8 @@
     .res_last        (res_last)
   );
 
-  assign res_valid = res_valid_register && rst_n;
+  // closed the same way until the collector has left its reset
+  assign res_valid = res_valid_register && rst_n && core_reset_n && collector_reset_n;
 
   // memory test
   logic [TILES-1:0]                      tile_bist_valid;
diff -ru a/rtl/tct_pkg.sv b/rtl/tct_pkg.sv
--- a/rtl/tct_pkg.sv
+++ b/rtl/tct_pkg.sv
@@ -63,6 +63,6 @@
   localparam logic [11:0] REG_MBIST_FAIL2 = 12'h01C;
   localparam logic [11:0] REG_TILE_STATE = 12'h020;
   localparam logic [15:0] ID_CODE = 16'h7C7A;
-  localparam logic [7:0] ID_VERSION = 8'h03;
+  localparam logic [7:0] ID_VERSION = 8'h04;
 
 endpackage
