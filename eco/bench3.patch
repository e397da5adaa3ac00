diff -ru a/model/tct_model_pkg.sv b/model/tct_model_pkg.sv
--- a/model/tct_model_pkg.sv
+++ b/model/tct_model_pkg.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] ADDR_TILE_STATE = 12'h020;
 
   localparam logic [15:0] ID_CODE = 16'h7C7A;
-  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam logic [7:0] ID_VERSION = 8'h03;
 
   localparam logic [31:0] ERROR_BAD_HEADER = 32'h1;
   localparam logic [31:0] ERROR_SHORT_LOAD = 32'h2;
diff -ru a/tb/tct_cluster_tb.sv b/tb/tct_cluster_tb.sv
--- a/tb/tct_cluster_tb.sv
+++ b/tb/tct_cluster_tb.sv
@@ -1207,6 +1207,13 @@
     repeat (10) @(posedge clk);
     test_lines = 0;
 
+    // a start refused with mbist_mode low still clears the done of the passing run
+    apb_write(ADDR_MBIST, 32'h1);
+    apb_read(ADDR_MBIST, value);
+    if (value[2:0] !== 3'b000)
+      fail($sformatf("MBIST reads %h after a start with mbist_mode low that follows a passing run, expected 00000000",
+                     value));
+
     // the load, an overwriting step and a drain after the march
     builder.step(8'h81, 0, 0, 3);
     builder.drain(8'h81, 8'h30);
@@ -1623,15 +1630,16 @@
     lower_mbist_mode();
     repeat (10) @(posedge clk);
 
-    // start written, then mbist_mode raised
+    // start written, then mbist_mode raised. The refused start clears done and leaves the fail bits, which follow
+    // the tiles. Release 1.2's copy of this case expects done kept from the run before, as that release's RTL does.
     apb_write(ADDR_MBIST, 32'h1);
     @(negedge clk);
     mbist_mode = 1'b1;
     repeat (10) @(posedge clk);
     for (int poll = 0; poll < poll_count; poll++) begin
       apb_read(ADDR_MBIST, value);
-      if (value[2:0] !== 3'b110) begin
-        fail($sformatf("MBIST reads %h after a start written before mbist_mode, expected 00000006", value));
+      if (value[2:0] !== 3'b100) begin
+        fail($sformatf("MBIST reads %h after a start written before mbist_mode, expected 00000004", value));
         break;
       end
     end
@@ -1665,6 +1673,279 @@
     expect_quiet();
   endtask
 
+  // edges of clk and of op_ready. An always block at an edge sees the values left by the edge before, whose number
+  // cycle still holds, so op_ready_moved is the number of the edge that changed op_ready.
+  real clk_rise_time;
+  longint op_ready_watch;
+  longint op_ready_moved;
+  logic op_ready_last;
+
+  initial begin
+    clk_rise_time = 0.0;
+    op_ready_watch = 0;
+    op_ready_moved = 0;
+    op_ready_last = 1'b0;
+  end
+
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  always @(posedge clk) begin
+    if (op_ready_moved < 0 && cycle > op_ready_watch && op_ready !== op_ready_last) op_ready_moved = cycle;
+    op_ready_last = op_ready;
+  end
+
+  // op_ready_moved is then the first edge after edge after at which op_ready changes, -1 until it does
+  task automatic watch_op_ready(longint after);
+    op_ready_watch = after;
+    op_ready_moved = -1;
+  endtask
+
+  function automatic string edge_name(string base, longint offset);
+    if (offset == 0) return base;
+    if (offset > 0) return $sformatf("%s + %0d", base, offset);
+    return $sformatf("%s - %0d", base, -offset);
+  endfunction
+
+  // The register block's edge W of the next apb access: the slave takes the access at the pclk edge after the
+  // one that raises apb_psel, its request passes two flops at clk from the first clk edge A after that, and the
+  // block is in its access cycle after edge A + 2. At W = A + 3 a read takes its value and a write takes effect,
+  // so the controller sees a start at W + 1. Called in parallel with the access, which must find the slave idle
+  // for this count (see apb_length_expected).
+  task automatic next_access_edge(output longint register_edge);
+    real take;
+    wait (apb_phase == 1);
+    if (apb_start_idle < 2) fail("bench: a timed apb access follows the last one too closely");
+    take = $realtime + 2.0 * pclk_half_ns;
+    register_edge = cycle + longint'($ceil((take - clk_rise_time) / period_ns)) + 3;
+  endtask
+
+  // mbist_mode set at a phase of the period after edge change_cycle, so that edge change_cycle + 1 samples it
+  task automatic mbist_mode_at(longint change_cycle, real phase, logic value);
+    while (cycle < change_cycle - 1) @(negedge clk);
+    @(posedge clk);
+    #(phase * period_ns);
+    if (cycle != change_cycle) fail($sformatf("bench late: mbist_mode set in cycle %0d, planned for %0d", cycle,
+                                              change_cycle));
+    mbist_mode = value;
+  endtask
+
+  // A change of mbist_mode that meets setup at the first edge after it, E, reaches testing at E + 1, and
+  // op_ready, running and every other register that decides on testing move at E + 2. A change in the last
+  // setup_window of the period may miss setup at E and move them at E + 3 instead. The router and the controller
+  // decide on the same flop, so they move at the same edge either way.
+  real setup_window = 0.2;
+
+  task automatic expect_op_ready_moved(string what, longint change_cycle, real phase);
+    longint first;
+    bit late;
+    string expected;
+    first = change_cycle + 3;
+    late = phase > 1.0 - setup_window;
+    expected = "E + 2";
+    if (late) expected = "E + 2 or E + 3";
+    while (cycle < first + 2) @(negedge clk);
+    if (op_ready_moved != first && !(late && op_ready_moved == first + 1))
+      fail($sformatf("op_ready %s at %s, E the first edge after mbist_mode changed at %.1f of a period, expected %s",
+                     what, op_ready_moved < 0 ? "no edge" : edge_name("E", op_ready_moved - change_cycle - 1), phase,
+                     expected));
+  endtask
+
+  // a start that the controller sees at W + 1, with mbist_mode rising in cycle W - 2 + late
+  task automatic start_at_rise(real phase, int late);
+    logic [31:0] value;
+    longint register_edge;
+    longint change_cycle;
+    logic [1:0] expected;
+    repeat (3) @(posedge pclk);
+    fork
+      apb_write(ADDR_MBIST, 32'h1);
+      begin
+        next_access_edge(register_edge);
+        change_cycle = register_edge - 2 + late;
+        watch_op_ready(change_cycle);
+        mbist_mode_at(change_cycle, phase, 1'b1);
+      end
+    join
+    expect_op_ready_moved("falls", change_cycle, phase);
+    apb_read(ADDR_MBIST, value);
+    $display("mbist_mode rises at %.1f of cycle %s: op_ready falls at %s, a start seen at W + 1 leaves MBIST %h", phase,
+             edge_name("W", change_cycle - register_edge), edge_name("W", op_ready_moved - register_edge), value);
+    expected = {1'b0, op_ready_moved >= 0 && op_ready_moved <= register_edge + 1};
+    if (value[1:0] !== expected)
+      fail($sformatf("MBIST reads %h after a start seen at W + 1, op_ready falling at %s, expected running %0d done 0",
+                     value, edge_name("W", op_ready_moved - register_edge), expected[0]));
+  endtask
+
+  // with mbist_mode high, the start written until a run is in progress, as the host does
+  task automatic start_run();
+    logic [31:0] value;
+    value = '0;
+    for (int attempt = 0; attempt < 4 && !value[0]; attempt++) begin
+      apb_write(ADDR_MBIST, 32'h1);
+      apb_read(ADDR_MBIST, value);
+    end
+    if (value[1:0] !== 2'b01)
+      fail($sformatf("MBIST reads %h after starts with mbist_mode high, expected running and done 0", value));
+  endtask
+
+  // a read of MBIST that samples running at W, with mbist_mode falling in cycle W - 3 - early
+  task automatic read_at_fall(real phase, int early);
+    logic [31:0] value;
+    longint register_edge;
+    longint change_cycle;
+    logic [1:0] expected;
+    repeat (3) @(posedge pclk);
+    fork
+      apb_read(ADDR_MBIST, value);
+      begin
+        next_access_edge(register_edge);
+        change_cycle = register_edge - 3 - early;
+        watch_op_ready(change_cycle);
+        mbist_mode_at(change_cycle, phase, 1'b0);
+      end
+    join
+    expect_op_ready_moved("rises", change_cycle, phase);
+    $display("mbist_mode falls at %.1f of cycle %s: op_ready rises at %s, MBIST read at W gives %h", phase,
+             edge_name("W", change_cycle - register_edge), edge_name("W", op_ready_moved - register_edge), value);
+    expected = {1'b0, op_ready_moved >= register_edge};
+    if (value[1:0] !== expected)
+      fail($sformatf("MBIST reads %h at W, op_ready rising at %s after mbist_mode fell, expected running %0d done 0",
+                     value, edge_name("W", op_ready_moved - register_edge), expected[0]));
+  endtask
+
+  // mbist_mode's minimum high and low times, counted in rising edges of clk that see the level
+  int mode_high_min = 4;
+  int mode_low_min = 530;
+  int mode_edges;
+  logic mode_level;
+  bit run_possible;
+  bit stopping_fall;
+
+  initial begin
+    mode_edges = 0;
+    mode_level = 1'b0;
+    run_possible = 0;
+    stopping_fall = 0;
+  end
+
+  // A run may be in progress from a start write on the bus until a read of MBIST gives running 0. A fall stops
+  // the run if one may be in progress at the fall or a start write is on the bus at one of the three edges after
+  // it, which end cycles X to X + 2 and so cover a start in cycles X to F - 1.
+  always @(posedge clk) begin
+    if (apb_psel && apb_paddr == ADDR_MBIST) begin
+      if (apb_pwrite && apb_pwdata[0]) run_possible = 1;
+      else if (!apb_pwrite && apb_penable && apb_pready && !apb_pslverr && !apb_prdata[0]) run_possible = 0;
+    end
+    mode_edges++;
+    if (mode_level === 1'b0 && mode_edges <= 3 && run_possible) stopping_fall = 1;
+  end
+
+  always @(mbist_mode) begin
+    if (mode_level === 1'b1 && mbist_mode === 1'b0) begin
+      if (mode_edges < mode_high_min)
+        fail($sformatf("mbist_mode high for %0d cycles, expected at least %0d", mode_edges, mode_high_min));
+      stopping_fall = run_possible;
+    end else if (mode_level === 1'b0 && mbist_mode === 1'b1) begin
+      if (stopping_fall && mode_edges < mode_low_min)
+        fail($sformatf("mbist_mode low for %0d cycles after a fall that stops a run, expected at least %0d",
+                       mode_edges, mode_low_min));
+      stopping_fall = 0;
+    end
+    if (mbist_mode === 1'b0 || mbist_mode === 1'b1) begin
+      if (mbist_mode !== mode_level) mode_edges = 0;
+      mode_level = mbist_mode;
+    end
+  end
+
+  // The tiles' engines run their element to its end after mbist_mode falls. The last element that the
+  // controller issues reaches them by the 6th edge after the fall, and a bist_done of the longest element (512
+  // operations) would be back through the two return registers by the 525th. The host keeps mbist_mode low for
+  // 530 cycles, so the next run begins at the 535th edge at the earliest, else the stale done can end an element
+  // of the new run early and every macro reads as failing.
+  int restart_wait = 530;
+
+  // mbist_mode changed off the clock edges at three phases of the period, against op_ready and the controller
+  task automatic mbist_mode_phases();
+    real phases[3];
+    longint register_edge;
+    phases = '{0.1, 0.5, 0.9};
+    read_id();
+
+    // the bench's W checked on a port: a CONTROL write moves op_ready at W + 1
+    for (int level = 0; level < 2; level++) begin
+      repeat (3) @(posedge pclk);
+      fork
+        apb_write(ADDR_CONTROL, 32'(level));
+        begin
+          next_access_edge(register_edge);
+          watch_op_ready(register_edge - 2);
+        end
+      join
+      while (cycle < register_edge + 3) @(negedge clk);
+      if (op_ready_moved != register_edge + 1)
+        fail($sformatf("op_ready moves at %s after a CONTROL write, expected W + 1",
+                       op_ready_moved < 0 ? "no edge" : edge_name("W", op_ready_moved - register_edge)));
+    end
+
+    // at each phase: a start that the controller sees with op_ready's fall and one that it sees an edge before,
+    // each followed by a run and a fall on the edge where a read samples running or one cycle before it
+    foreach (phases[p]) begin
+      for (int late = 0; late < 2; late++) begin
+        start_at_rise(phases[p], late);
+        start_run();
+        read_at_fall(phases[p], late);
+        repeat (restart_wait) @(posedge clk);
+      end
+    end
+    check_errors();
+    expect_quiet();
+  endtask
+
+  // mbist_mode falls in the middle of the second march element, then the host starts a new test
+  task automatic restart_after_fall();
+    logic [31:0] value;
+    logic [79:0] fails;
+    longint register_edge;
+    longint fall_cycle;
+    read_id();
+    @(negedge clk);
+    mbist_mode = 1'b1;
+    repeat (3) @(posedge pclk);
+    fork
+      apb_write(ADDR_MBIST, 32'h1);
+      next_access_edge(register_edge);
+    join
+    apb_read(ADDR_MBIST, value);
+    if (value[1:0] !== 2'b01)
+      fail($sformatf("MBIST reads %h after a start with mbist_mode high, expected running", value));
+
+    // element 1, 512 operations, starts some 270 cycles after the start
+    fall_cycle = register_edge + 300 + longint'($urandom_range(40, 0));
+    mbist_mode_at(fall_cycle, 0.3, 1'b0);
+    repeat (10) @(posedge clk);
+    apb_read(ADDR_MBIST, value);
+    if (value[1:0] !== 2'b00)
+      fail($sformatf("MBIST reads %h after mbist_mode fell in a march element, expected running and done 0", value));
+
+    // the host's wait, then a new test
+    while (cycle < fall_cycle + restart_wait) @(posedge clk);
+    @(negedge clk);
+    mbist_mode = 1'b1;
+    repeat (10) @(posedge clk);
+    start_run();
+    value = 32'h1;
+    for (int poll = 0; poll < 200 && value[0]; poll++) apb_read(ADDR_MBIST, value);
+    read_fail_bits(fails);
+    if (value[2:0] !== 3'b010 || fails !== 80'h0)
+      fail($sformatf("test after a test cut short ends with MBIST %h and fail bits %h, expected 00000002 and 0", value,
+                     fails));
+    ready_after_fall = 1;
+    lower_mbist_mode();
+    repeat (10) @(posedge clk);
+    check_errors();
+    expect_quiet();
+  endtask
+
   // apb access driven on clk for test mode, with cycles counting the clk cycles of apb_psel high
   task automatic apb_clock_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                                   output bit error, output int cycles);
@@ -1787,6 +2068,7 @@
         run_mbist();
         held_exponent_load();
         held_header();
+        mbist_mode_phases();
       end
       "mbist_fault": begin
         cycle_limit = 160000;
@@ -1794,6 +2076,7 @@
         cut_load();
         credits_in_test();
         early_start();
+        restart_after_fall();
       end
       "test_mode": begin
         cycle_limit = 20000;
