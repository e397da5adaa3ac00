diff -ru a/model/tct_model_pkg.sv b/model/tct_model_pkg.sv
--- a/model/tct_model_pkg.sv
+++ b/model/tct_model_pkg.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] ADDR_TILE_STATE = 12'h020;
 
   localparam logic [15:0] ID_CODE = 16'h7C7A;
-  localparam logic [7:0] ID_VERSION = 8'h03;
+  localparam logic [7:0] ID_VERSION = 8'h04;
 
   localparam logic [31:0] ERROR_BAD_HEADER = 32'h1;
   localparam logic [31:0] ERROR_SHORT_LOAD = 32'h2;
diff -ru a/tb/tct_cluster_tb.sv b/tb/tct_cluster_tb.sv
--- a/tb/tct_cluster_tb.sv
+++ b/tb/tct_cluster_tb.sv
@@ -91,6 +91,7 @@
   int poll_count = 20;
   int short_lines = 50;
   int cut_attempts = 4;
+  int pulse_spans = 5;
   bit columns_shown = 0;
   string test_name;
   int failures;
@@ -500,7 +501,17 @@
   assert property (@(posedge clk) disable iff (!rst_n) op_valid && op_ready && op_head |=> !op_ready)
     else fail("op_ready high in the cycle after a header was taken");
 
-  assert property (@(posedge clk) disable iff (!rst_n)
+  // rst_n low at any time since the last clk edge. The simulator samples disable iff at the clock only, so a
+  // pulse between two edges would not end a beat's hold rule without this.
+  bit reset_since_edge;
+
+  initial reset_since_edge = 1'b1;
+
+  always @(negedge rst_n) reset_since_edge = 1'b1;
+
+  always @(posedge clk) reset_since_edge <= !rst_n;
+
+  assert property (@(posedge clk) disable iff (!rst_n || reset_since_edge)
                    res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_tile) && $stable(res_tag)
                                                && $stable(res_last))
     else fail("result beat dropped or changed before it was taken");
@@ -739,6 +750,10 @@
     #(0.05);
     if (op_ready !== 1'b0) fail("op_ready not low at once after rst_n fell");
     if (res_valid !== 1'b0) fail("res_valid not low at once after rst_n fell");
+    enter_core_reset();
+  endtask
+
+  task automatic enter_core_reset();
     in_reset = 1;
     builder.lines.delete();
     model.reset();
@@ -753,6 +768,92 @@
     in_reset = 0;
   endtask
 
+  function automatic string pulse_name(int edges);
+    if (edges == 1) return "a rst_n pulse spanning 1 clk edge";
+    return $sformatf("a rst_n pulse spanning %0d clk edges", edges);
+  endfunction
+
+  // A core reset pulse that spans the given number of rising clk edges, from 0.3 of a period after an edge to 0.7
+  // of a period after the last edge it spans, or within one cycle for none, since no minimum width is set for
+  // rst_n. op_ready and res_valid are sampled half-way through every cycle and just after each change of rst_n.
+  // R + n is the nth rising edge after the release. op_ready must stay low to R + 6 and be high after R + 7, or
+  // R + 8 if the synchronizer misses the release. res_valid must stay low for quiet_cycles, with the port taking
+  // every beat from the release. With drain set, a DRAIN of tile 0 is queued during the pulse and offered from
+  // R + 1.
+  task automatic short_core_reset(int edges, int quiet_cycles, bit drain, logic [7:0] tag);
+    string pulse;
+    bit ready_done;
+    bit valid_done;
+    int ready_edge;
+    pulse = pulse_name(edges);
+    assert_core_reset();
+    if (drain) builder.drain(8'h01, tag);
+    for (int n = 0; n <= edges; n++) begin
+      @(negedge clk);
+      if (op_ready !== 1'b0) fail($sformatf("op_ready high during %s", pulse));
+      if (res_valid !== 1'b0) fail($sformatf("res_valid high during %s", pulse));
+    end
+    #(0.4 * clk_half_ns);
+    rst_n = 1'b1;
+    in_reset = 0;
+    ready_mode = 0;
+    #(0.05);
+    if (op_ready !== 1'b0) fail($sformatf("op_ready high at the release of %s", pulse));
+    if (res_valid !== 1'b0) fail($sformatf("res_valid high at the release of %s", pulse));
+    ready_done = 0;
+    valid_done = 0;
+    ready_edge = -1;
+    for (int n = 1; n <= quiet_cycles; n++) begin
+      @(negedge clk);
+      if (!ready_done && op_ready === 1'b1) begin
+        if (n < 7) fail($sformatf("op_ready high after edge R + %0d of %s, expected from R + 7 or R + 8", n, pulse));
+        ready_done = 1;
+        ready_edge = n;
+      end else if (!ready_done && n == 8) begin
+        fail($sformatf("op_ready low after edge R + 8 of %s", pulse));
+        ready_done = 1;
+      end
+      if (!valid_done && res_valid !== 1'b0) begin
+        fail($sformatf("res_valid high after edge R + %0d of %s", n, pulse));
+        valid_done = 1;
+      end
+    end
+    $display("%s: op_ready high first after R + %0d", pulse, ready_edge);
+  endtask
+
+  // rst_n asserted half-way through the last pclk cycle of an access, with apb_pready already high, and held for
+  // five clk cycles. The access must end with pslverr and read data 0, as for an assertion in any earlier cycle.
+  task automatic core_reset_in_last_cycle(bit write, logic [11:0] address, logic [31:0] data);
+    logic [31:0] value;
+    bit error;
+    bit done;
+    string access;
+    access = write ? $sformatf("apb write to %h", address) : $sformatf("apb read of %h", address);
+    repeat (3) @(posedge pclk);
+    fork
+      apb_access(write, address, data, value, error, done);
+      begin
+        @(posedge apb_pready);
+        #(pclk_half_ns);
+        rst_n = 1'b0;
+        enter_core_reset();
+        repeat (5) @(posedge clk);
+        #(0.3 * clk_half_ns);
+        rst_n = 1'b1;
+        in_reset = 0;
+      end
+    join
+    if (!done) begin
+      fail($sformatf("%s not answered with rst_n asserted in its last pclk cycle", access));
+    end else begin
+      if (!error) fail($sformatf("%s ended without pslverr with rst_n asserted in its last pclk cycle", access));
+      if (value !== 32'h0)
+        fail($sformatf("%s returned %h with rst_n asserted in its last pclk cycle, expected 00000000", access, value));
+    end
+    repeat (10) @(posedge clk);
+    repeat (5) @(posedge pclk);
+  endtask
+
   // run: sustained workload
   task automatic run_workload();
     int iterations;
@@ -1090,6 +1191,43 @@
     ready_after_fall = 1;
     mbist_mode = 1'b0;
     repeat (10) @(posedge clk);
+
+    // short pulses with every tile idle after a step on set 0, and a DRAIN offered from the first cycle after
+    // each release, which must be taken once op_ready rises and give all its beats
+    ready_mode = 0;
+    driver_gaps = 0;
+    builder.load_set(8'hff, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
+    builder.step(8'hff, 0, 0, 3);
+    builder.drain(8'hff, 8'h12);
+    wait_idle(40000);
+    for (int edges = 0; edges < pulse_spans; edges++) begin
+      longint start;
+      short_core_reset(edges, 8, 1, 8'h3c);
+      start = cycle;
+      while (model.tiles[0].beats.size() != 0 && cycle - start < 6000) @(posedge clk);
+      if (model.tiles[0].beats.size() != 0)
+        fail($sformatf("DRAIN offered from the release of %s: %0d of %0d beats", pulse_name(edges),
+                       DRAIN_BEATS - model.tiles[0].beats.size(), DRAIN_BEATS));
+      else $display("%s: DRAIN of %0d beats done %0d cycles after R + 8", pulse_name(edges), DRAIN_BEATS,
+                    cycle - start);
+      repeat (40) @(posedge clk);
+      check_errors();
+    end
+
+    // the same pulses with a beat of a DRAIN waiting on the port, which must not be offered again
+    for (int edges = 0; edges < pulse_spans; edges++) begin
+      longint start;
+      ready_mode = 2;
+      @(posedge clk);
+      builder.drain(8'h01, 8'h3d);
+      start = cycle;
+      while (res_valid !== 1'b1 && cycle - start < 1000) @(posedge clk);
+      if (res_valid !== 1'b1) fail("bench: no result beat waits for the rst_n pulse");
+      repeat (5) @(posedge clk);
+      short_core_reset(edges, 60, 0, 8'h00);
+    end
+    check_errors();
+    expect_quiet();
   endtask
 
   // run: apb reset alone in mid-traffic and mid-access
@@ -1142,6 +1280,38 @@
     wait_idle(40000);
     check_errors();
     expect_quiet();
+
+    // core reset in the last pclk cycle of a write to CONTROL, which the reset undoes, and of a read
+    core_reset_in_last_cycle(1, ADDR_CONTROL, 32'h0);
+    apb_read(ADDR_CONTROL, value);
+    if (value !== 32'h1)
+      fail($sformatf("CONTROL reads %h after a write cut by rst_n in its last pclk cycle, expected 00000001", value));
+    core_reset_in_last_cycle(0, ADDR_ID, 32'h0);
+    read_id();
+
+    // presetn low and high again within the last pclk cycle of a read. The response from before the pulse must
+    // not reach the pins. The bench holds the access, which the slave takes again once out of reset.
+    repeat (3) @(posedge pclk);
+    fork
+      begin
+        apb_access(0, ADDR_ID, 0, value, error, done);
+        $display("read held through a presetn pulse in its last pclk cycle: done %b after %0d pclk cycles", done,
+                 apb_reply_cycles);
+        if (done && (error || value[31:8] !== {ID_CODE, ID_VERSION}))
+          fail($sformatf("ID reads %h pslverr %b after a presetn pulse in the last pclk cycle", value, error));
+      end
+      begin
+        @(posedge apb_pready);
+        #(0.5 * pclk_half_ns);
+        presetn = 1'b0;
+        #(pclk_half_ns);
+        presetn = 1'b1;
+        #(0.05);
+        if (apb_pready !== 1'b0) fail("apb_pready high after a presetn pulse within the last pclk cycle of a read");
+      end
+    join
+    check_errors();
+    expect_quiet();
   endtask
 
   // march runs
