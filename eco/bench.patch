diff -ru a/model/tct_model_pkg.sv b/model/tct_model_pkg.sv
--- a/model/tct_model_pkg.sv
+++ b/model/tct_model_pkg.sv
@@ -31,6 +31,9 @@
   localparam logic [11:0] ADDR_MBIST_FAIL2 = 12'h01C;
   localparam logic [11:0] ADDR_TILE_STATE = 12'h020;
 
+  localparam logic [15:0] ID_CODE = 16'h7C7A;
+  localparam logic [7:0] ID_VERSION = 8'h02;
+
   localparam logic [31:0] ERROR_BAD_HEADER = 32'h1;
   localparam logic [31:0] ERROR_SHORT_LOAD = 32'h2;
   localparam logic [31:0] ERROR_STRAY_LINE = 32'h4;
diff -ru a/tb/tct_cluster_tb.sv b/tb/tct_cluster_tb.sv
--- a/tb/tct_cluster_tb.sv
+++ b/tb/tct_cluster_tb.sv
@@ -213,11 +213,70 @@
     end
   endtask
 
+  // memory test stimulus
+  // The router synchronizes mbist_mode in two stages. The bench changes it at clock edges, so testing, the
+  // synchronizer's output, follows it by two cycles. mbist_history holds mbist_mode of the last three cycles, and
+  // testing is 1 in cycle c when mbist_history[1] is 1 at the edge that ends cycle c. Let testing rise in cycle R
+  // and fall in cycle F. mbist_mode rises on request, and the next line of the queue is offered in cycle R, or in
+  // cycle R - 2 with rise_early, and must be taken. While test lines are on, every cycle from R + 1 to F offers a
+  // line of any kind, held for one to four cycles, and none of these may be taken.
+  bit mbist_raise;
+  bit mbist_fall;
+  bit rise_early;
+  bit rising;
+  bit test_lines;
+  bit test_line_offered;
+  int test_line_hold;
+  logic [2:0] mbist_history;
+  longint testing_rise_cycle;
+  bit rise_line;
+
+  initial begin
+    mbist_raise = 0;
+    mbist_fall = 0;
+    rise_early = 0;
+    rising = 0;
+    test_lines = 0;
+    test_line_offered = 0;
+    test_line_hold = 0;
+    mbist_history = '0;
+    testing_rise_cycle = 0;
+    rise_line = 0;
+  end
+
+  always @(posedge clk) mbist_history <= {mbist_history[1:0], mbist_mode};
+
+  function automatic void test_line(output bit head, output line_t data, output int hold);
+    logic [31:0] value;
+    perm_t perm;
+    value = $urandom();
+    identity_perm(perm);
+    head = 1'b1;
+    case (value % 6)
+      0: data = load_header(8'hff, int'(value[4:3]) % 3, int'(value[5]), int'(value[6]), int'(value[7]), perm);
+      1: data = step_header(8'hff, int'(value[3]), value[4], int'(value[15:8]));
+      2: data = nop_header(value[15:8]);
+      3: data = drain_header(8'hff, value[15:8]);
+      default: begin
+        head = 1'b0;
+        data = {8{value}};
+      end
+    endcase
+    hold = int'(value[31:30]);
+  endfunction
+
   always @(posedge clk) begin
     bit taken;
+    bit head;
+    line_t data;
     taken = op_valid && op_ready;
+    if (rise_line && !taken && rise_early) fail("line offered in cycle R - 2 of the memory test not taken");
+    else if (rise_line && !taken) fail("line offered in cycle R of the memory test not taken");
+    rise_line = 0;
     if (taken) begin
-      if (builder.lines.size() == 0) fail("line taken with an empty queue");
+      if (test_line_offered)
+        fail($sformatf("line taken in cycle R + %0d of the memory test", cycle - testing_rise_cycle));
+      else if (builder.lines.size() == 0) fail("line taken with an empty queue");
       else begin
         note_taken(op_head, op_data);
         void'(builder.lines.pop_front());
@@ -225,16 +284,77 @@
     end
     if (in_reset) begin
       op_valid <= 1'b0;
-    end else if (op_valid && !taken) begin
+      test_line_offered = 0;
+    end else if (test_lines && mbist_history[1]) begin
+      if (!test_line_offered || test_line_hold == 0) begin
+        test_line(head, data, test_line_hold);
+        op_valid <= 1'b1;
+        op_head <= head;
+        op_data <= data;
+      end else begin
+        test_line_hold--;
+      end
+      test_line_offered = 1;
+    end else if (op_valid && !taken && !test_line_offered) begin
       op_valid <= 1'b1;
-    end else if (builder.lines.size() > 0 && !(driver_gaps && $urandom_range(3, 0) == 0)) begin
+    end else if (!rise_early && (mbist_raise || (rising && !(mbist_history[0] && !mbist_history[1])))) begin
+      if (mbist_raise) mbist_mode <= 1'b1;
+      mbist_raise = 0;
+      rising = 1;
+      op_valid <= 1'b0;
+      test_line_offered = 0;
+    end else if (builder.lines.size() > 0
+                 && (rising || mbist_raise || !(driver_gaps && $urandom_range(3, 0) == 0))) begin
       op_valid <= 1'b1;
       op_head <= builder.lines[0].head;
       op_data <= builder.lines[0].data;
+      test_line_offered = 0;
+      if (mbist_raise) mbist_mode <= 1'b1;
+      rise_line = rising || mbist_raise;
+      mbist_raise = 0;
+      rising = 0;
     end else begin
       op_valid <= 1'b0;
       op_head <= 1'b0;
       op_data <= {8{$urandom()}};
+      test_line_offered = 0;
+    end
+    if (mbist_fall && mbist_mode) begin
+      mbist_mode <= 1'b0;
+      mbist_fall = 0;
+    end
+  end
+
+  // port hold during memory test
+  // The port refuses lines from cycle R + 1 to cycle F. ready_after_fall names the cycle F + n in which op_ready
+  // is 1 again, 1 when nothing waits in the port and 2 when a header waits there.
+  int fall_cycles;
+  int ready_after_fall;
+
+  initial begin
+    fall_cycles = -1;
+    ready_after_fall = 0;
+  end
+
+  always @(posedge clk) begin
+    if (mbist_history[1] && !mbist_history[2]) testing_rise_cycle = cycle;
+    if (mbist_history[2] && op_ready)
+      fail($sformatf("op_ready high in cycle R + %0d of the memory test", cycle - testing_rise_cycle));
+    if (mbist_history[1]) begin
+      fall_cycles = -1;
+    end else if (mbist_history[2]) begin
+      fall_cycles = 0;
+    end else if (fall_cycles >= 0 && fall_cycles < ready_after_fall) begin
+      fall_cycles++;
+      if (!rst_n) begin
+        ready_after_fall = 0;
+      end else if (fall_cycles < ready_after_fall && op_ready) begin
+        fail($sformatf("op_ready high in cycle F + %0d after the memory test, expected from cycle F + %0d",
+                       fall_cycles, ready_after_fall));
+      end else if (fall_cycles == ready_after_fall) begin
+        if (!op_ready) fail($sformatf("op_ready low in cycle F + %0d after the memory test", fall_cycles));
+        ready_after_fall = 0;
+      end
     end
   end
 
@@ -519,6 +639,32 @@
       expect_register(ADDR_TILE_STATE + 12'(4 * t), 32'h0000_0004, 32'h0000_03ff);
   endtask
 
+  // no error, credit, step count or busy bit changes while the port refuses lines
+  task automatic expect_refused(logic [31:0] error, bit router_idle);
+    logic [31:0] value;
+    apb_read(ADDR_ERROR, value);
+    if ((value & 32'h0000_ff07) !== error)
+      fail($sformatf("ERROR reads %h during the memory test, expected %h", value, error));
+    apb_read(ADDR_STATUS, value);
+    if (value[8:0] !== {router_idle, 8'h00})
+      fail($sformatf("STATUS reads %h during the memory test, expected %h", value, {router_idle, 8'h00}));
+    for (int t = 0; t < tile_count; t++) begin
+      apb_read(ADDR_TILE_STATE + 12'(4 * t), value);
+      if (value[9:0] !== 10'h004)
+        fail($sformatf("TILE_STATE %0d reads %h during the memory test, expected 004", t, value));
+    end
+  endtask
+
+  task automatic raise_mbist_mode();
+    mbist_raise = 1;
+    while (!mbist_mode) @(posedge clk);
+  endtask
+
+  task automatic lower_mbist_mode();
+    mbist_fall = 1;
+    while (mbist_mode) @(posedge clk);
+  endtask
+
   // reset sequences
   task automatic start_up();
     repeat (5) @(posedge pclk);
@@ -534,8 +680,9 @@
   task automatic read_id();
     logic [31:0] id;
     apb_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h7C7A01 || id[7:4] !== 4'd8 || id[3:0] < 4'd3 || id[3:0] > 4'd5)
+    if (id[31:16] !== ID_CODE || id[7:4] !== 4'd8 || id[3:0] < 4'd3 || id[3:0] > 4'd5)
       fail($sformatf("ID reads %h", id));
+    if (id[15:8] !== ID_VERSION) fail($sformatf("ID.version reads %h, expected %h", id[15:8], ID_VERSION));
     columns = int'(id[3:0]);
     if (columns < 3 || columns > 5) columns = 4;
     step_min_cycles = 16 * ((32 + columns - 1) / columns) * 64;
@@ -847,7 +994,8 @@
       begin
         apb_access(0, ADDR_ID, 0, value, error, done);
         if (!done) fail("apb access lost in the core reset");
-        else if (!error && value[31:8] !== 24'h7C7A01) fail($sformatf("ID reads %h around the core reset", value));
+        else if (!error && value[31:8] !== {ID_CODE, ID_VERSION})
+          fail($sformatf("ID reads %h around the core reset", value));
       end
       begin
         while (apb_phase != 2) @(posedge clk);
@@ -865,7 +1013,8 @@
         @(posedge clk);
         apb_access(0, ADDR_ID, 0, value, error, done);
         if (!done) fail("apb access after the core reset not answered");
-        else if (!error && value[31:8] !== 24'h7C7A01) fail($sformatf("ID reads %h after the core reset", value));
+        else if (!error && value[31:8] !== {ID_CODE, ID_VERSION})
+          fail($sformatf("ID reads %h after the core reset", value));
       end
     join
     builder.load_set(8'hff, 1, LAYOUT_K, 1, LAYOUT_K, 0, 1, 3);
@@ -897,6 +1046,7 @@
       apb_read(ADDR_MBIST, value);
       if (value[0]) fail("mbist runs after the core reset cut its start");
     end
+    ready_after_fall = 1;
     mbist_mode = 1'b0;
     repeat (10) @(posedge clk);
   endtask
@@ -919,7 +1069,8 @@
     fork
       begin
         apb_access(0, ADDR_ID, 0, value, error, done);
-        if (done && (error || value[31:8] !== 24'h7C7A01)) fail($sformatf("ID reads %h around the apb reset", value));
+        if (done && (error || value[31:8] !== {ID_CODE, ID_VERSION}))
+          fail($sformatf("ID reads %h around the apb reset", value));
       end
       begin
         while (apb_phase != 2) @(posedge pclk);
@@ -935,7 +1086,8 @@
     #(0.5 * pclk_half_ns);
     presetn = 1'b1;
     apb_access(0, ADDR_ID, 0, value, error, done);
-    if (!done || error || value[31:8] !== 24'h7C7A01) fail($sformatf("first access after apb reset: %h pslverr %b", value, error));
+    if (!done || error || value[31:8] !== {ID_CODE, ID_VERSION})
+      fail($sformatf("first access after apb reset: %h pslverr %b", value, error));
     expect_register(ADDR_CONTROL, 32'h1, 32'h1);
     while (beats_seen < 256 * 8 + 10) @(posedge clk);
 
@@ -984,6 +1136,7 @@
 
   task automatic run_mbist();
     logic [31:0] value;
+    logic [31:0] error_value;
     longint cycles;
     logic [79:0] fails;
     bit any_fail;
@@ -994,23 +1147,31 @@
     repeat (100) @(posedge clk);
     expect_register(ADDR_MBIST, 32'h0, 32'h7);
 
-    mbist_mode = 1'b1;
+    // lines offered all through the march. The header of a load, offered in cycle R, waits in the port.
+    error_value = model.error_register();
+    test_lines = 1;
+    ready_after_fall = 2;
+    builder.load_set(8'hff, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
+    raise_mbist_mode();
     repeat (10) @(posedge clk);
+    expect_refused(error_value, 0);
     run_march(cycles, fails, any_fail);
     $display("FIGURE mbist_cycles %0d", cycles);
     $display("march over %0d macros: fail bits %h", 10 * tile_count, fails);
     if (cycles > 12000) fail($sformatf("march takes %0d cycles", cycles));
     if (fails !== 80'h0 || any_fail) fail($sformatf("march fails on good macros: %h", fails));
     expect_register(ADDR_MBIST, 32'h2, 32'h7);
-    mbist_mode = 1'b0;
+    expect_refused(error_value, 0);
+    lower_mbist_mode();
     repeat (10) @(posedge clk);
+    test_lines = 0;
 
-    // function still works after the march
-    builder.load_set(8'hff, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
+    // the load, an overwriting step and a drain after the march
     builder.step(8'h81, 0, 0, 3);
     builder.drain(8'h81, 8'h30);
     wait_idle(20000);
     check_errors();
+    expect_quiet();
   endtask
 
   task automatic expect_failures(int macro);
@@ -1043,9 +1204,28 @@
     bit done;
     int first_macro;
     int second_macro;
+    int seed;
+    logic [31:0] error_value;
+    line_t header;
     read_id();
-    mbist_mode = 1'b1;
+
+    // A payload line offered in cycle R, or with an even seed a malformed header offered in cycle R - 2, waits in
+    // the port through every march below while other lines are offered. Its error bit is set only after the test.
+    error_value = model.error_register();
+    test_lines = 1;
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    rise_early = (seed % 2 == 0);
+    ready_after_fall = rise_early ? 2 : 1;
+    if (rise_early) begin
+      header = nop_header(8'hff);
+      header[3:0] = 4'd9;
+      builder.push(1, header);
+    end else begin
+      builder.random_lines(1);
+    end
+    raise_mbist_mode();
     repeat (10) @(posedge clk);
+    expect_refused(error_value, !rise_early);
 
     // operand bank fault
     first_macro = 10 * int'($urandom_range(7, 0)) + int'($urandom_range(7, 0));
@@ -1121,7 +1301,21 @@
     expected[second_macro] = 1'b1;
     if (fails !== expected || !any_fail) fail($sformatf("fault in macro %0d, fail bits %h", second_macro, fails));
     tct_fault_pkg::fault_macro = -1;
-    mbist_mode = 1'b0;
+    expect_refused(error_value, !rise_early);
+    lower_mbist_mode();
+    repeat (10) @(posedge clk);
+    test_lines = 0;
+    rise_early = 0;
+    check_errors();
+    clear_errors(model.error_register());
+
+    // a full load, an overwriting step and a drain after the memory test
+    builder.load_set(8'hff, 1, LAYOUT_O, 1, LAYOUT_K, 1, 1, 3);
+    builder.step(8'hff, 1, 0, 2);
+    builder.drain(8'hff, 8'h31);
+    wait_idle(40000);
+    check_errors();
+    expect_quiet();
   endtask
 
   // apb access driven on clk for test mode, with cycles counting the clk cycles of apb_psel high
@@ -1173,7 +1367,7 @@
     end
     $display("test mode reads with pclk stopped: %0d, %0d and %0d clk cycles", reference_cycles[0],
              reference_cycles[1], reference_cycles[2]);
-    if (reference_data[0][31:8] !== 24'h7C7A01 || reference_data[1] !== 32'h1 || reference_data[2] !== 32'h0)
+    if (reference_data[0][31:8] !== {ID_CODE, ID_VERSION} || reference_data[1] !== 32'h1 || reference_data[2] !== 32'h0)
       fail($sformatf("test mode reads %h %h %h", reference_data[0], reference_data[1], reference_data[2]));
 
     // pclk running at every phase against clk
@@ -1246,7 +1440,7 @@
         run_mbist();
       end
       "mbist_fault": begin
-        cycle_limit = 40000;
+        cycle_limit = 60000;
         run_mbist_fault();
       end
       "test_mode": begin
